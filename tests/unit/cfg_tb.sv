// Unit bench of the configuration registers' status word and error count.
module cfg_tb;

  import abe_pkg::*;

  localparam real HALF_PERIOD = 0.588;
  localparam int COUNT_MAX = 65535;
  localparam int RANDOM_CYCLES = 20000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        wr_valid = 1'b0;
  logic [7:0]  wr_addr = 8'h00;
  logic [31:0] wr_data = 32'h0;
  logic        ev_error = 1'b0;
  logic        ev_aborted = 1'b0;
  logic        ev_padded = 1'b0;
  logic        ev_discarded = 1'b0;
  logic        running = 1'b0;
  logic [7:0]  steps_done = 8'h00;
  logic [7:0]  cfg_steps;
  logic [31:0] cfg_scale_log2e;
  logic [31:0] cfg_scale;
  logic [7:0]  cfg_status_hops;
  logic [31:0] status_word;

  int errors = 0;
  int checks = 0;

  always #(HALF_PERIOD) clk = !clk;

  abe_cfg dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .wr_valid        (wr_valid),
    .wr_addr         (wr_addr),
    .wr_data         (wr_data),
    .ev_error        (ev_error),
    .ev_aborted      (ev_aborted),
    .ev_padded       (ev_padded),
    .ev_discarded    (ev_discarded),
    .running         (running),
    .steps_done      (steps_done),
    .cfg_steps       (cfg_steps),
    .cfg_scale_log2e (cfg_scale_log2e),
    .cfg_scale       (cfg_scale),
    .cfg_status_hops (cfg_status_hops),
    .status_word     (status_word)
  );

  // REFERENCE
  // The sticky bits and the count as the interface note gives them, taken
  // at every rising edge from the inputs set at the falling edge before.
  // The status word is compared at the same edge, before the registers
  // take their new values.
  bit   started = 1'b0;
  int   model_count = 0;
  logic model_error = 1'b0;
  logic model_aborted = 1'b0;
  logic model_padded = 1'b0;
  logic model_discarded = 1'b0;

  function automatic bit known_address(input logic [7:0] address);
    return address inside {REG_STEPS, REG_SCALE_LOG2E, REG_SCALE, REG_STATUS_HOPS, REG_STATUS_CLEAR};
  endfunction

  always @(posedge clk) begin
    logic event_now;
    logic [4:0] clear;
    event_now = ev_error || (wr_valid && !known_address(wr_addr));
    clear = (wr_valid && wr_addr == REG_STATUS_CLEAR) ? wr_data[4:0] : 5'd0;
    if (started) begin
      checks++;
      if (status_word !== model_word()) begin
        errors++;
        if (errors <= 10) begin
          $display("FAIL at %0.1f ns: status word %08h, expected %08h", $realtime, status_word, model_word());
        end
      end
    end
    if (!rst_n) begin
      model_count <= 0;
      model_error <= 1'b0;
      model_aborted <= 1'b0;
      model_padded <= 1'b0;
      model_discarded <= 1'b0;
    end else begin
      if (clear[STATUS_ERROR]) begin
        model_count <= event_now ? 1 : 0;
      end else if (event_now && model_count < COUNT_MAX) begin
        model_count <= model_count + 1;
      end
      model_error <= (model_error && !clear[STATUS_ERROR]) || event_now;
      model_aborted <= (model_aborted && !clear[STATUS_ABORTED]) || ev_aborted;
      model_padded <= (model_padded && !clear[STATUS_PADDED]) || ev_padded;
      model_discarded <= (model_discarded && !clear[STATUS_DISCARDED]) || ev_discarded;
    end
  end

  function automatic logic [31:0] model_word();
    return {16'(model_count), steps_done, 3'd0, model_discarded, model_padded, model_aborted, model_error, running};
  endfunction

  // STIMULUS
  task automatic idle_inputs();
    wr_valid = 1'b0;
    ev_error = 1'b0;
    ev_aborted = 1'b0;
    ev_padded = 1'b0;
    ev_discarded = 1'b0;
  endtask

  task automatic cycle();
    @(negedge clk);
    idle_inputs();
  endtask

  task automatic write(input logic [7:0] address, input logic [31:0] data);
    wr_valid = 1'b1;
    wr_addr = address;
    wr_data = data;
  endtask

  // Directed checks name the count outright, apart from the reference.
  task automatic expect_count(input int count, input logic error, input string what);
    @(negedge clk);
    checks++;
    if (status_word[31:16] !== 16'(count) || status_word[STATUS_ERROR] !== error) begin
      errors++;
      $display("FAIL %s: count %0d error %b, expected count %0d error %b", what, status_word[31:16], status_word[STATUS_ERROR],
               count, error);
    end
    idle_inputs();
  endtask

  task automatic events(input int count);
    repeat (count) begin
      ev_error = 1'b1;
      @(negedge clk);
    end
    idle_inputs();
  endtask

  task automatic reset_cycles(input int count);
    rst_n = 1'b0;
    repeat (count) @(negedge clk);
    idle_inputs();
    rst_n = 1'b1;
  endtask

  initial begin
    idle_inputs();
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    started = 1'b1;
    expect_count(0, 1'b0, "after reset");

    // One count a cycle, however many events
    ev_error = 1'b1;
    expect_count(1, 1'b1, "one event");
    write(8'h06, 32'h0);
    expect_count(2, 1'b1, "write to an unknown address");
    ev_error = 1'b1;
    write(8'h00, 32'h0);
    expect_count(3, 1'b1, "event and unknown address in one cycle");
    events(5);
    expect_count(8, 1'b1, "five events in a row");

    // Clears
    write(REG_STATUS_CLEAR, 32'h1D);
    expect_count(8, 1'b1, "clear without bit 1");
    write(REG_STATUS_CLEAR, 32'h02);
    expect_count(0, 1'b0, "clear");
    events(3);
    write(REG_STATUS_CLEAR, 32'h02);
    ev_error = 1'b1;
    expect_count(1, 1'b1, "clear and event in one cycle");
    write(REG_STATUS_CLEAR, 32'h1E);
    ev_error = 1'b1;
    expect_count(1, 1'b1, "clear of every sticky bit and event in one cycle");
    write(REG_STATUS_CLEAR, 32'h02);
    expect_count(0, 1'b0, "clear after the collision");

    // Saturation
    events(COUNT_MAX - 1);
    expect_count(COUNT_MAX - 1, 1'b1, "one below saturation");
    events(1);
    expect_count(COUNT_MAX, 1'b1, "saturation");
    events(3);
    write(8'h07, 32'h0);
    expect_count(COUNT_MAX, 1'b1, "events at saturation");
    write(REG_STATUS_CLEAR, 32'h02);
    ev_error = 1'b1;
    expect_count(1, 1'b1, "clear and event in one cycle at saturation");
    events(COUNT_MAX + 2);
    expect_count(COUNT_MAX, 1'b1, "saturation again");
    write(REG_STATUS_CLEAR, 32'h02);
    expect_count(0, 1'b0, "clear from saturation");

    // Reset
    events(7);
    reset_cycles(1);
    expect_count(0, 1'b0, "reset");
    events(2);
    ev_error = 1'b1;
    reset_cycles(2);
    expect_count(0, 1'b0, "reset with an event");
    events(COUNT_MAX + 1);
    reset_cycles(1);
    expect_count(0, 1'b0, "reset from saturation");

    // Random inputs against the reference, with the count started near saturation
    events(COUNT_MAX - 50);
    for (int i = 0; i < RANDOM_CYCLES; i++) begin
      @(negedge clk);
      rst_n = $urandom_range(999, 0) != 0;
      ev_error = $urandom_range(3, 0) == 0;
      ev_aborted = $urandom_range(7, 0) == 0;
      ev_padded = $urandom_range(7, 0) == 0;
      ev_discarded = $urandom_range(7, 0) == 0;
      running = 1'($urandom_range(1, 0));
      steps_done = 8'($urandom);
      wr_valid = $urandom_range(3, 0) == 0;
      wr_addr = ($urandom_range(1, 0) == 0) ? REG_STATUS_CLEAR : 8'($urandom_range(7, 0));
      wr_data = 32'($urandom);
      if (i % 4000 == 2000) begin
        rst_n = 1'b1;
        wr_valid = 1'b0;
        ev_error = 1'b1;
        repeat (COUNT_MAX) @(negedge clk);
      end
    end
    idle_inputs();
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    if (errors == 0) begin
      $display("cfg_tb: %0d checks", checks);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL cfg_tb: %0d of %0d checks failed", errors, checks);
      $fatal(1);
    end
    $finish;
  end

endmodule
