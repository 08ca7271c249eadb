// Sum of the tile partials, probability, gradient and BF16 broadcast to the tiles.
module abe_softmax_grad
  import abe_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic [7:0]       part_valid,
  input  logic [7:0][31:0] part_s,
  input  logic [7:0][31:0] part_dp,
  input  logic             ld_valid,
  input  logic [31:0]      ld_l,
  input  logic [31:0]      ld_d,
  input  logic [31:0]      cfg_scale_log2e,
  input  logic [31:0]      cfg_scale,
  output logic             bc_valid,
  output logic [15:0]      bc_p,
  output logic [15:0]      bc_ds
);

  localparam int TREE_DONE = 1 + 3 * SOFTMAX_ADD_STAGES;
  localparam int LD_POP = TREE_DONE + FP32_MUL_LATENCY;
  localparam int P_DONE = LD_POP + SOFTMAX_ADD_STAGES + EXP2_LATENCY;
  localparam int DS_DONE = P_DONE + FP32_MUL_LATENCY;
  localparam int DP_DELAY = LD_POP - TREE_DONE - 1;
  localparam int BC_P_DELAY = DS_DONE - P_DONE;

  // VALID PIPELINE
  // Stage n holds the pair whose partials were at the tile ports n cycles ago.
  logic [SOFTMAX_LATENCY:1] stage_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[SOFTMAX_LATENCY-1:1], part_valid[0]};
    end
  end

  // FLIGHT REGISTERS FROM THE TILES
  logic [7:0][31:0] in_s;
  logic [7:0][31:0] in_dp;

  always_ff @(posedge clk) begin
    if (part_valid[0]) begin
      in_s <= part_s;
      in_dp <= part_dp;
    end
  end

  // PARTIAL SUM TREE
  // One tree serves both sums, S in the cycle after the flight register and
  // dP one cycle behind it. Pairs come at most every PAIR_CYCLES cycles, and
  // dP has slack while S is scaled.
  logic [7:0][31:0] tree_in;
  logic [3:0][31:0] level1;
  logic [1:0][31:0] level2;
  logic [31:0]      tree_sum;

  assign tree_in = stage_valid[1] ? in_s : in_dp;

  for (genvar i = 0; i < 4; i++) begin : g_level1
    abe_fp32_add #(.STAGES(SOFTMAX_ADD_STAGES)) u_add (
      .clk (clk), .a (tree_in[2*i]), .b (tree_in[2*i+1]), .y (level1[i])
    );
  end

  for (genvar i = 0; i < 2; i++) begin : g_level2
    abe_fp32_add #(.STAGES(SOFTMAX_ADD_STAGES)) u_add (
      .clk (clk), .a (level1[2*i]), .b (level1[2*i+1]), .y (level2[i])
    );
  end

  abe_fp32_add #(.STAGES(SOFTMAX_ADD_STAGES)) u_sum (
    .clk (clk), .a (level2[0]), .b (level2[1]), .y (tree_sum)
  );

  // L AND D QUEUE
  // The head is read into a register ahead of its use, so the adders see no
  // queue mux. An entry is written at least two cycles before it is taken.
  logic [SOFTMAX_LD_DEPTH-1:0][63:0] queue;
  logic [1:0]  write_ptr;
  logic [1:0]  read_ptr;
  logic [2:0]  queue_count;
  logic [63:0] head;
  logic        pop;

  assign pop = stage_valid[LD_POP];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      queue_count <= '0;
    end else begin
      if (ld_valid) begin
        write_ptr <= write_ptr + 2'd1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 2'd1;
      end
      queue_count <= queue_count + {2'd0, ld_valid} - {2'd0, pop};
    end
  end

  always_ff @(posedge clk) begin
    if (ld_valid) begin
      queue[write_ptr] <= {ld_d, ld_l};
    end
    head <= queue[pop ? read_ptr + 2'd1 : read_ptr];
  end

  // PROBABILITY
  logic [31:0] s_scaled;
  logic [31:0] x;
  logic [31:0] p;

  abe_fp32_mul u_s_scale (
    .clk (clk), .a (tree_sum), .b (cfg_scale_log2e), .y (s_scaled)
  );

  abe_fp32_add #(.STAGES(SOFTMAX_ADD_STAGES)) u_x (
    .clk (clk), .a (s_scaled), .b ({~head[31], head[30:0]}), .y (x)
  );

  abe_exp2 u_exp2 (
    .clk (clk), .x (x), .y (p)
  );

  // GRADIENT
  // dP waits for the multiply of S, so both take their row terms from the
  // queue in the same cycle, and u is ready with P.
  logic [DP_DELAY:1][31:0] dp_delay;
  logic [31:0] dp_minus_d;
  logic [31:0] u;
  logic [31:0] ds;

  always_ff @(posedge clk) begin
    dp_delay[1] <= tree_sum;
    for (int i = 2; i <= DP_DELAY; i++) begin
      dp_delay[i] <= dp_delay[i-1];
    end
  end

  abe_fp32_add #(.STAGES(SOFTMAX_ADD_STAGES)) u_dp_minus_d (
    .clk (clk), .a (dp_delay[DP_DELAY]), .b ({~head[63], head[62:32]}), .y (dp_minus_d)
  );

  abe_fp32_mul u_dp_scale (
    .clk (clk), .a (dp_minus_d), .b (cfg_scale), .y (u)
  );

  abe_fp32_mul u_ds (
    .clk (clk), .a (p), .b (u), .y (ds)
  );

  // BF16 ROUNDING
  logic [15:0] p_rounded;
  logic [15:0] ds_rounded;
  logic [BC_P_DELAY:1][15:0] p_delay;

  abe_bf16_round u_p_round (
    .x (p), .y (p_rounded)
  );

  abe_bf16_round u_ds_round (
    .x (ds), .y (ds_rounded)
  );

  always_ff @(posedge clk) begin
    p_delay[1] <= p_rounded;
    for (int i = 2; i <= BC_P_DELAY; i++) begin
      p_delay[i] <= p_delay[i-1];
    end
  end

  // BROADCAST REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bc_valid <= 1'b0;
    end else begin
      bc_valid <= stage_valid[DS_DONE];
    end
    bc_p <= p_delay[BC_P_DELAY];
    bc_ds <= ds_rounded;
  end

  // CHECKS
  initial begin
    assert (DS_DONE + 1 == SOFTMAX_LATENCY);
    assert (EXP2_LATENCY == FP32_MUL_LATENCY);
    assert (SOFTMAX_LATENCY <= 19);
  end

  a_tree_free: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !part_valid[0] || !stage_valid[1]);

  a_partials_aligned: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (part_valid == 8'h00) || (part_valid == 8'hFF));

  a_queue_not_empty: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !pop || (queue_count != 3'd0));

  a_queue_not_full: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !ld_valid || (queue_count < 3'(SOFTMAX_LD_DEPTH) || pop));

endmodule
