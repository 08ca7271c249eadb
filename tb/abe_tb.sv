module abe_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // PACKET TYPES AND FIELDS
  localparam logic [3:0] CONFIG_WRITE = 4'd1;
  localparam logic [3:0] ROW_LOAD = 4'd2;
  localparam logic [3:0] LOAD_BLOCK = 4'd3;
  localparam logic [3:0] START = 4'd4;
  localparam logic [3:0] RUN_BLOCK = 4'd5;
  localparam logic [3:0] READ_REQUEST = 4'd6;
  localparam logic [3:0] READ_RESPONSE = 4'd7;
  localparam logic [3:0] STATUS = 4'd8;
  localparam logic [3:0] ABORT = 4'd15;

  localparam int KIND_DQ = 0;
  localparam int KIND_BUFFER = 1;
  localparam int KIND_STATUS = 2;

  localparam logic [7:0] REG_STEPS = 8'h01;
  localparam logic [7:0] REG_SCALE_LOG2E = 8'h02;
  localparam logic [7:0] REG_SCALE = 8'h03;
  localparam logic [7:0] REG_STATUS_HOPS = 8'h04;
  localparam logic [7:0] REG_STATUS_CLEAR = 8'h05;

  localparam logic [31:0] RESET_SCALE_LOG2E = 32'h3E38AA3B;
  localparam logic [31:0] RESET_SCALE = 32'h3E000000;

  localparam logic [31:0] ST_ERROR = 32'h0000_0002;
  localparam logic [31:0] ST_ABORTED = 32'h0000_0004;
  localparam logic [31:0] ST_PADDED = 32'h0000_0008;
  localparam logic [31:0] ST_DISCARDED = 32'h0000_0010;
  localparam logic [31:0] ST_FLAGS = 32'hFFFF_001F;    // named bits and the error count
  localparam logic [31:0] ST_ALL = 32'hFFFF_FF1F;      // the same with steps done
  localparam logic [31:0] ST_COUNT_ONE = 32'h0001_0000;

  // CASE MEMORY LAYOUT
  localparam int BLOCK = 1536;
  localparam int ROW_WORDS = 33;
  localparam int DQ_ROW_WORDS = 32;
  localparam int ROWS = 64;
  localparam int MAX_STEPS = 8;
  localparam int CONFIG_BASE = 0;
  localparam int ROWS_BASE = 16;
  localparam int LOAD_BASE = ROWS_BASE + ROWS * ROW_WORDS;
  localparam int DQ_BASE = LOAD_BASE + 2 * BLOCK;
  localparam int FINAL_BASE = DQ_BASE + ROWS * DQ_ROW_WORDS;
  localparam int UP_BASE = FINAL_BASE + 2 * BLOCK;
  localparam int DOWN_BASE = UP_BASE + (MAX_STEPS - 1) * BLOCK;
  localparam int CASE_WORDS = DOWN_BASE + (MAX_STEPS - 1) * BLOCK;
  localparam logic [63:0] UNREAD = 64'hBAD0_0BAD_F00D_D00F;

  // TIMING
  localparam real FAB_PERIOD_NS = 1.0;
  localparam int STEP_TIMEOUT = 40000;       // fabric cycles, above one step of 10,240 core cycles
  localparam int WORD_TIMEOUT = 4000;        // fabric cycles between words of one packet
  localparam int REPLY_TIMEOUT = 8000;       // fabric cycles from a request to its reply
  localparam int RESET_SETTLE = 16;          // fabric cycles for a reset to cross into the other domain
  localparam int READY_TIMEOUT = 200;        // fabric cycles from reset release to link_in_ready
  localparam int MOVE_LIMIT = BLOCK + 1;     // fabric cycles for a block at full rate, header included
  localparam int BLOCK_CYCLES_TARGET = 10240;
  localparam int MARCH_ACCESSES = 10 * 256;  // March C- has ten operations an address
  localparam int BIST_LIMIT = MARCH_ACCESSES + 256;
  localparam int CORNER_ABORT_AT = 2000;     // fabric cycles from the start to key 2 of row 2 and margin
  localparam int CORNER_HOLD = 100;          // fabric cycles for a response to fill the transmit FIFO
  localparam int RUN_DROPS = 8;              // packets that run_errors drops in its run
  localparam int CUT_AT = 200;               // payload words of a response taken before a core reset cuts it

  // DUT
  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fab_rst_n = 1'b0;
  logic link_in_valid = 1'b0;
  logic link_in_ready;
  logic [63:0] link_in_data = 64'h0;
  logic link_out_valid;
  logic link_out_ready = 1'b0;
  logic [63:0] link_out_data;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [175:0] scan_in = '0;
  logic [175:0] scan_out;
  logic mbist_en = 1'b0;
  logic mbist_done;
  logic mbist_fail;

  abe_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .link_in_valid (link_in_valid),
    .link_in_ready (link_in_ready),
    .link_in_data  (link_in_data),
    .link_out_valid(link_out_valid),
    .link_out_ready(link_out_ready),
    .link_out_data (link_out_data),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .mbist_en      (mbist_en),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail)
  );

  // Resets and mbist_en are set through these and reach the ports at the
  // next rising edge of fab_clk. In Verilator a write from a class method did
  // not reach a continuous assignment inside the design, so the ports are
  // driven from a module process.
  logic core_reset = 1'b1;
  logic fab_reset = 1'b1;
  logic bist_enable = 1'b0;

  // RUN STATE
  string test_name = "workload";
  string phase = "start";
  real core_period_ns = 1.176;
  logic [63:0] case_mem [0:CASE_WORDS-1];
  string case_name = "";
  int cfg_steps = 0;
  int cfg_engines = 0;
  logic [31:0] cfg_scale_log2e = 32'h0;
  logic [31:0] cfg_scale = 32'h0;
  int status_hops = 0;
  int readout_hop = 0;
  bit check_finite = 1'b0;

  longint unsigned core_cycles = 0;
  longint unsigned fab_cycles = 0;

  // UPSTREAM LINK DRIVER
  // Words are taken from in_queue in order. in_total counts every word pushed
  // that the engine has taken or will take, so a word's ordinal is in_total
  // when it is pushed, and in_accept_fab[ordinal] is the fabric cycle it moved.
  logic [63:0] in_queue [$];
  longint unsigned in_accept_fab [$];
  longint unsigned in_accept_core [$];
  int in_total = 0;
  bit in_abandon = 1'b0;

  // DOWNSTREAM LINK MONITOR
  // Every word taken from link_out is queued with the core cycle, the
  // fabric cycle, the count of upstream words taken at that edge and its
  // ordinal. link_out_ready stays low once out_count reaches out_hold_from.
  localparam int NO_HOLD = 32'h7FFF_FFFF;
  logic [63:0] out_queue [$];
  longint unsigned out_core [$];
  longint unsigned out_fab [$];
  int out_inacc [$];
  int out_seq [$];
  int out_count = 0;
  int out_hold_from = NO_HOLD;
  int out_ready_mode = 0;    // 0 always ready, N > 1 ready one cycle in N, -1 random
  logic out_wait_stable = 1'b0;
  logic [63:0] out_held_data = 64'h0;

  // PORT RULES
  bit watch_outputs = 1'b0;
  bit expect_in_ready_low = 1'b0;
  bit expect_out_valid_low = 1'b0;

  // Payload filler that reads as a status request with reply hop 0x3C, so a
  // payload word taken for a header shows up as an extra status packet.
  localparam logic [63:0] DECOY = {READ_REQUEST, 8'h00, 12'h000, 8'h00, 4'd2, 4'h0, 8'h3C, 16'h0000};
  localparam logic [63:0] FORWARDED_STATUS = 64'h0000_0000_0000_0401;

  // LINK OUT CHECKS
  logic [63:0] word_value;
  longint unsigned word_core;
  longint unsigned word_fab;
  int word_inacc;
  int word_seq;

  // UPSTREAM NEIGHBOUR
  // The neighbour sends its block of step s when this engine starts sending
  // its own, as in a ring that runs in step. A late block waits late_delay
  // fabric cycles more, once the block before it has been queued whole, and
  // may pause after late_pause_at payload words.
  int late_delay [1:MAX_STEPS-1];
  int late_pause_at [1:MAX_STEPS-1];
  int late_pause_cycles [1:MAX_STEPS-1];
  int up_first [1:MAX_STEPS-1];
  longint unsigned pause_end_fab [0:MAX_STEPS-1];
  int up_done = 0;           // upstream blocks pushed whole in this run
  int readout_first = -1;    // ordinal of the first read-out request
  logic [31:0] up_arg = 32'h0;

  // RESETS AND RUNS
  longint unsigned core_release = 0;
  longint unsigned block_header_core [1:MAX_STEPS-1];
  longint unsigned block_header_fab [1:MAX_STEPS-1];
  real block_header_ns [1:MAX_STEPS-1];
  int block_move_out [1:MAX_STEPS-1];        // fabric cycles from header to last word
  real run_start_ns = 0.0;
  real run_end_ns = 0.0;
  int start_ordinal = 0;

  // RUN PLAN
  // figure_first, figure_last: block_cycles is taken between the run block
  // headers of these steps.
  // hold_step: link_out_ready falls once hold_word payload words of the
  // outgoing block of that step have gone, and rises hold_core_cycles after
  // its header.
  // forward_at_end: a status packet to forward arrives while the engine's
  // own end-of-run status is part way out. end_slack_fab: the end-of-run
  // status follows the last upstream word within this many fabric cycles.
  // held_read: the first read-out request must be taken during the run.
  int figure_first = 0;
  int figure_last = 0;
  int hold_step = 0;
  int hold_word = 0;
  int hold_core_cycles = 0;
  bit forward_at_end = 1'b0;
  int end_slack_fab = 0;
  bit held_read = 1'b0;

  // BENCH PROCEDURES
  // The procedures live in a class so that the simulator compiles each one
  // once, not inlined at every call.
  class bench;

    // FAILURE
    static task automatic fail(input string message);
      $display("BENCH FAIL %s [%s] at %0.1f ns: %s", test_name, phase, $realtime, message);
      $error("%s", message);
      $finish;
    endtask

    static function automatic int in_accepted();
      return in_accept_fab.size();
    endfunction

    static task automatic push_word(input logic [63:0] word);
      in_queue.push_back(word);
      in_total = in_total + 1;
    endtask

    static task automatic out_flush();
      out_queue.delete();
      out_core.delete();
      out_fab.delete();
      out_inacc.delete();
      out_seq.delete();
    endtask

    // WAITS
    static task automatic fab_wait(input int cycles);
      repeat (cycles) @(negedge fab_clk);
    endtask

    static task automatic wait_in_drained(input int timeout);
      int waited;
      waited = 0;
      while (in_queue.size() != 0 || link_in_valid) begin
        @(negedge fab_clk);
        waited++;
        if (waited > timeout) begin
          fail($sformatf("link_in stalled: %0d words still queued after %0d fabric cycles", in_queue.size(), timeout));
        end
      end
    endtask

    static task automatic wait_accepted(input int count, input int timeout, input string what);
      int waited;
      waited = 0;
      while (in_accepted() < count) begin
        @(negedge fab_clk);
        waited++;
        if (waited > timeout) begin
          fail($sformatf("%s: engine took %0d of %0d upstream words within %0d fabric cycles", what, in_accepted(), count, timeout));
        end
      end
    endtask

    static task automatic wait_ready(input int timeout, input string what);
      int waited;
      waited = 0;
      while (link_in_ready !== 1'b1) begin
        @(negedge fab_clk);
        waited++;
        if (waited > timeout) begin
          fail($sformatf("%s: link_in_ready still low %0d fabric cycles after the reset ended", what, timeout));
        end
      end
    endtask

    static task automatic expect_quiet(input int cycles, input string what);
      fab_wait(cycles);
      if (out_queue.size() != 0) begin
        fail($sformatf("%s: unexpected word %016h on link_out", what, out_queue[0]));
      end
    endtask

    // CASE FILES
    static task automatic read_file(input string file, input int base, input int words);
      for (int i = 0; i < words; i++) begin
        case_mem[base + i] = UNREAD;
      end
      $readmemh($sformatf("tests/cases/%s/%s", case_name, file), case_mem, base, base + words - 1);
      if (case_mem[base] === UNREAD || case_mem[base + words - 1] === UNREAD) begin
        fail($sformatf("tests/cases/%s/%s is missing or shorter than %0d words", case_name, file, words));
      end
    endtask

    static task automatic load_case(input string name);
      case_name = name;
      read_file("config.hex", CONFIG_BASE, 4);
      cfg_steps = int'(case_mem[CONFIG_BASE][31:0]);
      cfg_scale_log2e = case_mem[CONFIG_BASE + 1][31:0];
      cfg_scale = case_mem[CONFIG_BASE + 2][31:0];
      cfg_engines = int'(case_mem[CONFIG_BASE + 3][31:0]);
      if (cfg_steps < 1 || cfg_steps > MAX_STEPS || cfg_engines < 1 || cfg_engines > 32) begin
        fail($sformatf("case %s: STEPS %0d or N %0d out of range", name, cfg_steps, cfg_engines));
      end
      read_file("rows.hex", ROWS_BASE, ROWS * ROW_WORDS);
      read_file("load0.hex", LOAD_BASE, BLOCK);
      read_file("load1.hex", LOAD_BASE + BLOCK, BLOCK);
      read_file("dq.hex", DQ_BASE, ROWS * DQ_ROW_WORDS);
      read_file("final0.hex", FINAL_BASE, BLOCK);
      read_file("final1.hex", FINAL_BASE + BLOCK, BLOCK);
      for (int s = 1; s < cfg_steps; s++) begin
        read_file($sformatf("upstream_%0d.hex", s), UP_BASE + (s - 1) * BLOCK, BLOCK);
        read_file($sformatf("downstream_%0d.hex", s), DOWN_BASE + (s - 1) * BLOCK, BLOCK);
      end
      $display("case %s: STEPS %0d, N %0d, SCALE_LOG2E %08h, SCALE %08h", name, cfg_steps, cfg_engines, cfg_scale_log2e, cfg_scale);
    endtask

    // PACKET BUILDING
    static function automatic logic [63:0] header(input logic [3:0] ptype, input int hop, input int length, input logic [31:0] arg);
      return {ptype, 8'(hop), 12'(length), 8'h00, arg};
    endfunction

    static function automatic logic [31:0] read_arg(input int kind, input int index, input int reply_hop);
      return {4'(kind), 4'h0, 8'(reply_hop), 10'h000, 6'(index)};
    endfunction

    static task automatic send_config(input logic [7:0] address, input logic [31:0] data, input int hop = 0);
      push_word(header(CONFIG_WRITE, hop, 1, {24'h0, address}));
      push_word({32'h0, data});
    endtask

    static task automatic send_row(input int row, input int hop = 0);
      push_word(header(ROW_LOAD, hop, ROW_WORDS, 32'(row)));
      for (int w = 0; w < ROW_WORDS; w++) begin
        push_word(case_mem[ROWS_BASE + row * ROW_WORDS + w]);
      end
    endtask

    static task automatic send_load(input int buffer, input int hop = 0);
      push_word(header(LOAD_BLOCK, hop, BLOCK, 32'(buffer)));
      for (int w = 0; w < BLOCK; w++) begin
        push_word(case_mem[LOAD_BASE + buffer * BLOCK + w]);
      end
    endtask

    static task automatic send_read(input int kind, input int index, input int reply_hop, input int hop = 0);
      push_word(header(READ_REQUEST, hop, 0, read_arg(kind, index, reply_hop)));
    endtask

    static task automatic send_decoy_packet(input logic [3:0] ptype, input int hop, input int length, input logic [31:0] arg);
      push_word(header(ptype, hop, length, arg));
      for (int w = 0; w < length; w++) begin
        push_word(DECOY);
      end
    endtask

    static task automatic load_all(input bit buffer1);
      for (int row = 0; row < ROWS; row++) begin
        send_row(row);
      end
      send_load(0);
      if (buffer1) begin
        send_load(1);
      end
    endtask

    static task automatic configure(input bit defaults_allowed);
      if (defaults_allowed && cfg_steps == 1 && cfg_scale_log2e == RESET_SCALE_LOG2E && cfg_scale == RESET_SCALE) begin
        $display("%s: registers left at their reset values", phase);
      end else begin
        send_config(REG_STEPS, 32'(cfg_steps));
        send_config(REG_SCALE_LOG2E, cfg_scale_log2e);
        send_config(REG_SCALE, cfg_scale);
      end
    endtask

    static task automatic next_word(input string what, input int timeout);
      int waited;
      waited = 0;
      while (out_queue.size() == 0) begin
        @(negedge fab_clk);
        if (out_count < out_hold_from) begin
          waited++;
        end
        if (waited > timeout) begin
          fail($sformatf("%s: no word on link_out within %0d fabric cycles", what, timeout));
        end
      end
      word_value = out_queue.pop_front();
      word_core = out_core.pop_front();
      word_fab = out_fab.pop_front();
      word_inacc = out_inacc.pop_front();
      word_seq = out_seq.pop_front();
    endtask

    // A hop of -1 leaves the hop field unchecked.
    static task automatic expect_header(input string what, input logic [3:0] ptype, input int hop, input int length,
                                 input logic [31:0] arg, input logic [31:0] arg_mask, input int timeout);
      logic [63:0] expected;
      logic [63:0] mask;
      next_word(what, timeout);
      expected = header(ptype, (hop < 0) ? 0 : hop, length, arg);
      mask = {4'hF, (hop < 0) ? 8'h00 : 8'hFF, 12'hFFF, 8'hFF, arg_mask};
      if (((word_value ^ expected) & mask) !== 64'h0) begin
        fail($sformatf("%s: header expected %016h (mask %016h), got %016h", what, expected, mask, word_value));
      end
    endtask

    static function automatic bit fp32_finite(input logic [31:0] x);
      return x[30:23] != 8'hFF;
    endfunction

    static function automatic bit bf16_finite(input logic [15:0] x);
      return x[14:7] != 8'hFF;
    endfunction

    // Block words 24j..24j+7 hold K and V in BF16, the rest dK and dV in FP32.
    static task automatic finite_check(input string what, input int index, input logic [63:0] word, input bit block_layout);
      bit finite;
      if (block_layout && ((index / 4) % 24) < 8) begin
        finite = bf16_finite(word[15:0]) && bf16_finite(word[31:16]) && bf16_finite(word[47:32]) && bf16_finite(word[63:48]);
      end else begin
        finite = fp32_finite(word[31:0]) && fp32_finite(word[63:32]);
      end
      if (!finite) begin
        fail($sformatf("%s: word %0d holds an infinity or NaN: %016h", what, index, word));
      end
    endtask

    static task automatic expect_payload(input string what, input int base, input int count, input bit block_layout);
      for (int i = 0; i < count; i++) begin
        next_word(what, WORD_TIMEOUT);
        if (word_value !== case_mem[base + i]) begin
          fail($sformatf("%s: word %0d expected %016h, got %016h", what, i, case_mem[base + i], word_value));
        end
        if (check_finite) begin
          finite_check(what, i, word_value, block_layout);
        end
      end
    endtask

    // Words from first to count-1 must match until the first that differs, and
    // be zero from there on. Returns that index, or count if none differs.
    static task automatic expect_padded(input string what, input int base, input int first, input int count, output int pad_start);
      pad_start = count;
      for (int i = first; i < count; i++) begin
        next_word(what, WORD_TIMEOUT);
        if (pad_start == count && word_value !== case_mem[base + i]) begin
          pad_start = i;
        end
        if (pad_start != count && word_value !== 64'h0) begin
          fail($sformatf("%s: word %0d, at or after the first differing word %0d, expected 0000000000000000, got %016h (block word %016h)",
                         what, i, pad_start, word_value, case_mem[base + i]));
        end
      end
      if (pad_start == count) begin
        fail($sformatf("%s: the interrupted block was sent whole, without padding", what));
      end
      $display("%s: padding began at word %0d", what, pad_start);
    endtask

    static task automatic expect_status(input string what, input bit end_of_run, input int hop, input logic [31:0] value,
                                 input logic [31:0] mask, input int timeout);
      expect_header($sformatf("%s status header", what), STATUS, hop, 1, {31'h0, end_of_run}, 32'h1, timeout);
      next_word($sformatf("%s status payload", what), WORD_TIMEOUT);
      if (((word_value[31:0] ^ value) & mask) !== 32'h0) begin
        fail($sformatf("%s: status expected %08h (mask %08h), got %08h", what, value, mask, word_value[31:0]));
      end
    endtask

    static task automatic status_query(input string what, input logic [31:0] value, input logic [31:0] mask, input int reply_hop = 0);
      send_read(KIND_STATUS, 0, reply_hop);
      expect_status(what, 1'b0, reply_hop, value, mask, REPLY_TIMEOUT);
    endtask

    static task automatic status_clear(input logic [31:0] bits);
      send_config(REG_STATUS_CLEAR, bits);
    endtask

    // READ-OUT
    // The most recent results go first: the last row updated and the last
    // buffer written back, so the first request meets the first idle cycle.
    // A one-step run never touches buffer 1, which is then not read.
    static function automatic int last_buffer();
      return (cfg_steps - 1) % 2;
    endfunction

    static task automatic send_readout();
      send_read(KIND_DQ, ROWS - 1, readout_hop);
      send_read(KIND_BUFFER, last_buffer(), readout_hop);
      if (cfg_steps > 1) begin
        send_read(KIND_BUFFER, 1 - last_buffer(), readout_hop);
      end
      for (int row = 0; row < ROWS - 1; row++) begin
        send_read(KIND_DQ, row, readout_hop);
      end
    endtask

    static task automatic expect_dq_row(input int row);
      string what;
      what = $sformatf("dQ row %0d", row);
      expect_header(what, READ_RESPONSE, readout_hop, DQ_ROW_WORDS, read_arg(KIND_DQ, row, readout_hop), 32'hFFFF_FFFF, STEP_TIMEOUT);
      expect_payload(what, DQ_BASE + row * DQ_ROW_WORDS, DQ_ROW_WORDS, 1'b0);
    endtask

    static task automatic expect_buffer(input int buffer);
      string what;
      what = $sformatf("final buffer %0d", buffer);
      expect_header(what, READ_RESPONSE, readout_hop, BLOCK, read_arg(KIND_BUFFER, buffer, readout_hop), 32'hFFFF_FFFF, STEP_TIMEOUT);
      expect_payload(what, FINAL_BASE + buffer * BLOCK, BLOCK, 1'b1);
    endtask

    static task automatic expect_readout();
      expect_dq_row(ROWS - 1);
      expect_buffer(last_buffer());
      if (cfg_steps > 1) begin
        expect_buffer(1 - last_buffer());
      end
      for (int row = 0; row < ROWS - 1; row++) begin
        expect_dq_row(row);
      end
    endtask

    // Blocks go out in step order even when a late one is still pausing. The
    // delay of a late block counts from the end of the pause in the block
    // before it, if that one paused, and else from the engine's header.
    static task automatic send_upstream(input int step, input bit readout_after);
      longint unsigned anchor;
      anchor = fab_cycles;
      pause_end_fab[step] = 0;
      while (up_done != step - 1) begin
        @(negedge fab_clk);
      end
      if (pause_end_fab[step - 1] != 0) begin
        anchor = pause_end_fab[step - 1];
      end
      while (fab_cycles < anchor + longint'(late_delay[step])) begin
        @(negedge fab_clk);
      end
      up_first[step] = in_total;
      push_word(header(RUN_BLOCK, 0, BLOCK, (up_arg == 0) ? 32'(step) : up_arg));
      for (int w = 0; w < BLOCK; w++) begin
        if (w == late_pause_at[step]) begin
          wait_in_drained(STEP_TIMEOUT);
          fab_wait(late_pause_cycles[step]);
          pause_end_fab[step] = fab_cycles;
        end
        push_word(case_mem[UP_BASE + (step - 1) * BLOCK + w]);
      end
      up_done = step;
      if (readout_after) begin
        readout_first = in_total;
        send_readout();
      end
    endtask

    // The rest of the outgoing block waits until hold_core_cycles after its
    // header. By then the engine must have taken the whole upstream block of
    // that step, so that the step after it can finish before this exchange
    // ends and the next one starts.
    static task automatic release_hold(input int step);
      while (core_cycles < block_header_core[step] + longint'(hold_core_cycles)) begin
        @(negedge fab_clk);
      end
      if (out_count != out_hold_from || link_out_valid !== 1'b1) begin
        fail($sformatf("hold of step %0d: %0d words taken, expected %0d, link_out_valid %b", step, out_count, out_hold_from, link_out_valid));
      end
      if (in_accepted() < up_first[step] + BLOCK + 1) begin
        fail($sformatf("hold of step %0d: the engine took %0d of %0d words of the upstream block while its last outgoing word waited",
                       step, in_accepted() - up_first[step], BLOCK + 1));
      end
      $display("hold of step %0d released at core cycle %0d", step, core_cycles);
      out_hold_from = NO_HOLD;
    endtask

    // The engine's end-of-run status header goes out, its payload is held,
    // and a status packet with hop count 2 arrives behind it.
    static task automatic forward_during_status();
      int waited;
      int offered;
      waited = 0;
      while (link_out_valid !== 1'b1) begin
        @(negedge fab_clk);
        waited++;
        if (waited > STEP_TIMEOUT) begin
          fail($sformatf("no end-of-run status offered within %0d fabric cycles", STEP_TIMEOUT));
        end
      end
      if (link_out_data[63:60] !== STATUS) begin
        fail($sformatf("end-of-run status expected, %016h offered", link_out_data));
      end
      out_hold_from = out_count + 1;
      while (out_count < out_hold_from) begin
        @(negedge fab_clk);
      end
      offered = in_total;
      push_word(header(STATUS, 2, 1, 32'h1));
      push_word(FORWARDED_STATUS);
      wait_accepted(offered + 2, REPLY_TIMEOUT, "status packet to forward");
      fab_wait(64);
      $display("status packet to forward taken while the end-of-run status payload was held");
      out_hold_from = NO_HOLD;
    endtask

    static task automatic expect_forwarded_status();
      expect_header("forwarded status", STATUS, 1, 1, 32'h1, 32'hFFFF_FFFF, REPLY_TIMEOUT);
      next_word("forwarded status payload", WORD_TIMEOUT);
      if (word_value !== FORWARDED_STATUS) begin
        fail($sformatf("forwarded status: payload expected %016h, got %016h", FORWARDED_STATUS, word_value));
      end
    endtask

    static task automatic push_start(input int hop);
      up_done = 0;
      push_word(header(START, hop, 0, 32'h0));
    endtask

    static task automatic reset_neighbour_plan();
      for (int s = 1; s < MAX_STEPS; s++) begin
        late_delay[s] = 0;
        late_pause_at[s] = -1;
        late_pause_cycles[s] = 0;
      end
      pause_end_fab[0] = 0;
      figure_first = 0;
      figure_last = 0;
      hold_step = 0;
      hold_word = 0;
      hold_core_cycles = 0;
      forward_at_end = 1'b0;
      end_slack_fab = 0;
      held_read = 1'b0;
    endtask

    // Both domains together, as the ring-wide reset. The neighbours reset with
    // the ring, so whatever was in flight on either link is dropped.
    static task automatic ring_reset(input bit with_bist);
      phase = "ring reset";
      watch_outputs = 1'b0;
      @(negedge fab_clk);
      core_reset = 1'b1;
      fab_reset = 1'b1;
      bist_enable = with_bist;
      in_abandon = 1'b1;
      @(negedge fab_clk);
      in_abandon = 1'b0;
      fab_wait(RESET_SETTLE);
      expect_in_ready_low = 1'b1;
      expect_out_valid_low = 1'b1;
      fab_wait(32);
      out_flush();
      expect_out_valid_low = 1'b0;
      if (!with_bist) begin
        expect_in_ready_low = 1'b0;
      end
      fab_reset = 1'b0;
      fab_wait(4);
      core_reset = 1'b0;
      core_release = core_cycles;
      if (!with_bist) begin
        wait_ready(READY_TIMEOUT, "ring reset");
      end
      fab_wait(4);
      watch_outputs = 1'b1;
    endtask

    // Starts a run of the loaded case, plays both neighbours and checks every
    // packet the engine sends: the forwarded start, the run block of each step,
    // the end-of-run status, then the read-out queued behind the last block.
    static task automatic run_case(input string what, input int start_hop, input logic [31:0] end_status, input bit timed);
      int in_goal;
      string block_name;

      wait_in_drained(STEP_TIMEOUT);
      phase = what;
      run_start_ns = $realtime;
      readout_first = -1;
      start_ordinal = in_total;
      push_start(start_hop);
      in_goal = in_total + (cfg_steps - 1) * (BLOCK + 1);
      if (cfg_steps == 1 && !forward_at_end) begin
        readout_first = in_total;
        send_readout();
      end
      if (forward_at_end && cfg_steps == 1) begin
        out_hold_from = out_count;
      end
      if (start_hop > 0) begin
        expect_header("forwarded start", START, start_hop - 1, 0, 32'h0, 32'hFFFF_FFFF, REPLY_TIMEOUT);
      end

      for (int s = 1; s < cfg_steps; s++) begin
        block_name = $sformatf("run block of step %0d", s);
        expect_header(block_name, RUN_BLOCK, 0, BLOCK, 32'h0, 32'h0, STEP_TIMEOUT);
        block_header_core[s] = word_core;
        block_header_fab[s] = word_fab;
        block_header_ns[s] = $realtime;
        if (s == figure_last) begin
          print_figure();
        end
        if (s == hold_step) begin
          out_hold_from = word_seq + 1 + hold_word;
          fork
            automatic int step = s;
            release_hold(step);
          join_none
        end
        fork
          automatic int step = s;
          automatic bit last = s == cfg_steps - 1;
          send_upstream(step, last && !forward_at_end);
        join_none
        expect_payload(block_name, DOWN_BASE + (s - 1) * BLOCK, BLOCK, 1'b1);
        block_move_out[s] = int'(word_fab - block_header_fab[s]) + 1;
      end

      if (forward_at_end) begin
        if (cfg_steps > 1) begin
          out_hold_from = out_count;
        end
        if (out_queue.size() != 0) begin
          fail($sformatf("word %016h taken before the end-of-run status was held", out_queue[0]));
        end
        forward_during_status();
      end
      expect_status("end of run", 1'b1, status_hops, end_status, ST_ALL, STEP_TIMEOUT);
      run_end_ns = $realtime;
      $display("start taken at core cycle %0d", in_accept_core[start_ordinal]);
      for (int s = 1; s < cfg_steps; s++) begin
        $display("step %0d: run block header at core cycle %0d, upstream block taken in fabric cycles %0d to %0d",
                 s, block_header_core[s], in_accept_fab[up_first[s]], in_accept_fab[up_first[s] + BLOCK]);
      end
      $display("end-of-run status at core cycle %0d, fabric cycle %0d", word_core, word_fab);
      if (cfg_steps > 1 && word_inacc < in_goal) begin
        fail($sformatf("end-of-run status sent after %0d upstream words, before the last run block ended at word %0d", word_inacc, in_goal));
      end
      if (cfg_steps > 1 && end_slack_fab > 0) begin
        int gap;
        gap = int'(word_fab - in_accept_fab[in_goal - 1]);
        $display("end-of-run status %0d fabric cycles after the last upstream word", gap);
        if (gap > end_slack_fab) begin
          fail($sformatf("end-of-run status %0d fabric cycles after the last upstream word, limit %0d", gap, end_slack_fab));
        end
      end
      if (timed) begin
        time_moves();
      end
      if (readout_first >= 0) begin
        $display("first read request taken %s the end-of-run status", (word_inacc > readout_first) ? "before" : "after");
        if (held_read && word_inacc <= readout_first) begin
          fail("the first read request was not taken before the end-of-run status, so it was never held");
        end
      end
      if (forward_at_end) begin
        expect_forwarded_status();
        readout_first = in_total;
        send_readout();
      end
      expect_readout();
      send_read(KIND_STATUS, 0, readout_hop);
      expect_status("status after the run", 1'b0, readout_hop, end_status, ST_ALL, REPLY_TIMEOUT);
      expect_quiet(64, what);
      $display("%s: passed", what);
    endtask

    // BLOCK MOVES
    // A step's moves are timed only when the bench neither holds link_out
    // nor pauses the upstream block during that step. A late upstream block
    // starts late but then moves at full rate, so it is timed.
    static function automatic string move_stall(input int step);
      if (step == hold_step) begin
        return $sformatf("link_out held after word %0d", hold_word);
      end
      if (late_pause_at[step] >= 0) begin
        return $sformatf("upstream block paused after word %0d", late_pause_at[step]);
      end
      return "";
    endfunction

    // Each direction from the header taken to the last word taken. The
    // worst of each is printed before any move over the limit fails the run.
    static task automatic time_moves();
      int out_cycles;
      int in_cycles;
      int worst_out;
      int worst_in;
      string stall;
      string over;
      worst_out = 0;
      worst_in = 0;
      over = "";
      for (int s = 1; s < cfg_steps; s++) begin
        out_cycles = block_move_out[s];
        in_cycles = int'(in_accept_fab[up_first[s] + BLOCK] - in_accept_fab[up_first[s]]) + 1;
        stall = move_stall(s);
        if (stall != "") begin
          $display("step %0d: blocks moved in %0d fabric cycles out and %0d in, not timed (%s)", s, out_cycles, in_cycles, stall);
          continue;
        end
        $display("step %0d: blocks moved in %0d fabric cycles out and %0d in", s, out_cycles, in_cycles);
        if (out_cycles > worst_out) begin
          worst_out = out_cycles;
        end
        if (in_cycles > worst_in) begin
          worst_in = in_cycles;
        end
        if (out_cycles > MOVE_LIMIT) begin
          over = {over, (over == "") ? "" : ", ", $sformatf("outgoing block of step %0d in %0d", s, out_cycles)};
        end
        if (in_cycles > MOVE_LIMIT) begin
          over = {over, (over == "") ? "" : ", ", $sformatf("upstream block of step %0d in %0d", s, in_cycles)};
        end
      end
      if (worst_out == 0) begin
        fail("no block move was timed: the run has no step without a hold or a pause");
      end
      $display("FIGURE block_move_out %0d", worst_out);
      $display("FIGURE block_move_in %0d", worst_in);
      if (over != "") begin
        fail($sformatf("block moves over %0d fabric cycles from header to last word: %s", MOVE_LIMIT, over));
      end
    endtask

    static function automatic logic [31:0] done_status(input int steps, input logic [31:0] flags);
      return {16'h0, 8'(steps), 8'h00} | flags;
    endfunction

    static function automatic logic [31:0] error_count(input int count);
      return {16'(count), 16'h0};
    endfunction

    // Without buffer1 the case's buffer 1 is not loaded, for a run whose
    // checks never see it.
    static task automatic setup_case(input string name, input bit defaults_allowed, input bit buffer1 = 1'b1);
      load_case(name);
      phase = $sformatf("load %s", name);
      load_all(buffer1);
      configure(defaults_allowed);
      status_hops = 0;
      readout_hop = 0;
      reset_neighbour_plan();
    endtask

    // TESTS
    // Steps 0 to 3 run with both neighbours at full rate, and steps 1 and 2
    // give the figure. The end of the step-3 block then waits on
    // link_out_ready until step 4 has been computed, so the buffer finished
    // in step 3 is not yet handed over when step 4 finishes the other one.
    // The block of step 4 pauses after the words of key 0 and step 5 stalls
    // at key 1. The block of step 5 ends after the last compute if each key
    // waits only for its own words, and before it if step 5 waits for the
    // whole block.
    static task automatic test_workload();
      ring_reset(1'b0);
      out_ready_mode = 0;
      setup_case("workload", 1'b0);
      if (cfg_steps < 6) begin
        fail("the workload case needs six steps or more");
      end

      // Later write of a register wins
      send_config(REG_STEPS, 32'(cfg_steps + 1));
      send_config(REG_STEPS, 32'(cfg_steps));
      send_config(REG_STATUS_HOPS, 32'd6);
      status_hops = cfg_engines - 1;
      send_config(REG_STATUS_HOPS, 32'(status_hops));

      figure_first = 1;
      figure_last = 3;
      hold_step = 3;
      hold_word = 1500;
      hold_core_cycles = 2 * BLOCK_CYCLES_TARGET + 2560;
      late_pause_at[4] = 96;
      late_pause_cycles[4] = 2000;
      late_delay[5] = 10860;
      end_slack_fab = 600;
      run_case("workload run", cfg_engines - 1, done_status(cfg_steps, 32'h0), 1'b1);
    endtask

    // Steady steps from the run block header of step figure_first to that of
    // step figure_last, both neighbours at full rate. The engine releases a
    // header at a core edge, and the bench sees it a fixed number of fabric
    // cycles after the next fabric edge, so the gap seen is within one fabric
    // period of the true one. Over two steps or more that leaves at most one
    // whole number of core cycles a step. The figure is printed at once, so
    // that a later failure of the run does not lose it.
    static task automatic print_figure();
      int steps;
      real gap_ns;
      real low;
      real high;
      int block_cycles;
      steps = figure_last - figure_first;
      gap_ns = real'(block_header_fab[figure_last] - block_header_fab[figure_first]) * FAB_PERIOD_NS;
      low = (gap_ns - FAB_PERIOD_NS) / (real'(steps) * core_period_ns);
      high = (gap_ns + FAB_PERIOD_NS) / (real'(steps) * core_period_ns);
      $display("FIGURE steady_start_ns %0d", longint'(block_header_ns[figure_first]));
      $display("FIGURE steady_end_ns %0d", longint'(block_header_ns[figure_last]));
      $display("block_cycles: headers of steps %0d and %0d %0.0f ns apart, %0.3f to %0.3f core cycles a step",
               figure_first, figure_last, gap_ns, low, high);
      if ($floor(high) != $ceil(low)) begin
        fail($sformatf("block_cycles: %0d steps in %0.0f ns give %0.3f to %0.3f core cycles a step, not one whole number",
                       steps, gap_ns, low, high));
      end
      block_cycles = int'($ceil(low));
      $display("FIGURE block_cycles %0d", block_cycles);
      if (block_cycles > BLOCK_CYCLES_TARGET * 5 / 4) begin
        fail($sformatf("block_cycles %0d is more than 1.25 times the target of %0d", block_cycles, BLOCK_CYCLES_TARGET));
      end
    endtask

    // Both links at full rate, so the upstream block is written while the
    // compute reads and writes back at the same block memories. The steady
    // window runs from the run block header of step 1 to that of step 3, as
    // in the workload, so every step in it moves a block each way. The run
    // from the start packet has step 0, which moves none, and the drain.
    static task automatic test_virus();
      ring_reset(1'b0);
      out_ready_mode = 0;
      check_finite = 1'b1;
      setup_case("virus", 1'b0);
      if (cfg_steps < 4) begin
        fail("the virus case needs four steps or more");
      end
      held_read = 1'b1;
      run_case("virus run", 0, done_status(cfg_steps, 32'h0), 1'b1);
      $display("FIGURE run_start_ns %0d", longint'(run_start_ns));
      $display("FIGURE run_end_ns %0d", longint'(run_end_ns));
      $display("FIGURE steady_start_ns %0d", longint'(block_header_ns[1]));
      $display("FIGURE steady_end_ns %0d", longint'(block_header_ns[3]));
    endtask

    // Runs the basic case into step 1 and returns once the given number of
    // words of the outgoing block have been checked, with the upstream block
    // part way in. Rows and blocks are kept by every reset, so a second call
    // finds buffer 0 as the caller reloaded it. Buffer 1 is computed only
    // in step 1, which no check sees, so it is not loaded.
    static task automatic run_into_exchange(input int words, input bit load_rows);
      if (load_rows) begin
        setup_case("basic", 1'b0, 1'b0);
      end else begin
        phase = "reconfigure";
        configure(1'b0);
      end
      out_ready_mode = 2;
      wait_in_drained(STEP_TIMEOUT);
      phase = "run into step 1";
      push_start(0);
      expect_header("run block of step 1", RUN_BLOCK, 0, BLOCK, 32'h0, 32'h0, STEP_TIMEOUT);
      send_upstream(1, 1'b0);
      for (int i = 0; i < words; i++) begin
        next_word("run block of step 1", WORD_TIMEOUT);
        if (word_value !== case_mem[DOWN_BASE + i]) begin
          fail($sformatf("run block of step 1: word %0d expected %016h, got %016h", i, case_mem[DOWN_BASE + i], word_value));
        end
      end
      wait_accepted(up_first[1] + words / 2, STEP_TIMEOUT, "upstream block of step 1");
      if (in_accepted() >= up_first[1] + BLOCK) begin
        fail("the upstream block ended before the reset could meet it");
      end
    endtask

    // Each domain is reset alone in mid-packet on both links during a run,
    // then the ring is reset as a whole. The run after the first ring-wide
    // reset must send its block exactly.
    static task automatic test_resets();
      int taken_before;
      int pad_start;
      int offered;
      bit seen_abort;
      bit seen_end;

      ring_reset(1'b0);
      run_into_exchange(600, 1'b1);

      // Core reset in a run
      phase = "core reset in a run";
      @(negedge fab_clk);
      core_reset = 1'b1;
      fab_wait(RESET_SETTLE);
      taken_before = in_accepted();
      expect_in_ready_low = 1'b1;
      fab_wait(48);
      expect_in_ready_low = 1'b0;
      if (in_accepted() != taken_before) begin
        fail($sformatf("%0d upstream words taken while the core side was in reset", in_accepted() - taken_before));
      end
      if (!link_in_valid) begin
        fail("no upstream word was held through the reset");
      end
      core_reset = 1'b0;
      wait_accepted(taken_before + 1, READY_TIMEOUT, "word held through the core reset");

      phase = "after core reset";
      out_ready_mode = 0;
      expect_padded("run block cut by the core reset", DOWN_BASE, 600, BLOCK, pad_start);
      expect_header("abort after padding", ABORT, -1, 0, 32'h0, 32'h0, REPLY_TIMEOUT);
      wait_in_drained(STEP_TIMEOUT);

      // Load block as the first packet after a run block cut by the reset
      phase = "reload after core reset";
      send_load(0);
      wait_in_drained(REPLY_TIMEOUT);
      status_query("status after core reset", ST_DISCARDED | ST_PADDED, ST_ALL);
      expect_quiet(100, "after core reset");

      // Fabric reset in a run. The neighbours drop their packets, as in a ring-wide reset.
      ring_reset(1'b0);
      run_into_exchange(600, 1'b0);
      phase = "fabric reset in a run";
      @(negedge fab_clk);
      fab_reset = 1'b1;
      in_abandon = 1'b1;
      @(negedge fab_clk);
      in_abandon = 1'b0;
      fab_wait(4);
      expect_in_ready_low = 1'b1;
      expect_out_valid_low = 1'b1;
      fab_wait(40);
      expect_in_ready_low = 1'b0;
      expect_out_valid_low = 1'b0;
      out_flush();
      offered = in_total;
      send_read(KIND_STATUS, 0, 0);
      fab_reset = 1'b0;
      wait_accepted(offered + 1, READY_TIMEOUT, "status request offered in the first cycle after the fabric reset");

      // An abort or an end-of-run status may come first, which the note leaves open.
      phase = "after fabric reset";
      seen_abort = 1'b0;
      seen_end = 1'b0;
      forever begin
        next_word("packet after fabric reset", REPLY_TIMEOUT);
        if (word_value[63:60] === ABORT && word_value[51:40] === 12'd0 && !seen_abort) begin
          seen_abort = 1'b1;
          $display("%s: abort packet %016h", phase, word_value);
        end else if (word_value[63:60] === STATUS && word_value[51:40] === 12'd1 && word_value[0] === 1'b1 && !seen_end) begin
          seen_end = 1'b1;
          next_word("end-of-run status payload", WORD_TIMEOUT);
          $display("%s: end-of-run status %08h", phase, word_value[31:0]);
          if ((word_value[31:0] & ST_FLAGS) !== ST_ABORTED) begin
            fail($sformatf("end-of-run status after fabric reset expected flags %08h, got %08h", ST_ABORTED, word_value[31:0]));
          end
        end else begin
          break;
        end
      end
      if (word_value !== header(STATUS, 0, 1, 32'h0)) begin
        fail($sformatf("status reply after fabric reset: expected header %016h, got %016h", header(STATUS, 0, 1, 32'h0), word_value));
      end
      next_word("status reply payload", WORD_TIMEOUT);
      if ((word_value[31:0] & ST_FLAGS) !== ST_ABORTED) begin
        fail($sformatf("status after fabric reset expected flags %08h (mask %08h), got %08h", ST_ABORTED, ST_FLAGS, word_value[31:0]));
      end
      expect_quiet(100, "after fabric reset");

      // Core reset in idle, a header offered in the first cycle after it
      ring_reset(1'b0);
      phase = "core reset in idle";
      out_ready_mode = -1;
      @(negedge fab_clk);
      core_reset = 1'b1;
      fab_wait(RESET_SETTLE);
      expect_in_ready_low = 1'b1;
      fab_wait(48);
      expect_in_ready_low = 1'b0;
      offered = in_total;
      send_read(KIND_STATUS, 0, 0);
      core_reset = 1'b0;
      wait_accepted(offered + 1, READY_TIMEOUT, "status request offered in the first cycle after the core reset");
      expect_status("status after idle core reset", 1'b0, 0, 32'h0, ST_ALL, REPLY_TIMEOUT);
      expect_quiet(200, "after idle core reset");
    endtask

    // BIST from reset with the link held off, then two runs back to back.
    // The second starts from the dQ left by the first, so equal results show
    // that the first visit of each row ignores the memory. Buffer 1, which a
    // one-step run never touches, is loaded before the BIST and must read as
    // zeros after it.
    static task automatic test_bist();
      longint unsigned released;
      longint unsigned cycles;

      ring_reset(1'b0);
      load_case("single");
      phase = "load before the BIST";
      send_load(1);
      wait_in_drained(STEP_TIMEOUT);
      expect_quiet(16, "load before the BIST");

      ring_reset(1'b1);
      phase = "memory BIST";
      released = core_release;
      while (mbist_done !== 1'b1) begin
        @(negedge core_clk);
        if (int'(core_cycles - released) > BIST_LIMIT) begin
          fail($sformatf("mbist_done not high %0d core cycles after reset", BIST_LIMIT));
        end
      end
      cycles = core_cycles - released;
      $display("mbist_done after %0d core cycles", cycles);
      if (int'(cycles) < MARCH_ACCESSES) begin
        fail($sformatf("mbist_done after %0d core cycles, fewer than the %0d accesses of March C-", cycles, MARCH_ACCESSES));
      end
      repeat (200) begin
        @(negedge core_clk);
        if (mbist_done !== 1'b1 || mbist_fail !== 1'b0) begin
          fail($sformatf("after the BIST: mbist_done %b mbist_fail %b, expected 1 and 0", mbist_done, mbist_fail));
        end
      end
      expect_quiet(16, "memory BIST");
      expect_in_ready_low = 1'b0;
      bist_enable = 1'b0;
      fab_wait(16);

      ring_reset(1'b0);
      expect_zero_buffer(1, "buffer 1 after the BIST");
      setup_case("single", 1'b1, 1'b0);
      run_case("run after the BIST", 0, done_status(cfg_steps, 32'h0), 1'b0);
      phase = "reload";
      send_load(0);
      readout_hop = 2;
      out_ready_mode = -1;
      forward_at_end = 1'b1;
      run_case("second run", 0, done_status(cfg_steps, 32'h0), 1'b0);
    endtask

    // March C- ends with down (r1, w0) and up (r0), so every word of a
    // memory that passed holds zeros.
    static task automatic expect_zero_buffer(input int buffer, input string what);
      phase = what;
      send_read(KIND_BUFFER, buffer, 0);
      expect_header(what, READ_RESPONSE, 0, BLOCK, read_arg(KIND_BUFFER, buffer, 0), 32'hFFFF_FFFF, REPLY_TIMEOUT);
      for (int i = 0; i < BLOCK; i++) begin
        next_word(what, WORD_TIMEOUT);
        if (word_value !== 64'h0) begin
          fail($sformatf("%s: word %0d expected 0000000000000000, got %016h", what, i, word_value));
        end
      end
    endtask

    static task automatic test_reset_state();
      int offered;

      phase = "reset";
      watch_outputs = 1'b0;
      fab_wait(RESET_SETTLE);
      out_flush();
      expect_in_ready_low = 1'b1;
      expect_out_valid_low = 1'b1;
      fab_wait(32);
      expect_out_valid_low = 1'b0;
      expect_in_ready_low = 1'b0;

      // Fabric side first, then the core side with a request in the first cycle after
      fab_reset = 1'b0;
      fab_wait(5);
      offered = in_total;
      send_read(KIND_STATUS, 0, 3);
      core_reset = 1'b0;
      wait_accepted(offered + 1, READY_TIMEOUT, "status request offered in the first cycle after reset");
      watch_outputs = 1'b1;
      // Scan outputs are left out: once the chains are stitched they show the last flop of each chain.
      if (mbist_done !== 1'b0 || mbist_fail !== 1'b0) begin
        fail($sformatf("after reset: mbist_done %b mbist_fail %b, expected both zero", mbist_done, mbist_fail));
      end
      expect_status("status after reset", 1'b0, 3, 32'h0, ST_ALL, REPLY_TIMEOUT);
      status_query("second status after reset", 32'h0, ST_ALL);
      expect_quiet(200, "after reset");
    endtask

    static task automatic test_idle_errors();
      ring_reset(1'b0);
      out_ready_mode = -1;
      load_case("basic");
      status_query("status after reset", 32'h0, ST_ALL);

      // Forwarding with hop counts, whole and in order
      phase = "forwarding";
      send_config(REG_STEPS, 32'd3, 2);
      send_row(5, 1);
      send_load(1, 3);
      send_read(KIND_DQ, 7, 4, 1);
      push_word(header(READ_RESPONSE, 2, DQ_ROW_WORDS, read_arg(KIND_DQ, 9, 2)));
      for (int w = 0; w < DQ_ROW_WORDS; w++) begin
        push_word(case_mem[DQ_BASE + 9 * DQ_ROW_WORDS + w]);
      end
      push_word(header(STATUS, 1, 1, 32'h1));
      push_word(64'h0000_0000_0000_0301);
      push_word(header(RUN_BLOCK, 1, BLOCK, 32'h3));
      for (int w = 0; w < BLOCK; w++) begin
        push_word(case_mem[LOAD_BASE + w]);
      end

      expect_header("forwarded config write", CONFIG_WRITE, 1, 1, {24'h0, REG_STEPS}, 32'hFFFF_FFFF, REPLY_TIMEOUT);
      next_word("forwarded config write payload", WORD_TIMEOUT);
      if (word_value !== 64'd3) begin
        fail($sformatf("forwarded config write: payload expected %016h, got %016h", 64'd3, word_value));
      end
      expect_header("forwarded row load", ROW_LOAD, 0, ROW_WORDS, 32'd5, 32'hFFFF_FFFF, REPLY_TIMEOUT);
      expect_payload("forwarded row load", ROWS_BASE + 5 * ROW_WORDS, ROW_WORDS, 1'b0);
      expect_header("forwarded load block", LOAD_BLOCK, 2, BLOCK, 32'd1, 32'hFFFF_FFFF, REPLY_TIMEOUT);
      expect_payload("forwarded load block", LOAD_BASE + BLOCK, BLOCK, 1'b0);
      expect_header("forwarded read request", READ_REQUEST, 0, 0, read_arg(KIND_DQ, 7, 4), 32'hFFFF_FFFF, REPLY_TIMEOUT);
      expect_header("forwarded read response", READ_RESPONSE, 1, DQ_ROW_WORDS, read_arg(KIND_DQ, 9, 2), 32'hFFFF_FFFF, REPLY_TIMEOUT);
      expect_payload("forwarded read response", DQ_BASE + 9 * DQ_ROW_WORDS, DQ_ROW_WORDS, 1'b0);
      expect_header("forwarded status", STATUS, 0, 1, 32'h1, 32'hFFFF_FFFF, REPLY_TIMEOUT);
      next_word("forwarded status payload", WORD_TIMEOUT);
      if (word_value !== 64'h0000_0000_0000_0301) begin
        fail($sformatf("forwarded status: payload expected %016h, got %016h", 64'h301, word_value));
      end
      expect_header("forwarded run block", RUN_BLOCK, 0, BLOCK, 32'h3, 32'hFFFF_FFFF, REPLY_TIMEOUT);
      expect_payload("forwarded run block", LOAD_BASE, BLOCK, 1'b0);
      status_query("status after forwarding", 32'h0, ST_ALL);

      // Ends of paths, dropped without error
      phase = "ends of paths";
      send_decoy_packet(READ_RESPONSE, 0, DQ_ROW_WORDS, read_arg(KIND_DQ, 1, 0));
      send_decoy_packet(STATUS, 0, 1, 32'h1);
      status_query("status after hop-0 response and status", 32'h0, ST_ALL);

      // Abort in idle, and abort with a hop count, which is never forwarded
      phase = "abort in idle";
      push_word(header(ABORT, 0, 0, 32'h0));
      push_word(header(ABORT, 2, 0, 32'h0));
      status_query("status after abort in idle", ST_ABORTED, ST_FLAGS);

      // Wrong length, dropped whole: the clear of aborted in it must not act
      phase = "wrong length";
      push_word(header(CONFIG_WRITE, 0, 3, {24'h0, REG_STATUS_CLEAR}));
      push_word({32'h0, ST_ABORTED});
      push_word(DECOY);
      push_word(DECOY);
      status_query("status after a config write of length 3", ST_ABORTED | ST_ERROR | ST_COUNT_ONE, ST_FLAGS);
      status_clear(ST_ABORTED | ST_ERROR);
      status_query("status after clearing", 32'h0, ST_FLAGS);

      send_decoy_packet(READ_REQUEST, 0, 2, read_arg(KIND_STATUS, 0, 0));
      status_query("status after a read request of length 2", ST_ERROR | ST_COUNT_ONE, ST_FLAGS);
      status_clear(ST_ERROR);
      send_decoy_packet(START, 0, 1, 32'h0);
      status_query("status after a start of length 1", ST_ERROR | ST_COUNT_ONE, ST_FLAGS);
      status_clear(ST_ERROR);

      // Unknown type
      phase = "unknown type";
      send_decoy_packet(4'd9, 0, 3, 32'h0);
      status_query("status after a packet of type 9", ST_ERROR | ST_COUNT_ONE, ST_FLAGS);
      status_clear(ST_ERROR);
      push_word(header(4'd9, 0, 0, 32'h0));
      status_query("status after a packet of type 9 and length 0", ST_ERROR | ST_COUNT_ONE, ST_FLAGS);
      status_clear(ST_ERROR);
      push_word(header(CONFIG_WRITE, 0, 0, {24'h0, REG_STATUS_CLEAR}));
      status_query("status after a config write of length 0", ST_ERROR | ST_COUNT_ONE, ST_FLAGS);
      status_clear(ST_ERROR);

      // Read request of an unknown kind, not answered
      phase = "unknown read kind";
      send_read(3, 0, 0);
      status_query("status after a read request of kind 3", ST_ERROR | ST_COUNT_ONE, ST_FLAGS);
      status_clear(ST_ERROR);

      // Run block at an idle engine
      phase = "run block in idle";
      send_decoy_packet(RUN_BLOCK, 0, BLOCK, 32'h1);
      status_query("status after a run block in idle", ST_ERROR | ST_COUNT_ONE, ST_FLAGS);
      status_clear(ST_ERROR);

      // Unknown registers
      phase = "unknown register";
      send_config(8'h06, 32'hFFFF_FFFF);
      status_query("status after a write to register 0x06", ST_ERROR | ST_COUNT_ONE, ST_FLAGS);
      status_clear(ST_ERROR);
      send_config(8'h00, 32'hFFFF_FFFF);
      status_query("status after a write to register 0x00", ST_ERROR | ST_COUNT_ONE, ST_FLAGS);
      status_clear(ST_ERROR);
      status_query("status after clearing", 32'h0, ST_FLAGS);

      // A start with STEPS 0 runs nothing, so the request behind it is answered
      phase = "start with STEPS 0";
      send_config(REG_STEPS, 32'd0);
      push_word(header(START, 0, 0, 32'h0));
      status_query("status after a start with STEPS 0", ST_ERROR | ST_COUNT_ONE, ST_FLAGS, 7);
      send_config(REG_STEPS, 32'd1);
      status_clear(ST_ERROR);
      status_query("status at the end", 32'h0, ST_FLAGS);
      expect_quiet(200, "idle errors");
    endtask

    // Packets ahead of the last run block are dropped with the error set, then
    // an abort ends the run while the engine sends its block.
    static task automatic test_run_errors();
      int pad_start;
      bit seen_abort;
      bit seen_status;

      ring_reset(1'b0);
      setup_case("basic", 1'b0, 1'b0);
      out_ready_mode = 2;
      wait_in_drained(STEP_TIMEOUT);
      phase = "packets dropped in a run";
      push_start(0);
      // RUN_DROPS packets, each dropped with one count
      send_read(KIND_STATUS, 0, 0);
      send_read(KIND_DQ, 4, 0);
      send_read(KIND_BUFFER, 1, 0);
      send_config(REG_STATUS_HOPS, 32'd3);
      send_row(0, 1);
      send_read(KIND_STATUS, 0, 0, 1);
      send_decoy_packet(4'd9, 0, 2, 32'h0);
      push_word(header(START, 1, 0, 32'h0));
      expect_header("run block of step 1", RUN_BLOCK, 0, BLOCK, 32'h0, 32'h0, STEP_TIMEOUT);
      for (int i = 0; i < 256; i++) begin
        next_word("run block of step 1", WORD_TIMEOUT);
        if (word_value !== case_mem[DOWN_BASE + i]) begin
          fail($sformatf("run block of step 1: word %0d expected %016h, got %016h", i, case_mem[DOWN_BASE + i], word_value));
        end
      end

      phase = "abort in a run";
      push_word(header(ABORT, 0, 0, 32'h0));
      out_ready_mode = 0;
      expect_padded("run block cut by the abort", DOWN_BASE, 256, BLOCK, pad_start);
      seen_abort = 1'b0;
      seen_status = 1'b0;
      repeat (2) begin
        next_word("abort and status after the abort", REPLY_TIMEOUT);
        if (word_value[63:60] === ABORT && word_value[51:40] === 12'd0 && !seen_abort) begin
          seen_abort = 1'b1;
        end else if (word_value[63:52] === {STATUS, 8'd0} && word_value[51:40] === 12'd1 && !seen_status) begin
          seen_status = 1'b1;
          next_word("status payload after the abort", WORD_TIMEOUT);
          if ((word_value[31:0] & ST_FLAGS) !== (ST_ABORTED | ST_ERROR | error_count(RUN_DROPS))) begin
            fail($sformatf("status sent after the abort: flags expected %08h, got %08h", ST_ABORTED | ST_ERROR | error_count(RUN_DROPS),
                           word_value[31:0]));
          end
        end else begin
          fail($sformatf("after the abort: expected an abort packet and a status packet with hop 0, got %016h", word_value));
        end
      end
      out_ready_mode = 0;
      status_query("status after the abort", ST_ABORTED | ST_ERROR | error_count(RUN_DROPS), ST_FLAGS);
      expect_quiet(200, "after the abort");
      status_clear(ST_ABORTED | ST_ERROR);
      status_query("status after clearing", 32'h0, ST_FLAGS);
      run_after_abort();
    endtask

    // NUMERIC CORNERS
    // Block for run_after_abort: K of lane 2 (tile dimensions 2 and 6, bits
    // [47:32] of each K word) is 1, 2^-20, -1 for keys 0 to 2 and zero after.
    // K is 1 in lanes 0 and 1 and 2 in lane 3 for every key. V of key 0 is
    // 2^-63 in dimension 0 of every tile (bits [15:0] of V words 16 + 2t),
    // and V, dK and dV are zero elsewhere.
    static function automatic logic [63:0] corner_block_word(input int w);
      logic [15:0] lane2;
      if (w < 32 && w >= 16 && w % 2 == 0) begin
        return 64'h0000_0000_0000_2000;
      end
      if (w % 96 >= 16) begin
        return 64'h0;
      end
      case (w / 96)
        0: lane2 = 16'h3F80;
        1: lane2 = 16'h3580;
        2: lane2 = 16'hBF80;
        default: lane2 = 16'h0000;
      endcase
      return {16'h4000, lane2, 16'h3F80, 16'h3F80};
    endfunction

    // Rows with Q zero, so S is zero for every key. dO is do_first in
    // dimension 0 of every tile (bits [15:0] of payload word 4t + 2) and zero
    // elsewhere.
    static task automatic send_corner_row(input int row, input logic [31:0] l, input logic [31:0] d,
                                          input logic [15:0] do_first = 16'h0000);
      push_word(header(ROW_LOAD, 0, ROW_WORDS, 32'(row)));
      for (int w = 0; w < ROW_WORDS - 1; w++) begin
        push_word((w % 4 == 2) ? {48'h0, do_first} : 64'h0);
      end
      push_word({d, l});
    endtask

    // Checks value in the tile dimensions set in dims and other in those set
    // in other_dims, in every tile. Tile t's dimensions 2d and 2d + 1 are in
    // payload word 4t + d.
    static task automatic expect_corner_row(input int row, input logic [31:0] value, input logic [7:0] dims,
                                            input logic [31:0] other = 32'h0, input logic [7:0] other_dims = 8'h00);
      string what;
      logic [63:0] expected;
      logic [63:0] mask;
      what = $sformatf("dQ row %0d of the corner run", row);
      expect_header(what, READ_RESPONSE, 0, DQ_ROW_WORDS, read_arg(KIND_DQ, row, 0), 32'hFFFF_FFFF, REPLY_TIMEOUT);
      for (int i = 0; i < DQ_ROW_WORDS; i++) begin
        next_word(what, WORD_TIMEOUT);
        for (int h = 0; h < 2; h++) begin
          expected[32 * h +: 32] = dims[2 * (i % 4) + h] ? value : other;
          mask[32 * h +: 32] = {32{dims[2 * (i % 4) + h] || other_dims[2 * (i % 4) + h]}};
        end
        if (((word_value ^ expected) & mask) !== 64'h0) begin
          fail($sformatf("%s: word %0d expected %016h (mask %016h), got %016h", what, i, expected, mask, word_value));
        end
      end
    endtask

    // A run of eight steps after the abort, itself aborted in step 0 once key
    // 2 of row 2 is done. Every row takes dq_old as +0 on its first visit.
    // SCALE is 2, S is zero, and dP is zero in rows 0 to 5. Lanes 0, 1 and 3
    // are checked where K has one sign for every key, lane 2 where it cancels.
    // Row 0: L = +inf, so x = -inf, P = +0 and every dQ is +0.
    // Row 1: L = -inf and D = 1, so P = +inf, dS = -inf and dQ -inf.
    // Row 2: L = 0 and D = 1/2, so P = 1 and dS = -1. In lane 2 dQ goes
    // -1, -(1 + 2^-20), then -2^-20 with 20 bits cancelled, and stays there.
    // Row 3: L is NaN, so P, dS and every dQ are the canonical NaN.
    // Row 4: D = -2^127, so dP - D times SCALE overflows: dS = +inf, dQ +inf.
    // Row 5: D = -1.5 * 2^126, so dS = 1.5 * 2^127. dQ overflows in the
    // product where K is 2 and in the sum of keys 0 and 1 where K is 1.
    // Row 6: L = D = 0, and dO and V of key 0 are 2^-63 in dimension 0 of
    // every tile, so the last adder of each tile's dP tree gives 2^-126, the
    // smallest normal. dP = 2^-123, P = 1 and dS = 2^-122 for key 0 and zero
    // after. dQ is 2^-122 where K is 1 and 2^-121 where K is 2. A tile that
    // flushed its partial would leave dS at 1.75 * 2^-123.
    // STEPS is 8 to set bit 3. The read-out holds the last word of row 0
    // until the response of row 1 fills the transmit FIFO.
    static task automatic run_after_abort();
      bit seen_abort;
      bit seen_status;
      int offered;
      int hold_at;
      int waited;

      phase = "corner load";
      push_word(header(LOAD_BLOCK, 0, BLOCK, 32'd0));
      for (int w = 0; w < BLOCK; w++) begin
        push_word(corner_block_word(w));
      end
      send_corner_row(0, 32'h7F80_0000, 32'h0000_0000);
      send_corner_row(1, 32'hFF80_0000, 32'h3F80_0000);
      send_corner_row(2, 32'h0000_0000, 32'h3F00_0000);
      send_corner_row(3, 32'h7FC0_0000, 32'h0000_0000);
      send_corner_row(4, 32'h0000_0000, 32'hFF00_0000);
      send_corner_row(5, 32'h0000_0000, 32'hFEC0_0000);
      send_corner_row(6, 32'h0000_0000, 32'h0000_0000, 16'h2000);
      send_config(REG_SCALE_LOG2E, RESET_SCALE_LOG2E);
      send_config(REG_SCALE, 32'h4000_0000);
      send_config(REG_STEPS, 32'd8);
      offered = in_total;
      push_start(0);
      wait_accepted(offered + 1, STEP_TIMEOUT, "start of the corner run");
      phase = "corner run";
      fab_wait(CORNER_ABORT_AT);
      push_word(header(ABORT, 0, 0, 32'h0));
      seen_abort = 1'b0;
      seen_status = 1'b0;
      repeat (2) begin
        next_word("abort and status ending the corner run", REPLY_TIMEOUT);
        if (word_value[63:60] === ABORT && word_value[51:40] === 12'd0 && !seen_abort) begin
          seen_abort = 1'b1;
        end else if (word_value[63:32] === {STATUS, 8'h00, 12'd1, 8'h00} && word_value[0] === 1'b1 && !seen_status) begin
          seen_status = 1'b1;
          next_word("status payload ending the corner run", WORD_TIMEOUT);
          if ((word_value[31:0] & ST_ALL) !== ST_ABORTED) begin
            fail($sformatf("status ending the corner run: expected %08h (mask %08h), got %08h", ST_ABORTED, ST_ALL, word_value[31:0]));
          end
        end else begin
          fail($sformatf("after the abort of the corner run: expected an abort packet and an end-of-run status, got %016h", word_value));
        end
      end

      phase = "corner read-out";
      hold_at = out_count + DQ_ROW_WORDS;
      out_hold_from = hold_at;
      for (int row = 0; row < 7; row++) begin
        send_read(KIND_DQ, row, 0);
      end
      waited = 0;
      while (out_count < hold_at) begin
        @(negedge fab_clk);
        waited++;
        if (waited > REPLY_TIMEOUT) begin
          fail($sformatf("dQ row 0 of the corner run: %0d of %0d words before the hold within %0d fabric cycles", out_count - hold_at + DQ_ROW_WORDS, DQ_ROW_WORDS, REPLY_TIMEOUT));
        end
      end
      fab_wait(CORNER_HOLD);
      if (out_count != hold_at || link_out_valid !== 1'b1) begin
        fail($sformatf("hold on the last word of dQ row 0: %0d words taken, expected %0d, link_out_valid %b", out_count, hold_at, link_out_valid));
      end
      out_hold_from = NO_HOLD;
      expect_corner_row(0, 32'h0000_0000, 8'hFF);
      expect_corner_row(1, 32'hFF80_0000, 8'hBB);
      expect_corner_row(2, 32'hB580_0000, 8'h44);
      expect_corner_row(3, 32'h7FC0_0000, 8'hFF);
      expect_corner_row(4, 32'h7F80_0000, 8'hBB);
      expect_corner_row(5, 32'h7F80_0000, 8'hBB);
      expect_corner_row(6, 32'h0280_0000, 8'h77, 32'h0300_0000, 8'h88);
      status_query("status after the corner run", ST_ABORTED, ST_ALL);
      status_clear(ST_ABORTED);
      status_query("status at the end", 32'h0, ST_ALL);
      expect_quiet(64, "after the corner run");
    endtask

    // ERROR COUNT
    // Writes to an unknown register, each one error event.
    static task automatic send_bad_writes(input int count);
      for (int i = 0; i < count; i++) begin
        send_config(8'h06, 32'(i));
      end
    endtask

    static task automatic count_query(input string what, input int count, input logic [31:0] flags = ST_ERROR);
      status_query(what, flags | error_count(count), ST_FLAGS);
    endtask

    // The abort packet and the end-of-run status may come in either order.
    static task automatic expect_abort_and_status(input string what, input logic [31:0] value, input logic [31:0] mask);
      bit seen_abort;
      bit seen_status;
      seen_abort = 1'b0;
      seen_status = 1'b0;
      repeat (2) begin
        next_word($sformatf("%s: abort and status", what), REPLY_TIMEOUT);
        if (word_value[63:60] === ABORT && word_value[51:40] === 12'd0 && !seen_abort) begin
          seen_abort = 1'b1;
        end else if (word_value[63:32] === {STATUS, 8'h00, 12'd1, 8'h00} && word_value[0] === 1'b1 && !seen_status) begin
          seen_status = 1'b1;
          next_word($sformatf("%s: status payload", what), WORD_TIMEOUT);
          if (((word_value[31:0] ^ value) & mask) !== 32'h0) begin
            fail($sformatf("%s: end-of-run status expected %08h (mask %08h), got %08h", what, value, mask, word_value[31:0]));
          end
        end else begin
          fail($sformatf("%s: expected an abort packet and an end-of-run status, got %016h", what, word_value));
        end
      end
    endtask

    // Every cause of the error bit once, with no clear in between, so each
    // must add exactly one. The dropped payloads are decoys that would be
    // answered if a word of them were taken as a header.
    static task automatic test_error_count();
      ring_reset(1'b0);
      out_ready_mode = 0;
      status_query("status after reset", 32'h0, ST_ALL);

      phase = "causes in idle";
      push_word(header(CONFIG_WRITE, 0, 3, {24'h0, REG_STEPS}));
      push_word(64'd5);
      push_word(DECOY);
      push_word(DECOY);
      count_query("status after a config write of length 3", 1);
      send_decoy_packet(4'd9, 0, 5, 32'h0);
      count_query("status after a packet of type 9", 2);
      send_decoy_packet(RUN_BLOCK, 0, BLOCK, 32'h1);
      count_query("status after a run block in idle", 3);
      send_config(8'h06, 32'h0000_0001);
      count_query("status after a write to register 0x06", 4);
      send_config(REG_STEPS, 32'd0);
      push_word(header(START, 0, 0, 32'h0));
      count_query("status after a start with STEPS 0", 5);
      send_config(REG_STEPS, 32'd1);
      send_read(3, 0, 0);
      count_query("status after a read request of kind 3", 6);

      // Only bit 1 of STATUS_CLEAR clears the count
      phase = "clears";
      status_clear(ST_ABORTED | ST_PADDED | ST_DISCARDED | 32'h1);
      count_query("status after a clear without bit 1", 6);
      status_clear(ST_ERROR);
      count_query("status after a clear", 0, 32'h0);
      send_bad_writes(1);
      status_clear(ST_ERROR);
      count_query("status after an error and a clear right behind it", 0, 32'h0);
      status_clear(ST_ERROR);
      send_bad_writes(1);
      count_query("status after a clear and an error right behind it", 1);
      status_clear(ST_ERROR);

      // Packets of three lengths ahead of the last run block, then an abort in step 0
      setup_case("basic", 1'b0, 1'b0);
      wait_in_drained(STEP_TIMEOUT);
      phase = "packets dropped in a run";
      push_start(0);
      send_read(KIND_STATUS, 0, 0);
      send_config(REG_STATUS_HOPS, 32'd2);
      send_row(3);
      wait_accepted(in_total, STEP_TIMEOUT, "packets dropped in a run");
      fab_wait(200);
      push_word(header(ABORT, 0, 0, 32'h0));
      expect_abort_and_status("run with three dropped packets", ST_ABORTED | ST_ERROR | error_count(3), ST_FLAGS);
      count_query("status after the run", 3, ST_ABORTED | ST_ERROR);
      status_clear(ST_ABORTED | ST_ERROR);
      status_query("status at the end", 32'h0, ST_FLAGS);
      expect_quiet(200, "error count");
    endtask

    // A core reset alone clears the count: first in a run with both links
    // busy, then in idle with a read response part way out and a status
    // request offered in the first cycle after the reset.
    static task automatic test_count_core_reset();
      int taken_before;
      int pad_start;
      int offered;
      int hold_at;
      int waited;

      ring_reset(1'b0);
      out_ready_mode = 0;
      phase = "errors before the core reset";
      send_bad_writes(3);
      count_query("status after three errors", 3);
      status_clear(ST_ERROR);
      send_bad_writes(2);
      count_query("status after a clear and two errors", 2);
      run_into_exchange(600, 1'b1);

      phase = "core reset in a run";
      @(negedge fab_clk);
      core_reset = 1'b1;
      fab_wait(RESET_SETTLE);
      taken_before = in_accepted();
      expect_in_ready_low = 1'b1;
      fab_wait(48);
      expect_in_ready_low = 1'b0;
      core_reset = 1'b0;
      wait_accepted(taken_before + 1, READY_TIMEOUT, "word held through the core reset");
      out_ready_mode = 0;
      expect_padded("run block cut by the core reset", DOWN_BASE, 600, BLOCK, pad_start);
      expect_header("abort after padding", ABORT, -1, 0, 32'h0, 32'h0, REPLY_TIMEOUT);
      wait_in_drained(STEP_TIMEOUT);
      send_load(0);
      wait_in_drained(REPLY_TIMEOUT);
      status_query("status after the core reset in a run", ST_DISCARDED | ST_PADDED, ST_ALL);

      // The response stops after CUT_AT payload words, so the reset meets it with the transmit FIFO full
      phase = "errors before the idle core reset";
      send_bad_writes(2);
      count_query("status after two more errors", 2, ST_DISCARDED | ST_PADDED | ST_ERROR);
      phase = "core reset with a response part way out";
      hold_at = out_count + 1 + CUT_AT;
      out_hold_from = hold_at;
      send_read(KIND_BUFFER, 0, 0);
      waited = 0;
      while (out_count < hold_at) begin
        @(negedge fab_clk);
        waited++;
        if (waited > REPLY_TIMEOUT) begin
          fail($sformatf("buffer 0 read: %0d of %0d words before the hold within %0d fabric cycles", out_count - hold_at + CUT_AT + 1, CUT_AT + 1, REPLY_TIMEOUT));
        end
      end
      fab_wait(CORNER_HOLD);
      @(negedge fab_clk);
      core_reset = 1'b1;
      fab_wait(RESET_SETTLE);
      expect_in_ready_low = 1'b1;
      fab_wait(48);
      expect_in_ready_low = 1'b0;
      offered = in_total;
      send_read(KIND_STATUS, 0, 0);
      core_reset = 1'b0;
      wait_accepted(offered + 1, READY_TIMEOUT, "status request offered in the first cycle after the core reset");
      out_hold_from = NO_HOLD;
      expect_header("buffer 0 cut by the core reset", READ_RESPONSE, 0, BLOCK, read_arg(KIND_BUFFER, 0, 0), 32'hFFFF_FFFF, REPLY_TIMEOUT);
      expect_payload("buffer 0 cut by the core reset", LOAD_BASE, CUT_AT, 1'b0);
      expect_padded("buffer 0 cut by the core reset", LOAD_BASE, CUT_AT, BLOCK, pad_start);
      expect_header("abort after the cut response", ABORT, -1, 0, 32'h0, 32'h0, REPLY_TIMEOUT);
      expect_status("status requested in the first cycle after the core reset", 1'b0, 0, ST_PADDED, ST_ALL, REPLY_TIMEOUT);
      expect_quiet(200, "after the idle core reset");
    endtask

    // A fabric reset alone in a run leaves the count, and the next error
    // adds to it.
    static task automatic test_count_fab_reset();
      int offered;
      bit seen_abort;
      bit seen_end;

      ring_reset(1'b0);
      out_ready_mode = 0;
      phase = "errors before the fabric reset";
      send_bad_writes(3);
      count_query("status after three errors", 3);
      status_clear(ST_ERROR);
      send_bad_writes(2);
      count_query("status after a clear and two errors", 2);
      run_into_exchange(600, 1'b1);

      phase = "fabric reset in a run";
      @(negedge fab_clk);
      fab_reset = 1'b1;
      in_abandon = 1'b1;
      @(negedge fab_clk);
      in_abandon = 1'b0;
      fab_wait(4);
      expect_in_ready_low = 1'b1;
      expect_out_valid_low = 1'b1;
      fab_wait(40);
      expect_in_ready_low = 1'b0;
      expect_out_valid_low = 1'b0;
      out_flush();
      offered = in_total;
      send_read(KIND_STATUS, 0, 0);
      fab_reset = 1'b0;
      wait_accepted(offered + 1, READY_TIMEOUT, "status request offered in the first cycle after the fabric reset");

      // An abort or an end-of-run status may come ahead of the reply
      phase = "after the fabric reset";
      seen_abort = 1'b0;
      seen_end = 1'b0;
      forever begin
        next_word("packet after the fabric reset", REPLY_TIMEOUT);
        if (word_value[63:60] === ABORT && word_value[51:40] === 12'd0 && !seen_abort) begin
          seen_abort = 1'b1;
        end else if (word_value[63:60] === STATUS && word_value[51:40] === 12'd1 && word_value[0] === 1'b1 && !seen_end) begin
          seen_end = 1'b1;
          next_word("end-of-run status payload", WORD_TIMEOUT);
          if ((word_value[31:0] & ST_FLAGS) !== (ST_ABORTED | ST_ERROR | error_count(2))) begin
            fail($sformatf("end-of-run status after the fabric reset: expected %08h (mask %08h), got %08h",
                           ST_ABORTED | ST_ERROR | error_count(2), ST_FLAGS, word_value[31:0]));
          end
        end else begin
          break;
        end
      end
      if (word_value !== header(STATUS, 0, 1, 32'h0)) begin
        fail($sformatf("status reply after the fabric reset: expected header %016h, got %016h", header(STATUS, 0, 1, 32'h0), word_value));
      end
      next_word("status reply payload", WORD_TIMEOUT);
      if ((word_value[31:0] & ST_FLAGS) !== (ST_ABORTED | ST_ERROR | error_count(2))) begin
        fail($sformatf("status after the fabric reset: expected %08h (mask %08h), got %08h",
                       ST_ABORTED | ST_ERROR | error_count(2), ST_FLAGS, word_value[31:0]));
      end

      phase = "errors after the fabric reset";
      send_bad_writes(1);
      count_query("status after one more error", 3, ST_ABORTED | ST_ERROR);
      status_clear(ST_ABORTED | ST_ERROR);
      status_query("status at the end", 32'h0, ST_FLAGS);
      expect_quiet(200, "after the fabric reset");
    endtask

    // WATCHDOG
    static task automatic watchdog(input real limit_ns);
      #(limit_ns);
      fail($sformatf("watchdog: run not finished after %0.0f ns", limit_ns));
    endtask

  endclass

  // CLOCKS
  initial begin
    if ($value$plusargs("period_ns=%f", core_period_ns)) begin
      $display("core_clk period %0.3f ns", core_period_ns);
    end
    #0.25;
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  // The fabric clock starts at an odd offset so that its edges drift against core_clk.
  initial begin
    #0.613;
    forever #(FAB_PERIOD_NS / 2.0) fab_clk = ~fab_clk;
  end

  always @(posedge core_clk) core_cycles <= core_cycles + 1;
  always @(posedge fab_clk) fab_cycles <= fab_cycles + 1;

  always @(posedge fab_clk) begin : control_ports
    core_rst_n <= !core_reset;
    fab_rst_n <= !fab_reset;
    mbist_en <= bist_enable;
  end

  always @(posedge fab_clk) begin : upstream_driver
    bit taken;
    taken = (link_in_valid === 1'b1) && (link_in_ready === 1'b1);
    if (taken) begin
      in_accept_fab.push_back(fab_cycles);
      in_accept_core.push_back(core_cycles);
    end
    if (in_abandon) begin
      in_total = in_total - in_queue.size() - ((link_in_valid && !taken) ? 1 : 0);
      in_queue.delete();
      link_in_valid <= 1'b0;
    end else if (!link_in_valid || taken) begin
      if (in_queue.size() != 0) begin
        link_in_data <= in_queue.pop_front();
        link_in_valid <= 1'b1;
      end else begin
        link_in_valid <= 1'b0;
      end
    end
  end

  always @(posedge fab_clk) begin : downstream_monitor
    if ((link_out_valid === 1'b1) && (link_out_ready === 1'b1)) begin
      out_queue.push_back(link_out_data);
      out_core.push_back(core_cycles);
      out_fab.push_back(fab_cycles);
      out_inacc.push_back(bench::in_accepted());
      out_seq.push_back(out_count);
      out_count = out_count + 1;
    end
    if (out_wait_stable && fab_rst_n) begin
      if (link_out_valid !== 1'b1) begin
        bench::fail("link_out_valid fell before the offered word was taken");
      end
      if (link_out_data !== out_held_data) begin
        bench::fail($sformatf("link_out_data changed from %016h to %016h before the transfer", out_held_data, link_out_data));
      end
    end
    out_wait_stable <= (link_out_valid === 1'b1) && (link_out_ready !== 1'b1) && fab_rst_n;
    out_held_data <= link_out_data;
    if (out_count >= out_hold_from) begin
      link_out_ready <= 1'b0;
    end else case (out_ready_mode)
      0: link_out_ready <= 1'b1;
      -1: link_out_ready <= 1'($urandom_range(1, 0));
      default: link_out_ready <= (fab_cycles % longint'(out_ready_mode)) == 0;
    endcase
  end

  always @(negedge fab_clk) begin : port_rules
    if (watch_outputs) begin
      if ($isunknown(link_in_ready) || $isunknown(link_out_valid)) begin
        bench::fail($sformatf("unknown link handshake after reset: link_in_ready %b link_out_valid %b", link_in_ready, link_out_valid));
      end
      if (link_out_valid && $isunknown(link_out_data)) begin
        bench::fail($sformatf("unknown link_out_data %016h with link_out_valid", link_out_data));
      end
      if ($isunknown(mbist_done) || $isunknown(mbist_fail)) begin
        bench::fail($sformatf("unknown BIST outputs: mbist_done %b mbist_fail %b", mbist_done, mbist_fail));
      end
    end
    if (expect_in_ready_low && (link_in_ready !== 1'b0)) begin
      bench::fail($sformatf("link_in_ready is %b while the receive side is held off", link_in_ready));
    end
    if (expect_out_valid_low && (link_out_valid !== 1'b0)) begin
      bench::fail($sformatf("link_out_valid is %b while the fabric side is in reset", link_out_valid));
    end
  end

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    bench::reset_neighbour_plan();
    case (test_name)
      "workload":    fork bench::watchdog(120_000.0); join_none
      "virus":       fork bench::watchdog(80_000.0); join_none
      "resets":      fork bench::watchdog(100_000.0); join_none
      "bist":        fork bench::watchdog(100_000.0); join_none
      "run_errors":  fork bench::watchdog(60_000.0); join_none
      "idle_errors": fork bench::watchdog(40_000.0); join_none
      "reset_state": fork bench::watchdog(10_000.0); join_none
      "error_count": fork bench::watchdog(40_000.0); join_none
      "count_core_reset": fork bench::watchdog(60_000.0); join_none
      "count_fab_reset": fork bench::watchdog(60_000.0); join_none
      default:       bench::fail($sformatf("unknown test %s", test_name));
    endcase
    $display("test %s", test_name);

    case (test_name)
      "workload":    bench::test_workload();
      "virus":       bench::test_virus();
      "resets":      bench::test_resets();
      "bist":        bench::test_bist();
      "run_errors":  bench::test_run_errors();
      "idle_errors": bench::test_idle_errors();
      "reset_state": bench::test_reset_state();
      "error_count": bench::test_error_count();
      "count_core_reset": bench::test_count_core_reset();
      "count_fab_reset": bench::test_count_fab_reset();
      default:       bench::fail($sformatf("unknown test %s", test_name));
    endcase

    $display("%s finished at %0.0f ns, %0d core cycles", test_name, $realtime, core_cycles);
    $display("BENCH PASS");
    $finish;
  end

endmodule
