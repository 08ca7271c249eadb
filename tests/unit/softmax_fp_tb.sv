// Unit bench of the top's FP32 multiplier, exp2 and BF16 rounding against the reference vectors.
module softmax_fp_tb;

  import abe_pkg::*;

  localparam int HALF_PERIOD = 5;

  logic        clk = 1'b0;
  logic [31:0] mul_a = '0;
  logic [31:0] mul_b = '0;
  logic [31:0] mul_y;
  logic [31:0] exp_x = '0;
  logic [31:0] exp_y;
  logic [15:0] round_y;

  int errors = 0;
  int checked = 0;

  always #(HALF_PERIOD) clk = !clk;

  // UNITS UNDER TEST
  abe_fp32_mul u_mul (
    .clk (clk), .a (mul_a), .b (mul_b), .y (mul_y)
  );

  abe_exp2 u_exp2 (
    .clk (clk), .x (exp_x), .y (exp_y)
  );

  abe_bf16_round u_round (
    .x (exp_x), .y (round_y)
  );

  // EXPECTED RESULTS IN FLIGHT
  logic [31:0] mul_expect[$];
  logic [31:0] mul_inputs[$];
  logic [31:0] exp_expect[$];
  logic [31:0] exp_inputs[$];

  task automatic check_outputs(input int latency);
    if (mul_expect.size() >= latency) begin
      logic [31:0] expected;
      logic [31:0] a;
      logic [31:0] b;
      expected = mul_expect.pop_front();
      a = mul_inputs.pop_front();
      b = mul_inputs.pop_front();
      checked++;
      if (mul_y !== expected) begin
        if (errors < 30) begin
          $display("ERROR fmul %08x x %08x gave %08x, expected %08x", a, b, mul_y, expected);
        end
        errors++;
      end
    end
    if (exp_expect.size() >= latency) begin
      logic [31:0] expected;
      logic [31:0] x;
      expected = exp_expect.pop_front();
      x = exp_inputs.pop_front();
      checked++;
      if (exp_y !== expected) begin
        if (errors < 30) begin
          $display("ERROR exp2 %08x gave %08x, expected %08x", x, exp_y, expected);
        end
        errors++;
      end
    end
  endtask

  initial begin
    string folder;
    string path;
    int handle;
    int mul_count;
    int exp_count;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] expected;
    logic [15:0] rounded;

    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "build/compute";
    end

    // MULTIPLIER, ONE PRODUCT A CYCLE
    path = {folder, "/softmax_fmul.hex"};
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    mul_count = 0;
    while ($fscanf(handle, "%h %h %h", a, b, expected) == 3) begin
      @(negedge clk);
      mul_a = a;
      mul_b = b;
      mul_expect.push_back(expected);
      mul_inputs.push_back(a);
      mul_inputs.push_back(b);
      mul_count++;
      @(posedge clk);
      #1;
      check_outputs(FP32_MUL_LATENCY);
    end
    $fclose(handle);
    repeat (FP32_MUL_LATENCY - 1) begin
      @(posedge clk);
      #1;
      check_outputs(1);
    end

    // EXP2 AND ROUNDING, ONE INPUT A CYCLE
    path = {folder, "/softmax_exp2.hex"};
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    exp_count = 0;
    while ($fscanf(handle, "%h %h %h", a, expected, rounded) == 3) begin
      @(negedge clk);
      exp_x = a;
      exp_expect.push_back(expected);
      exp_inputs.push_back(a);
      exp_count++;
      #1;
      checked++;
      if (round_y !== rounded) begin
        if (errors < 30) begin
          $display("ERROR bf16 %08x gave %04x, expected %04x", a, round_y, rounded);
        end
        errors++;
      end
      @(posedge clk);
      #1;
      check_outputs(EXP2_LATENCY);
    end
    $fclose(handle);

    repeat (EXP2_LATENCY - 1) begin
      @(posedge clk);
      #1;
      check_outputs(1);
    end

    if (mul_count == 0 || exp_count == 0) begin
      $display("ERROR no vectors in %s", folder);
      errors++;
    end
    if (checked != 2 * exp_count + mul_count) begin
      $display("ERROR checked %0d results of %0d vectors", checked, mul_count + 2 * exp_count);
      errors++;
    end
    $display("fmul %0d, exp2 %0d, bf16 %0d vectors", mul_count, exp_count, exp_count);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
