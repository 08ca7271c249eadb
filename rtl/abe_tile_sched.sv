// Frame phase, product and update schedule and write-back sequence of a tile.
module abe_tile_sched
  import abe_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // registered tile inputs
  input  logic                        frame,
  input  logic                        pair_valid,
  input  logic                        pair_set,
  input  logic                        bc_valid,
  input  logic                        wb_start,
  input  logic                        wb_set,

  // pair issue and broadcast
  output logic                        issue,
  output logic [TILE_SLOT_BITS-1:0]   issue_slot,
  output logic                        bc_write,
  output logic [TILE_SLOT_BITS-1:0]   bc_slot,

  // lane operation of this cycle
  output logic                        product_op,
  output logic                        product_from_input,
  output logic                        product_dp,
  output logic                        update_op,
  output logic [1:0]                  update_kind,
  output logic                        scale_from_input,
  output logic [TILE_INDEX_BITS-1:0]  op_index,
  output logic [TILE_SLOT_BITS-1:0]   op_slot,
  output logic                        op_set,

  // lane results, aligned with the adder outputs
  output logic                        result_valid,
  output logic [1:0]                  result_kind,
  output logic [TILE_INDEX_BITS-1:0]  result_index,
  output logic                        result_set,

  // partial sum inputs, aligned with the lane products
  output logic                        sum_valid,
  output logic                        sum_dp,

  // dQ row and write-back
  output logic                        dq_send_phase,
  output logic                        wb_valid,
  output logic                        wb_word_set,
  output logic [3:0]                  wb_word,

  // pair accounting for the tile's checks
  output logic                        pair_done
);

  localparam int PRODUCT_CYCLES = 16 / LANES;
  localparam int UPDATE_CYCLES = 24 / LANES;
  localparam int PHASE_BITS = $clog2(PAIR_CYCLES);
  localparam int SLOTS = TILE_PAIR_SLOTS;

  // FRAME PHASE
  // The phase is the cycle number of the frame as seen at the ports, so the
  // cycle in which the registered seq_frame is high is phase 1.
  logic [PHASE_BITS-1:0] phase_count;
  logic [PHASE_BITS-1:0] phase;
  logic                  product_phase;

  assign phase = frame ? PHASE_BITS'(1) : phase_count;
  assign product_phase = (phase >= PHASE_BITS'(1)) && (phase <= PHASE_BITS'(PRODUCT_CYCLES));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_count <= '0;
    end else if (phase == PHASE_BITS'(PAIR_CYCLES - 1)) begin
      phase_count <= '0;
    end else begin
      phase_count <= phase + PHASE_BITS'(1);
    end
  end

  assign dq_send_phase = phase == PHASE_BITS'(PAIR_CYCLES / 2 - 1);

  // SLOT POINTERS
  function automatic logic [TILE_SLOT_BITS-1:0] next_slot(logic [TILE_SLOT_BITS-1:0] slot);
    return (slot == TILE_SLOT_BITS'(SLOTS - 1)) ? '0 : slot + TILE_SLOT_BITS'(1);
  endfunction

  logic [TILE_SLOT_BITS-1:0] update_slot;
  logic [TILE_SLOTS_COUNT_BITS-1:0] pending;
  logic                      slot_set [SLOTS];

  assign issue = pair_valid;
  assign bc_write = bc_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_slot <= '0;
      bc_slot <= '0;
    end else begin
      if (issue) begin
        issue_slot <= next_slot(issue_slot);
      end
      if (bc_valid) begin
        bc_slot <= next_slot(bc_slot);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      slot_set[issue_slot] <= pair_set;
    end
  end

  // PRODUCTS
  // Products run in frame phases 1 to PRODUCT_CYCLES. The first reads the
  // row from the input register, the rest from the pair's slot.
  logic [3:0]                product_count;
  logic                      product_active;
  logic [TILE_SLOT_BITS-1:0] product_slot;
  logic                      product_set;
  logic [3:0]                product_cycle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_active <= 1'b0;
      product_count <= '0;
    end else if (issue) begin
      product_active <= 1'b1;
      product_count <= 4'd1;
    end else if (product_active) begin
      product_active <= product_count != 4'(PRODUCT_CYCLES - 1);
      product_count <= product_count + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      product_slot <= issue_slot;
      product_set <= pair_set;
    end
  end

  assign product_op = issue || product_active;
  assign product_from_input = issue;
  assign product_cycle = issue ? 4'd0 : product_count;
  assign product_dp = product_cycle >= 4'(PRODUCT_CYCLES / 2);

  // UPDATES
  // A pair's updates take the first free update slots after its broadcast,
  // in the order dQ, dK, dV and dimension by dimension within each. With no
  // pair pending, the first update takes P and dS from the input register in
  // the cycle they arrive, which keeps the slot count at its minimum.
  logic [3:0] update_count;
  logic       last_update;

  assign update_op = !product_phase && ((pending != '0) || bc_valid);
  assign scale_from_input = pending == '0;
  assign last_update = update_op && (update_count == 4'(UPDATE_CYCLES - 1));
  assign update_kind = 2'(update_count >> TILE_INDEX_BITS);
  assign pair_done = last_update;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_count <= '0;
      update_slot <= '0;
      pending <= '0;
    end else begin
      if (last_update) begin
        update_count <= '0;
        update_slot <= next_slot(update_slot);
      end else if (update_op) begin
        update_count <= update_count + 4'd1;
      end
      pending <= pending + TILE_SLOTS_COUNT_BITS'(bc_valid) - TILE_SLOTS_COUNT_BITS'(last_update);
    end
  end

  // OPERATION OF THIS CYCLE
  assign op_index = product_op ? TILE_INDEX_BITS'(product_cycle) : TILE_INDEX_BITS'(update_count);
  assign op_slot = product_op ? product_slot : update_slot;
  assign op_set = issue ? pair_set : (product_op ? product_set : slot_set[update_slot]);

  // RESULT TAGS
  localparam int RESULT_DELAY = 2 + TILE_ADD_STAGES;

  logic [RESULT_DELAY-1:0]                      result_valid_pipe;
  logic [RESULT_DELAY-1:0][1:0]                 result_kind_pipe;
  logic [RESULT_DELAY-1:0][TILE_INDEX_BITS-1:0] result_index_pipe;
  logic [RESULT_DELAY-1:0]                      result_set_pipe;

  logic [1:0] sum_valid_pipe;
  logic [1:0] sum_dp_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid_pipe <= '0;
      sum_valid_pipe <= '0;
    end else begin
      result_valid_pipe <= {result_valid_pipe[RESULT_DELAY-2:0], update_op};
      sum_valid_pipe <= {sum_valid_pipe[0], product_op};
    end
    result_kind_pipe <= {result_kind_pipe[RESULT_DELAY-2:0], update_kind};
    result_index_pipe <= {result_index_pipe[RESULT_DELAY-2:0], op_index};
    result_set_pipe <= {result_set_pipe[RESULT_DELAY-2:0], op_set};
    sum_dp_pipe <= {sum_dp_pipe[0], product_dp};
  end

  assign sum_valid = sum_valid_pipe[1];
  assign sum_dp = sum_dp_pipe[1];

  assign result_valid = result_valid_pipe[RESULT_DELAY-1];
  assign result_kind = result_kind_pipe[RESULT_DELAY-1];
  assign result_index = result_index_pipe[RESULT_DELAY-1];
  assign result_set = result_set_pipe[RESULT_DELAY-1];

  // WRITE-BACK
  logic [3:0] wb_count;
  logic       wb_active;
  logic       wb_active_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_active <= 1'b0;
      wb_count <= '0;
    end else if (wb_start) begin
      wb_active <= 1'b1;
      wb_count <= 4'd1;
    end else if (wb_active) begin
      wb_active <= wb_count != 4'd15;
      wb_count <= wb_count + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (wb_start) begin
      wb_active_set <= wb_set;
    end
  end

  assign wb_valid = wb_start || wb_active;
  assign wb_word = wb_start ? 4'd0 : wb_count;
  assign wb_word_set = wb_start ? wb_set : wb_active_set;

endmodule
