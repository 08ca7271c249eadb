// Sums a pair's lane products into the q.k and dO.v partials in the fixed tree order.
module abe_partial_sum #(
  parameter int LANES = abe_pkg::LANES,
  parameter int ADD_STAGES = 3
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [LANES-1:0][31:0] products,
  input  logic                  product_valid,
  input  logic                  product_dp,     // products of dO.v, else q.k
  output logic                  part_valid,
  output logic [31:0]           part_s,
  output logic [31:0]           part_dp
);

  // The eight products of one partial form a three-level tree. The levels
  // that see more than one value a cycle add neighbouring lanes, and the rest
  // pair consecutive values of a stream, which keeps the order of the tree at
  // every lane count.
  localparam int LEVELS = 3;
  localparam int PARALLEL_LEVELS = $clog2(LANES);
  localparam int SERIAL_LEVELS = LEVELS - PARALLEL_LEVELS;

  // PARALLEL LEVELS
  logic [LANES-1:0][31:0] node [0:PARALLEL_LEVELS];
  logic                   node_valid [0:PARALLEL_LEVELS];
  logic                   node_dp [0:PARALLEL_LEVELS];

  assign node[0] = products;
  assign node_valid[0] = product_valid;
  assign node_dp[0] = product_dp;

  for (genvar level = 1; level <= PARALLEL_LEVELS; level++) begin : g_parallel
    localparam int WIDTH = LANES >> level;

    for (genvar n = 0; n < WIDTH; n++) begin : g_node
      abe_fp32_add #(.STAGES (ADD_STAGES)) u_add (
        .clk (clk),
        .a   (node[level - 1][2 * n]),
        .b   (node[level - 1][2 * n + 1]),
        .y   (node[level][n])
      );
    end

    for (genvar n = WIDTH; n < LANES; n++) begin : g_unused
      assign node[level][n] = '0;
    end

    logic [ADD_STAGES-1:0] valid_pipe;
    logic [ADD_STAGES-1:0] dp_pipe;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_pipe <= '0;
      end else begin
        valid_pipe <= {valid_pipe[ADD_STAGES-2:0], node_valid[level - 1]};
      end
      dp_pipe <= {dp_pipe[ADD_STAGES-2:0], node_dp[level - 1]};
    end

    assign node_valid[level] = valid_pipe[ADD_STAGES-1];
    assign node_dp[level] = dp_pipe[ADD_STAGES-1];
  end

  // SERIAL LEVELS
  logic [31:0] chain [0:SERIAL_LEVELS];
  logic        chain_valid [0:SERIAL_LEVELS];
  logic        chain_dp [0:SERIAL_LEVELS];
  logic        chain_late [0:SERIAL_LEVELS];  // valid one stage before the output

  assign chain[0] = node[PARALLEL_LEVELS][0];
  assign chain_valid[0] = node_valid[PARALLEL_LEVELS];
  assign chain_dp[0] = node_dp[PARALLEL_LEVELS];

  for (genvar level = 1; level <= SERIAL_LEVELS; level++) begin : g_serial
    logic [31:0] first;
    logic        first_clk;
    logic        have_first;
    logic        pair_valid;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        have_first <= 1'b0;
      end else if (chain_valid[level - 1]) begin
        have_first <= !have_first;
      end
    end

    abe_clock_gate u_first_gate (
      .clk         (clk),
      .enable      (chain_valid[level - 1] && !have_first),
      .test_enable (scan_en),
      .gated_clk   (first_clk)
    );

    always_ff @(posedge first_clk) begin
      first <= chain[level - 1];
    end

    assign pair_valid = chain_valid[level - 1] && have_first;

    abe_fp32_add #(.STAGES (ADD_STAGES)) u_add (
      .clk (clk),
      .a   (first),
      .b   (chain[level - 1]),
      .y   (chain[level])
    );

    logic [ADD_STAGES-1:0] valid_pipe;
    logic [ADD_STAGES-1:0] dp_pipe;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_pipe <= '0;
      end else begin
        valid_pipe <= {valid_pipe[ADD_STAGES-2:0], pair_valid};
      end
      dp_pipe <= {dp_pipe[ADD_STAGES-2:0], chain_dp[level - 1]};
    end

    assign chain_valid[level] = valid_pipe[ADD_STAGES-1];
    assign chain_dp[level] = dp_pipe[ADD_STAGES-1];
    assign chain_late[level] = valid_pipe[ADD_STAGES-2] && dp_pipe[ADD_STAGES-2];
  end

  assign chain_late[0] = 1'b0;

  // PARTIAL REGISTERS
  // part_dp is the last adder's output register itself. part_valid is set
  // one cycle ahead so that it rises with that result.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_valid <= 1'b0;
    end else begin
      part_valid <= chain_late[SERIAL_LEVELS];
    end
  end

  logic part_s_clk;

  abe_clock_gate u_part_s_gate (
    .clk         (clk),
    .enable      (chain_valid[SERIAL_LEVELS] && !chain_dp[SERIAL_LEVELS]),
    .test_enable (scan_en),
    .gated_clk   (part_s_clk)
  );

  always_ff @(posedge part_s_clk) begin
    part_s <= chain[SERIAL_LEVELS];
  end

  assign part_dp = chain[SERIAL_LEVELS];

endmodule
