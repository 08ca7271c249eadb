// Run control, key and row loops, memory addresses and operand distribution to the tiles.
module abe_sequencer
  import abe_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // RUN CONTROL
  input  logic             run_start,
  input  logic [7:0]       cfg_steps,
  input  logic             run_abort,
  output logic             running,
  output logic             run_done,
  output logic [7:0]       steps_done,

  // BLOCK BUFFER
  output logic             cmp_valid,
  output logic             cmp_we,
  output logic [1:0]       cmp_mem,
  output logic [7:0]       cmp_addr,
  output logic [1:0]       cmp_beat,
  output logic [255:0]     cmp_wdata,
  input  logic [1:0][8:0]  buf_words,
  output logic             send_start,
  output logic             send_buf,
  input  logic             xchg_busy,

  // TILES
  output logic             seq_frame,
  output logic             seq_pair_valid,
  output logic             seq_first,
  output logic             seq_set,
  output logic [7:0]       seq_wb_start,
  output logic             seq_wb_set,
  output logic [7:0]       kv_load_valid,
  output logic             kv_load_set,
  output logic [1:0]       kv_load_field,
  output logic [1:0]       kv_load_beat,
  output logic [7:0]       qdo_load_valid,
  output logic             row_beat_valid,
  output logic [63:0]      row_beat_data,
  input  logic [7:0]       acc_valid,
  input  logic [7:0][31:0] acc_wdata,
  input  logic [7:0]       dq_wvalid,

  // MEMORIES
  output logic             qdo_ce,
  output logic [5:0]       qdo_addr,
  output logic [7:0]       qdo_we,
  output logic             dq_ce,
  output logic             dq_we,
  output logic [5:0]       dq_addr,
  output logic             ld_ce,
  output logic             ld_we,
  output logic [6:0]       ld_addr,
  output logic [63:0]      ld_wdata,
  input  logic [63:0]      ld_rdata,

  // ROW LOADS AND READ-OUT
  input  logic             row_valid,
  output logic             row_ready,
  input  logic [3:0]       row_target,
  input  logic [5:0]       row_index,
  input  logic [255:0]     row_wdata,
  input  logic             dqr_valid,
  output logic             dqr_ready,
  input  logic [5:0]       dqr_index,

  // SOFTMAX
  output logic             ld_valid,
  output logic [31:0]      ld_l,
  output logic [31:0]      ld_d
);

  localparam int PHASE_BITS = $clog2(PAIR_CYCLES);
  localparam logic [PHASE_BITS-1:0] LAST_PHASE = PHASE_BITS'(PAIR_CYCLES - 1);
  localparam logic [PHASE_BITS-1:0] ISSUE_PHASE = PHASE_BITS'(PAIR_CYCLES - 2);
  localparam logic [1:0] MEM_KV = 2'd0;
  localparam logic [1:0] MEM_DK = 2'd1;
  localparam logic [1:0] MEM_DV = 2'd2;

  // ROW LOAD STATE
  logic       row_take;
  logic       row_second;                  // D write of an L/D row load
  logic [2:0] row_step;                    // Q/dO row load: beats 0..3, then the wait for the tile

  // RUN STATE
  logic                  aborting;
  logic [7:0]            steps;
  logic [11:0]           last_key;         // global key number of the run's last key
  logic [PHASE_BITS-1:0] phase;            // frame cycle at the tile ports
  logic                  run_end;
  logic                  start_run;

  assign start_run = run_start && !running && (cfg_steps != 8'd0);
  assign last_key = {steps - 8'd1, 4'hF};

  // ISSUE STATE
  logic [11:0] issue_key;                  // global key number: step in [11:4], key in [3:0]
  logic [5:0]  issue_row;
  logic        issue_done;
  logic [1:0]  set_loaded;
  logic        issue;
  logic        read_valid;                 // Q/dO, dQ and L read for the next frame
  logic [5:0]  read_row;
  logic        read_first;
  logic        read_set;
  logic        d_read;
  logic        d_capture;
  logic [7:0]  pairs_pending;              // issued pairs whose dQ write has not come

  assign issue = (phase == ISSUE_PHASE) && running && !aborting && !issue_done && set_loaded[issue_key[0]];

  // PREFETCH STATE
  logic [11:0] fetch_key;
  logic        fetch_done;
  logic        fetch_active;
  logic [4:0]  fetch_word;                 // 0..23: eight K/V, eight dK, eight dV words
  logic [1:0]  fetch_beat;
  logic [8:0]  fetch_block_word;
  logic        fetch_read;
  logic        fetch_finish;               // last beat of the key's last word
  logic [11:0] written_keys;               // keys whose write-back is in the memories

  assign fetch_block_word = {1'b0, fetch_key[3:0], 4'd0} + {2'b00, fetch_key[3:0], 3'd0} + {4'd0, fetch_word};

  // WRITE-BACK STATE
  typedef enum logic [1:0] {
    WB_IDLE,
    WB_DRAIN,
    WB_START,
    WB_COLLECT
  } wb_state_t;

  wb_state_t   wb_state;
  logic [5:0]  wb_timer;
  logic [6:0]  wb_start_count;
  logic [6:0]  wb_word;                    // words collected: tile in [6:4], word in [3:0]
  logic [11:0] wb_key;
  logic [5:0]  dq_write_row;
  logic        key_updated;                // dQ write of a key's last row
  logic        acc_take;
  logic [31:0] acc_word;
  logic        wb_write;
  logic        wb_last_pending;
  logic [1:0]  sends_waiting;            // finished buffers not yet handed to the exchange
  logic        handover;
  logic        fetch_held;

  assign dq_we = |dq_wvalid;
  assign key_updated = dq_we && (dq_write_row == 6'd63);
  assign acc_take = acc_valid[wb_word[6:4]] && (wb_state != WB_IDLE);
  assign acc_word = acc_wdata[wb_word[6:4]];
  assign wb_write = acc_take && (wb_word[2:0] == 3'd7);
  // A finished buffer still reads as whole until its exchange starts, so its
  // next fetch also waits for a pending hand-over of the same buffer. When the
  // downstream link stalls, both buffers can be waiting, oldest first.
  assign handover = wb_last_pending && (wb_key[3:0] == 4'hF) && !aborting && (wb_key[11:4] + 8'd1 < steps);
  assign fetch_held = (sends_waiting == 2'd2) || ((sends_waiting != 2'd0) && (send_buf == fetch_key[4]));
  assign fetch_read = fetch_active && !wb_write && !fetch_held && (buf_words[fetch_key[4]] > fetch_block_word);
  assign fetch_finish = fetch_read && (fetch_word == 5'd23) && (fetch_beat == 2'd3);

  // RUN CONTROL
  assign run_end = running && !run_done && (pairs_pending == 8'd0) && !read_valid && !d_read && !d_capture
                   && !ld_valid && (aborting ? ((wb_state == WB_IDLE) && !wb_last_pending && !cmp_valid)
                                             : (issue_done && (written_keys == last_key + 12'd1)
                                                && (sends_waiting == 2'd0) && !send_start && !xchg_busy));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      run_done <= 1'b0;
      aborting <= 1'b0;
      phase <= '0;
      seq_frame <= 1'b0;
    end else begin
      run_done <= run_end;
      if (start_run) begin
        running <= 1'b1;
        aborting <= 1'b0;
        phase <= '0;
        seq_frame <= 1'b1;
      end else if (running) begin
        if (run_done) begin
          running <= 1'b0;
        end
        if (run_abort) begin
          aborting <= 1'b1;
        end
        phase <= (phase == LAST_PHASE) ? '0 : phase + 1'b1;
        seq_frame <= (phase == LAST_PHASE) && !run_end && !run_done;
      end else begin
        seq_frame <= 1'b0;
      end
    end
  end

  // RUN LENGTH
  logic steps_clk;

  abe_clock_gate u_steps_gate (
    .clk         (clk),
    .enable      (!rst_n || start_run),
    .test_enable (scan_en),
    .gated_clk   (steps_clk)
  );

  always_ff @(posedge steps_clk) begin
    if (!rst_n) begin
      steps <= 8'd1;
    end else begin
      steps <= cfg_steps;
    end
  end

  // PAIR ISSUE
  // The pair is chosen two cycles ahead of its frame. The memories read in
  // the last cycle of the frame before, so the rows and the flags reach the
  // tiles together in frame cycle 0.
  logic issue_key_clk;
  logic issue_row_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      seq_pair_valid <= 1'b0;
    end else begin
      read_valid <= issue;
      seq_pair_valid <= read_valid;
    end
  end

  abe_clock_gate u_issue_key_gate (
    .clk         (clk),
    .enable      (!rst_n || start_run || (issue && (issue_row == 6'd63))),
    .test_enable (scan_en),
    .gated_clk   (issue_key_clk)
  );

  always_ff @(posedge issue_key_clk) begin
    if (!rst_n) begin
      issue_key <= '0;
      issue_done <= 1'b0;
    end else if (start_run) begin
      issue_key <= '0;
      issue_done <= 1'b0;
    end else if (issue && (issue_row == 6'd63)) begin
      issue_key <= issue_key + 12'd1;
      issue_done <= issue_key == last_key;
    end
  end

  // The read row and its flags share this gate. Besides the issue it opens
  // only for a reset, a run start and an idle row load.
  abe_clock_gate u_issue_row_gate (
    .clk         (clk),
    .enable      (!rst_n || start_run || issue || row_take),
    .test_enable (scan_en),
    .gated_clk   (issue_row_clk)
  );

  always_ff @(posedge issue_row_clk) begin
    if (!rst_n) begin
      issue_row <= '0;
    end else if (start_run) begin
      issue_row <= '0;
    end else if (issue) begin
      issue_row <= issue_row + 6'd1;
    end
  end

  // In idle read_row holds the row of an L/D row load for its second write.
  always_ff @(posedge issue_row_clk) begin
    if (issue) begin
      read_row <= issue_row;
    end else if (row_take) begin
      read_row <= row_index;
    end
    if (issue) begin
      read_first <= issue_key == 12'd0;
      read_set <= issue_key[0];
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      seq_first <= read_first;
      seq_set <= read_set;
    end
  end

  // OPERAND SETS
  // A set counts as loaded one cycle after its last read, so that the last
  // beat reaches the tile before the key's first pair.
  logic fetch_last;
  logic fetch_last_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_last <= 1'b0;
    end else begin
      fetch_last <= fetch_finish;
    end
  end

  always_ff @(posedge clk) begin
    fetch_last_set <= fetch_key[0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_loaded <= 2'b00;
    end else if (start_run) begin
      set_loaded <= 2'b00;
    end else begin
      if (issue && (issue_row == 6'd63)) begin
        set_loaded[issue_key[0]] <= 1'b0;
      end
      if (fetch_last) begin
        set_loaded[fetch_last_set] <= 1'b1;
      end
    end
  end

  // L AND D OF THE ISSUED PAIRS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_read <= 1'b0;
      d_capture <= 1'b0;
      ld_valid <= 1'b0;
    end else begin
      d_read <= read_valid;
      d_capture <= d_read;
      ld_valid <= d_capture;
    end
  end

  logic ld_l_clk;
  logic ld_d_clk;

  abe_clock_gate u_ld_l_gate (
    .clk         (clk),
    .enable      (d_read),
    .test_enable (scan_en),
    .gated_clk   (ld_l_clk)
  );

  always_ff @(posedge ld_l_clk) begin
    ld_l <= ld_rdata[31:0];
  end

  // In idle ld_d holds the D of a row load for its second write.
  abe_clock_gate u_ld_d_gate (
    .clk         (clk),
    .enable      (d_capture || (row_take && (row_target == 4'd8))),
    .test_enable (scan_en),
    .gated_clk   (ld_d_clk)
  );

  always_ff @(posedge ld_d_clk) begin
    if (d_capture) begin
      ld_d <= ld_rdata[31:0];
    end else begin
      ld_d <= row_wdata[63:32];
    end
  end

  // DQ WRITES FROM THE TILES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dq_write_row <= '0;
      pairs_pending <= '0;
    end else begin
      if (start_run) begin
        dq_write_row <= '0;
      end else if (dq_we) begin
        dq_write_row <= dq_write_row + 6'd1;
      end
      pairs_pending <= pairs_pending + {7'd0, read_valid} - {7'd0, dq_we};
    end
  end

  // OPERAND PREFETCH
  // Key k loads the set of key k-2, so it waits for that key's write-back.
  // Each block word is read once for each 64-bit beat. The reads take turns
  // between the K/V, dK and dV memories, so that no memory takes a fetch read
  // more than one cycle in three and the link's block writes get through.
  logic fetch_begin;
  logic fetch_key_clk;
  logic fetch_word_clk;

  assign fetch_begin = !fetch_active && !fetch_done && (fetch_key <= written_keys + 12'd1);

  abe_clock_gate u_fetch_key_gate (
    .clk         (clk),
    .enable      (!rst_n || start_run || (running && !aborting && fetch_finish)),
    .test_enable (scan_en),
    .gated_clk   (fetch_key_clk)
  );

  always_ff @(posedge fetch_key_clk) begin
    if (!rst_n) begin
      fetch_key <= '0;
      fetch_done <= 1'b0;
    end else if (start_run) begin
      fetch_key <= '0;
      fetch_done <= 1'b0;
    end else if (running && !aborting && fetch_finish) begin
      fetch_key <= fetch_key + 12'd1;
      fetch_done <= fetch_key == last_key;
    end
  end

  abe_clock_gate u_fetch_word_gate (
    .clk         (clk),
    .enable      (!rst_n || start_run || aborting || (running && (fetch_begin || fetch_read))),
    .test_enable (scan_en),
    .gated_clk   (fetch_word_clk)
  );

  always_ff @(posedge fetch_word_clk) begin
    if (!rst_n) begin
      fetch_active <= 1'b0;
      fetch_word <= '0;
      fetch_beat <= '0;
    end else if (start_run) begin
      fetch_active <= 1'b0;
      fetch_word <= '0;
      fetch_beat <= '0;
    end else if (aborting) begin
      fetch_active <= 1'b0;
    end else if (running) begin
      if (fetch_begin) begin
        fetch_active <= 1'b1;
        fetch_word <= '0;
        fetch_beat <= '0;
      end else if (fetch_read) begin
        if (fetch_word[4:3] == 2'd2) begin
          fetch_word[4:3] <= 2'd0;
          fetch_beat <= fetch_beat + 2'd1;
          if (fetch_beat == 2'd3) begin
            fetch_word[2:0] <= fetch_word[2:0] + 3'd1;
          end
        end else begin
          fetch_word[4:3] <= fetch_word[4:3] + 2'd1;
        end
        if (fetch_finish) begin
          fetch_active <= 1'b0;
        end
      end
    end
  end

  // COMPUTE PORT
  // A write-back word pair wins the port, since the tiles cannot hold their
  // stream. The assembly register is the write data.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmp_valid <= 1'b0;
      cmp_we <= 1'b0;
    end else begin
      cmp_valid <= wb_write || fetch_read;
      cmp_we <= wb_write;
    end
  end

  logic cmp_clk;

  abe_clock_gate u_cmp_gate (
    .clk         (clk),
    .enable      (wb_write || fetch_read),
    .test_enable (scan_en),
    .gated_clk   (cmp_clk)
  );

  always_ff @(posedge cmp_clk) begin
    if (wb_write) begin
      cmp_mem <= wb_word[3] ? MEM_DV : MEM_DK;
      cmp_addr <= {wb_key[4], wb_key[3:0], wb_word[6:4]};
    end else begin
      cmp_mem <= (fetch_word[4:3] == 2'd0) ? MEM_KV : (fetch_word[4:3] == 2'd1) ? MEM_DK : MEM_DV;
      cmp_addr <= {fetch_key[4], fetch_key[3:0], fetch_word[2:0]};
      cmp_beat <= fetch_beat;
    end
  end

  // OPERAND LOADS
  // A beat reaches the tiles from the block buffer's kv bus register two
  // cycles after the compute port access, so its qualifiers pass two
  // registers. Beats 0 and 1 of a K/V word go to the even tile of the pair,
  // beats 2 and 3 to the odd one.
  logic       cmp_read;
  logic [2:0] word_index;
  logic [7:0] beat_valid;
  logic       beat_set;
  logic [1:0] beat_field;
  logic [1:0] beat_number;

  assign cmp_read = cmp_valid && !cmp_we;
  assign word_index = cmp_addr[2:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= '0;
    end else if (!cmp_read) begin
      beat_valid <= '0;
    end else if (cmp_mem == MEM_KV) begin
      beat_valid <= 8'b0000_0001 << {word_index[1:0], cmp_beat[1]};
    end else begin
      beat_valid <= 8'b0000_0001 << word_index;
    end
  end

  always_ff @(posedge clk) begin
    if (cmp_read) begin
      beat_set <= cmp_addr[3];
      beat_field <= (cmp_mem == MEM_KV) ? {1'b0, word_index[2]} : {1'b1, cmp_mem == MEM_DV};
      beat_number <= cmp_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kv_load_valid <= '0;
      qdo_load_valid <= '0;
    end else begin
      kv_load_valid <= beat_valid;
      qdo_load_valid <= row_beat_valid ? (8'b0000_0001 << row_target[2:0]) : 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (|beat_valid) begin
      kv_load_set <= beat_set;
      kv_load_field <= beat_field;
      kv_load_beat <= beat_number;
    end else if (row_beat_valid) begin
      kv_load_beat <= row_step[1:0];
    end
  end

  // WRITE-BACK
  // The dQ write of a key's last pair comes after that pair's broadcast, so
  // counting the drain from it keeps the tiles' drain time with margin.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_state <= WB_IDLE;
      wb_timer <= '0;
      wb_start_count <= '0;
      wb_word <= '0;
      seq_wb_start <= '0;
      wb_last_pending <= 1'b0;
      sends_waiting <= '0;
      send_start <= 1'b0;
      send_buf <= 1'b0;
    end else begin
      seq_wb_start <= '0;
      send_start <= (sends_waiting != 2'd0) && !xchg_busy && !send_start && !aborting;
      if (aborting) begin
        sends_waiting <= '0;
      end else begin
        sends_waiting <= sends_waiting + {1'b0, handover} - {1'b0, send_start};
      end
      if (send_start) begin
        send_buf <= !send_buf;
      end
      wb_last_pending <= 1'b0;
      if (start_run) begin
        send_buf <= 1'b0;
      end

      case (wb_state)
        WB_IDLE: begin
          if (key_updated && !aborting) begin
            wb_state <= WB_DRAIN;
            wb_timer <= 6'(TILE_DRAIN_CYCLES - 1);
          end
        end
        WB_DRAIN: begin
          wb_timer <= wb_timer - 6'd1;
          if (wb_timer == 6'd0) begin
            wb_state <= WB_START;
            wb_start_count <= '0;
            wb_word <= '0;
          end
        end
        WB_START, WB_COLLECT: begin
          if (wb_state == WB_START) begin
            wb_start_count <= wb_start_count + 7'd1;
            if (wb_start_count[3:0] == 4'd0) begin
              seq_wb_start[wb_start_count[6:4]] <= 1'b1;
            end
            if (wb_start_count == 7'd127) begin
              wb_state <= WB_COLLECT;
            end
          end
          if (acc_take) begin
            wb_word <= wb_word + 7'd1;
            if (wb_word == 7'd127) begin
              wb_state <= WB_IDLE;
              wb_last_pending <= 1'b1;
            end
          end
        end
        default: begin
          wb_state <= WB_IDLE;
        end
      endcase
    end
  end

  // KEYS WRITTEN
  logic written_clk;

  abe_clock_gate u_written_gate (
    .clk         (clk),
    .enable      (!rst_n || start_run || wb_last_pending),
    .test_enable (scan_en),
    .gated_clk   (written_clk)
  );

  always_ff @(posedge written_clk) begin
    if (!rst_n) begin
      wb_key <= '0;
      written_keys <= '0;
      steps_done <= '0;
    end else begin
      if (start_run) begin
        wb_key <= '0;
        written_keys <= '0;
        steps_done <= '0;
      end

      // the last dV word is in the memory one cycle after its write is set up
      if (wb_last_pending) begin
        written_keys <= written_keys + 12'd1;
        wb_key <= wb_key + 12'd1;
        if (wb_key[3:0] == 4'hF) begin
          steps_done <= steps_done + 8'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (wb_state == WB_DRAIN && wb_timer == 6'd0) begin
      seq_wb_set <= wb_key[0];
    end
  end

  // WRITE-BACK ASSEMBLY
  // Words shift in from the top, so dimension d lands in bits [32d+31:32d].
  logic assembly_clk;

  abe_clock_gate u_assembly_gate (
    .clk         (clk),
    .enable      (acc_take),
    .test_enable (scan_en),
    .gated_clk   (assembly_clk)
  );

  always_ff @(posedge assembly_clk) begin
    cmp_wdata <= {acc_word, cmp_wdata[255:32]};
  end

  // Q/dO ROW BEATS
  // A Q/dO row goes to tile t in four beats through the kv bus register and
  // comes back as the tile's dq_wdata, which is also the write data of Q/dO
  // memory t. Beat b is in dq_wdata three cycles after it is sent, so the
  // write and the take come in step 6.
  localparam logic [2:0] ROW_WRITE_STEP = 3'd6;

  logic row_qdo;

  assign row_qdo = row_valid && !running && !row_target[3];
  assign row_beat_valid = row_qdo && !row_step[2];
  assign row_beat_data = row_wdata[64 * row_step[1:0] +: 64];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_step <= '0;
    end else if (row_qdo) begin
      row_step <= (row_step == ROW_WRITE_STEP) ? 3'd0 : row_step + 3'd1;
    end
  end

  // MEMORY PORTS

  assign row_ready = !running && !row_second && (row_target[3] || (row_step == ROW_WRITE_STEP));
  assign row_take = row_valid && row_ready;
  assign dqr_ready = !running;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_second <= 1'b0;
    end else begin
      row_second <= row_take && (row_target == 4'd8);
    end
  end

  assign qdo_ce = read_valid || (row_take && !row_target[3]);
  assign qdo_addr = running ? read_row : row_index;

  always_comb begin
    qdo_we = '0;
    if (row_take && !row_target[3]) begin
      qdo_we[row_target[2:0]] = 1'b1;
    end
  end

  assign dq_ce = read_valid || dq_we || (dqr_valid && dqr_ready);
  assign dq_addr = !running ? dqr_index : read_valid ? read_row : dq_write_row;

  assign ld_ce = read_valid || d_read || (row_take && (row_target == 4'd8)) || row_second;
  assign ld_we = (row_take && (row_target == 4'd8)) || row_second;
  assign ld_addr = running ? {d_read, read_row} : row_second ? {1'b1, read_row} : {1'b0, row_index};
  assign ld_wdata = {32'd0, row_second ? ld_d : row_wdata[31:0]};

  // CHECKS
  logic [8:0] cmp_block_word;

  assign cmp_block_word = {1'b0, cmp_addr[6:3], 4'd0} + {2'b00, cmp_addr[6:3], 3'd0} + {4'd0, cmp_mem, 3'd0}
                          + {6'd0, cmp_addr[2:0]};

  a_fetch_interlock: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !cmp_read || (buf_words[cmp_addr[7]] > cmp_block_word));

  a_dq_read_after_write: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !read_valid || (pairs_pending < 8'd64));

  a_dq_write_in_run: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !dq_we || (running && (dq_wvalid == 8'hFF) && (phase == PHASE_BITS'(PAIR_CYCLES / 2))));

  // A beat is in the tile's dq_wdata two cycles after it is at the ports.
  logic [7:0] qdo_beat_tile [2];
  logic [1:0] qdo_beat_number [2];
  logic [3:0] qdo_beat_in;
  logic [3:0] qdo_row_beats;

  assign qdo_beat_in = (qdo_beat_tile[1] == (8'b0000_0001 << row_target[2:0])) ? (4'b0001 << qdo_beat_number[1]) : 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      qdo_beat_tile[0] <= '0;
      qdo_beat_tile[1] <= '0;
      qdo_row_beats <= '0;
    end else begin
      qdo_beat_tile[0] <= qdo_load_valid;
      qdo_beat_tile[1] <= qdo_beat_tile[0];
      if (row_take && !row_target[3]) begin
        qdo_row_beats <= '0;
      end else begin
        qdo_row_beats <= qdo_row_beats | qdo_beat_in;
      end
    end
    qdo_beat_number[0] <= kv_load_beat;
    qdo_beat_number[1] <= qdo_beat_number[0];
  end

  a_qdo_row_whole: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(row_take && !row_target[3]) || (((qdo_row_beats | qdo_beat_in) == 4'hF) && (qdo_load_valid == 8'd0) && (qdo_beat_tile[0] == 8'd0)));

  a_one_load_kind: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !((kv_load_valid != 8'd0) && (qdo_load_valid != 8'd0)));

  a_row_beat_idle: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(row_beat_valid && (cmp_valid || (beat_valid != 8'd0))));

  a_acc_one_tile: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (acc_valid & (acc_valid - 8'd1)) == 8'd0);

  a_two_sends_waiting: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !handover || (sends_waiting != 2'd2) || send_start);

  a_write_back_alone: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !key_updated || (wb_state == WB_IDLE));

endmodule
