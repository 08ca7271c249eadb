// One side of the handshake that stops and empties an asynchronous FIFO after a reset of either domain.
module abe_fifo_flush (
  input  logic clk,
  input  logic rst_n,
  input  logic remote_req,    // from the other domain, unsynchronized
  input  logic remote_ack,    // from the other domain, unsynchronized
  input  logic remote_info,   // from the other domain, unsynchronized
  output logic req,           // this side asks for a flush
  output logic ack,           // this side has stopped for the other's flush
  output logic open,          // handshakes allowed on this side
  output logic clear,         // both sides stopped: pointers to zero
  output logic done,          // pulse as this side reopens
  output logic remote_reset,  // the other side is asking for a flush
  output logic info           // the other side's info bit, valid with done
);

  logic req_sync;
  logic ack_sync;
  logic info_sync;
  logic open_q;
  logic cleared;
  logic release_req;

  // SYNCHRONIZERS
  // These stages take no reset, so a request raised while this side is in reset is still seen.
  abe_sync u_req_sync (
    .clk  (clk),
    .rst_n(1'b1),
    .d    (remote_req),
    .q    (req_sync)
  );

  abe_sync u_ack_sync (
    .clk  (clk),
    .rst_n(1'b1),
    .d    (remote_ack),
    .q    (ack_sync)
  );

  abe_sync u_info_sync (
    .clk  (clk),
    .rst_n(1'b1),
    .d    (remote_info),
    .q    (info_sync)
  );

  // HANDSHAKE
  // A pointer clears only while this side is closed and the other side has closed too
  // (it requests a flush or acknowledges ours).
  assign clear = !open_q && (req_sync || ack_sync);
  assign release_req = req && ack_sync && cleared;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req <= 1'b1;
      ack <= 1'b0;
      open_q <= 1'b0;
      cleared <= 1'b0;
      done <= 1'b0;
      info <= 1'b0;
    end else begin
      if (release_req) begin
        req <= 1'b0;
      end
      ack <= req_sync && !open_q;
      open_q <= !req && !ack && !req_sync && !ack_sync;
      done <= !open_q && !req && !ack && !req_sync && !ack_sync;
      if (open_q) begin
        cleared <= 1'b0;
      end else if (clear) begin
        cleared <= 1'b1;
      end
      if (release_req) begin
        info <= info_sync;
      end else if (done) begin
        info <= 1'b0;
      end
    end
  end

  assign open = open_q && rst_n;
  assign remote_reset = req_sync;

endmodule
