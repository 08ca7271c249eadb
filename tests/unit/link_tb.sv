// Testbench of the link side: receive, transmit, registers and block buffer against models of the sequencer and memories.
module link_tb;
  import abe_pkg::*;

  // SETTINGS
  int core_half = 588;
  int fab_half = 500;
  int up_stall = 20;
  int down_stall = 20;
  int cmp_rate = 30;
  int seq_stall = 30;
  int compute_cycles = 3000;
  int errors = 0;
  int checks = 0;
  localparam int WAIT_LIMIT = 400000;

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic core_rst_port_n = 1'b0;
  logic fab_rst_port_n = 1'b0;
  logic core_rst_n;
  logic fab_rst_n;

  always #(core_half) core_clk = ~core_clk;
  always #(fab_half) fab_clk = ~fab_clk;

  abe_reset_sync u_core_reset (
    .clk        (core_clk),
    .rst_async_n(core_rst_port_n),
    .test_mode  (1'b0),
    .rst_n      (core_rst_n)
  );

  abe_reset_sync u_fab_reset (
    .clk        (fab_clk),
    .rst_async_n(fab_rst_port_n),
    .test_mode  (1'b0),
    .rst_n      (fab_rst_n)
  );

  // DUT SIGNALS
  logic                    mbist_en = 1'b0;
  logic                    link_in_valid = 1'b0;
  logic                    link_in_ready;
  logic [63:0]             link_in_data = '0;
  logic                    link_out_valid;
  logic                    link_out_ready = 1'b0;
  logic [63:0]             link_out_data;
  logic                    cfg_wr_valid;
  logic [7:0]              cfg_wr_addr;
  logic [31:0]             cfg_wr_data;
  logic [7:0]              cfg_steps;
  logic [31:0]             cfg_scale_log2e;
  logic [31:0]             cfg_scale;
  logic [7:0]              cfg_status_hops;
  logic [31:0]             status_word;
  logic                    ev_error;
  logic                    ev_aborted;
  logic                    ev_discarded;
  logic                    ev_padded;
  logic                    run_start;
  logic                    run_abort;
  logic                    running = 1'b0;
  logic [7:0]              steps_done = '0;
  logic                    row_valid;
  logic                    row_ready = 1'b0;
  logic [3:0]              row_target;
  logic [5:0]              row_index;
  logic [255:0]            row_wdata;
  logic                    blk_wr_valid;
  logic                    blk_wr_ready;
  logic                    blk_wr_run;
  logic                    blk_wr_buf;
  logic [8:0]              blk_wr_word;
  logic [255:0]            blk_wr_data;
  logic                    fwd_valid;
  logic                    fwd_ready;
  logic                    fwd_first;
  logic [127:0]            fwd_data;
  logic                    req_valid;
  logic                    req_ready;
  logic [31:0]             req_arg;
  logic                    dqr_valid;
  logic                    dqr_ready = 1'b0;
  logic [5:0]              dqr_index;
  logic [4:0]              dqr_word;
  logic                    dqr_rvalid = 1'b0;
  logic [63:0]             dqr_rdata;
  logic                    rdb_valid;
  logic                    rdb_ready;
  logic                    rdb_buf;
  logic [8:0]              rdb_word;
  logic                    rdb_rvalid;
  logic [255:0]            rdb_rdata;
  logic                    snd_valid;
  logic                    snd_ready;
  logic                    snd_first;
  logic [255:0]            snd_data;
  logic                    cmp_valid = 1'b0;
  logic                    cmp_we = 1'b0;
  logic [1:0]              cmp_mem = '0;
  logic [7:0]              cmp_addr = '0;
  logic [1:0]              cmp_beat = '0;
  logic [255:0]            cmp_wdata = '0;
  logic [63:0]             kv_rdata;
  logic [1:0][8:0]         buf_words;
  logic                    send_start = 1'b0;
  logic                    send_buf = 1'b0;
  logic                    xchg_busy;
  logic [2:0]              bist_mismatch;

  // DUT
  abe_link_rx u_rx (
    .fab_clk      (fab_clk),
    .fab_rst_n    (fab_rst_n),
    .scan_en      (1'b0),
    .link_in_valid(link_in_valid),
    .link_in_ready(link_in_ready),
    .link_in_data (link_in_data),
    .mbist_en     (mbist_en),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .cfg_wr_valid (cfg_wr_valid),
    .cfg_wr_addr  (cfg_wr_addr),
    .cfg_wr_data  (cfg_wr_data),
    .cfg_steps    (cfg_steps),
    .ev_error     (ev_error),
    .ev_aborted   (ev_aborted),
    .ev_discarded (ev_discarded),
    .run_start    (run_start),
    .run_abort    (run_abort),
    .running      (running),
    .row_valid    (row_valid),
    .row_ready    (row_ready),
    .row_target   (row_target),
    .row_index    (row_index),
    .row_wdata    (row_wdata),
    .blk_wr_valid (blk_wr_valid),
    .blk_wr_ready (blk_wr_ready),
    .blk_wr_run   (blk_wr_run),
    .blk_wr_buf   (blk_wr_buf),
    .blk_wr_word  (blk_wr_word),
    .blk_wr_data  (blk_wr_data),
    .fwd_valid    (fwd_valid),
    .fwd_ready    (fwd_ready),
    .fwd_first    (fwd_first),
    .fwd_data     (fwd_data),
    .req_valid    (req_valid),
    .req_ready    (req_ready),
    .req_arg      (req_arg)
  );

  abe_link_tx u_tx (
    .fab_clk        (fab_clk),
    .fab_rst_n      (fab_rst_n),
    .scan_en        (1'b0),
    .link_out_valid (link_out_valid),
    .link_out_ready (link_out_ready),
    .link_out_data  (link_out_data),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .fwd_valid      (fwd_valid),
    .fwd_ready      (fwd_ready),
    .fwd_first      (fwd_first),
    .fwd_data       (fwd_data),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_arg        (req_arg),
    .run_abort      (run_abort),
    .running        (running),
    .status_word    (status_word),
    .cfg_status_hops(cfg_status_hops),
    .dqr_valid      (dqr_valid),
    .dqr_ready      (dqr_ready),
    .dqr_index      (dqr_index),
    .dqr_word       (dqr_word),
    .dqr_rvalid     (dqr_rvalid),
    .dqr_rdata      (dqr_rdata),
    .rdb_valid      (rdb_valid),
    .rdb_ready      (rdb_ready),
    .rdb_buf        (rdb_buf),
    .rdb_word       (rdb_word),
    .rdb_rvalid     (rdb_rvalid),
    .snd_valid      (snd_valid),
    .snd_ready      (snd_ready),
    .snd_first      (snd_first),
    .snd_data       (snd_data),
    .ev_padded      (ev_padded)
  );

  abe_cfg u_cfg (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .wr_valid       (cfg_wr_valid),
    .wr_addr        (cfg_wr_addr),
    .wr_data        (cfg_wr_data),
    .ev_error       (ev_error),
    .ev_aborted     (ev_aborted),
    .ev_padded      (ev_padded),
    .ev_discarded   (ev_discarded),
    .running        (running),
    .steps_done     (steps_done),
    .cfg_steps      (cfg_steps),
    .cfg_scale_log2e(cfg_scale_log2e),
    .cfg_scale      (cfg_scale),
    .cfg_status_hops(cfg_status_hops),
    .status_word    (status_word)
  );

  abe_block_buffer u_buffer (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .cmp_valid    (cmp_valid),
    .cmp_we       (cmp_we),
    .cmp_mem      (cmp_mem),
    .cmp_addr     (cmp_addr),
    .cmp_beat     (cmp_beat),
    .cmp_wdata    (cmp_wdata),
    .row_beat_valid(1'b0),
    .row_beat_data(64'd0),
    .kv_rdata     (kv_rdata),
    .buf_words    (buf_words),
    .send_start   (send_start),
    .send_buf     (send_buf),
    .xchg_busy    (xchg_busy),
    .xchg_abort   (run_abort),
    .blk_wr_valid (blk_wr_valid),
    .blk_wr_ready (blk_wr_ready),
    .blk_wr_run   (blk_wr_run),
    .blk_wr_buf   (blk_wr_buf),
    .blk_wr_word  (blk_wr_word),
    .blk_wr_data  (blk_wr_data),
    .snd_valid    (snd_valid),
    .snd_ready    (snd_ready),
    .snd_first    (snd_first),
    .snd_data     (snd_data),
    .rdb_valid    (rdb_valid),
    .rdb_ready    (rdb_ready),
    .rdb_buf      (rdb_buf),
    .rdb_word     (rdb_word),
    .rdb_rvalid   (rdb_rvalid),
    .rdb_rdata    (rdb_rdata),
    .bist_en      (1'b0),
    .bist_ce      (1'b0),
    .bist_we      (1'b0),
    .bist_addr    (8'd0),
    .bist_wbit    (1'b0),
    .bist_check   (1'b0),
    .bist_ebit    (1'b0),
    .bist_mismatch(bist_mismatch)
  );

  // REPORTING
  task automatic fail(string message);
    $display("ERROR %0t: %s", $time, message);
    errors++;
  endtask

  function automatic logic [63:0] make_header(logic [3:0] kind, logic [7:0] hops, logic [11:0] length,
                                              logic [31:0] arg);
    return {kind, hops, length, 8'd0, arg};
  endfunction

  // UPSTREAM
  // Valid stays high with its word until the transfer, whatever ready does.
  logic [63:0] up_words[$];
  bit          up_pause = 0;
  bit          up_drop = 0;
  int          up_sent = 0;

  always @(posedge fab_clk) begin
    bit fire;
    fire = link_in_valid && link_in_ready;
    if (fire) begin
      void'(up_words.pop_front());
      up_sent++;
    end
    if (up_drop) begin
      up_words.delete();
      link_in_valid <= 1'b0;
      up_drop = 0;
    end else if (!link_in_valid || fire) begin
      if (up_words.size() != 0 && !up_pause && $urandom_range(99) >= up_stall) begin
        link_in_valid <= 1'b1;
        link_in_data <= up_words[0];
      end else begin
        link_in_valid <= 1'b0;
      end
    end
  end

  task automatic send_header(logic [63:0] header);
    up_words.push_back(header);
  endtask

  task automatic send_words(logic [63:0] header, logic [63:0] payload[$]);
    up_words.push_back(header);
    foreach (payload[i]) begin
      up_words.push_back(payload[i]);
    end
  endtask

  // DOWNSTREAM
  logic [63:0] down_words[$];

  always @(posedge fab_clk) begin
    if (link_out_valid && link_out_ready) begin
      down_words.push_back(link_out_data);
    end
    link_out_ready <= $urandom_range(99) >= down_stall;
  end

  task automatic next_word(output logic [63:0] word);
    int waited;
    waited = 0;
    while (down_words.size() == 0 && waited < WAIT_LIMIT) begin
      @(posedge fab_clk);
      waited++;
    end
    if (down_words.size() == 0) begin
      fail("no output word within the time limit");
      word = 'x;
    end else begin
      word = down_words.pop_front();
    end
  endtask

  task automatic expect_word(logic [63:0] expected, logic [63:0] mask, string what);
    logic [63:0] word;
    next_word(word);
    checks++;
    if ((word & mask) !== (expected & mask)) begin
      fail($sformatf("%s: got %h, expected %h", what, word, expected));
    end
  endtask

  task automatic expect_none(int cycles, string what);
    repeat (cycles) @(posedge fab_clk);
    checks++;
    if (down_words.size() != 0) begin
      fail($sformatf("%s: unexpected output %h", what, down_words[0]));
      down_words.delete();
    end
  endtask

  // BLOCK DATA
  // Blocks 0 and 1 are loaded, 2 to 5 arrive as run blocks.
  logic [255:0] blocks[6][BLOCK_WORDS];
  logic [255:0] model_buffer[2][BLOCK_WORDS];  // expected buffer contents
  logic [255:0] sent_blocks[$];                // expected run block payloads, in order
  int           incoming[$];                   // blocks that will refill buffers, in order

  function automatic logic [255:0] random_word();
    logic [255:0] word;
    for (int k = 0; k < 8; k++) begin
      word[32*k +: 32] = $urandom;
    end
    return word;
  endfunction

  task automatic fill_blocks();
    for (int b = 0; b < 6; b++) begin
      for (int w = 0; w < BLOCK_WORDS; w++) begin
        blocks[b][w] = random_word();
      end
    end
  endtask

  task automatic send_block(logic [63:0] header, int which);
    up_words.push_back(header);
    for (int w = 0; w < BLOCK_WORDS; w++) begin
      for (int k = 0; k < 4; k++) begin
        up_words.push_back(blocks[which][w][64*k +: 64]);
      end
    end
  endtask

  task automatic load_buffer(int buffer, int which);
    send_block(make_header(PKT_LOAD_BLOCK, 8'd0, LEN_BLOCK, 32'(buffer)), which);
    for (int w = 0; w < BLOCK_WORDS; w++) begin
      model_buffer[buffer][w] = blocks[which][w];
    end
  endtask

  task automatic expect_buffer_words(int buffer, string what);
    for (int w = 0; w < BLOCK_WORDS; w++) begin
      for (int k = 0; k < 4; k++) begin
        expect_word(model_buffer[buffer][w][64*k +: 64], '1, $sformatf("%s word %0d", what, 4 * w + k));
      end
    end
  endtask

  // STATUS
  // A status request with reply hop 0 returns the status word.
  task automatic request_status();
    send_header(make_header(PKT_READ_REQUEST, 8'd0, 12'd0, {READ_STATUS, 28'd0}));
  endtask

  task automatic expect_status(logic [31:0] expected, logic [31:0] mask, string what);
    expect_word(make_header(PKT_STATUS, 8'd0, LEN_STATUS, 32'd0), '1, {what, " header"});
    expect_word({32'd0, expected}, {32'hFFFFFFFF, mask}, {what, " word"});
  endtask

  task automatic clear_status();
    send_words(make_header(PKT_CONFIG_WRITE, 8'd0, 12'd1, {24'd0, REG_STATUS_CLEAR}), {64'h1F});
  endtask

  task automatic write_register(logic [7:0] address, logic [31:0] value);
    send_words(make_header(PKT_CONFIG_WRITE, 8'd0, 12'd1, {24'd0, address}), {{32'd0, value}});
  endtask

  task automatic wait_idle_input();
    int waited;
    waited = 0;
    while ((up_words.size() != 0 || link_in_valid) && waited < WAIT_LIMIT) begin
      @(posedge fab_clk);
      waited++;
    end
    repeat (200) @(posedge core_clk);
  endtask

  // SEQUENCER MODEL
  // Runs the steps and exchanges as the sequencer does, and makes compute traffic at random
  // on the buffer being computed, so the link side meets compute at the memories.
  // With abort_drain set, the model stays in the run that many cycles after an abort, as
  // the sequencer does while its last pairs and write-back drain.
  typedef enum int {SEQ_IDLE, SEQ_STEP, SEQ_END, SEQ_DRAIN} seq_state_t;

  seq_state_t seq_state = SEQ_IDLE;
  int         step = 0;
  int         steps_total = 0;
  int         compute_left = 0;
  int         abort_drain = 0;
  int         drain_left = 0;
  int         settle = 0;
  int         refill_buffer = -1;
  bit         read_issued = 0;
  bit         read_wait = 0;
  bit         read_check = 0;
  logic [63:0] read_expected;
  logic [63:0] read_expected_wait;
  logic [63:0] read_expected_q;
  bit         run_seen = 0;

  always @(posedge core_clk) begin
    send_start <= 1'b0;
    cmp_valid <= 1'b0;
    cmp_we <= 1'b0;

    // the beat of a compute read is on kv_rdata in the second cycle after the read
    if (read_check && kv_rdata !== read_expected_q) begin
      fail($sformatf("kv_rdata %h, expected %h", kv_rdata, read_expected_q));
    end
    read_check = read_wait;
    read_expected_q = read_expected_wait;
    read_wait = read_issued;
    read_expected_wait = read_expected;
    read_issued = 0;

    if (!core_rst_n) begin
      running <= 1'b0;
      steps_done <= '0;
      seq_state = SEQ_IDLE;
      refill_buffer = -1;
    end else begin
      if (seq_state == SEQ_STEP && $urandom_range(99) < cmp_rate) begin
        int mem;
        int key;
        int row;
        int word;
        int buffer;
        mem = $urandom_range(2);
        key = $urandom_range(15);
        row = $urandom_range(7);
        buffer = step % 2;
        word = 24 * key + 8 * mem + row;
        cmp_valid <= 1'b1;
        cmp_mem <= 2'(mem);
        cmp_addr <= {1'(buffer), 4'(key), 3'(row)};
        if ($urandom_range(3) == 0) begin
          model_buffer[buffer][word] = random_word();
          cmp_we <= 1'b1;
          cmp_wdata <= model_buffer[buffer][word];
        end else begin
          int beat;
          beat = $urandom_range(3);
          cmp_beat <= 2'(beat);
          read_issued = 1;
          read_expected = model_buffer[buffer][word][64 * beat +: 64];
        end
      end

      if (run_abort && abort_drain > 0) begin
        drain_left = abort_drain;
        seq_state = SEQ_DRAIN;
        refill_buffer = -1;
      end else if (run_abort) begin
        running <= 1'b0;
        seq_state = SEQ_IDLE;
        refill_buffer = -1;
      end else begin
        case (seq_state)
          SEQ_IDLE: begin
            if (run_start) begin
              running <= 1'b1;
              run_seen = 1;
              steps_done <= '0;
              steps_total = int'(cfg_steps);
              step = 0;
              compute_left = compute_cycles;
              seq_state = SEQ_STEP;
            end
          end
          SEQ_STEP: begin
            if (compute_left > 0) compute_left--;
            if (settle > 0) settle--;
            if (refill_buffer >= 0 && settle == 0 && !xchg_busy) begin
              for (int w = 0; w < BLOCK_WORDS; w++) begin
                model_buffer[refill_buffer][w] = blocks[incoming[0]][w];
              end
              void'(incoming.pop_front());
              refill_buffer = -1;
            end
            if (compute_left == 0 && refill_buffer < 0 && settle == 0) begin
              steps_done <= steps_done + 8'd1;
              step++;
              if (step == steps_total) begin
                seq_state = SEQ_END;
              end else begin
                send_start <= 1'b1;
                send_buf <= 1'((step - 1) % 2);
                refill_buffer = (step - 1) % 2;
                for (int w = 0; w < BLOCK_WORDS; w++) begin
                  sent_blocks.push_back(model_buffer[refill_buffer][w]);
                end
                settle = 3;
                compute_left = compute_cycles;
              end
            end
          end
          SEQ_DRAIN: begin
            drain_left--;
            if (drain_left == 0) begin
              running <= 1'b0;
              seq_state = SEQ_IDLE;
            end
          end
          default: begin
            running <= 1'b0;
            seq_state = SEQ_IDLE;
          end
        endcase
      end
    end
  end

  // MEMORY MODELS
  logic [255:0] dq_memory[TILES][ROWS];
  logic [255:0] row_memory[9][ROWS];
  int           rows_written = 0;

  // The dQ read-out returns one 64-bit word two cycles after the read, as the top's select does.
  logic        dqr_read_q = 1'b0;
  logic [63:0] dqr_data_q;

  always @(posedge core_clk) begin
    dqr_ready <= $urandom_range(99) >= seq_stall;
    row_ready <= $urandom_range(99) >= seq_stall;
    dqr_read_q <= dqr_valid && dqr_ready;
    if (dqr_valid && dqr_ready) begin
      dqr_data_q <= dq_memory[dqr_word[4:2]][dqr_index][64*dqr_word[1:0] +: 64];
    end
    dqr_rvalid <= dqr_read_q;
    dqr_rdata <= dqr_data_q;
    if (row_valid && row_ready) begin
      row_memory[row_target][row_index] = row_wdata;
      rows_written++;
    end
  end

  // TESTS
  task automatic test_forward();
    logic [63:0] expected[$];
    logic [3:0]  kinds[6] = '{PKT_CONFIG_WRITE, PKT_ROW_LOAD, PKT_READ_RESPONSE, PKT_STATUS, PKT_READ_REQUEST,
                              PKT_LOAD_BLOCK};
    logic [11:0] lengths[6] = '{12'd1, 12'd33, 12'd32, 12'd1, 12'd0, 12'd1536};
    $display("test forward");
    for (int n = 0; n < 24; n++) begin
      int which;
      logic [7:0] hops;
      logic [31:0] arg;
      logic [63:0] payload[$];
      which = (n % 8 == 7) ? 5 : $urandom_range(4);
      hops = 8'($urandom_range(1, 3));
      arg = $urandom;
      payload.delete();
      for (int i = 0; i < lengths[which]; i++) begin
        payload.push_back({$urandom, $urandom});
      end
      send_words(make_header(kinds[which], hops, lengths[which], arg), payload);
      expected.push_back(make_header(kinds[which], hops - 8'd1, lengths[which], arg));
      foreach (payload[i]) begin
        expected.push_back(payload[i]);
      end

      // packets that end here are dropped without an error
      if (n % 5 == 0) begin
        send_words(make_header(PKT_STATUS, 8'd0, LEN_STATUS, 32'd1), {64'h55});
        up_words.push_back(make_header(PKT_READ_RESPONSE, 8'd0, LEN_DQ_ROW, 32'd0));
        repeat (32) up_words.push_back({$urandom, $urandom});
      end
    end
    request_status();
    foreach (expected[i]) begin
      expect_word(expected[i], '1, $sformatf("forwarded word %0d", i));
    end
    expect_status(32'h0, 32'h1F, "after forwarding");
  endtask

  task automatic test_registers();
    $display("test registers");
    checks++;
    if (cfg_steps != 8'd1 || cfg_scale_log2e != RESET_SCALE_LOG2E || cfg_scale != RESET_SCALE
        || cfg_status_hops != 8'd0) begin
      fail("register reset values");
    end
    write_register(REG_STEPS, 32'd7);
    write_register(REG_STEPS, 32'd5);
    write_register(REG_SCALE_LOG2E, 32'h3F000000);
    write_register(REG_SCALE, 32'h3D000000);
    write_register(REG_STATUS_HOPS, 32'd2);
    request_status();
    expect_status(32'h0, 32'h1F, "registers written");
    checks++;
    if (cfg_steps != 8'd5 || cfg_scale_log2e != 32'h3F000000 || cfg_scale != 32'h3D000000
        || cfg_status_hops != 8'd2) begin
      fail("register values after writes");
    end

    // unknown address
    write_register(8'h07, 32'd1);
    request_status();
    expect_status(32'h2, 32'h1F, "unknown address");
    checks++;
    if (cfg_steps != 8'd5) begin
      fail("unknown address changed a register");
    end
    clear_status();
    request_status();
    expect_status(32'h0, 32'h1F, "after clear");

    // reply hop count of a status request
    send_header(make_header(PKT_READ_REQUEST, 8'd0, 12'd0, {READ_STATUS, 4'd0, 8'd3, 16'd0}));
    expect_word(make_header(PKT_STATUS, 8'd3, LEN_STATUS, 32'd0), '1, "status reply hops");
    expect_word(64'd0, 64'h1F, "status reply word");
  endtask

  task automatic test_load_and_read();
    logic [63:0] row_payload[$];
    logic [31:0] arg;
    $display("test load and read-out");
    load_buffer(0, 0);
    load_buffer(1, 1);
    for (int b = 0; b < 2; b++) begin
      arg = {READ_BUFFER, 4'd0, 8'd1, 15'd0, 1'(b)};
      send_header(make_header(PKT_READ_REQUEST, 8'd0, 12'd0, arg));
    end
    for (int b = 0; b < 2; b++) begin
      arg = {READ_BUFFER, 4'd0, 8'd1, 15'd0, 1'(b)};
      expect_word(make_header(PKT_READ_RESPONSE, 8'd1, LEN_BLOCK, arg), '1, "buffer response header");
      expect_buffer_words(b, $sformatf("buffer %0d", b));
    end

    // row load
    for (int i = 0; i < 33; i++) begin
      row_payload.push_back({$urandom, $urandom});
    end
    rows_written = 0;
    send_words(make_header(PKT_ROW_LOAD, 8'd0, LEN_ROW_LOAD, 32'd37), row_payload);

    // dQ row read
    for (int t = 0; t < TILES; t++) begin
      dq_memory[t][9] = random_word();
    end
    arg = {READ_DQ_ROW, 4'd0, 8'd0, 10'd0, 6'd9};
    send_header(make_header(PKT_READ_REQUEST, 8'd0, 12'd0, arg));
    expect_word(make_header(PKT_READ_RESPONSE, 8'd0, LEN_DQ_ROW, arg), '1, "dQ response header");
    for (int t = 0; t < TILES; t++) begin
      for (int k = 0; k < 4; k++) begin
        expect_word(dq_memory[t][9][64*k +: 64], '1, $sformatf("dQ tile %0d word %0d", t, k));
      end
    end
    checks++;
    if (rows_written != 9) begin
      fail($sformatf("row load wrote %0d entries", rows_written));
    end
    for (int t = 0; t < TILES; t++) begin
      checks++;
      if (row_memory[t][37] !== {row_payload[4*t+3], row_payload[4*t+2], row_payload[4*t+1], row_payload[4*t]}) begin
        fail($sformatf("row load tile %0d", t));
      end
    end
    checks++;
    if (row_memory[8][37][63:0] !== row_payload[32]) begin
      fail("row load L/D word");
    end
  endtask

  task automatic expect_run_block(string what);
    expect_word(make_header(PKT_RUN_BLOCK, 8'd0, LEN_BLOCK, 32'd0), 64'hFFFFFFFF_FFFFFF00, {what, " header"});
    for (int w = 0; w < BLOCK_WORDS; w++) begin
      for (int k = 0; k < 4; k++) begin
        expect_word(sent_blocks[0][64*k +: 64], '1, $sformatf("%s word %0d", what, 4 * w + k));
      end
      void'(sent_blocks.pop_front());
    end
  endtask

  task automatic test_run(int steps, bit pause);
    $display("test run of %0d steps", steps);
    write_register(REG_STEPS, 32'(steps));
    write_register(REG_STATUS_HOPS, 32'd1);
    load_buffer(0, 0);
    load_buffer(1, 1);
    send_header(make_header(PKT_START, 8'd0, 12'd0, 32'd0));
    for (int s = 1; s < steps; s++) begin
      send_block(make_header(PKT_RUN_BLOCK, 8'd0, LEN_BLOCK, 32'(s)), 1 + s);
      incoming.push_back(1 + s);
    end

    // held in the FIFO until the run ends
    request_status();
    if (pause) begin
      fork
        begin
          int base;
          base = up_sent;
          wait (up_sent > base + 2000);
          up_pause = 1;
          repeat (3000) @(posedge fab_clk);
          up_pause = 0;
        end
      join_none
    end
    for (int s = 1; s < steps; s++) begin
      expect_run_block($sformatf("run block %0d", s));
    end
    expect_word(make_header(PKT_STATUS, 8'd1, LEN_STATUS, 32'd1), '1, "end-of-run status header");
    expect_word({32'd0, 16'd0, 8'(steps), 8'h00}, {32'hFFFFFFFF, 32'h0000FF1F}, "end-of-run status word");
    expect_status({16'd0, 8'(steps), 8'h00}, 32'h0000FF1F, "status after run");

    // read-out of both buffers
    for (int b = 0; b < 2; b++) begin
      send_header(make_header(PKT_READ_REQUEST, 8'd0, 12'd0, {READ_BUFFER, 27'd0, 1'(b)}));
      expect_word(make_header(PKT_READ_RESPONSE, 8'd0, LEN_BLOCK, {READ_BUFFER, 27'd0, 1'(b)}), '1,
                  "read-out header");
      expect_buffer_words(b, $sformatf("buffer %0d after run", b));
    end
    checks++;
    if (incoming.size() != 0 || sent_blocks.size() != 0) begin
      fail("run left blocks unaccounted");
    end
  endtask

  // While the memory BIST runs the receive link is held off.
  task automatic test_mbist_hold();
    int base;
    $display("test link held off in memory BIST");
    mbist_en = 1'b1;
    repeat (10) @(posedge fab_clk);
    base = up_sent;
    request_status();
    repeat (500) @(posedge fab_clk);
    checks++;
    if (up_sent != base || link_in_ready) begin
      fail("link accepted a word during memory BIST");
    end
    mbist_en = 1'b0;
    expect_status(32'h0, 32'h1F, "after memory BIST");
  endtask

  // A start with a hop count is forwarded and then starts the run here too.
  task automatic test_forwarded_start();
    $display("test forwarded start");
    write_register(REG_STEPS, 32'd1);
    write_register(REG_STATUS_HOPS, 32'd4);
    send_header(make_header(PKT_START, 8'd2, 12'd0, 32'h1234));
    expect_word(make_header(PKT_START, 8'd1, 12'd0, 32'h1234), '1, "forwarded start");
    expect_word(make_header(PKT_STATUS, 8'd4, LEN_STATUS, 32'd1), '1, "end-of-run status header");
    expect_word({32'd0, 32'h100}, {32'hFFFFFFFF, 32'hFF1F}, "end-of-run status word");
  endtask

  task automatic test_errors();
    $display("test protocol errors");
    write_register(REG_STATUS_HOPS, 32'd0);

    // run block at an idle engine, then a packet behind it
    send_block(make_header(PKT_RUN_BLOCK, 8'd0, LEN_BLOCK, 32'd0), 2);
    request_status();
    expect_status(32'h2, 32'h1F, "run block when idle");
    clear_status();

    // known type of a wrong length, unknown type
    send_words(make_header(PKT_CONFIG_WRITE, 8'd0, 12'd2, {24'd0, REG_STEPS}), {64'd9, 64'd9});
    send_words(make_header(4'd9, 8'd1, 12'd5, 32'd0), {64'd1, 64'd2, 64'd3, 64'd4, 64'd5});
    request_status();
    expect_status(32'h2, 32'h1F, "wrong length and unknown type");
    checks++;
    if (cfg_steps == 8'd9) begin
      fail("dropped config write changed STEPS");
    end
    clear_status();

    // packets of length zero that carry words
    send_words(make_header(PKT_READ_REQUEST, 8'd0, 12'd2, {READ_STATUS, 28'd0}), {64'd1, 64'd2});
    send_words(make_header(PKT_START, 8'd1, 12'd1, 32'd0), {64'd3});
    send_words(make_header(PKT_ABORT, 8'd0, 12'd4, 32'd0), {64'd4, 64'd5, 64'd6, 64'd7});
    request_status();
    expect_status(32'h2, 32'h1F, "short packets with words");
    clear_status();

    // an abort at an idle engine is recorded and never forwarded
    send_header(make_header(PKT_ABORT, 8'd2, 12'd0, 32'd0));
    request_status();
    expect_status(32'h4, 32'h1F, "abort when idle");
    clear_status();

    // read request of an unknown kind gets no answer
    send_header(make_header(PKT_READ_REQUEST, 8'd0, 12'd0, {4'd5, 28'd0}));
    request_status();
    expect_status(32'h2, 32'h1F, "unknown read kind");
    clear_status();

    // start with STEPS 0
    write_register(REG_STEPS, 32'd0);
    run_seen = 0;
    send_header(make_header(PKT_START, 8'd0, 12'd0, 32'd0));
    request_status();
    expect_status(32'h2, 32'h1F, "start with STEPS 0");
    checks++;
    if (run_seen) begin
      fail("start with STEPS 0 ran");
    end
    clear_status();

    // packets other than run blocks in a run are dropped
    write_register(REG_STEPS, 32'd2);
    load_buffer(0, 0);
    load_buffer(1, 1);
    send_header(make_header(PKT_START, 8'd0, 12'd0, 32'd0));
    write_register(REG_STEPS, 32'd9);
    send_words(make_header(PKT_CONFIG_WRITE, 8'd2, 12'd1, {24'd0, REG_STEPS}), {64'd9});
    send_header(make_header(PKT_RUN_BLOCK, 8'd1, LEN_BLOCK, 32'd0));
    up_words.push_back(64'd0);
    repeat (1535) up_words.push_back(64'd1);
    send_block(make_header(PKT_RUN_BLOCK, 8'd0, LEN_BLOCK, 32'd1), 3);
    incoming.push_back(3);
    expect_run_block("run block");
    expect_word(make_header(PKT_STATUS, 8'd0, LEN_STATUS, 32'd1), '1, "end-of-run status header");
    expect_word({32'd0, 16'd0, 8'd2, 8'h02}, {32'hFFFFFFFF, 32'h0000FF1F}, "end-of-run status word");
    checks++;
    if (cfg_steps != 8'd2) begin
      fail("config write in a run was not dropped");
    end
    send_header(make_header(PKT_READ_REQUEST, 8'd0, 12'd0, {READ_BUFFER, 28'd0}));
    expect_word(make_header(PKT_READ_RESPONSE, 8'd0, LEN_BLOCK, {READ_BUFFER, 28'd0}), '1, "read-out header");
    expect_buffer_words(0, "buffer 0 after a run with dropped packets");
    clear_status();
  endtask

  // LONGEST DROPPED PACKETS
  // Lengths 4,093 to 4,095 count off 1,024 payload entries. Every payload word is a status
  // request header, so a word taken as a packet would be answered. Each case clears only
  // discarded behind it, so the error count keeps rising and every case shows a discard of
  // its own.
  task automatic send_dropped(logic [63:0] header);
    up_words.push_back(header);
    repeat (int'(header[51:40])) begin
      up_words.push_back(make_header(PKT_READ_REQUEST, 8'd0, 12'd0, {READ_STATUS, 28'd0}));
    end
  endtask

  task automatic test_long_drops();
    $display("test dropped packets of lengths 4092 to 4095");
    wait_idle_input();
    core_reset(20);
    request_status();
    expect_status(32'h0, '1, "after core reset");

    // unknown type
    for (int length = 4092; length <= 4095; length++) begin
      send_dropped(make_header(4'd9, 8'd0, 12'(length), 32'd0));
      request_status();
      expect_status({16'(length - 4091), 16'h0002}, '1, $sformatf("type 9 of length %0d", length));
      write_register(REG_STATUS_CLEAR, 32'h10);
    end

    // known type of a wrong length
    send_dropped(make_header(PKT_CONFIG_WRITE, 8'd0, 12'd4095, {24'd0, REG_STEPS}));
    request_status();
    expect_status(32'h00050002, '1, "config write of length 4095");
    write_register(REG_STATUS_CLEAR, 32'h10);
    checks++;
    if (cfg_steps != 8'd1) begin
      fail($sformatf("STEPS %0d after a dropped config write", cfg_steps));
    end

    // checked before it is forwarded
    send_dropped(make_header(PKT_RUN_BLOCK, 8'd1, 12'd4094, 32'd0));
    request_status();
    expect_status(32'h00060002, '1, "run block of length 4094 with hop count 1");
    clear_status();
  endtask

  task automatic test_abort();
    logic [63:0] word;
    bit padding;
    int padded_words;
    $display("test abort");
    write_register(REG_STEPS, 32'd3);
    load_buffer(0, 0);
    load_buffer(1, 1);
    send_header(make_header(PKT_START, 8'd0, 12'd0, 32'd0));
    wait_idle_input();
    down_stall = 95;
    wait (send_start);
    repeat (4000) @(posedge fab_clk);
    send_header(make_header(PKT_ABORT, 8'd0, 12'd0, 32'd0));

    // This request waits out the run and reaches the transmitter while it still pads.
    request_status();
    expect_word(make_header(PKT_RUN_BLOCK, 8'd0, LEN_BLOCK, 32'd0), 64'hFFFFFFFF_FFFFFF00, "aborted run block header");
    padding = 0;
    padded_words = 0;
    for (int w = 0; w < BLOCK_WORDS; w++) begin
      for (int k = 0; k < 4; k++) begin
        next_word(word);
        if (!padding && word !== sent_blocks[0][64*k +: 64]) begin
          padding = 1;
        end
        if (padding) begin
          padded_words++;
          checks++;
          if (word !== 64'd0) begin
            fail($sformatf("aborted run block word %0d is %h", 4 * w + k, word));
          end
        end
      end
      void'(sent_blocks.pop_front());
    end
    down_stall = 20;
    checks++;
    if (padded_words == 0) begin
      fail("abort came after the run block");
    end
    expect_word(ABORT_HEADER, '1, "abort packet");
    expect_word(make_header(PKT_STATUS, 8'd0, LEN_STATUS, 32'd1), '1, "end-of-run status header");
    expect_word({32'd0, 32'h4}, {32'hFFFFFFFF, 32'h1F}, "end-of-run status word");
    expect_status(32'h4, 32'h1F, "after abort");
    sent_blocks.delete();
    incoming.delete();
    clear_status();
    $display("  padded %0d words", padded_words);
  endtask

  task automatic core_reset(int cycles);
    @(posedge core_clk);
    core_rst_port_n = 1'b0;
    repeat (cycles) @(posedge core_clk);
    @(posedge fab_clk);
    core_rst_port_n = 1'b1;
  endtask

  task automatic test_core_reset_receive();
    int base;
    $display("test core reset while receiving");
    up_stall = 50;
    base = up_sent;
    load_buffer(1, 2);
    wait (up_sent > base + 600);
    core_reset(30);
    up_stall = 20;
    wait_idle_input();
    request_status();
    expect_status(32'h10, 32'h1F, "discarded after core reset");
    clear_status();

    // a word offered in the first fabric cycle after the reset ends
    wait_idle_input();
    core_reset(20);
    request_status();
    expect_status(32'h0, 32'h1F, "request right after core reset");
  endtask

  task automatic test_core_reset_transmit();
    logic [63:0] word;
    bit padding;
    int padded_words;
    $display("test core reset while transmitting");
    load_buffer(0, 4);
    down_stall = 90;
    send_header(make_header(PKT_READ_REQUEST, 8'd0, 12'd0, {READ_BUFFER, 28'd0}));
    expect_word(make_header(PKT_READ_RESPONSE, 8'd0, LEN_BLOCK, {READ_BUFFER, 28'd0}), '1, "response header");
    repeat (2000) @(posedge fab_clk);
    core_reset(25);
    padding = 0;
    padded_words = 0;
    for (int w = 0; w < BLOCK_WORDS; w++) begin
      for (int k = 0; k < 4; k++) begin
        next_word(word);
        if (!padding && word !== model_buffer[0][w][64*k +: 64]) begin
          padding = 1;
        end
        if (padding) begin
          padded_words++;
          checks++;
          if (word !== 64'd0) begin
            fail($sformatf("padded response word %0d is %h", 4 * w + k, word));
          end
        end
      end
    end
    down_stall = 20;
    checks++;
    if (padded_words == 0) begin
      fail("core reset came after the response");
    end
    expect_word(ABORT_HEADER, '1, "abort packet after padding");
    request_status();
    expect_status(32'h8, 32'h1F, "padded after core reset");
    clear_status();
    $display("  padded %0d words", padded_words);
  endtask

  task automatic test_fab_reset();
    $display("test fabric reset in a run");
    write_register(REG_STEPS, 32'd2);
    load_buffer(0, 0);
    load_buffer(1, 1);
    send_header(make_header(PKT_START, 8'd0, 12'd0, 32'd0));
    up_stall = 60;
    down_stall = 80;
    send_block(make_header(PKT_RUN_BLOCK, 8'd0, LEN_BLOCK, 32'd1), 5);
    wait (send_start);
    repeat (3000) @(posedge fab_clk);

    // the ring is reset as a whole, so both neighbours start afresh
    @(posedge fab_clk);
    fab_rst_port_n = 1'b0;
    up_drop = 1;
    repeat (20) @(posedge fab_clk);
    down_words.delete();
    fab_rst_port_n = 1'b1;
    request_status();
    up_stall = 20;
    down_stall = 20;
    expect_word(ABORT_HEADER, '1, "abort packet after fabric reset");
    expect_word(make_header(PKT_STATUS, 8'd0, LEN_STATUS, 32'd1), '1, "end-of-run status header");
    expect_word({32'd0, 32'h4}, {32'hFFFFFFFF, 32'h1F}, "end-of-run status word");
    expect_status(32'h4, 32'h1F, "aborted after fabric reset");
    sent_blocks.delete();
    incoming.delete();
    clear_status();

    // fabric reset in idle, word offered in the first cycle after
    wait_idle_input();
    @(posedge fab_clk);
    fab_rst_port_n = 1'b0;
    repeat (10) @(posedge fab_clk);
    fab_rst_port_n = 1'b1;
    request_status();
    expect_status(32'h0, 32'h1F, "request right after fabric reset");
  endtask

  // A fabric reset in step 0 of a three-step run, before any run block has come, ends the
  // run as an abort does. A packet that reaches the engine before it is idle must wait and
  // then be handled as in idle.
  task automatic test_fab_reset_owed();
    int base;
    int waited;
    $display("test fabric reset in a run with blocks owed");
    write_register(REG_STEPS, 32'd3);
    write_register(REG_STATUS_HOPS, 32'd0);
    write_register(REG_SCALE, RESET_SCALE);
    load_buffer(0, 0);
    load_buffer(1, 1);
    send_header(make_header(PKT_START, 8'd0, 12'd0, 32'd0));
    wait_idle_input();
    checks++;
    if (!running || step != 0) begin
      fail("run not in step 0 at the fabric reset");
    end
    abort_drain = 300;

    @(posedge fab_clk);
    fab_rst_port_n = 1'b0;
    up_drop = 1;
    repeat (20) @(posedge fab_clk);
    down_words.delete();

    // offered from the first cycle after the reset
    base = up_sent;
    write_register(REG_SCALE, 32'h3F800000);
    fab_rst_port_n = 1'b1;
    waited = 0;
    while (up_sent < base + 2 && waited < WAIT_LIMIT) begin
      @(posedge fab_clk);
      waited++;
    end
    repeat (50) @(posedge core_clk);
    checks++;
    if (up_sent < base + 2 || !running) begin
      fail("the register write did not reach the engine before the end of the run");
    end
    wait (!running);

    request_status();
    expect_word(ABORT_HEADER, '1, "abort packet after fabric reset");
    expect_word(make_header(PKT_STATUS, 8'd0, LEN_STATUS, 32'd1), '1, "end-of-run status header");
    expect_word({32'd0, 32'h4}, {32'hFFFFFFFF, 32'h1F}, "end-of-run status word");
    expect_status(32'h4, 32'h1F, "status after a register write held over the run end");
    checks++;
    if (cfg_scale !== 32'h3F800000) begin
      fail($sformatf("SCALE %h after the held register write, expected 3f800000", cfg_scale));
    end
    abort_drain = 0;
    clear_status();
  endtask

  // BROKEN FRAMING
  // Run with +bad_framing to see the receiver's framing check fire.
  initial begin
    if ($test$plusargs("bad_framing")) begin
      wait (blk_wr_valid);
      force u_rx.head_first = 1'b1;
      repeat (20) @(posedge core_clk);
      release u_rx.head_first;
    end
  end

  // Run with +bad_dq_read to see the transmitter's dQ entry check fire: the FIFO reads
  // as full when an entry's last dQ word comes back.
  initial begin
    if ($test$plusargs("bad_dq_read")) begin
      wait (u_tx.dq_take && u_tx.dq_entry_end);
      force u_tx.fifo_wready = 1'b0;
      @(posedge core_clk);
      @(negedge core_clk);
      release u_tx.fifo_wready;
    end
  end

  // LINK RATE
  // Follows the framing on both links and counts the fabric cycles from the first to the
  // last word of each block-sized packet.
  int  in_left = 0;
  int  in_cycles = 0;
  int  in_last_cycles = 0;
  bit  in_block = 0;
  int  out_left = 0;
  int  out_cycles = 0;
  int  out_last_cycles = 0;
  bit  out_block = 0;

  always @(posedge fab_clk) begin
    in_cycles++;
    out_cycles++;
    if (!fab_rst_n) begin
      in_left = 0;
      out_left = 0;
    end
    if (link_in_valid && link_in_ready) begin
      if (in_left == 0) begin
        in_left = int'(link_in_data[51:40]);
        in_block = link_in_data[51:40] == LEN_BLOCK;
        in_cycles = 1;
      end else begin
        in_left--;
        if (in_left == 0 && in_block) in_last_cycles = in_cycles;
      end
    end
    if (link_out_valid && link_out_ready) begin
      if (out_left == 0) begin
        out_left = int'(link_out_data[51:40]);
        out_block = link_out_data[51:40] == LEN_BLOCK;
        out_cycles = 1;
      end else begin
        out_left--;
        if (out_left == 0 && out_block) out_last_cycles = out_cycles;
      end
    end
  end

  // The rates are checked only with the core clock at 850 MHz or faster and the fabric
  // clock at 1 GHz or slower.
  task automatic test_rate();
    if (core_half > 588 || fab_half < 500) begin
      $display("test link rate skipped at these clocks");
      return;
    end
    $display("test link rate");
    up_stall = 0;
    down_stall = 0;
    load_buffer(0, 0);
    wait_idle_input();
    checks++;
    if (in_last_cycles != BLOCK_LINK_WORDS + 1) begin
      fail($sformatf("load block took %0d fabric cycles", in_last_cycles));
    end
    send_header(make_header(PKT_READ_REQUEST, 8'd0, 12'd0, {READ_BUFFER, 28'd0}));
    expect_word(make_header(PKT_READ_RESPONSE, 8'd0, LEN_BLOCK, {READ_BUFFER, 28'd0}), '1, "rate read-out header");
    expect_buffer_words(0, "rate read-out");
    checks++;
    if (out_last_cycles != BLOCK_LINK_WORDS + 1) begin
      fail($sformatf("read-out took %0d fabric cycles", out_last_cycles));
    end
    $display("  load block in %0d, read-out %0d fabric cycles", in_last_cycles, out_last_cycles);

    // run blocks both ways, with compute traffic at about the sequencer's rate
    cmp_rate = 7;
    write_register(REG_STEPS, 32'd2);
    write_register(REG_STATUS_HOPS, 32'd0);
    load_buffer(1, 1);
    send_header(make_header(PKT_START, 8'd0, 12'd0, 32'd0));
    wait_idle_input();
    wait (send_start);
    send_block(make_header(PKT_RUN_BLOCK, 8'd0, LEN_BLOCK, 32'd1), 2);
    incoming.push_back(2);
    expect_run_block("rate run block");
    checks++;
    if (out_last_cycles != BLOCK_LINK_WORDS + 1) begin
      fail($sformatf("outgoing run block took %0d fabric cycles", out_last_cycles));
    end
    expect_word(make_header(PKT_STATUS, 8'd0, LEN_STATUS, 32'd1), '1, "end-of-run status header");
    expect_word({32'd0, 32'h200}, {32'hFFFFFFFF, 32'hFF1F}, "end-of-run status word");
    checks++;
    if (in_last_cycles != BLOCK_LINK_WORDS + 1) begin
      fail($sformatf("incoming run block took %0d fabric cycles", in_last_cycles));
    end
    $display("  run block out %0d, in %0d fabric cycles", out_last_cycles, in_last_cycles);
    void'($value$plusargs("up_stall=%d", up_stall));
    void'($value$plusargs("down_stall=%d", down_stall));
    cmp_rate = 30;
    void'($value$plusargs("cmp_rate=%d", cmp_rate));
  endtask

  // MAIN
  initial begin
    string only;
    void'($value$plusargs("core_half=%d", core_half));
    void'($value$plusargs("fab_half=%d", fab_half));
    void'($value$plusargs("up_stall=%d", up_stall));
    void'($value$plusargs("down_stall=%d", down_stall));
    void'($value$plusargs("cmp_rate=%d", cmp_rate));
    only = "";
    void'($value$plusargs("test=%s", only));
    fill_blocks();

    // Outputs before the synchronized resets take hold are not part of the test. The
    // fabric side leaves reset first, and nothing may come out until a request does.
    repeat (10) @(posedge core_clk);
    down_words.delete();
    fab_rst_port_n = 1'b1;
    repeat (30) @(posedge core_clk);
    core_rst_port_n = 1'b1;
    repeat (200) @(posedge core_clk);
    checks++;
    if (down_words.size() != 0) begin
      fail($sformatf("%0d words sent after reset, the first %h", down_words.size(), down_words[0]));
      down_words.delete();
    end

    // no control output is unknown once the resets have ended
    checks++;
    if ($isunknown({link_in_ready, link_out_valid, cfg_wr_valid, ev_error, ev_aborted, ev_discarded, ev_padded,
                    run_start, run_abort, row_valid, blk_wr_valid, fwd_valid, req_valid, req_ready, dqr_valid,
                    rdb_valid, rdb_rvalid, snd_valid, xchg_busy, buf_words, cfg_steps, cfg_scale_log2e,
                    cfg_scale, cfg_status_hops, status_word})) begin
      fail("control output unknown after reset");
    end

    if (only == "" || only == "forward") test_forward();
    if (only == "" || only == "registers") test_registers();
    if (only == "" || only == "load") test_load_and_read();
    if (only == "" || only == "run") begin
      test_run(3, 1);
      test_run(1, 0);
      test_run(2, 0);
    end
    if (only == "" || only == "run") test_forwarded_start();
    if (only == "" || only == "mbist") test_mbist_hold();
    if (only == "" || only == "errors") test_errors();
    if (only == "" || only == "long_drops") test_long_drops();
    if (only == "" || only == "abort") test_abort();
    if (only == "" || only == "core_reset") begin
      test_core_reset_receive();
      test_core_reset_transmit();
    end
    if (only == "" || only == "fab_reset") test_fab_reset();
    if (only == "" || only == "fab_reset_owed") test_fab_reset_owed();
    if (only == "" || only == "rate") test_rate();

    expect_none(2000, "end");
    if (errors == 0 && checks > 0) begin
      $display("PASS link_tb checks=%0d", checks);
    end else begin
      $display("FAIL link_tb errors=%0d checks=%0d", errors, checks);
      $fatal(1);
    end
    $finish;
  end

endmodule
