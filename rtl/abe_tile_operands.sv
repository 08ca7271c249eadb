// Operand sets, pair slots, lane operand selects, dQ row staging and write-back of a tile.
module abe_tile_operands
  import abe_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // registered tile inputs
  input  logic [255:0]                      qdo_rdata,
  input  logic [255:0]                      dq_rdata,
  input  logic                              pair_first,
  input  logic                              kv_load_valid,
  input  logic                              kv_load_set,
  input  logic [1:0]                        kv_load_field,
  input  logic [1:0]                        kv_load_beat,
  input  logic                              qdo_load_valid,
  input  logic [63:0]                       kv_rdata,
  input  logic [15:0]                       bc_p,
  input  logic [15:0]                       bc_ds,

  // schedule
  input  logic                              issue,
  input  logic [TILE_SLOT_BITS-1:0]         issue_slot,
  input  logic                              bc_write,
  input  logic [TILE_SLOT_BITS-1:0]         bc_slot,
  input  logic                              product_op,
  input  logic                              product_from_input,
  input  logic                              product_dp,
  input  logic                              update_op,
  input  logic [1:0]                        update_kind,
  input  logic                              scale_from_input,
  input  logic [TILE_INDEX_BITS-1:0]        op_index,
  input  logic [TILE_SLOT_BITS-1:0]         op_slot,
  input  logic                              op_set,
  input  logic                              result_valid,
  input  logic [1:0]                        result_kind,
  input  logic [TILE_INDEX_BITS-1:0]        result_index,
  input  logic                              result_set,
  input  logic                              dq_send_phase,
  input  logic                              wb_valid,
  input  logic                              wb_word_set,
  input  logic [3:0]                        wb_word,

  // lanes
  output logic [LANES-1:0][15:0]            lane_a,
  output logic [LANES-1:0][15:0]            lane_b,
  output logic [LANES-1:0][31:0]            lane_accumulator,
  input  logic [LANES-1:0][31:0]            lane_sum,

  // tile outputs, each from a register
  output logic                              dq_wvalid,
  output logic [255:0]                      dq_wdata,
  output logic                              acc_valid,
  output logic [31:0]                       acc_wdata
);

  localparam int SLOTS = TILE_PAIR_SLOTS;
  localparam int DIMS_PER_LANE = 8 / LANES;

  localparam int KIND_DQ = 0;
  localparam int KIND_DK = 1;
  localparam int KIND_DV = 2;

  // PAIR SLOTS
  // Each slot holds one pair's q, dO and dQ row from issue to its last
  // update, and its P and dS from the broadcast on.
  logic [255:0] slot_qdo [SLOTS];
  logic [255:0] slot_dq [SLOTS];
  logic [15:0]  slot_p [SLOTS];
  logic [15:0]  slot_ds [SLOTS];

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic         row_clk;
    logic         bc_clk;
    logic [255:0] qdo;
    logic [255:0] dq;
    logic [15:0]  p;
    logic [15:0]  ds;

    abe_clock_gate u_row_gate (
      .clk         (clk),
      .enable      (issue && (issue_slot == TILE_SLOT_BITS'(s))),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    abe_clock_gate u_bc_gate (
      .clk         (clk),
      .enable      (bc_write && (bc_slot == TILE_SLOT_BITS'(s))),
      .test_enable (scan_en),
      .gated_clk   (bc_clk)
    );

    always_ff @(posedge row_clk) begin
      qdo <= qdo_rdata;
      dq <= pair_first ? '0 : dq_rdata;
    end

    always_ff @(posedge bc_clk) begin
      p <= bc_p;
      ds <= bc_ds;
    end

    assign slot_qdo[s] = qdo;
    assign slot_dq[s] = dq;
    assign slot_p[s] = p;
    assign slot_ds[s] = ds;
  end

  // OPERAND SETS
  // Beat b of k or v fills half b mod 2. Beat b of dK or dV fills dims 2b
  // and 2b + 1.
  logic [127:0]     set_k [2];
  logic [127:0]     set_v [2];
  logic [7:0][31:0] set_dk [2];
  logic [7:0][31:0] set_dv [2];

  for (genvar s = 0; s < 2; s++) begin : g_set
    logic [127:0] k;
    logic [127:0] v;
    logic         load_set;
    logic         load_k;
    logic         load_v;
    logic         load_dk;
    logic         load_dv;

    assign load_set = kv_load_valid && (kv_load_set == 1'(s));
    assign load_k = load_set && (kv_load_field == 2'd0);
    assign load_v = load_set && (kv_load_field == 2'd1);
    assign load_dk = load_set && (kv_load_field == 2'd2);
    assign load_dv = load_set && (kv_load_field == 2'd3);

    for (genvar h = 0; h < 2; h++) begin : g_half
      logic        k_clk;
      logic        v_clk;
      logic [63:0] k_half;
      logic [63:0] v_half;

      abe_clock_gate u_k_gate (
        .clk         (clk),
        .enable      (load_k && (kv_load_beat[0] == 1'(h))),
        .test_enable (scan_en),
        .gated_clk   (k_clk)
      );

      abe_clock_gate u_v_gate (
        .clk         (clk),
        .enable      (load_v && (kv_load_beat[0] == 1'(h))),
        .test_enable (scan_en),
        .gated_clk   (v_clk)
      );

      always_ff @(posedge k_clk) begin
        k_half <= kv_rdata;
      end

      always_ff @(posedge v_clk) begin
        v_half <= kv_rdata;
      end

      assign k[64 * h +: 64] = k_half;
      assign v[64 * h +: 64] = v_half;
    end

    assign set_k[s] = k;
    assign set_v[s] = v;

    // Accumulators take either a whole load or one lane result a cycle.
    for (genvar d = 0; d < 8; d++) begin : g_dim
      localparam int LANE = d % LANES;
      localparam int INDEX = d / LANES;

      logic        dk_clk;
      logic        dv_clk;
      logic [31:0] dk;
      logic [31:0] dv;
      logic        result_here;
      logic        beat_here;

      assign result_here = result_valid && (result_set == 1'(s)) && (result_index == TILE_INDEX_BITS'(INDEX));
      assign beat_here = kv_load_beat == 2'(d / 2);

      abe_clock_gate u_dk_gate (
        .clk         (clk),
        .enable      ((load_dk && beat_here) || (result_here && (result_kind == 2'(KIND_DK)))),
        .test_enable (scan_en),
        .gated_clk   (dk_clk)
      );

      abe_clock_gate u_dv_gate (
        .clk         (clk),
        .enable      ((load_dv && beat_here) || (result_here && (result_kind == 2'(KIND_DV)))),
        .test_enable (scan_en),
        .gated_clk   (dv_clk)
      );

      always_ff @(posedge dk_clk) begin
        dk <= load_dk ? kv_rdata[32 * (d % 2) +: 32] : lane_sum[LANE];
      end

      always_ff @(posedge dv_clk) begin
        dv <= load_dv ? kv_rdata[32 * (d % 2) +: 32] : lane_sum[LANE];
      end

      assign set_dk[s][d] = dk;
      assign set_dv[s][d] = dv;
    end
  end

  // LANE OPERANDS
  // A product multiplies a row operand by a key operand. Updates multiply
  // P or dS by k (dQ), q (dK) or dO (dV).
  logic [255:0] row;
  logic         row_do;
  logic         key_v;
  logic [15:0]  scale;
  logic         scale_on_row;

  assign row = product_from_input ? qdo_rdata : slot_qdo[op_slot];
  assign row_do = product_op ? product_dp : (update_kind == 2'(KIND_DV));
  assign key_v = product_op && product_dp;
  assign scale = (update_kind == 2'(KIND_DV)) ? (scale_from_input ? bc_p : slot_p[op_slot])
                                              : (scale_from_input ? bc_ds : slot_ds[op_slot]);
  assign scale_on_row = update_op && (update_kind != 2'(KIND_DQ));

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [15:0] row_value [DIMS_PER_LANE];
    logic [15:0] key_value [DIMS_PER_LANE];
    logic [31:0] dq_value [DIMS_PER_LANE];
    logic [31:0] dk_value [DIMS_PER_LANE];
    logic [31:0] dv_value [DIMS_PER_LANE];
    logic [15:0] row_operand;
    logic [15:0] key_operand;

    for (genvar e = 0; e < DIMS_PER_LANE; e++) begin : g_index
      localparam int D = l + LANES * e;

      assign row_value[e] = row_do ? row[128 + 16 * D +: 16] : row[16 * D +: 16];
      assign key_value[e] = key_v ? set_v[op_set][16 * D +: 16] : set_k[op_set][16 * D +: 16];
      assign dq_value[e] = slot_dq[op_slot][32 * D +: 32];
      assign dk_value[e] = set_dk[op_set][D];
      assign dv_value[e] = set_dv[op_set][D];
    end

    assign row_operand = row_value[op_index];
    assign key_operand = key_value[op_index];
    assign lane_a[l] = update_op ? scale : row_operand;
    assign lane_b[l] = scale_on_row ? row_operand : key_operand;

    always_comb begin
      case (update_kind)
        2'(KIND_DK): lane_accumulator[l] = dk_value[op_index];
        2'(KIND_DV): lane_accumulator[l] = dv_value[op_index];
        default:     lane_accumulator[l] = dq_value[op_index];
      endcase
    end
  end

  // DQ ROW STAGING
  // dq_wdata is loaded dimension by dimension as the lanes finish, and is
  // written by the top only in the send cycle of a frame. A row that starts
  // while the previous one still waits for that cycle goes to the hold
  // register and moves into dq_wdata at the end of the send cycle. In idle,
  // Q/dO row beats load dq_wdata a quarter at a time, since it is also the
  // write data of the Q/dO memory.
  logic             dq_write;
  logic             row_start;
  logic             row_end;
  logic             to_hold;
  logic             out_busy;
  logic             out_done;
  logic             hold_busy;
  logic             hold_done;
  logic             fill_hold;
  logic             move;

  assign dq_write = result_valid && (result_kind == 2'(KIND_DQ));
  assign row_start = dq_write && (result_index == '0);
  assign row_end = dq_write && (result_index == TILE_INDEX_BITS'(DIMS_PER_LANE - 1));
  assign to_hold = row_start ? out_busy : fill_hold;
  assign move = dq_wvalid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_busy <= 1'b0;
      out_done <= 1'b0;
      hold_busy <= 1'b0;
      hold_done <= 1'b0;
      fill_hold <= 1'b0;
      dq_wvalid <= 1'b0;
    end else begin
      if (move) begin
        out_busy <= hold_busy || (dq_write && to_hold);
        out_done <= hold_done || (row_end && to_hold);
        hold_busy <= 1'b0;
        hold_done <= 1'b0;
        fill_hold <= 1'b0;
      end else if (dq_write && to_hold) begin
        hold_busy <= 1'b1;
        hold_done <= row_end;
        fill_hold <= 1'b1;
      end else if (dq_write) begin
        out_busy <= 1'b1;
        out_done <= row_end;
        fill_hold <= 1'b0;
      end
      dq_wvalid <= dq_send_phase && out_done && !move;
    end
  end

  for (genvar d = 0; d < 8; d++) begin : g_dq
    localparam int LANE = d % LANES;
    localparam int INDEX = d / LANES;

    logic        written;
    logic        row_beat;
    logic        out_clk;
    logic        hold_clk;
    logic [31:0] out_word;
    logic [31:0] hold_word;

    assign written = dq_write && (result_index == TILE_INDEX_BITS'(INDEX));
    assign row_beat = qdo_load_valid && (kv_load_beat == 2'(d / 2));

    abe_clock_gate u_out_gate (
      .clk         (clk),
      .enable      (move || (written && !to_hold) || row_beat),
      .test_enable (scan_en),
      .gated_clk   (out_clk)
    );

    abe_clock_gate u_hold_gate (
      .clk         (clk),
      .enable      (written && to_hold),
      .test_enable (scan_en),
      .gated_clk   (hold_clk)
    );

    always_ff @(posedge out_clk) begin
      if (qdo_load_valid) begin
        out_word <= kv_rdata[32 * (d % 2) +: 32];
      end else if (move && !written) begin
        out_word <= hold_word;
      end else begin
        out_word <= lane_sum[LANE];
      end
    end

    always_ff @(posedge hold_clk) begin
      hold_word <= lane_sum[LANE];
    end

    assign dq_wdata[32 * d +: 32] = out_word;
  end

  // DQ STAGING CHECKS
  // As in the tile, the checks start after four cycles of reset.
  logic [1:0] reset_cycles;  // simulation only
  logic       reset_seen;    // simulation only

  initial begin
    reset_cycles = '0;
    reset_seen = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      reset_cycles <= '0;
    end else if (reset_cycles != 2'd3) begin
      reset_cycles <= reset_cycles + 2'd1;
    end else begin
      reset_seen <= 1'b1;
    end
  end

  dq_hold_free: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    row_start |-> !hold_busy);

  dq_out_held: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    move |-> !(dq_write && !to_hold));

  dq_row_load_alone: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    qdo_load_valid |-> !(move || dq_write || out_busy || hold_busy));

  // WRITE-BACK
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_valid <= 1'b0;
    end else begin
      acc_valid <= wb_valid;
    end
  end

  logic acc_clk;

  abe_clock_gate u_acc_gate (
    .clk         (clk),
    .enable      (wb_valid),
    .test_enable (scan_en),
    .gated_clk   (acc_clk)
  );

  always_ff @(posedge acc_clk) begin
    acc_wdata <= wb_word[3] ? set_dv[wb_word_set][wb_word[2:0]] : set_dk[wb_word_set][wb_word[2:0]];
  end

endmodule
