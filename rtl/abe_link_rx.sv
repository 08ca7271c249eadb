// Link receiver: framing and packing on the fabric clock, packet dispatch and the phase rules on the core clock.
module abe_link_rx
  import abe_pkg::*;
(
  // FABRIC SIDE
  input  logic         fab_clk,
  input  logic         fab_rst_n,
  input  logic         scan_en,
  input  logic         link_in_valid,
  output logic         link_in_ready,
  input  logic [63:0]  link_in_data,
  input  logic         mbist_en,
  // CORE SIDE
  input  logic         core_clk,
  input  logic         core_rst_n,
  output logic         cfg_wr_valid,
  output logic [7:0]   cfg_wr_addr,
  output logic [31:0]  cfg_wr_data,
  input  logic [7:0]   cfg_steps,
  output logic         ev_error,
  output logic         ev_aborted,
  output logic         ev_discarded,
  output logic         run_start,
  output logic         run_abort,
  input  logic         running,
  output logic         row_valid,
  input  logic         row_ready,
  output logic [3:0]   row_target,
  output logic [5:0]   row_index,
  output logic [255:0] row_wdata,
  output logic         blk_wr_valid,
  input  logic         blk_wr_ready,
  output logic         blk_wr_run,
  output logic         blk_wr_buf,
  output logic [8:0]   blk_wr_word,
  output logic [255:0] blk_wr_data,
  output logic         fwd_valid,
  input  logic         fwd_ready,
  output logic         fwd_first,
  output logic [127:0] fwd_data,
  output logic         req_valid,
  input  logic         req_ready,
  output logic [31:0]  req_arg
);

  localparam int ENTRY = 257;  // first-word mark and four link words

  // FABRIC SIDE
  logic               mbist_fab;
  logic               in_valid;    // link word held for the packing below
  logic [63:0]        in_data;
  logic [11:0]        words_left;  // payload words still to come, zero at a header
  logic [1:0]         slot;        // position of the next payload word in its entry
  logic [2:0][63:0]   pack;
  logic               fab_accept;
  logic               fab_push;
  logic [ENTRY-1:0]   entry_in;
  logic               fifo_wready;

  abe_sync u_mbist_sync (
    .clk  (fab_clk),
    .rst_n(fab_rst_n),
    .d    (mbist_en),
    .q    (mbist_fab)
  );

  // INPUT REGISTER
  // The link word waits here a cycle, so the 450 ps input delay reaches only this register
  // and not the FIFO's write decode. link_in_ready still follows the FIFO, so a word can
  // wait here one cycle more while the FIFO is full.
  assign link_in_ready = fifo_wready && !mbist_fab;
  assign fab_accept = in_valid && fifo_wready;
  assign fab_push = fab_accept && (words_left == '0 || slot == 2'd3 || words_left == 12'd1);

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      in_valid <= 1'b0;
    end else if (link_in_ready) begin
      in_valid <= link_in_valid;
    end else if (fab_accept) begin
      in_valid <= 1'b0;
    end
  end

  always_ff @(posedge fab_clk) begin
    if (link_in_ready) begin
      in_data <= link_in_data;
    end
  end

  always_comb begin
    entry_in = '0;
    if (words_left == '0) begin
      entry_in[ENTRY-1] = 1'b1;
      entry_in[63:0] = in_data;
    end else begin
      // Constant word positions only, so synthesis and simulation read the select alike.
      for (int k = 0; k < 3; k++) begin
        if (2'(k) < slot) begin
          entry_in[64*k +: 64] = pack[k];
        end else if (2'(k) == slot) begin
          entry_in[64*k +: 64] = in_data;
        end
      end
      if (slot == 2'd3) begin
        entry_in[255:192] = in_data;
      end
    end
  end

  // PACKET FRAMING
  logic framing_clk;

  abe_clock_gate u_framing_gate (
    .clk         (fab_clk),
    .enable      (!fab_rst_n || fab_accept),
    .test_enable (scan_en),
    .gated_clk   (framing_clk)
  );

  // The framing survives a core reset: after the flush the rest of the packet is still
  // counted here, so the core side can find the next header.
  always_ff @(posedge framing_clk) begin
    if (!fab_rst_n) begin
      words_left <= '0;
      slot <= '0;
    end else if (words_left == '0) begin
      words_left <= in_data[51:40];
      slot <= '0;
    end else begin
      words_left <= words_left - 12'd1;
      slot <= (words_left == 12'd1) ? 2'd0 : slot + 2'd1;
    end
  end

  // PAYLOAD PACKING
  // Each word has its own clock gate, since it loads at most once in three payload words.
  for (genvar k = 0; k < 3; k++) begin : g_pack
    logic        word_clk;
    logic [63:0] word;

    abe_clock_gate u_word_gate (
      .clk         (fab_clk),
      .enable      (fab_accept && words_left != '0 && slot == 2'(k)),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= in_data;
    end

    assign pack[k] = word;
  end

  // RECEIVE FIFO
  logic             fifo_rvalid;
  logic [ENTRY-1:0] fifo_rdata;
  logic             fifo_ropen;
  logic             fab_flush;
  logic             pop;

  abe_async_fifo #(
    .WIDTH     (ENTRY),
    .DEPTH_LOG2(LINK_FIFO_DEPTH_LOG2)
  ) u_fifo (
    .wclk         (fab_clk),
    .wrst_n       (fab_rst_n),
    .scan_en      (scan_en),
    .push         (fab_push),
    .wdata        (entry_in),
    .wready       (fifo_wready),
    .wopen        (),
    .winfo        (1'b0),
    .wremote_reset(),
    .wflush_done  (),
    .wremote_info (),
    .rclk         (core_clk),
    .rrst_n       (core_rst_n),
    .pop          (pop),
    .rvalid       (fifo_rvalid),
    .rsecond      (),
    .rdata        (fifo_rdata),
    .ropen        (fifo_ropen),
    .rinfo        (1'b0),
    .rremote_reset(fab_flush),
    .rflush_done  (),
    .rremote_info ()
  );

  // HEADER FIELDS
  typedef enum logic [3:0] {
    HEADER,
    DECODE,
    FORWARD_HEADER,
    FORWARD,
    CONFIG,
    ROW,
    BLOCK,
    DROP,
    REQUEST
  } state_t;

  state_t       state;
  logic [63:0]  header;
  logic [3:0]   header_type;
  logic [7:0]   header_hops;
  logic [11:0]  header_length;
  logic [31:0]  header_arg;
  logic [10:0]  header_entries;  // payload entries, up to 1,024 for a length of 4,095
  logic [10:0]  entries_left;
  logic [8:0]   entry_index;
  logic         fwd_upper;     // the entry's upper half is offered next
  logic         block_run;
  logic         known;
  logic         length_ok;
  logic         head_first;
  logic [255:0] head_data;

  assign header_type = header[63:60];
  assign header_hops = header[59:52];
  assign header_length = header[51:40];
  assign header_arg = header[31:0];
  assign header_entries = 11'((13'(header_length) + 13'd3) >> 2);
  assign head_first = fifo_rdata[ENTRY-1];
  assign head_data = fifo_rdata[255:0];

  always_comb begin
    known = 1'b1;
    length_ok = 1'b0;
    case (header_type)
      PKT_CONFIG_WRITE: length_ok = header_length == LEN_CONFIG_WRITE;
      PKT_ROW_LOAD: length_ok = header_length == LEN_ROW_LOAD;
      PKT_LOAD_BLOCK, PKT_RUN_BLOCK: length_ok = header_length == LEN_BLOCK;
      PKT_START, PKT_READ_REQUEST, PKT_ABORT: length_ok = header_length == '0;
      PKT_READ_RESPONSE: length_ok = header_length == LEN_DQ_ROW || header_length == LEN_BLOCK;
      PKT_STATUS: length_ok = header_length == LEN_STATUS;
      default: known = 1'b0;
    endcase
  end

  // RUN PHASE
  // After the run's last run block, or at once with one step, packets wait at the head
  // of the FIFO until the engine is idle.
  logic       run_active;
  logic       running_seen;
  logic [7:0] blocks_left;
  logic       hold;
  logic       fab_flush_q;
  logic       run_flush;     // a fabric reset ends the run
  logic       decode_run;    // a valid packet is decoded during a run
  logic       block_step;
  logic       block_abort;
  logic       blocks_clk;

  logic       start_now;

  assign hold = run_active && blocks_left == '0;

  // A start with a hop count is forwarded whole first and then starts the run here as well.
  assign start_now = header_type == PKT_START && fifo_ropen
                     && ((state == DECODE && known && length_ok && !run_active && header_hops == '0)
                         || (state == FORWARD_HEADER && fwd_ready));

  // BLOCK COUNT
  assign run_flush = fab_flush && !fab_flush_q && run_active;
  assign decode_run = core_rst_n && fifo_ropen && state == DECODE && known && length_ok && run_active;
  assign block_step = decode_run && header_type == PKT_RUN_BLOCK && header_hops == '0;
  assign block_abort = decode_run && header_type == PKT_ABORT;

  abe_clock_gate u_blocks_gate (
    .clk         (core_clk),
    .enable      (!core_rst_n || (start_now && cfg_steps != '0) || run_flush || block_step || block_abort),
    .test_enable (scan_en),
    .gated_clk   (blocks_clk)
  );

  // A block or an abort decoded in the same cycle as a start or a fabric reset takes precedence.
  always_ff @(posedge blocks_clk) begin
    if (!core_rst_n) begin
      blocks_left <= '0;
    end else if (block_step) begin
      blocks_left <= blocks_left - 8'd1;
    end else if (block_abort || run_flush) begin
      blocks_left <= '0;
    end else begin
      blocks_left <= cfg_steps - 8'd1;
    end
  end

  // DISPATCH
  always_comb begin
    pop = 1'b0;
    cfg_wr_valid = 1'b0;
    blk_wr_valid = 1'b0;
    fwd_valid = 1'b0;
    fwd_first = 1'b0;
    fwd_data = fwd_upper ? head_data[255:128] : head_data[127:0];
    req_valid = 1'b0;
    case (state)
      HEADER: pop = fifo_rvalid && (!head_first || (!hold && !row_valid));
      FORWARD_HEADER: begin
        fwd_valid = 1'b1;
        fwd_first = 1'b1;
        fwd_data = {64'd0, header_type, header_hops - 8'd1, header[51:0]};
      end
      FORWARD: begin
        fwd_valid = fifo_rvalid;
        pop = fifo_rvalid && fwd_ready && fwd_upper;
      end
      CONFIG: begin
        cfg_wr_valid = fifo_rvalid;
        pop = fifo_rvalid;
      end
      ROW: pop = fifo_rvalid && (!row_valid || row_ready);
      BLOCK: begin
        blk_wr_valid = fifo_rvalid;
        pop = fifo_rvalid && blk_wr_ready;
      end
      DROP: pop = fifo_rvalid;
      REQUEST: req_valid = 1'b1;
      default: ;
    endcase
  end

  assign cfg_wr_addr = header_arg[7:0];
  assign cfg_wr_data = head_data[31:0];
  assign blk_wr_run = block_run;
  assign blk_wr_buf = header_arg[0];
  assign blk_wr_word = entry_index;
  assign blk_wr_data = head_data;
  assign req_arg = header_arg;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      state <= HEADER;
      run_active <= 1'b0;
      running_seen <= 1'b0;
      fab_flush_q <= 1'b1;
      run_start <= 1'b0;
      run_abort <= 1'b0;
      ev_error <= 1'b0;
      ev_aborted <= 1'b0;
      ev_discarded <= 1'b0;
    end else begin
      run_start <= 1'b0;
      run_abort <= 1'b0;
      ev_error <= 1'b0;
      ev_aborted <= 1'b0;
      ev_discarded <= 1'b0;

      // run end, seen when the sequencer drops running
      if (run_active && running) begin
        running_seen <= 1'b1;
      end
      if (run_active && running_seen && !running) begin
        run_active <= 1'b0;
        running_seen <= 1'b0;
      end

      // run start
      if (start_now && cfg_steps == '0) begin
        ev_error <= 1'b1;
      end else if (start_now) begin
        run_start <= 1'b1;
        run_active <= 1'b1;
        running_seen <= 1'b0;
      end

      // a fabric reset ends the run
      fab_flush_q <= fab_flush;
      if (run_flush) begin
        run_abort <= 1'b1;
        ev_aborted <= 1'b1;
      end

      // A flush abandons the packet in hand, so the next entry is taken as a header.
      if (!fifo_ropen) begin
        state <= HEADER;
      end else begin
        case (state)
          HEADER: begin
            if (pop && head_first) begin
              state <= DECODE;
            end else if (pop) begin
              ev_discarded <= 1'b1;
            end
          end

          DECODE: begin
            fwd_upper <= 1'b0;
            if (!(known && length_ok)) begin
              ev_error <= 1'b1;
              state <= (header_entries == '0) ? HEADER : DROP;
            end else if (run_active) begin
              if (header_type == PKT_RUN_BLOCK && header_hops == '0) begin
                block_run <= 1'b1;
                state <= BLOCK;
              end else if (header_type == PKT_ABORT) begin
                run_abort <= 1'b1;
                ev_aborted <= 1'b1;
                state <= HEADER;
              end else begin
                ev_error <= 1'b1;
                state <= (header_entries == '0) ? HEADER : DROP;
              end
            end else if (header_type == PKT_ABORT) begin
              ev_aborted <= 1'b1;
              state <= HEADER;
            end else if (header_hops != '0) begin
              state <= FORWARD_HEADER;
            end else begin
              case (header_type)
                PKT_CONFIG_WRITE: state <= CONFIG;
                PKT_ROW_LOAD: state <= ROW;
                PKT_LOAD_BLOCK: begin
                  block_run <= 1'b0;
                  state <= BLOCK;
                end
                PKT_START: state <= HEADER;
                PKT_RUN_BLOCK: begin
                  ev_error <= 1'b1;
                  state <= DROP;
                end
                PKT_READ_REQUEST: begin
                  if (header_arg[31:28] == READ_DQ_ROW || header_arg[31:28] == READ_BUFFER
                      || header_arg[31:28] == READ_STATUS) begin
                    state <= REQUEST;
                  end else begin
                    ev_error <= 1'b1;
                    state <= HEADER;
                  end
                end
                default: state <= (header_entries == '0) ? HEADER : DROP;
              endcase
            end
          end

          FORWARD_HEADER: begin
            if (fwd_ready) begin
              if (entries_left != '0) begin
                state <= FORWARD;
              end else begin
                state <= HEADER;
              end
            end
          end

          FORWARD, DROP: begin
            if (state == FORWARD && fifo_rvalid && fwd_ready) begin
              fwd_upper <= !fwd_upper;
            end
            if (pop) begin
              if (entries_left == 11'd1) begin
                state <= HEADER;
              end
            end
          end

          CONFIG: begin
            if (pop) begin
              state <= HEADER;
            end
          end

          ROW: begin
            if (pop) begin
              if (entry_index == 9'(ROW_LOAD_ENTRIES - 1)) begin
                state <= HEADER;
              end
            end
          end

          BLOCK: begin
            if (pop) begin
              if (entry_index == 9'(BLOCK_WORDS - 1)) begin
                state <= HEADER;
              end
            end
          end

          REQUEST: begin
            if (req_ready) begin
              state <= HEADER;
            end
          end

          default: state <= HEADER;
        endcase
      end
    end
  end

  // PACKET REGISTERS
  logic header_clk;
  logic entries_clk;
  logic index_clk;

  abe_clock_gate u_header_gate (
    .clk         (core_clk),
    .enable      (core_rst_n && fifo_ropen && state == HEADER && pop && head_first),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  abe_clock_gate u_entries_gate (
    .clk         (core_clk),
    .enable      (core_rst_n && fifo_ropen && (state == DECODE || ((state == FORWARD || state == DROP) && pop))),
    .test_enable (scan_en),
    .gated_clk   (entries_clk)
  );

  abe_clock_gate u_index_gate (
    .clk         (core_clk),
    .enable      (core_rst_n && fifo_ropen && (state == DECODE || ((state == ROW || state == BLOCK) && pop))),
    .test_enable (scan_en),
    .gated_clk   (index_clk)
  );

  always_ff @(posedge header_clk) begin
    header <= head_data[63:0];
  end

  always_ff @(posedge entries_clk) begin
    if (state == DECODE) begin
      entries_left <= header_entries;
    end else begin
      entries_left <= entries_left - 11'd1;
    end
  end

  always_ff @(posedge index_clk) begin
    if (state == DECODE) begin
      entry_index <= '0;
    end else begin
      entry_index <= entry_index + 9'd1;
    end
  end

  // ROW REGISTER
  // Row entries reach the Q/dO and L/D memories from this register, not from the FIFO's read
  // multiplexer. A new packet waits until the last entry is written, so nothing that follows
  // a row load can see the memories without it.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      row_valid <= 1'b0;
    end else if (state == ROW && pop) begin
      row_valid <= 1'b1;
    end else if (row_ready) begin
      row_valid <= 1'b0;
    end
  end

  logic row_clk;

  abe_clock_gate u_row_gate (
    .clk         (core_clk),
    .enable      (state == ROW && pop),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_target <= entry_index[3:0];
    row_index <= header_arg[5:0];
    row_wdata <= head_data;
  end

  // CHECKS
  entry_in_packet: assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1)
    (pop && state != HEADER) |-> !head_first);

endmodule
