// March C- memory BIST controller driving all 20 memory wrappers at once.
module abe_mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        mbist_en,
  output logic        mbist_done,
  output logic        mbist_fail,
  output logic        bist_en,
  output logic        bist_ce,
  output logic        bist_we,
  output logic [7:0]  bist_addr,
  output logic        bist_wbit,
  output logic        bist_check,
  output logic        bist_ebit,
  input  logic [19:0] bist_mismatch
);

  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [2:0] DRAIN_CYCLES = 3'd4;  // bist_* register, macro read, compare, fail register

  typedef enum logic [1:0] {
    IDLE,
    MARCH,
    DRAIN,
    DONE
  } state_t;

  state_t     state;
  logic       enable_q;
  logic [2:0] element;       // 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0
  logic [7:0] address;
  logic       second_op;     // write half of a read-write element
  logic [2:0] drain_count;
  logic       single_op;
  logic       descending;
  logic       last_address;
  logic       step_address;
  logic       op_read;
  logic       op_bit;        // background read or written by this operation
  logic       mismatch_any;
  logic       march_clk;

  // ELEMENT DECODE
  assign single_op = (element == 3'd0) || (element == LAST_ELEMENT);
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign last_address = descending ? (address == 8'h00) : (address == 8'hFF);
  assign step_address = single_op || second_op;
  assign op_read = (element != 3'd0) && !second_op;

  always_comb begin
    case (element)
      3'd1: op_bit = second_op;
      3'd2: op_bit = !second_op;
      3'd3: op_bit = second_op;
      3'd4: op_bit = !second_op;
      default: op_bit = 1'b0;
    endcase
  end

  // ENABLE
  // mbist_en is asynchronous to both clocks: the core side takes it through a
  // two-flop synchronizer, as the link's fabric side does.
  abe_sync u_enable_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (mbist_en),
    .q    (enable_q)
  );

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      drain_count <= 3'd0;
    end else begin
      if (!enable_q) begin
        state <= IDLE;
      end else begin
        case (state)
          IDLE: begin
            state <= MARCH;
          end
          MARCH: begin
            if (step_address && last_address && (element == LAST_ELEMENT)) begin
              state <= DRAIN;
              drain_count <= 3'd0;
            end
          end
          DRAIN: begin
            drain_count <= drain_count + 3'd1;
            if (drain_count == DRAIN_CYCLES - 3'd1) begin
              state <= DONE;
            end
          end
          default: begin
            state <= DONE;
          end
        endcase
      end
    end
  end

  // MARCH POSITION
  abe_clock_gate u_march_gate (
    .clk         (clk),
    .enable      (!rst_n || (enable_q && ((state == IDLE) || (state == MARCH)))),
    .test_enable (scan_en),
    .gated_clk   (march_clk)
  );

  always_ff @(posedge march_clk) begin
    if (!rst_n) begin
      element <= 3'd0;
      address <= 8'h00;
      second_op <= 1'b0;
    end else if (enable_q) begin
      case (state)
        IDLE: begin
          element <= 3'd0;
          address <= 8'h00;
          second_op <= 1'b0;
        end
        MARCH: begin
          if (!step_address) begin
            second_op <= 1'b1;
          end else begin
            second_op <= 1'b0;
            if (!last_address) begin
              address <= descending ? address - 8'd1 : address + 8'd1;
            end else if (element != LAST_ELEMENT) begin
              element <= element + 3'd1;
              address <= (element == 3'd2 || element == 3'd3) ? 8'hFF : 8'h00;
            end
          end
        end
        default: ;
      endcase
    end
  end

  // SHARED BIST OUTPUTS
  // One register stage feeds all 20 wrappers, so the wide fan-out starts at a flop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_en <= 1'b0;
      bist_ce <= 1'b0;
      bist_we <= 1'b0;
      bist_addr <= 8'h00;
      bist_wbit <= 1'b0;
      bist_check <= 1'b0;
      bist_ebit <= 1'b0;
    end else begin
      bist_en <= enable_q;
      bist_ce <= enable_q && (state == MARCH);
      bist_we <= !op_read;
      bist_addr <= address;
      bist_wbit <= op_bit;
      bist_check <= enable_q && (state == MARCH) && op_read;
      bist_ebit <= op_bit;
    end
  end

  // RESULT
  assign mismatch_any = |bist_mismatch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
    end else if (!enable_q) begin
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
    end else begin
      mbist_done <= state == DONE;
      if (state != IDLE && mismatch_any) begin
        mbist_fail <= 1'b1;
      end
    end
  end

endmodule
