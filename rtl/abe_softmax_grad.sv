// Sum of the tile partials, probability, gradient and BF16 broadcast to the tiles.
module abe_softmax_grad
  import abe_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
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
  localparam int U_START = LD_POP + SOFTMAX_ADD_STAGES;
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
  // S enters tree_in with the pair, and dP follows one cycle later from in_dp.
  logic [7:0][31:0] tree_in;
  logic [7:0][31:0] in_dp;

  always_ff @(posedge clk) begin
    tree_in <= stage_valid[1] ? in_dp : part_s;
    in_dp <= part_dp;
  end

  // L AND D QUEUE
  // The head is read into a register ahead of its use, so the adders see no
  // queue mux. An entry is written at least two cycles before it is taken.
  logic [SOFTMAX_LD_DEPTH-1:0][63:0] queue;
  logic [1:0]  write_ptr;
  logic [1:0]  read_ptr;
  logic [2:0]  queue_count;
  logic [63:0] head;
  logic        pop;
  logic        queue_clk;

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

  abe_clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (ld_valid),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    for (int i = 0; i < SOFTMAX_LD_DEPTH; i++) begin
      if (write_ptr == 2'(i)) begin
        queue[i] <= {ld_d, ld_l};
      end
    end
  end

  always_ff @(posedge clk) begin
    head <= queue[pop ? read_ptr + 2'd1 : read_ptr];
  end

  // SHARED ADDERS
  // Four adders do all the adds of a pair, each in a fixed cycle after the
  // flight register: the first level of S in cycle 1 and of dP in cycle 2,
  // the upper levels of both sums in adders 0 and 1 from cycle 3, and in
  // cycle LD_POP the subtractions S x SCALE_LOG2E - L (adder 0) and dP - D
  // (adder 1). Pairs come at most every PAIR_CYCLES cycles, so one pair's
  // adds never meet the next pair's. A select that is low gives a zero operand.
  logic [3:0][31:0] add_a;
  logic [3:0][31:0] add_b;
  logic [3:0][31:0] add_y;
  logic [31:0]      tree_sum;
  logic [31:0]      s_scaled;
  logic [31:0]      dp_aligned;
  logic             slot_first_s;
  logic             slot_first_dp;
  logic             slot_first;
  logic             slot_upper;
  logic             slot_row;

  assign slot_first_s = stage_valid[1];
  assign slot_first_dp = stage_valid[2];
  assign slot_first = slot_first_s || slot_first_dp;
  assign slot_row = stage_valid[LD_POP];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_upper <= 1'b0;
    end else begin
      slot_upper <= |stage_valid[1 + 2 * SOFTMAX_ADD_STAGES:2];
    end
  end

  // Adders 2 and 3 serve only the first level and take the flight register as it is.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      add_a[i] = tree_in[2*i];
      add_b[i] = tree_in[2*i+1];
    end
    for (int i = 0; i < 2; i++) begin
      if (!slot_first) begin
        add_a[i] = '0;
        add_b[i] = '0;
      end
    end
    if (slot_upper) begin
      add_a[0] = add_a[0] | add_y[0];
      add_b[0] = add_b[0] | add_y[1];
      add_a[1] = add_a[1] | add_y[2];
      add_b[1] = add_b[1] | add_y[3];
    end
    if (slot_row) begin
      add_a[0] = add_a[0] | s_scaled;
      add_b[0] = add_b[0] | {~head[31], head[30:0]};
      add_a[1] = add_a[1] | dp_aligned;
      add_b[1] = add_b[1] | {~head[63], head[62:32]};
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_add
    abe_fp32_add #(.STAGES(SOFTMAX_ADD_STAGES)) u_add (
      .clk (clk), .a (add_a[i]), .b (add_b[i]), .y (add_y[i])
    );
  end

  assign tree_sum = add_y[0];

  // SHARED MULTIPLIER
  // The three products of a pair take fixed slots of its frame: S x SCALE_LOG2E
  // from the tree, (dP - D) x SCALE, and P x u with u the multiplier's own
  // result. A select that is low gives a zero operand.
  logic [31:0] x;
  logic [31:0] p;
  logic [31:0] dp_minus_d;
  logic [31:0] ds;
  logic [31:0] mul_a;
  logic [31:0] mul_b;
  logic [31:0] mul_y;
  logic        slot_s;
  logic        slot_u;
  logic        slot_ds;

  assign slot_s = stage_valid[TREE_DONE];
  assign slot_u = stage_valid[U_START];
  assign slot_ds = stage_valid[P_DONE];

  always_comb begin
    mul_a = '0;
    mul_b = '0;
    if (slot_s) begin
      mul_a = mul_a | tree_sum;
      mul_b = mul_b | cfg_scale_log2e;
    end
    if (slot_u) begin
      mul_a = mul_a | dp_minus_d;
      mul_b = mul_b | cfg_scale;
    end
    if (slot_ds) begin
      mul_a = mul_a | p;
      mul_b = mul_b | mul_y;
    end
  end

  abe_fp32_mul u_mul (
    .clk (clk), .a (mul_a), .b (mul_b), .y (mul_y)
  );

  assign s_scaled = mul_y;
  assign ds = mul_y;

  // PROBABILITY
  assign x = add_y[0];

  abe_exp2 u_exp2 (
    .clk (clk), .x (x), .y (p)
  );

  // GRADIENT
  // dP waits for the multiply of S, so both take their row terms from the
  // queue in the same cycle, and u is ready with P.
  logic [DP_DELAY:1][31:0] dp_delay;

  always_ff @(posedge clk) begin
    dp_delay[1] <= tree_sum;
    for (int i = 2; i <= DP_DELAY; i++) begin
      dp_delay[i] <= dp_delay[i-1];
    end
  end

  assign dp_aligned = dp_delay[DP_DELAY];
  assign dp_minus_d = add_y[1];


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
    assert (U_START + FP32_MUL_LATENCY == P_DONE);
    assert (TREE_DONE + PAIR_CYCLES > P_DONE);
    assert (SOFTMAX_ADD_STAGES >= 2);
  end

  a_adders_free: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    3'(slot_first_s) + 3'(slot_first_dp) + 3'(slot_upper) + 3'(slot_row) <= 3'd1);

  a_multiplier_free: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(slot_s && slot_u) && !(slot_s && slot_ds) && !(slot_u && slot_ds));

  a_tree_free: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !part_valid[0] || !stage_valid[1]);

  a_partials_aligned: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (part_valid == 8'h00) || (part_valid == 8'hFF));

  a_queue_not_empty: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !pop || (queue_count != 3'd0));

  a_queue_not_full: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !ld_valid || (queue_count < 3'(SOFTMAX_LD_DEPTH) || pop));

endmodule
