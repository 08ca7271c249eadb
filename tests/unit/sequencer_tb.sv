// Unit bench of abe_sequencer with stand-ins for the memories, the block buffer and the tiles.
module sequencer_tb;

  import abe_pkg::*;

  localparam int HALF_PERIOD = 5;
  localparam int BC_DELAY = 32;     // issue to the pair's broadcast at the tile ports
  localparam int DQ_DELAY = 45;     // issue to the earliest dQ write

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;

  int errors = 0;
  int cycle = 0;
  int refill_interval = 3;
  int refill_pause = 0;
  int steps_to_run = 3;

  always #(HALF_PERIOD) clk = !clk;

  always @(posedge clk) cycle <= cycle + 1;

  // DUT SIGNALS
  logic             run_start = 1'b0;
  logic [7:0]       cfg_steps = 8'd1;
  logic             run_abort = 1'b0;
  logic             running;
  logic             run_done;
  logic [7:0]       steps_done;
  logic             cmp_valid;
  logic             cmp_we;
  logic [1:0]       cmp_mem;
  logic [7:0]       cmp_addr;
  logic [1:0]       cmp_beat;
  logic [255:0]     cmp_wdata;
  logic [1:0][8:0]  buf_words;
  logic             send_start;
  logic             send_buf;
  logic             xchg_busy;
  logic             seq_frame;
  logic             seq_pair_valid;
  logic             seq_first;
  logic             seq_set;
  logic [7:0]       seq_wb_start;
  logic             seq_wb_set;
  logic [7:0]       kv_load_valid;
  logic             kv_load_set;
  logic [1:0]       kv_load_field;
  logic [1:0]       kv_load_beat;
  logic [7:0]       qdo_load_valid;
  logic             row_beat_valid;
  logic [63:0]      row_beat_data;
  logic [7:0]       acc_valid;
  logic [7:0][31:0] acc_wdata;
  logic [7:0]       dq_wvalid;
  logic             qdo_ce;
  logic [5:0]       qdo_addr;
  logic [7:0]       qdo_we;
  logic             dq_ce;
  logic             dq_we;
  logic [5:0]       dq_addr;
  logic             ld_ce;
  logic             ld_we;
  logic [6:0]       ld_addr;
  logic [63:0]      ld_wdata;
  logic [63:0]      ld_rdata;
  logic             row_valid = 1'b0;
  logic             row_ready;
  logic [3:0]       row_target = '0;
  logic [5:0]       row_index = '0;
  logic [255:0]     row_wdata = '0;
  logic             dqr_valid = 1'b0;
  logic             dqr_ready;
  logic [5:0]       dqr_index = '0;
  logic             ld_valid;
  logic [31:0]      ld_l;
  logic [31:0]      ld_d;

  abe_sequencer u_dut (.*);

  // DATA PATTERNS
  function automatic logic [255:0] block_word(int id, int mem, int addr);
    logic [255:0] word;
    for (int lane = 0; lane < 8; lane++) begin
      word[32*lane +: 32] = {id[7:0], mem[1:0], addr[6:0], lane[2:0], 12'hA5C};
    end
    return word;
  endfunction

  function automatic logic [31:0] acc_word(int key, int tile, int index);
    return {4'hB, key[11:0], tile[2:0], index[3:0], 9'h011};
  endfunction

  function automatic logic [255:0] qdo_row(int tile, int row, int load);
    logic [255:0] word;
    for (int lane = 0; lane < 8; lane++) begin
      word[32*lane +: 32] = {tile[3:0], row[5:0], lane[2:0], load[2:0], 16'h5A5A};
    end
    return word;
  endfunction

  // MEMORIES
  logic [255:0] qdo_mem[8][64];
  logic [255:0] dq_mem[8][64];
  logic [63:0]  ld_mem[128];
  logic [255:0] block_mem[3][256];
  logic [7:0][255:0] qdo_rdata;
  logic [7:0][255:0] dq_rdata;
  logic [7:0][255:0] dq_wdata;         // tile stand-ins' output registers
  logic [255:0] block_rdata;

  // Q/dO memory t takes its write data from tile t's dq_wdata.
  always @(posedge clk) begin
    for (int t = 0; t < 8; t++) begin
      if (qdo_ce && qdo_we[t]) begin
        qdo_mem[t][qdo_addr] <= dq_wdata[t];
      end else if (qdo_ce) begin
        qdo_rdata[t] <= qdo_mem[t][qdo_addr];
      end
      if (dq_ce && dq_we) begin
        dq_mem[t][dq_addr] <= dq_wdata[t];
      end else if (dq_ce) begin
        dq_rdata[t] <= dq_mem[t][dq_addr];
      end
    end
    if (ld_ce && ld_we) begin
      ld_mem[ld_addr] <= ld_wdata;
    end else if (ld_ce) begin
      ld_rdata <= ld_mem[ld_addr];
    end
    if (cmp_valid && cmp_we) begin
      block_mem[cmp_mem][cmp_addr] <= cmp_wdata;
    end else if (cmp_valid) begin
      block_rdata <= block_mem[cmp_mem][cmp_addr];
    end
  end

  // KV BUS REGISTER
  // The block buffer loads the beat of a compute read in the cycle after the
  // read, and a row beat in its own cycle. The register drives the tiles.
  logic        block_read = 1'b0;
  logic [1:0]  block_beat;
  logic [63:0] kv_rdata;

  always @(posedge clk) begin
    block_read <= cmp_valid && !cmp_we;
    block_beat <= cmp_beat;
    if (block_read) begin
      kv_rdata <= block_rdata[64 * block_beat +: 64];
    end else if (row_beat_valid) begin
      kv_rdata <= row_beat_data;
    end
  end

  // EXCHANGE STAND-IN
  // A sent buffer is checked whole, then refilled one word every
  // refill_interval cycles with the next block in link order. In a run with
  // late blocks the last word of key 0 waits at least 10,000 cycles more, so
  // that it holds the operand fetch of key 0, and then for frame cycle e mod
  // PAIR_CYCLES in exchange e. Over ten exchanges the last word of a key thus
  // arrives in every cycle of a frame.
  // With send_tail set, the exchange stays busy that many cycles after its
  // last received word, as when a stalled downstream link holds the last
  // outgoing words. An abort ends the exchange at once.
  localparam int LATE_BLOCK_WAIT = 10000;

  int exchanges = 0;
  int frame_cycle = -1;
  int refill_buf = -1;
  int refill_word = 0;
  int refill_id = 0;
  int refill_timer = 0;
  int send_tail = 0;
  int tail_left = 0;
  logic [1:0][8:0] words_q = {9'd384, 9'd384};
  logic busy_q = 1'b0;

  assign buf_words = words_q;
  assign xchg_busy = busy_q;

  task automatic check_finished(int buffer, int step);
    for (int j = 0; j < 16; j++) begin
      for (int t = 0; t < 8; t++) begin
        logic [255:0] dk;
        logic [255:0] dv;
        for (int d = 0; d < 8; d++) begin
          dk[32*d +: 32] = acc_word(16 * step + j, t, d);
          dv[32*d +: 32] = acc_word(16 * step + j, t, 8 + d);
        end
        if (block_mem[1][128 * buffer + 8 * j + t] !== dk || block_mem[2][128 * buffer + 8 * j + t] !== dv) begin
          if (errors < 40) begin
            $display("ERROR cycle %0d: step %0d key %0d tile %0d write-back not in buffer %0d", cycle, step, j, t, buffer);
          end
          errors++;
        end
      end
    end
  endtask

  always @(posedge clk) begin
    if (run_abort) begin
      refill_buf = -1;
      tail_left = 0;
      words_q <= {9'd384, 9'd384};
      busy_q <= 1'b0;
    end else if (send_start) begin
      exchanges++;
      if (busy_q) begin
        $display("ERROR cycle %0d: send_start while an exchange is busy", cycle);
        errors++;
      end
      check_finished(send_buf, exchanges - 1);
      refill_buf = send_buf;
      refill_word = 0;
      refill_id = exchanges + 2;
      refill_timer = refill_interval;
      words_q[send_buf] <= 9'd0;
      busy_q <= 1'b1;
    end else if (refill_buf >= 0) begin
      if (refill_timer > 0) begin
        refill_timer--;
      end
      if (refill_timer == 0
          && (refill_pause == 0 || refill_word != KEY_WORDS - 1 || frame_cycle == exchanges % PAIR_CYCLES)) begin
        int j;
        int f;
        int m;
        j = refill_word / 24;
        f = (refill_word % 24) / 8;
        m = refill_word % 8;
        block_mem[f][128 * refill_buf + 8 * j + m] <= block_word(refill_id, f, 8 * j + m);
        refill_word++;
        words_q[refill_buf] <= 9'(refill_word);
        refill_timer = refill_interval;
        if (refill_word == KEY_WORDS - 1 && refill_pause > 0) begin
          refill_timer += refill_pause;
        end
        if (refill_word == 384) begin
          refill_buf = -1;
          tail_left = send_tail;
          if (send_tail == 0) begin
            busy_q <= 1'b0;
          end
        end
      end
    end else if (tail_left > 0) begin
      tail_left--;
      if (tail_left == 0) begin
        busy_q <= 1'b0;
      end
    end
  end

  // TILE STAND-IN
  // Each tile keeps the beats that it takes, and a Q/dO beat lands in its
  // quarter of dq_wdata two cycles after it is on the tile ports.
  logic [255:0] loaded[8][2][4];
  logic [3:0]   beats_loaded[8][2][4];
  logic         set_busy[8][2];
  int           set_first_pair[2];  // cycle of the first pair of the set's key
  int           pairs = 0;
  int           issue_of_pair[$];
  int           row_of_pair[$];
  int           dq_written = 0;
  int           last_bc[2];
  int           wb_start_cycle[8];
  int           wb_tile_key[8];
  int           wb_word[8];
  int           step_start[$];
  int           wb_seen = 0;
  int           keys_written_back = 0;
  int           written_back_cycle = 0;
  int           rows_expected[$];
  int           qdo_load = 0;       // Q/dO rows as of the last row loads
  logic [7:0]   row_input_tile;     // Q/dO beat in the tile input registers
  logic [1:0]   row_input_index;
  logic [63:0]  row_input_word;
  logic [7:0]   row_beat_tile;      // the same beat one cycle later, for dq_wdata
  logic [1:0]   row_beat_index;
  logic [63:0]  row_beat_word;

  function automatic int expected_id(int key);
    return key / 16 + 1;
  endfunction

  task automatic check_reads(int key);
    int buffer;
    int j;
    buffer = (key / 16) % 2;
    j = key % 16;
    for (int mem = 0; mem < 3; mem++) begin
      for (int m = 0; m < 8; m++) begin
        int address;
        address = 128 * buffer + 8 * j + m;
        if (reads_of_word[mem][address] != 4) begin
          if (errors < 40) begin
            $display("ERROR cycle %0d: key %0d memory %0d address %0d read %0d times before its first pair, expected 4",
                     cycle, key, mem, address, reads_of_word[mem][address]);
          end
          errors++;
        end
        reads_of_word[mem][address] = 0;
      end
    end
  endtask

  task automatic check_operands(int key, int set);
    for (int t = 0; t < 8; t++) begin
      for (int field = 0; field < 4; field++) begin
        logic [255:0] expected;
        logic [3:0]   beats;
        int j;
        int word;
        j = key % 16;
        case (field)
          0: word = 8 * j + t / 2;
          1: word = 8 * j + 4 + t / 2;
          default: word = 8 * j + t;
        endcase
        expected = block_word(expected_id(key), (field < 2) ? 0 : field - 1, word);
        beats = 4'b1111;
        if (field < 2) begin
          expected = (t % 2 == 1) ? {128'd0, expected[255:128]} : {128'd0, expected[127:0]};
          beats = 4'b0011;
        end
        if (beats_loaded[t][set][field] !== beats || loaded[t][set][field][127:0] !== expected[127:0]
            || (field >= 2 && loaded[t][set][field][255:128] !== expected[255:128])) begin
          if (errors < 40) begin
            $display("ERROR cycle %0d: key %0d tile %0d set %0d field %0d beats %b, expected %b, value %h, expected %h",
                     cycle, key, t, set, field, beats_loaded[t][set][field], beats, loaded[t][set][field], expected);
          end
          errors++;
        end
      end
    end
  endtask

  always @(posedge clk) begin
    #1;
    dq_wvalid = '0;
    acc_valid = '0;
    for (int t = 0; t < 8; t++) begin
      if (row_beat_tile[t]) begin
        dq_wdata[t][64 * row_beat_index +: 64] = row_beat_word;
      end
    end
    if (rst_n) begin
      // frames
      if (seq_frame) begin
        if (frame_cycle >= 0 && frame_cycle != PAIR_CYCLES - 1) begin
          $display("ERROR cycle %0d: frame after %0d cycles", cycle, frame_cycle + 1);
          errors++;
        end
        frame_cycle = 0;
      end else if (frame_cycle >= 0) begin
        frame_cycle++;
        if (!running) begin
          frame_cycle = -1;
        end
      end
      if (seq_pair_valid && !seq_frame) begin
        $display("ERROR cycle %0d: pair outside frame cycle 0", cycle);
        errors++;
      end

      // pair issue
      if (seq_pair_valid) begin
        int key;
        int row;
        key = pairs / 64;
        row = pairs % 64;
        if (row == 0 && key % 16 == 0) begin
          step_start.push_back(cycle);
        end
        if (seq_first !== (key == 0) || seq_set !== 1'(key % 2)) begin
          $display("ERROR cycle %0d: pair %0d first %b set %b", cycle, pairs, seq_first, seq_set);
          errors++;
        end
        if (row == 0) begin
          set_first_pair[key % 2] = cycle;
          check_operands(key, key % 2);
          check_reads(key);
          for (int t = 0; t < 8; t++) begin
            set_busy[t][key % 2] = 1'b1;
          end
        end
        for (int t = 0; t < 8; t++) begin
          if (qdo_rdata[t] !== qdo_row(t, row, qdo_load)) begin
            $display("ERROR cycle %0d: pair %0d tile %0d Q/dO row %h", cycle, pairs, t, qdo_rdata[t][31:0]);
            errors++;
          end
          if (key != 0 && dq_rdata[t] !== {8{pairs[31:0] - 32'd64}}) begin
            $display("ERROR cycle %0d: pair %0d tile %0d dQ row %h", cycle, pairs, t, dq_rdata[t][31:0]);
            errors++;
          end
        end
        issue_of_pair.push_back(cycle);
        rows_expected.push_back(row);
        if (row == 63) begin
          last_bc[key % 2] = cycle + BC_DELAY;
        end
        pairs++;
      end

      // operand loads, which must come before the first pair of their key
      for (int t = 0; t < 8; t++) begin
        if (kv_load_valid[t]) begin
          int part;
          if (set_busy[t][kv_load_set] && set_first_pair[kv_load_set] == cycle) begin
            $display("ERROR cycle %0d: tile %0d set %0d field %0d beat %0d comes with the first pair of its key", cycle, t,
                     kv_load_set, kv_load_field, kv_load_beat);
            errors++;
          end else if (set_busy[t][kv_load_set]) begin
            $display("ERROR cycle %0d: tile %0d set %0d loaded before its write-back ended", cycle, t, kv_load_set);
            errors++;
          end
          part = (kv_load_field < 2) ? kv_load_beat % 2 : kv_load_beat;
          beats_loaded[t][kv_load_set][kv_load_field][part] = 1'b1;
          loaded[t][kv_load_set][kv_load_field][64 * part +: 64] = kv_rdata;
        end
      end

      // dQ writes in frame cycle PAIR_CYCLES / 2
      if (issue_of_pair.size() > 0 && frame_cycle == PAIR_CYCLES / 2 && cycle >= issue_of_pair[0] + DQ_DELAY) begin
        void'(issue_of_pair.pop_front());
        dq_wvalid = '1;
        for (int t = 0; t < 8; t++) begin
          dq_wdata[t] = {8{dq_written}};
        end
        dq_written++;
      end

      // write-back
      for (int t = 0; t < 8; t++) begin
        if (seq_wb_start[t]) begin
          int key;
          key = wb_seen / 8;
          wb_seen++;
          if (cycle < last_bc[key % 2] + TILE_DRAIN_CYCLES) begin
            $display("ERROR cycle %0d: write-back of key %0d before the drain", cycle, key);
            errors++;
          end
          if (seq_wb_set !== 1'(key % 2)) begin
            $display("ERROR cycle %0d: write-back set %b for key %0d", cycle, seq_wb_set, key);
            errors++;
          end
          if (t != (wb_seen - 1) % 8 || (t > 0 && cycle != wb_start_cycle[t - 1] + 16)) begin
            $display("ERROR cycle %0d: write-back start of tile %0d out of order", cycle, t);
            errors++;
          end
          wb_start_cycle[t] = cycle;
          wb_tile_key[t] = key;
          wb_word[t] = 0;
        end
        if (wb_word[t] < 16 && cycle >= wb_start_cycle[t] + 2) begin
          acc_valid[t] = 1'b1;
          acc_wdata[t] = acc_word(wb_tile_key[t], t, wb_word[t]);
          wb_word[t]++;
          if (wb_word[t] == 16) begin
            set_busy[t][wb_tile_key[t] % 2] = 1'b0;
            for (int field = 0; field < 4; field++) begin
              beats_loaded[t][wb_tile_key[t] % 2][field] = 4'b0000;
            end
            if (t == 7) begin
              keys_written_back++;
              written_back_cycle = cycle;
            end
          end
        end
      end

      // L and D in pair order
      if (ld_valid) begin
        int row;
        if (rows_expected.size() == 0) begin
          $display("ERROR cycle %0d: ld_valid without a pair", cycle);
          errors++;
        end else begin
          row = rows_expected.pop_front();
          if (ld_l !== 32'h40000000 + row || ld_d !== 32'hC0000000 + row) begin
            $display("ERROR cycle %0d: L %h D %h for row %0d", cycle, ld_l, ld_d, row);
            errors++;
          end
        end
      end
    end
  end

  // BEAT AND ROW LOAD CHECKS
  // Sampled at the clock edge, as the memories and the block buffer see them.
  // The beat of a compute read is on the tile ports two cycles after the read,
  // and a row beat one cycle after the sequencer sends it.
  logic        read_at [4] = '{default: 1'b0};
  logic [1:0]  read_mem [4];
  logic [7:0]  read_addr [4];
  logic [1:0]  read_beat_at [4];
  int          reads_of_word[3][256];
  int          last_read[3];        // cycle of the last read of each block memory
  int          fetch_reads = 0;
  int          read_spacing_least = 0;
  logic [3:0]  row_beats;           // beats of the current Q/dO row on the tile ports
  bit          row_offered = 0;
  int          row_offer_cycle;
  int          row_loads_timed = 0;
  int          row_cycles_least = 0;
  int          row_cycles_most = 0;
  int          beat_errors = 0;
  int          beats_checked = 0;

  task automatic beat_error(string text);
    if (beat_errors < 40) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
    beat_errors++;
    errors++;
  endtask

  always @(posedge clk) begin
    row_input_tile <= qdo_load_valid;
    row_input_index <= kv_load_beat;
    row_input_word <= kv_rdata;
    row_beat_tile <= row_input_tile;
    row_beat_index <= row_input_index;
    row_beat_word <= row_input_word;
    if (!rst_n) begin
      row_beats = 4'b0000;
    end else begin
      int slot;
      int read_slot;
      slot = cycle % 4;
      read_slot = (cycle + 2) % 4;

      // reads of a word: beats 0 to 3 in order, received words only
      read_at[slot] = cmp_valid && !cmp_we;
      read_mem[slot] = cmp_mem;
      read_addr[slot] = cmp_addr;
      read_beat_at[slot] = cmp_beat;
      if (read_at[slot] && cmp_mem > 2'd2) begin
        beat_error($sformatf("read with cmp_mem %0d", cmp_mem));
      end else if (read_at[slot]) begin
        int mem;
        int reads;
        int key_word;
        mem = int'(cmp_mem);
        reads = reads_of_word[mem][cmp_addr];
        fetch_reads++;
        if (reads >= 4) begin
          beat_error($sformatf("read %0d of memory %0d address %0d, cmp_beat %0d, expected four reads", reads + 1, mem,
                               cmp_addr, cmp_beat));
        end else if (cmp_beat != 2'(reads)) begin
          beat_error($sformatf("read %0d of memory %0d address %0d with cmp_beat %0d, expected cmp_beat %0d", reads + 1,
                               mem, cmp_addr, cmp_beat, reads));
        end
        reads_of_word[mem][cmp_addr] = reads + 1;
        key_word = KEY_WORDS * int'(cmp_addr[6:3]) + 8 * mem + int'(cmp_addr[2:0]);
        if (int'(buf_words[cmp_addr[7]]) <= key_word) begin
          beat_error($sformatf("read of memory %0d address %0d (word %0d of its buffer) with buf_words[%0d] %0d", mem,
                               cmp_addr, key_word, cmp_addr[7], buf_words[cmp_addr[7]]));
        end

        // memories in turn
        // A fetch read holds its block memory against the link's block writes,
        // so one memory is read at most once in any three cycles.
        if (last_read[mem] >= 0 && cycle - last_read[mem] < 3) begin
          beat_error($sformatf("read of memory %0d address %0d %0d cycles after the last read of memory %0d, expected 3 or more",
                               mem, cmp_addr, cycle - last_read[mem], mem));
        end
        if (last_read[mem] >= 0 && (read_spacing_least == 0 || cycle - last_read[mem] < read_spacing_least)) begin
          read_spacing_least = cycle - last_read[mem];
        end
        last_read[mem] = cycle;
      end

      // operand beat qualifiers against the read two cycles before
      if (read_at[read_slot]) begin
        int word;
        int tile;
        int field;
        beats_checked++;
        word = int'(read_addr[read_slot][2:0]);
        if (read_mem[read_slot] == 2'd0) begin
          tile = 2 * (word % 4) + int'(read_beat_at[read_slot] >= 2'd2);
          field = (word < 4) ? 0 : 1;
        end else begin
          tile = word;
          field = int'(read_mem[read_slot]) + 1;
        end
        if (kv_load_valid !== 8'(1 << tile) || kv_load_set !== read_addr[read_slot][3] || kv_load_field !== 2'(field)
            || kv_load_beat !== read_beat_at[read_slot] || qdo_load_valid !== 8'd0) begin
          beat_error($sformatf("kv_load_valid %b set %b field %0d beat %0d qdo_load_valid %b, expected %b %b %0d %0d for memory %0d address %0d",
                               kv_load_valid, kv_load_set, kv_load_field, kv_load_beat, qdo_load_valid, 8'(1 << tile),
                               read_addr[read_slot][3], field, read_beat_at[read_slot], read_mem[read_slot], read_addr[read_slot]));
        end
      end else if (kv_load_valid !== 8'd0) begin
        beat_error($sformatf("kv_load_valid %b without a read two cycles before", kv_load_valid));
      end

      // Q/dO beats
      if (row_beat_valid === 1'b1 && (running || read_at[(cycle + 3) % 4])) begin
        beat_error("row beat in a run or against the beat of a read");
      end
      if (qdo_load_valid !== 8'd0) begin
        if (running || kv_load_valid !== 8'd0) begin
          beat_error($sformatf("qdo_load_valid %b in a run or with kv_load_valid %b", qdo_load_valid, kv_load_valid));
        end else if (!row_valid || row_target >= 4'd8 || qdo_load_valid !== 8'(1 << row_target)) begin
          beat_error($sformatf("qdo_load_valid %b with row_valid %b for target %0d", qdo_load_valid, row_valid,
                               row_target));
        end else begin
          if (kv_rdata !== row_wdata[64 * kv_load_beat +: 64]) begin
            beat_error($sformatf("Q/dO beat %0d of row %0d is %h, expected %h", kv_load_beat, row_index, kv_rdata,
                                 row_wdata[64 * kv_load_beat +: 64]));
          end
          if (row_beats[kv_load_beat]) begin
            beat_error($sformatf("Q/dO beat %0d of row %0d sent twice", kv_load_beat, row_index));
          end
          row_beats[kv_load_beat] = 1'b1;
        end
      end

      // Q/dO writes: only the take of a Q/dO row, once its four beats are in dq_wdata
      if (row_valid && !row_offered) begin
        row_offered = 1;
        row_offer_cycle = cycle;
      end
      if (row_valid && row_ready && row_target < 4'd8) begin
        int taken;
        if (!qdo_ce || qdo_we !== 8'(1 << row_target) || qdo_addr !== row_index) begin
          beat_error($sformatf("Q/dO row %0d of tile %0d taken with qdo_ce %b qdo_we %b qdo_addr %0d", row_index,
                               row_target, qdo_ce, qdo_we, qdo_addr));
        end
        if (row_beats != 4'b1111 || dq_wdata[row_target[2:0]] !== row_wdata) begin
          beat_error($sformatf("Q/dO row %0d of tile %0d written after beats %b, dq_wdata %h, expected %h", row_index,
                               row_target, row_beats, dq_wdata[row_target[2:0]], row_wdata));
        end
        taken = cycle - row_offer_cycle + 1;
        if (row_loads_timed == 0 || taken < row_cycles_least) begin
          row_cycles_least = taken;
        end
        if (taken > row_cycles_most) begin
          row_cycles_most = taken;
        end
        row_loads_timed++;
        row_beats = 4'b0000;
      end else if (qdo_we !== 8'd0) begin
        beat_error($sformatf("Q/dO write qdo_we %b outside the take of a Q/dO row", qdo_we));
      end
      if (row_valid && row_ready) begin
        row_offered = 0;
      end
    end
  end

  // NO FETCH AFTER AN ABORT
  // The pulse takes one cycle to reach the fetch and one more to leave the
  // compute port register. A read seen later was started after the abort and
  // fails the run, up to the next start. Write-back writes may still come.
  int abort_cycle = -1;
  int late_reads = 0;

  always @(posedge clk) begin
    if (run_start) begin
      abort_cycle = -1;
    end else if (run_abort) begin
      abort_cycle = cycle;
    end
    if (abort_cycle >= 0 && cmp_valid && !cmp_we && cycle > abort_cycle + 2) begin
      if (late_reads < 10) begin
        $display("ERROR cycle %0d: compute read of memory %0d address %0d, %0d cycles after the abort", cycle, cmp_mem,
                 cmp_addr, cycle - abort_cycle);
      end
      late_reads++;
      errors++;
    end
  end

  // HOST SIDE
  // Rows follow each other back to back, with a gap now and then.
  task automatic load_rows(int load);
    qdo_load = load;
    for (int i = 0; i < 64; i++) begin
      for (int target = 0; target <= 8; target++) begin
        @(negedge clk);
        if ($urandom_range(7) == 0) begin
          row_valid = 1'b0;
          repeat ($urandom_range(1, 3)) @(negedge clk);
        end
        row_valid = 1'b1;
        row_target = 4'(target);
        row_index = 6'(i);
        row_wdata = (target < 8) ? qdo_row(target, i, load) : {192'd0, 32'hC0000000 + i, 32'h40000000 + i};
        @(posedge clk);
        while (!row_ready) begin
          @(posedge clk);
        end
      end
    end
    @(negedge clk);
    row_valid = 1'b0;
  endtask

  task automatic load_blocks();
    for (int buffer = 0; buffer < 2; buffer++) begin
      for (int f = 0; f < 3; f++) begin
        for (int a = 0; a < 128; a++) begin
          block_mem[f][128 * buffer + a] = block_word(buffer + 1, f, a);
        end
      end
    end
  endtask

  task automatic reset_tiles();
    for (int t = 0; t < 8; t++) begin
      for (int s = 0; s < 2; s++) begin
        set_busy[t][s] = 1'b0;
        for (int f = 0; f < 4; f++) begin
          beats_loaded[t][s][f] = 4'b0000;
        end
      end
      wb_word[t] = 16;
    end
    for (int mem = 0; mem < 3; mem++) begin
      last_read[mem] = -1;
      for (int a = 0; a < 256; a++) begin
        reads_of_word[mem][a] = 0;
      end
    end
    pairs = 0;
    dq_written = 0;
    wb_seen = 0;
    keys_written_back = 0;
    exchanges = 0;
    step_start.delete();
    issue_of_pair.delete();
    rows_expected.delete();
  endtask

  // An abort_at above zero aborts that many cycles after the start. An
  // abort_key at zero or above aborts 100 cycles after the write-back of that
  // key has ended.
  task automatic run(int steps, int abort_at, int abort_key = -1);
    int start_cycle;
    bit aborted;
    reset_tiles();
    load_blocks();
    @(negedge clk);
    cfg_steps = 8'(steps);
    run_start = 1'b1;
    @(negedge clk);
    run_start = 1'b0;
    start_cycle = cycle;
    aborted = 0;
    while (running) begin
      @(negedge clk);
      if (!aborted && ((abort_at > 0 && cycle == start_cycle + abort_at)
                       || (abort_key >= 0 && keys_written_back == abort_key + 1 && cycle == written_back_cycle + 100))) begin
        $display("abort at cycle %0d of the run, %0d keys written back, fetch held %b", cycle - start_cycle,
                 keys_written_back, u_dut.fetch_active && u_dut.fetch_held);
        if (abort_key >= 0 && !(u_dut.fetch_active && u_dut.fetch_held)) begin
          $display("ERROR the abort did not find the fetch held by a hand-over");
          errors++;
        end
        aborted = 1;
        abort_at = cycle - start_cycle;
        run_abort = 1'b1;
        @(negedge clk);
        run_abort = 1'b0;
      end
      if (cycle > start_cycle + steps * (12000 + 400 * refill_interval + refill_pause + PAIR_CYCLES) + 2000) begin
        $display("ERROR run of %0d steps did not end", steps);
        errors++;
        break;
      end
    end
    if (abort_at > 0) begin
      $display("abort at %0d: idle after %0d cycles, %0d pairs", abort_at, cycle - start_cycle - abort_at, pairs);
      return;
    end
    if (pairs != 1024 * steps || dq_written != pairs) begin
      $display("ERROR %0d pairs issued, %0d dQ writes, expected %0d", pairs, dq_written, 1024 * steps);
      errors++;
    end
    if (steps_done != 8'(steps) || exchanges != steps - 1 || xchg_busy) begin
      $display("ERROR steps done %0d, exchanges %0d, busy %b", steps_done, exchanges, xchg_busy);
      errors++;
    end
    check_finished((steps - 1) % 2, steps - 1);
    for (int mem = 0; mem < 3; mem++) begin
      for (int a = 0; a < 256; a++) begin
        if (reads_of_word[mem][a] != 0) begin
          $display("ERROR memory %0d address %0d read %0d times for no pair", mem, a, reads_of_word[mem][a]);
          errors++;
        end
      end
    end
    for (int s = 1; s < step_start.size(); s++) begin
      $display("block cycles %0d (step %0d, refill interval %0d)", step_start[s] - step_start[s - 1], s - 1,
               refill_interval);
    end
  endtask

  task automatic read_out(int base);
    for (int i = 0; i < 64; i++) begin
      @(negedge clk);
      dqr_valid = 1'b1;
      dqr_index = 6'(i);
      @(posedge clk);
      while (!dqr_ready) begin
        @(posedge clk);
      end
      @(negedge clk);
      dqr_valid = 1'b0;
      for (int t = 0; t < 8; t++) begin
        if (dq_rdata[t] !== {8{32'(base + i)}}) begin
          $display("ERROR read-out row %0d tile %0d: %h", i, t, dq_rdata[t][31:0]);
          errors++;
        end
      end
    end
  endtask

  // The exchange of step 1 stays busy, so the hand-over of buffer 1 waits and
  // holds the fetch of step 3, which reads that buffer.
  task automatic abort_with_fetch_held();
    send_tail = 30000;
    run(4, 0, 46);
    send_tail = 0;
  endtask

  initial begin
    string test;
    test = "all";
    void'($value$plusargs("refill_interval=%d", refill_interval));
    void'($value$plusargs("steps=%d", steps_to_run));
    void'($value$plusargs("test=%s", test));
    acc_valid = '0;
    dq_wvalid = '0;
    reset_tiles();
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    load_rows(0);
    repeat (2) @(posedge clk);
    for (int i = 0; i < 64; i++) begin
      if (ld_mem[i] !== {32'd0, 32'h40000000 + i} || ld_mem[64 + i] !== {32'd0, 32'hC0000000 + i}) begin
        $display("ERROR L/D row %0d not loaded", i);
        errors++;
      end
    end

    if (test == "abort_held") begin
      abort_with_fetch_held();
      finish_bench();
    end

    run(steps_to_run, 0);
    read_out(1024 * steps_to_run - 64);

    run(1, 3000);
    load_rows(1);
    run(2, 0);
    read_out(2048 - 64);

    // late blocks
    refill_pause = LATE_BLOCK_WAIT;
    run(12, 0);
    read_out(1024 * 12 - 64);
    refill_pause = 0;

    abort_with_fetch_held();

    $display("pairs of the last run %0d", pairs);
    $display("operand beats %0d, Q/dO row loads %0d, %0d to %0d cycles each", beats_checked, row_loads_timed,
             row_cycles_least, row_cycles_most);
    $display("fetch reads %0d, reads of one memory at least %0d cycles apart", fetch_reads, read_spacing_least);
    if (fetch_reads == 0 || read_spacing_least == 0) begin
      $display("ERROR no two fetch reads of one memory seen");
      errors++;
    end
    if (row_loads_timed != 2 * 64 * 8 || beats_checked == 0) begin
      $display("ERROR %0d Q/dO row loads taken, expected %0d", row_loads_timed, 2 * 64 * 8);
      errors++;
    end
    finish_bench();
  end

  task automatic finish_bench();
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $fatal(1, "BENCH FAIL: %0d errors", errors);
    end
  endtask

  initial begin
    #(2 * HALF_PERIOD * 2000000);
    $display("ERROR watchdog at cycle %0d", cycle);
    errors++;
    finish_bench();
  end

endmodule
