// Compute tile: eight dimensions of the partial dot products and the dQ, dK and dV updates.
module abe_tile
  import abe_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        rst_n,
  input  logic                        test_mode,
  input  logic                        scan_en,
  input  logic [TILE_SCAN_CHAINS-1:0] scan_in,
  output logic [TILE_SCAN_CHAINS-1:0] scan_out,

  // Q/dO and dQ memories
  input  logic [255:0]                qdo_rdata,
  input  logic [255:0]                dq_rdata,
  output logic                        dq_wvalid,
  output logic [255:0]                dq_wdata,

  // block operands
  input  logic [63:0]                 kv_rdata,
  input  logic                        kv_load_valid,
  input  logic                        kv_load_set,
  input  logic [1:0]                  kv_load_field,
  input  logic [1:0]                  kv_load_beat,
  input  logic                        qdo_load_valid,
  output logic                        acc_valid,
  output logic [31:0]                 acc_wdata,

  // sequencer
  input  logic                        seq_frame,
  input  logic                        seq_pair_valid,
  input  logic                        seq_first,
  input  logic                        seq_set,
  input  logic                        seq_wb_start,
  input  logic                        seq_wb_set,

  // partials and broadcast
  output logic                        part_valid,
  output logic [31:0]                 part_s,
  output logic [31:0]                 part_dp,
  input  logic                        bc_valid,
  input  logic [15:0]                 bc_p,
  input  logic [15:0]                 bc_ds
);

  // The chains are stitched in the layout, and the tile has no memory whose
  // outputs test_mode would bypass.
  assign scan_out = '0;

  logic unused_test_inputs;

  assign unused_test_inputs = ^{test_mode, scan_in};

  // INPUT REGISTERS
  logic         reset_n;
  logic [255:0] in_qdo;
  logic [255:0] in_dq;
  logic [63:0]  in_kv;
  logic         in_kv_valid;
  logic         in_kv_set;
  logic [1:0]   in_kv_field;
  logic [1:0]   in_kv_beat;
  logic         in_qdo_load;
  logic         in_frame;
  logic         in_pair_valid;
  logic         in_first;
  logic         in_set;
  logic         in_wb_start;
  logic         in_wb_set;
  logic         in_bc_valid;
  logic [15:0]  in_bc_p;
  logic [15:0]  in_bc_ds;

  always_ff @(posedge core_clk) begin
    reset_n <= rst_n;
    in_kv_valid <= kv_load_valid;
    in_kv_set <= kv_load_set;
    in_kv_field <= kv_load_field;
    in_kv_beat <= kv_load_beat;
    in_qdo_load <= qdo_load_valid;
    in_frame <= seq_frame;
    in_pair_valid <= seq_pair_valid;
    in_first <= seq_first;
    in_set <= seq_set;
    in_wb_start <= seq_wb_start;
    in_wb_set <= seq_wb_set;
    in_bc_valid <= bc_valid;
  end

  // The memory rows are read only in the cycle that issues a pair, block
  // words only in a load cycle and P and dS only with their valid, so these
  // registers take their clock only then.
  logic row_clk;
  logic kv_clk;
  logic bc_clk;

  abe_clock_gate u_row_gate (
    .clk         (core_clk),
    .enable      (seq_pair_valid),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  abe_clock_gate u_kv_gate (
    .clk         (core_clk),
    .enable      (kv_load_valid || qdo_load_valid),
    .test_enable (scan_en),
    .gated_clk   (kv_clk)
  );

  abe_clock_gate u_bc_gate (
    .clk         (core_clk),
    .enable      (bc_valid),
    .test_enable (scan_en),
    .gated_clk   (bc_clk)
  );

  always_ff @(posedge row_clk) begin
    in_qdo <= qdo_rdata;
    in_dq <= dq_rdata;
  end

  always_ff @(posedge kv_clk) begin
    in_kv <= kv_rdata;
  end

  always_ff @(posedge bc_clk) begin
    in_bc_p <= bc_p;
    in_bc_ds <= bc_ds;
  end

  // SCHEDULE
  logic                       issue;
  logic [TILE_SLOT_BITS-1:0]  issue_slot;
  logic                       bc_write;
  logic [TILE_SLOT_BITS-1:0]  bc_slot;
  logic                       product_op;
  logic                       product_from_input;
  logic                       product_dp;
  logic                       update_op;
  logic [1:0]                 update_kind;
  logic                       scale_from_input;
  logic [TILE_INDEX_BITS-1:0] op_index;
  logic [TILE_SLOT_BITS-1:0]  op_slot;
  logic                       op_set;
  logic                       result_valid;
  logic [1:0]                 result_kind;
  logic [TILE_INDEX_BITS-1:0] result_index;
  logic                       result_set;
  logic                       sum_valid;
  logic                       sum_dp;
  logic                       dq_send_phase;
  logic                       wb_valid;
  logic                       wb_word_set;
  logic [3:0]                 wb_word;
  logic                       pair_done;

  abe_tile_sched u_sched (
    .clk                (core_clk),
    .rst_n              (reset_n),
    .frame              (in_frame),
    .pair_valid         (in_pair_valid),
    .pair_set           (in_set),
    .bc_valid           (in_bc_valid),
    .wb_start           (in_wb_start),
    .wb_set             (in_wb_set),
    .issue              (issue),
    .issue_slot         (issue_slot),
    .bc_write           (bc_write),
    .bc_slot            (bc_slot),
    .product_op         (product_op),
    .product_from_input (product_from_input),
    .product_dp         (product_dp),
    .update_op          (update_op),
    .update_kind        (update_kind),
    .scale_from_input   (scale_from_input),
    .op_index           (op_index),
    .op_slot            (op_slot),
    .op_set             (op_set),
    .result_valid       (result_valid),
    .result_kind        (result_kind),
    .result_index       (result_index),
    .result_set         (result_set),
    .sum_valid          (sum_valid),
    .sum_dp             (sum_dp),
    .dq_send_phase      (dq_send_phase),
    .wb_valid           (wb_valid),
    .wb_word_set        (wb_word_set),
    .wb_word            (wb_word),
    .pair_done          (pair_done)
  );

  // OPERANDS
  logic [LANES-1:0][15:0] lane_a;
  logic [LANES-1:0][15:0] lane_b;
  logic [LANES-1:0][31:0] lane_accumulator;
  logic [LANES-1:0][31:0] lane_product;
  logic [LANES-1:0][31:0] lane_sum;

  abe_tile_operands u_operands (
    .clk                (core_clk),
    .rst_n              (reset_n),
    .scan_en            (scan_en),
    .qdo_rdata          (in_qdo),
    .dq_rdata           (in_dq),
    .pair_first         (in_first),
    .kv_load_valid      (in_kv_valid),
    .kv_load_set        (in_kv_set),
    .kv_load_field      (in_kv_field),
    .kv_load_beat       (in_kv_beat),
    .qdo_load_valid     (in_qdo_load),
    .kv_rdata           (in_kv),
    .bc_p               (in_bc_p),
    .bc_ds              (in_bc_ds),
    .issue              (issue),
    .issue_slot         (issue_slot),
    .bc_write           (bc_write),
    .bc_slot            (bc_slot),
    .product_op         (product_op),
    .product_from_input (product_from_input),
    .product_dp         (product_dp),
    .update_op          (update_op),
    .update_kind        (update_kind),
    .scale_from_input   (scale_from_input),
    .op_index           (op_index),
    .op_slot            (op_slot),
    .op_set             (op_set),
    .result_valid       (result_valid),
    .result_kind        (result_kind),
    .result_index       (result_index),
    .result_set         (result_set),
    .dq_send_phase      (dq_send_phase),
    .wb_valid           (wb_valid),
    .wb_word_set        (wb_word_set),
    .wb_word            (wb_word),
    .lane_a             (lane_a),
    .lane_b             (lane_b),
    .lane_accumulator   (lane_accumulator),
    .lane_sum           (lane_sum),
    .dq_wvalid          (dq_wvalid),
    .dq_wdata           (dq_wdata),
    .acc_valid          (acc_valid),
    .acc_wdata          (acc_wdata)
  );

  // LANES
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    abe_lane #(.ADD_STAGES (TILE_ADD_STAGES)) u_lane (
      .clk         (core_clk),
      .mul_a       (lane_a[l]),
      .mul_b       (lane_b[l]),
      .accumulator (lane_accumulator[l]),
      .product     (lane_product[l]),
      .sum         (lane_sum[l])
    );
  end

  // PARTIAL SUMS
  abe_partial_sum #(
    .LANES      (LANES),
    .ADD_STAGES (TILE_ADD_STAGES)
  ) u_partial_sum (
    .clk           (core_clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .products      (lane_product),
    .product_valid (sum_valid),
    .product_dp    (sum_dp),
    .part_valid    (part_valid),
    .part_s        (part_s),
    .part_dp       (part_dp)
  );

  // CHECKS
  // The loop check follows at most two pairs between part_valid and the
  // registered broadcast, which is all that a loop of 20 cycles allows.
  localparam int LOOP_LIMIT = 20;

  logic [1:0] loop_count;
  logic [4:0] loop_age_first;
  logic [4:0] loop_age_second;
  logic [2:0] pairs_in_flight;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      loop_count <= '0;
      pairs_in_flight <= '0;
    end else begin
      loop_count <= loop_count + 2'(part_valid) - 2'(in_bc_valid);
      pairs_in_flight <= pairs_in_flight + 3'(issue) - 3'(pair_done);
    end
  end

  always_ff @(posedge core_clk) begin
    if (in_bc_valid) begin
      loop_age_first <= (loop_count == 2'd2) ? loop_age_second + 5'd1 : 5'd1;
    end else if (part_valid && (loop_count == 2'd0)) begin
      loop_age_first <= 5'd1;
    end else if (loop_age_first != 5'd31) begin
      loop_age_first <= loop_age_first + 5'd1;
    end
    if (part_valid) begin
      loop_age_second <= 5'd1;
    end else if (loop_age_second != 5'd31) begin
      loop_age_second <= loop_age_second + 5'd1;
    end
  end

  // CHECKS
  // The checks start once the tile has been held in reset for four cycles.
  // In the top's gate-level runs the registers ahead of the tile's reset
  // start from random values, so the reset can fall and rise again before
  // the real one arrives, with the tile's state still random.
  logic [1:0] reset_cycles;  // simulation only
  logic       reset_seen;    // simulation only

  initial begin
    reset_cycles = '0;
    reset_seen = 1'b0;
  end

  always_ff @(posedge core_clk) begin
    if (reset_n) begin
      reset_cycles <= '0;
    end else if (reset_cycles != 2'd3) begin
      reset_cycles <= reset_cycles + 2'd1;
    end else begin
      reset_seen <= 1'b1;
    end
  end

  pair_only_in_frame: assert property (@(posedge core_clk) disable iff (reset_n !== 1'b1 || !reset_seen)
    in_pair_valid |-> in_frame);

  broadcast_expected: assert property (@(posedge core_clk) disable iff (reset_n !== 1'b1 || !reset_seen)
    in_bc_valid |-> (loop_count != 2'd0));

  loop_latency: assert property (@(posedge core_clk) disable iff (reset_n !== 1'b1 || !reset_seen)
    (loop_count != 2'd0) |-> (loop_age_first <= 5'(LOOP_LIMIT)));

  loop_depth: assert property (@(posedge core_clk) disable iff (reset_n !== 1'b1 || !reset_seen)
    !((loop_count == 2'd2) && part_valid && !in_bc_valid));

  one_load_kind: assert property (@(posedge core_clk) disable iff (reset_n !== 1'b1 || !reset_seen)
    !(in_kv_valid && in_qdo_load));

  slot_overflow: assert property (@(posedge core_clk) disable iff (reset_n !== 1'b1 || !reset_seen)
    issue |-> ((pairs_in_flight < 3'(TILE_PAIR_SLOTS)) || pair_done));

endmodule
