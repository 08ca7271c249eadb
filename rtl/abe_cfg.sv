// Configuration registers and the status word.
module abe_cfg
  import abe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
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
  logic       write_steps;
  logic       write_scale_log2e;
  logic       write_scale;
  logic       write_status_hops;
  logic       steps_clk;
  logic       scale_log2e_clk;
  logic       scale_clk;
  logic       status_hops_clk;
  logic        error_event;
  logic [15:0] error_count;
  logic        error_count_clk;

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

  assign write_steps = wr_valid && (wr_addr == REG_STEPS);
  assign write_scale_log2e = wr_valid && (wr_addr == REG_SCALE_LOG2E);
  assign write_scale = wr_valid && (wr_addr == REG_SCALE);
  assign write_status_hops = wr_valid && (wr_addr == REG_STATUS_HOPS);

  // STEPS
  abe_clock_gate u_steps_gate (
    .clk         (clk),
    .enable      (!rst_n || write_steps),
    .test_enable (scan_en),
    .gated_clk   (steps_clk)
  );

  always_ff @(posedge steps_clk) begin
    if (!rst_n) begin
      cfg_steps <= 8'd1;
    end else begin
      cfg_steps <= wr_data[7:0];
    end
  end

  // SCALES
  abe_clock_gate u_scale_log2e_gate (
    .clk         (clk),
    .enable      (!rst_n || write_scale_log2e),
    .test_enable (scan_en),
    .gated_clk   (scale_log2e_clk)
  );

  always_ff @(posedge scale_log2e_clk) begin
    if (!rst_n) begin
      cfg_scale_log2e <= RESET_SCALE_LOG2E;
    end else begin
      cfg_scale_log2e <= wr_data;
    end
  end

  abe_clock_gate u_scale_gate (
    .clk         (clk),
    .enable      (!rst_n || write_scale),
    .test_enable (scan_en),
    .gated_clk   (scale_clk)
  );

  always_ff @(posedge scale_clk) begin
    if (!rst_n) begin
      cfg_scale <= RESET_SCALE;
    end else begin
      cfg_scale <= wr_data;
    end
  end

  // STATUS HOP COUNT
  abe_clock_gate u_status_hops_gate (
    .clk         (clk),
    .enable      (!rst_n || write_status_hops),
    .test_enable (scan_en),
    .gated_clk   (status_hops_clk)
  );

  always_ff @(posedge status_hops_clk) begin
    if (!rst_n) begin
      cfg_status_hops <= 8'd0;
    end else begin
      cfg_status_hops <= wr_data[7:0];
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

  // ERROR COUNT
  // One count for each cycle with an error event, saturating. A clear and an
  // event in one cycle leave a count of one, as they leave the error bit set.
  assign error_event = ev_error || bad_address;

  abe_clock_gate u_error_count_gate (
    .clk         (clk),
    .enable      (!rst_n || error_event || clear_bits[STATUS_ERROR]),
    .test_enable (scan_en),
    .gated_clk   (error_count_clk)
  );

  always_ff @(posedge error_count_clk) begin
    if (!rst_n) begin
      error_count <= 16'd0;
    end else if (clear_bits[STATUS_ERROR]) begin
      error_count <= {15'd0, error_event};
    end else begin
      // The gate opens here only on an event. At its top the count adds 0.
      error_count <= error_count + 16'(error_count != 16'hFFFF);
    end
  end

  assign status_word = {error_count, steps_done, 3'd0, discarded, padded, aborted, error, running};

endmodule
