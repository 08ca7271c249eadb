// Link transmitter: packet build on the core clock, counting out and padding on the fabric clock.
module abe_link_tx
  import abe_pkg::*;
(
  // FABRIC SIDE
  input  logic                    fab_clk,
  input  logic                    fab_rst_n,
  input  logic                    scan_en,
  output logic                    link_out_valid,
  input  logic                    link_out_ready,
  output logic [63:0]             link_out_data,
  // CORE SIDE
  input  logic                    core_clk,
  input  logic                    core_rst_n,
  input  logic                    fwd_valid,
  output logic                    fwd_ready,
  input  logic                    fwd_first,
  input  logic [127:0]            fwd_data,
  input  logic                    req_valid,
  output logic                    req_ready,
  input  logic [31:0]             req_arg,
  input  logic                    run_abort,
  input  logic                    running,
  input  logic [31:0]             status_word,
  input  logic [7:0]              cfg_status_hops,
  output logic                    dqr_valid,
  input  logic                    dqr_ready,
  output logic [5:0]              dqr_index,
  output logic [4:0]              dqr_word,
  input  logic                    dqr_rvalid,
  input  logic [63:0]             dqr_rdata,
  output logic                    rdb_valid,
  input  logic                    rdb_ready,
  output logic                    rdb_buf,
  output logic [8:0]              rdb_word,
  input  logic                    rdb_rvalid,
  input  logic                    snd_valid,
  output logic                    snd_ready,
  input  logic                    snd_first,
  input  logic [255:0]            snd_data,
  output logic                    ev_padded
);

  // TRANSMIT FIFO
  logic         push;
  logic [255:0] push_data;
  logic         fifo_wready;
  logic         fifo_wopen;
  logic         fifo_flush_done;
  logic         fifo_padded;
  logic         pop;
  logic         fifo_rvalid;
  logic         fifo_rsecond;
  logic [255:0] fifo_rdata;
  logic         fifo_ropen;
  logic         core_flush;
  logic         pad_flag;

  abe_async_fifo #(
    .WIDTH     (256),
    .DEPTH_LOG2(LINK_FIFO_DEPTH_LOG2)
  ) u_fifo (
    .wclk         (core_clk),
    .wrst_n       (core_rst_n),
    .scan_en      (scan_en),
    .push         (push),
    .wdata        (push_data),
    .wready       (fifo_wready),
    .wopen        (fifo_wopen),
    .winfo        (1'b0),
    .wremote_reset(),
    .wflush_done  (fifo_flush_done),
    .wremote_info (fifo_padded),
    .rclk         (fab_clk),
    .rrst_n       (fab_rst_n),
    .pop          (pop),
    .rvalid       (fifo_rvalid),
    .rsecond      (fifo_rsecond),
    .rdata        (fifo_rdata),
    .ropen        (fifo_ropen),
    .rinfo        (pad_flag),
    .rremote_reset(core_flush),
    .rflush_done  (),
    .rremote_info ()
  );

  // CORE SIDE
  typedef enum logic [2:0] {
    IDLE,
    HEADER,
    FORWARD,
    DQ_ROW,
    BUFFER,
    STATUS,
    RUN
  } state_t;

  state_t      state;
  state_t      job;            // payload that follows the header
  logic [63:0] header;
  logic [10:0] entries;        // payload entries of the packet
  logic [10:0] pushed;         // payload entries written
  logic        inflight;
  logic [5:0]  dq_issued;      // dQ payload words read
  logic [1:0]  dq_slot;        // position of the next dQ word in its entry
  logic        dq_take;
  logic        dq_entry_end;
  logic        fwd_upper;      // the next forwarded half is an entry's upper half
  logic [191:0] assembly;      // words of the entry being built
  logic        answer;         // the packet answers a read request
  logic [5:0]  request_row;    // row, or buffer in bit 0
  logic        abort_pending;
  logic        status_pending;
  logic        running_q;
  logic        last_push;
  logic        pick;
  logic        pick_forward;
  logic        pick_send;
  logic [63:0] next_header;
  logic [10:0] next_entries;

  assign pick = state == IDLE && fifo_wopen;
  assign pick_forward = pick && !abort_pending && !status_pending && !req_valid && fwd_valid && fwd_first;
  assign pick_send = pick && !abort_pending && !status_pending && !req_valid && !pick_forward && snd_valid && snd_first;

  always_comb begin
    push = 1'b0;
    push_data = '0;
    fwd_ready = 1'b0;
    snd_ready = 1'b0;
    dqr_valid = 1'b0;
    rdb_valid = 1'b0;
    case (state)
      // A payload entry without its header is left over from a flushed packet.
      IDLE: fwd_ready = fwd_valid && (!fwd_first || pick_forward);
      HEADER: begin
        push = fifo_wready;
        push_data = {192'd0, header};
      end
      FORWARD: begin
        fwd_ready = !fwd_upper || fifo_wready;
        push = fwd_valid && fwd_upper && fifo_wready;
        push_data = {fwd_data, assembly[127:0]};
      end
      DQ_ROW: begin
        dqr_valid = fifo_wready && dq_issued != 6'd32;
        push = dq_take && dq_entry_end && fifo_wready;
        push_data = {dqr_rdata, assembly};
      end
      BUFFER: begin
        rdb_valid = !inflight && fifo_wready && pushed != entries;
        push = rdb_rvalid && fifo_wready;
        push_data = snd_data;
      end
      STATUS: begin
        push = fifo_wready;
        push_data = {224'd0, status_word};
      end
      RUN: begin
        snd_ready = fifo_wready && !abort_pending;
        push = fifo_wready && (snd_valid || abort_pending);
        push_data = abort_pending ? '0 : snd_data;
      end
      default: ;
    endcase
  end

  // ENTRY ASSEMBLY
  // Forwarded entries come in two halves, the lower one first. dQ words come back in
  // read order, 64 bits each. Only this state pushes, and each read waits for FIFO
  // space, so the space seen at the read of an entry's last word is still there when
  // that word comes back.
  assign dq_take = state == DQ_ROW && dqr_rvalid;
  assign dq_entry_end = dq_slot == 2'd3;
  assign dqr_word = dq_issued[4:0];

  logic assembly_clk;

  abe_clock_gate u_assembly_gate (
    .clk         (core_clk),
    .enable      ((state == FORWARD && fwd_valid && !fwd_upper) || (dq_take && !dq_entry_end)),
    .test_enable (scan_en),
    .gated_clk   (assembly_clk)
  );

  // The upper word loads only from dQ reads and holds while a forwarded half loads.
  always_ff @(posedge assembly_clk) begin
    if (state == FORWARD) begin
      assembly[127:0] <= fwd_data;
    end else begin
      assembly <= {dqr_rdata, assembly[191:64]};
    end
  end

  // PACKET HEADER
  // The header and the entry count follow the order in which the control below picks a packet.
  always_comb begin
    next_header = {PKT_RUN_BLOCK, 8'd0, LEN_BLOCK, 8'd0, 24'd0, status_word[15:8]};
    next_entries = 11'(BLOCK_WORDS);
    if (abort_pending) begin
      next_header = ABORT_HEADER;
    end else if (status_pending) begin
      next_header = {PKT_STATUS, cfg_status_hops, LEN_STATUS, 8'd0, 32'd1};
      next_entries = 11'd1;
    end else if (req_valid) begin
      case (req_arg[31:28])
        READ_DQ_ROW: begin
          next_header = {PKT_READ_RESPONSE, req_arg[23:16], LEN_DQ_ROW, 8'd0, req_arg};
          next_entries = 11'(DQ_ROW_ENTRIES);
        end
        READ_BUFFER: begin
          next_header = {PKT_READ_RESPONSE, req_arg[23:16], LEN_BLOCK, 8'd0, req_arg};
          next_entries = 11'(BLOCK_WORDS);
        end
        default: begin
          next_header = {PKT_STATUS, req_arg[23:16], LEN_STATUS, 8'd0, 32'd0};
          next_entries = 11'd1;
        end
      endcase
    end else if (pick_forward) begin
      next_header = fwd_data[63:0];
      next_entries = 11'((13'(fwd_data[51:40]) + 13'd3) >> 2);
    end
  end

  logic header_clk;
  logic entries_clk;

  abe_clock_gate u_header_gate (
    .clk         (core_clk),
    .enable      (core_rst_n && pick && (abort_pending || status_pending || req_valid || pick_forward || pick_send)),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  // An abort packet has no payload and leaves the entry count as it was.
  abe_clock_gate u_entries_gate (
    .clk         (core_clk),
    .enable      (core_rst_n && pick && !abort_pending && (status_pending || req_valid || pick_forward || pick_send)),
    .test_enable (scan_en),
    .gated_clk   (entries_clk)
  );

  always_ff @(posedge header_clk) begin
    header <= next_header;
  end

  always_ff @(posedge entries_clk) begin
    entries <= next_entries;
  end

  assign last_push = push && state != HEADER && pushed == entries - 11'd1;
  assign req_ready = answer && last_push;
  assign dqr_index = request_row;
  assign rdb_buf = request_row[0];
  assign rdb_word = pushed[8:0];

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      state <= IDLE;
      job <= IDLE;
      inflight <= 1'b0;
      answer <= 1'b0;
      abort_pending <= 1'b0;
      status_pending <= 1'b0;
      running_q <= 1'b0;
      ev_padded <= 1'b0;
    end else begin
      ev_padded <= fifo_flush_done && fifo_padded;

      running_q <= running;
      if (running_q && !running) begin
        status_pending <= 1'b1;
      end
      // An abort pads the run block in hand with zero words before the abort packet goes out.
      if (run_abort) begin
        abort_pending <= 1'b1;
      end

      // A flush abandons the packet in hand; the fabric side has dropped or padded it.
      if (!fifo_wopen) begin
        state <= IDLE;
        job <= IDLE;
        inflight <= 1'b0;
      end else begin
        case (state)
          IDLE: begin
            pushed <= '0;
            fwd_upper <= 1'b0;
            dq_issued <= '0;
            dq_slot <= '0;
            answer <= 1'b0;
            if (abort_pending) begin
              abort_pending <= 1'b0;
              job <= IDLE;
              state <= HEADER;
            end else if (status_pending) begin
              status_pending <= 1'b0;
              job <= STATUS;
              state <= HEADER;
            end else if (req_valid) begin
              answer <= 1'b1;
              request_row <= req_arg[5:0];
              state <= HEADER;
              case (req_arg[31:28])
                READ_DQ_ROW: job <= DQ_ROW;
                READ_BUFFER: job <= BUFFER;
                default: job <= STATUS;
              endcase
            end else if (pick_forward) begin
              job <= FORWARD;
              state <= HEADER;
            end else if (pick_send) begin
              job <= RUN;
              state <= HEADER;
            end
          end

          HEADER: begin
            if (push) begin
              state <= (job != FORWARD || entries != '0) ? job : IDLE;
            end
          end

          default: begin
            if (push) begin
              pushed <= pushed + 11'd1;
            end
            if (last_push) begin
              state <= IDLE;
              job <= IDLE;
            end
            if (state == FORWARD && fwd_valid && fwd_ready) begin
              fwd_upper <= !fwd_upper;
            end
            if (dqr_valid && dqr_ready) begin
              dq_issued <= dq_issued + 6'd1;
            end
            if (dq_take) begin
              dq_slot <= dq_slot + 2'd1;
            end
            if (rdb_valid && rdb_ready) begin
              inflight <= 1'b1;
            end else if (push) begin
              inflight <= 1'b0;
            end
          end
        endcase
      end
    end
  end

  // FABRIC SIDE
  typedef enum logic [1:0] {
    F_HEADER,
    F_PAYLOAD,
    F_PAD,
    F_ABORT
  } fab_state_t;

  fab_state_t  fab_state;
  logic [11:0] words_left;
  logic [1:0]  slot;
  logic        send;
  logic [63:0] send_word;
  logic        ready_q;        // link_out_ready of the previous cycle
  logic        offered_q;      // link_out_valid of the previous cycle
  logic        taken;          // the word offered in the previous cycle was transferred
  logic        out_full;
  logic [63:0] out_word;
  logic        skid_full;
  logic [63:0] skid_word;
  logic        room;

  // A header leaves only with its first payload entry behind it, so the payload follows
  // without a gap.
  always_comb begin
    pop = 1'b0;
    send = 1'b0;
    send_word = fifo_rdata[{slot, 6'd0} +: 64];
    case (fab_state)
      F_HEADER: begin
        pop = room && fifo_rvalid && !core_flush && (fifo_rdata[51:40] == '0 || fifo_rsecond);
        send = pop;
        send_word = fifo_rdata[63:0];
      end
      F_PAYLOAD: begin
        send = room && fifo_rvalid && !core_flush;
        pop = send && (slot == 2'd3 || words_left == 12'd1);
      end
      F_PAD: begin
        send = room;
        send_word = '0;
      end
      F_ABORT: begin
        send = room;
        send_word = ABORT_HEADER;
      end
      default: ;
    endcase
  end

  // After a core reset the packet being sent is completed with zero words and followed
  // by an abort packet, so the next engine keeps its framing.
  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      fab_state <= F_HEADER;
      slot <= '0;
      pad_flag <= 1'b0;
    end else begin
      if (fifo_ropen) begin
        pad_flag <= 1'b0;
      end
      case (fab_state)
        F_HEADER: begin
          if (pop) begin
            slot <= '0;
            if (fifo_rdata[51:40] != '0) begin
              fab_state <= F_PAYLOAD;
            end
          end
        end
        F_PAYLOAD: begin
          if (core_flush) begin
            pad_flag <= 1'b1;
            fab_state <= F_PAD;
          end else if (send) begin
            slot <= slot + 2'd1;
            if (words_left == 12'd1) begin
              fab_state <= F_HEADER;
            end
          end
        end
        F_PAD: begin
          if (send) begin
            if (words_left == 12'd1) begin
              fab_state <= F_ABORT;
            end
          end
        end
        F_ABORT: begin
          if (send) begin
            fab_state <= F_HEADER;
          end
        end
        default: fab_state <= F_HEADER;
      endcase
    end
  end

  // WORD COUNT
  logic count_clk;

  abe_clock_gate u_count_gate (
    .clk         (fab_clk),
    .enable      (!fab_rst_n || (send && fab_state != F_ABORT)),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!fab_rst_n) begin
      words_left <= '0;
    end else if (fab_state == F_HEADER) begin
      words_left <= fifo_rdata[51:40];
    end else begin
      words_left <= words_left - 12'd1;
    end
  end

  // OUTPUT BUFFER
  // link_out_ready only feeds ready_q, which keeps the port's input delay off the FIFO
  // pop. A transfer is thus seen one cycle late, so the port shows the skid word in the
  // cycle after it, and the out and skid words together keep the full rate.
  assign taken = offered_q && ready_q;
  assign link_out_valid = taken ? skid_full : out_full;
  assign link_out_data = taken ? skid_word : out_word;
  assign room = !skid_full || taken;

  // ready_q has no reset, so that the port drives nothing but the flop. offered_q is
  // cleared by the reset and masks it.
  always_ff @(posedge fab_clk) begin
    ready_q <= link_out_ready;
  end

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      offered_q <= 1'b0;
      out_full <= 1'b0;
      skid_full <= 1'b0;
    end else begin
      offered_q <= link_out_valid;
      out_full <= link_out_valid || send;
      skid_full <= (skid_full && !taken) || (link_out_valid && send);
    end
  end

  logic out_clk;
  logic skid_clk;

  abe_clock_gate u_out_gate (
    .clk         (fab_clk),
    .enable      (link_out_valid || send),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  abe_clock_gate u_skid_gate (
    .clk         (fab_clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge out_clk) begin
    out_word <= link_out_valid ? link_out_data : send_word;
  end

  always_ff @(posedge skid_clk) begin
    skid_word <= send_word;
  end

  // CHECKS
  dq_entry_pushed: assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1)
    (dq_take && dq_entry_end && fifo_wopen) |-> fifo_wready);

endmodule
