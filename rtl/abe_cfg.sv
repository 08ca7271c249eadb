// Configuration registers and the status word.
module abe_cfg
  import abe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        wr_valid,
  input  logic [7:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        ev_error,
  input  logic        ev_aborted,
  input  logic        ev_padded,
  input  logic        ev_discarded,
  input  logic        running,
  input  logic [7:0]  steps_done,
  output logic [7:0]  cfg_steps,
  output logic [31:0] cfg_scale_log2e,
  output logic [31:0] cfg_scale,
  output logic [7:0]  cfg_status_hops,
  output logic [31:0] status_word
);

  logic       error;
  logic       aborted;
  logic       padded;
  logic       discarded;
  logic       bad_address;
  logic [4:0] clear_bits;

  // REGISTER WRITES
  always_comb begin
    bad_address = 1'b0;
    clear_bits = '0;
    if (wr_valid) begin
      case (wr_addr)
        REG_STEPS, REG_SCALE_LOG2E, REG_SCALE, REG_STATUS_HOPS: ;
        REG_STATUS_CLEAR: clear_bits = wr_data[4:0];
        default: bad_address = 1'b1;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_steps <= 8'd1;
      cfg_scale_log2e <= RESET_SCALE_LOG2E;
      cfg_scale <= RESET_SCALE;
      cfg_status_hops <= 8'd0;
    end else if (wr_valid) begin
      case (wr_addr)
        REG_STEPS: cfg_steps <= wr_data[7:0];
        REG_SCALE_LOG2E: cfg_scale_log2e <= wr_data;
        REG_SCALE: cfg_scale <= wr_data;
        REG_STATUS_HOPS: cfg_status_hops <= wr_data[7:0];
        default: ;
      endcase
    end
  end

  // STICKY STATUS
  // An event in the cycle of a clear of the same bit leaves the bit set.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error <= 1'b0;
      aborted <= 1'b0;
      padded <= 1'b0;
      discarded <= 1'b0;
    end else begin
      error <= (error && !clear_bits[STATUS_ERROR]) || ev_error || bad_address;
      aborted <= (aborted && !clear_bits[STATUS_ABORTED]) || ev_aborted;
      padded <= (padded && !clear_bits[STATUS_PADDED]) || ev_padded;
      discarded <= (discarded && !clear_bits[STATUS_DISCARDED]) || ev_discarded;
    end
  end

  assign status_word = {16'd0, steps_done, 3'd0, discarded, padded, aborted, error, running};

endmodule
