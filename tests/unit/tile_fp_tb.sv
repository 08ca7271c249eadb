// Unit bench of the FP32 adder at one, two and three stages and of the BF16 multiplier.
module tile_fp_tb;

  localparam int HALF_PERIOD = 5;
  localparam int DEPTH = 3;

  logic        clk = 1'b0;
  logic [31:0] add_a = '0;
  logic [31:0] add_b = '0;
  logic [15:0] mul_a = '0;
  logic [15:0] mul_b = '0;
  logic [31:0] sum [1:DEPTH];
  logic [31:0] product;

  always #(HALF_PERIOD) clk = !clk;

  // UNITS UNDER TEST
  for (genvar s = 1; s <= DEPTH; s++) begin : g_add
    abe_fp32_add #(.STAGES (s)) u_add (
      .clk (clk),
      .a   (add_a),
      .b   (add_b),
      .y   (sum[s])
    );
  end

  abe_bf16_mul u_mul (
    .a (mul_a),
    .b (mul_b),
    .y (product)
  );

  // EXPECTED RESULTS IN FLIGHT
  logic [31:0] expect_pipe [0:DEPTH];
  logic [31:0] a_pipe [0:DEPTH];
  logic [31:0] b_pipe [0:DEPTH];
  logic        valid_pipe [0:DEPTH];

  int errors = 0;
  int checked = 0;

  task automatic report_add(int stages, logic [31:0] got);
    if (errors < 20) begin
      $display("ERROR fadd STAGES=%0d: %08x + %08x gave %08x, expected %08x", stages, a_pipe[stages], b_pipe[stages], got, expect_pipe[stages]);
    end
    errors++;
  endtask

  always @(posedge clk) begin
    for (int s = 1; s <= DEPTH; s++) begin
      if (valid_pipe[s]) begin
        checked++;
        if (sum[s] !== expect_pipe[s]) begin
          report_add(s, sum[s]);
        end
      end
    end
  end

  // STIMULUS
  initial begin
    string path;
    string folder;
    int handle;
    int count;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] expected;

    for (int s = 0; s <= DEPTH; s++) begin
      valid_pipe[s] = 1'b0;
    end
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "build/tile";
    end

    // ADDER, ONE PAIR A CYCLE
    path = {folder, "/tile_fadd.hex"};
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    count = 0;
    while ($fscanf(handle, "%h %h %h", a, b, expected) == 3) begin
      @(negedge clk);
      add_a = a;
      add_b = b;
      a_pipe[0] = a;
      b_pipe[0] = b;
      expect_pipe[0] = expected;
      valid_pipe[0] = 1'b1;
      @(posedge clk);
      #1;
      for (int s = DEPTH; s >= 1; s--) begin
        a_pipe[s] = a_pipe[s - 1];
        b_pipe[s] = b_pipe[s - 1];
        expect_pipe[s] = expect_pipe[s - 1];
        valid_pipe[s] = valid_pipe[s - 1];
      end
      count++;
    end
    $fclose(handle);
    for (int n = 0; n < DEPTH + 1; n++) begin
      @(negedge clk);
      valid_pipe[0] = 1'b0;
      @(posedge clk);
      #1;
      for (int s = DEPTH; s >= 1; s--) begin
        a_pipe[s] = a_pipe[s - 1];
        b_pipe[s] = b_pipe[s - 1];
        expect_pipe[s] = expect_pipe[s - 1];
        valid_pipe[s] = valid_pipe[s - 1];
      end
    end
    if (count == 0) begin
      $fatal(1, "no adder vectors in %s", path);
    end
    if (checked != DEPTH * count) begin
      $display("ERROR checked %0d adder results, expected %0d", checked, DEPTH * count);
      errors++;
    end

    // MULTIPLIER
    path = {folder, "/tile_bmul.hex"};
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    count = 0;
    while ($fscanf(handle, "%h %h %h", a, b, expected) == 3) begin
      mul_a = a[15:0];
      mul_b = b[15:0];
      #1;
      if (product !== expected) begin
        if (errors < 40) begin
          $display("ERROR bmul: %04x x %04x gave %08x, expected %08x", mul_a, mul_b, product, expected);
        end
        errors++;
      end
      count++;
    end
    $fclose(handle);
    if (count == 0) begin
      $fatal(1, "no multiplier vectors in %s", path);
    end

    $display("tile_fp_tb: %0d adder results and %0d products checked, %0d errors", checked, count, errors);
    if (errors != 0) begin
      $fatal(1, "tile_fp_tb FAILED");
    end
    $display("tile_fp_tb PASSED");
    $finish;
  end

endmodule
