// Dual-clock FIFO with Gray-coded pointers, flushed by a reset of either side.
module abe_async_fifo #(
  parameter int WIDTH = 256,
  parameter int DEPTH_LOG2 = 3
) (
  // WRITE SIDE
  input  logic             wclk,
  input  logic             wrst_n,
  input  logic             scan_en,
  input  logic             push,           // only while wready
  input  logic [WIDTH-1:0] wdata,
  output logic             wready,
  output logic             wopen,
  input  logic             winfo,          // passed to the read side during a flush
  output logic             wremote_reset,
  output logic             wflush_done,
  output logic             wremote_info,
  // READ SIDE
  input  logic             rclk,
  input  logic             rrst_n,
  input  logic             pop,            // only while rvalid
  output logic             rvalid,
  output logic             rsecond,        // a second entry is readable too
  output logic [WIDTH-1:0] rdata,
  output logic             ropen,
  input  logic             rinfo,          // passed to the write side during a flush
  output logic             rremote_reset,
  output logic             rflush_done,
  output logic             rremote_info
);

  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam int PTR = DEPTH_LOG2 + 1;

  logic [WIDTH-1:0] entries [DEPTH];

  logic           wreq;
  logic           wack;
  logic           wclear;
  logic [PTR-1:0] wbin;
  logic [PTR-1:0] wbin_next;
  logic [PTR-1:0] wgray;
  logic [PTR-1:0] wgray_next;
  logic [PTR-1:0] rgray_at_w;
  logic           wfull;

  logic           rreq;
  logic           rack;
  logic           rclear;
  logic [PTR-1:0] rbin;
  logic [PTR-1:0] rbin_next;
  logic [PTR-1:0] rgray;
  logic [PTR-1:0] rgray_next;
  logic [PTR-1:0] wgray_at_r;
  logic [PTR-1:0] wbin_at_r;
  logic           rempty;

  // FLUSH HANDSHAKE
  abe_fifo_flush u_wflush (
    .clk         (wclk),
    .rst_n       (wrst_n),
    .remote_req  (rreq),
    .remote_ack  (rack),
    .remote_info (rinfo),
    .req         (wreq),
    .ack         (wack),
    .open        (wopen),
    .clear       (wclear),
    .done        (wflush_done),
    .remote_reset(wremote_reset),
    .info        (wremote_info)
  );

  abe_fifo_flush u_rflush (
    .clk         (rclk),
    .rst_n       (rrst_n),
    .remote_req  (wreq),
    .remote_ack  (wack),
    .remote_info (winfo),
    .req         (rreq),
    .ack         (rack),
    .open        (ropen),
    .clear       (rclear),
    .done        (rflush_done),
    .remote_reset(rremote_reset),
    .info        (rremote_info)
  );

  // WRITE POINTER
  assign wbin_next = wbin + PTR'(push);
  assign wgray_next = wbin_next ^ (wbin_next >> 1);

  always_ff @(posedge wclk) begin
    if (wclear) begin
      wbin <= '0;
      wgray <= '0;
      wfull <= 1'b0;
    end else begin
      wbin <= wbin_next;
      wgray <= wgray_next;
      wfull <= wgray_next == {~rgray_at_w[PTR-1:PTR-2], rgray_at_w[PTR-3:0]};
    end
  end

  // Each entry has its own clock gate, since an entry is written at most
  // once in DEPTH pushes and its flops would otherwise take every edge.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] storage;

    abe_clock_gate u_gate (
      .clk         (wclk),
      .enable      (push && (wbin[DEPTH_LOG2-1:0] == DEPTH_LOG2'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      storage <= wdata;
    end

    assign entries[i] = storage;
  end

  // The copy of the other pointer is held at zero while this side is closed.
  abe_sync #(.WIDTH(PTR)) u_rgray_sync (
    .clk  (wclk),
    .rst_n(wopen),
    .d    (rgray),
    .q    (rgray_at_w)
  );

  assign wready = wopen && !wfull;

  // READ POINTER
  assign rbin_next = rbin + PTR'(pop);
  assign rgray_next = rbin_next ^ (rbin_next >> 1);

  always_ff @(posedge rclk) begin
    if (rclear) begin
      rbin <= '0;
      rgray <= '0;
      rempty <= 1'b1;
    end else begin
      rbin <= rbin_next;
      rgray <= rgray_next;
      rempty <= rgray_next == wgray_at_r;
    end
  end

  abe_sync #(.WIDTH(PTR)) u_wgray_sync (
    .clk  (rclk),
    .rst_n(ropen),
    .d    (wgray),
    .q    (wgray_at_r)
  );

  assign rvalid = ropen && !rempty;

  always_comb begin
    wbin_at_r[PTR-1] = wgray_at_r[PTR-1];
    for (int i = PTR - 2; i >= 0; i--) begin
      wbin_at_r[i] = wbin_at_r[i+1] ^ wgray_at_r[i];
    end
  end

  assign rsecond = ropen && (wbin_at_r - rbin) > PTR'(1);
  assign rdata = entries[rbin[DEPTH_LOG2-1:0]];

  // CHECKS
  push_only_when_ready: assert property (@(posedge wclk) push |-> wready);
  pop_only_when_valid: assert property (@(posedge rclk) pop |-> rvalid);

  // A pointer that moves back to zero does so only while the other side is closed.
  write_clear_closed: assert property (@(posedge wclk) (wclear && wbin != '0) |-> !ropen);
  read_clear_closed: assert property (@(posedge rclk) (rclear && rbin != '0) |-> !wopen);

endmodule
