// Testbench of the synchronizer's random resolution in the jitter runs.
module sync_tb;

  localparam int WIDTH = 4;
  localparam int CHANGES = 400;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic [WIDTH-1:0] d = '0;
  logic [WIDTH-1:0] q;

  int errors = 0;
  int late = 0;
  int on_time = 0;

  always #1 clk = ~clk;

  abe_sync #(.WIDTH(WIDTH)) dut (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (d),
    .q    (q)
  );

  // A changed bit must reach q after two or three rising edges.
  task automatic change_bit(int bit_index);
    int edges;
    logic target;
    @(negedge clk);
    target = !d[bit_index];
    d[bit_index] = target;
    edges = 0;
    while (q[bit_index] !== target && edges < 6) begin
      @(posedge clk);
      #0.1;
      edges++;
    end
    if (edges == 2) begin
      on_time++;
    end else if (edges == 3) begin
      late++;
    end else begin
      errors++;
      $display("FAIL bit %0d took %0d edges", bit_index, edges);
    end
    repeat (2) @(negedge clk);
  endtask

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    for (int change = 0; change < CHANGES; change++) begin
      change_bit($urandom_range(WIDTH - 1, 0));
    end

    // The jitter runs ask for both latencies, so a build without the define fails here.
    if ($test$plusargs("expect_jitter") && (late == 0 || on_time == 0)) begin
      errors++;
      $display("FAIL no jitter seen: %0d on time, %0d late", on_time, late);
    end
    if (errors == 0) begin
      $display("PASS sync_tb on_time=%0d late=%0d", on_time, late);
    end else begin
      $display("FAIL sync_tb errors=%0d", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
