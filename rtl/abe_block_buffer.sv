// Double block buffer in three memories, with compute priority and the in-place exchange.
module abe_block_buffer
  import abe_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_mode,
  input  logic            scan_en,
  // COMPUTE PORT
  input  logic            cmp_valid,
  input  logic            cmp_we,
  input  logic [1:0]      cmp_mem,
  input  logic [7:0]      cmp_addr,
  input  logic [1:0]      cmp_beat,
  input  logic [255:0]    cmp_wdata,
  // KV BUS
  input  logic            row_beat_valid,
  input  logic [63:0]     row_beat_data,
  output logic [63:0]     kv_rdata,
  // EXCHANGE CONTROL
  output logic [1:0][8:0] buf_words,
  input  logic            send_start,
  input  logic            send_buf,
  output logic            xchg_busy,
  input  logic            xchg_abort,
  // RECEIVED BLOCK WORDS
  input  logic            blk_wr_valid,
  output logic            blk_wr_ready,
  input  logic            blk_wr_run,
  input  logic            blk_wr_buf,
  input  logic [8:0]      blk_wr_word,
  input  logic [255:0]    blk_wr_data,
  // SEND STREAM
  output logic            snd_valid,
  input  logic            snd_ready,
  output logic            snd_first,
  output logic [255:0]    snd_data,
  // READ-OUT
  input  logic            rdb_valid,
  output logic            rdb_ready,
  input  logic            rdb_buf,
  input  logic [8:0]      rdb_word,
  output logic            rdb_rvalid,
  output logic [255:0]    rdb_rdata,
  // BIST
  input  logic            bist_en,
  input  logic            bist_ce,
  input  logic            bist_we,
  input  logic [7:0]      bist_addr,
  input  logic            bist_wbit,
  input  logic            bist_check,
  input  logic            bist_ebit,
  output logic [2:0]      bist_mismatch
);

  // Block word w = 24j + 8f + m lives in memory f at address 8j + m of its buffer half.
  function automatic logic [1:0] word_memory(input logic [5:0] group);
    return 2'(group % 6'd3);
  endfunction

  function automatic logic [6:0] word_address(input logic [8:0] word);
    return {4'(word[8:3] / 6'd3), word[2:0]};
  endfunction

  logic [2:0]        mem_ce;
  logic [2:0]        mem_we;
  logic [2:0][7:0]   mem_addr;
  logic [2:0][255:0] mem_wdata;
  logic [2:0][255:0] mem_rdata;

  logic       xchg_buf;
  logic [8:0] send_issued;    // exchange words read
  logic [1:0] send_mem;       // memory and address of word send_issued
  logic [6:0] send_addr;
  logic [8:0] send_taken;     // exchange words taken by the transmitter
  logic [8:0] received;       // exchange words written
  logic       send_inflight;
  logic       send_first_inflight;
  logic       rdb_inflight;

  logic         pend_valid;   // received word waiting for its memory
  logic         pend_run;
  logic         pend_buf;
  logic [8:0]   pend_word;
  logic [1:0]   pend_mem;
  logic [6:0]   pend_addr;
  logic [255:0] pend_data;

  logic [1:0] kv_select;
  logic [1:0] kv_beat;
  logic       kv_read;        // compute read data at the memory outputs
  logic [1:0] link_select;
  logic       prefer_write;

  logic       cmp_read;
  logic [3:0] cmp_busy;        // one bit a memory, 3 unused
  logic [1:0] rdb_mem;
  logic       write_ok;
  logic       send_ok;
  logic       write_go;
  logic       send_go;
  logic       rdb_go;
  logic       link_go;
  logic       link_we;
  logic [1:0] link_mem;
  logic [7:0] link_addr;
  logic [255:0] link_rdata;
  logic [255:0] kv_word;
  logic         xchg_start;

  logic kv_clk;
  logic pend_clk;
  logic send_position_clk;
  logic send_taken_clk;
  logic received_clk;
  logic send_data_clk;

  // ARBITRATION
  // Compute is served in its cycle. The link side takes at most one other memory a cycle
  // and retries when compute holds the memory it needs.
  assign cmp_read = cmp_valid && !cmp_we;
  assign cmp_busy = cmp_valid ? 4'(1 << cmp_mem) : 4'b0000;

  assign rdb_mem = word_memory(rdb_word[8:3]);

  assign write_ok = pend_valid && !cmp_busy[pend_mem]
                    && (!pend_run || (xchg_busy && pend_word == received && pend_word < send_issued));
  assign send_ok = xchg_busy && send_issued != 9'(BLOCK_WORDS) && !send_inflight
                   && (!snd_valid || snd_ready) && !cmp_busy[send_mem];

  assign write_go = write_ok && (prefer_write || !send_ok);
  assign send_go = send_ok && !write_go;
  assign rdb_ready = rdb_valid && !cmp_busy[rdb_mem] && !write_go && !send_go;
  assign rdb_go = rdb_ready;
  assign link_go = write_go || send_go || rdb_go;
  assign link_we = write_go;

  always_comb begin
    if (write_go) begin
      link_mem = pend_mem;
      link_addr = {pend_run ? xchg_buf : pend_buf, pend_addr};
    end else if (send_go) begin
      link_mem = send_mem;
      link_addr = {xchg_buf, send_addr};
    end else begin
      link_mem = rdb_mem;
      link_addr = {rdb_buf, word_address(rdb_word)};
    end
  end

  // MEMORY PORTS
  for (genvar m = 0; m < 3; m++) begin : g_port
    always_comb begin
      if (cmp_busy[m]) begin
        mem_ce[m] = 1'b1;
        mem_we[m] = cmp_we;
        mem_addr[m] = cmp_addr;
        mem_wdata[m] = cmp_wdata;
      end else begin
        mem_ce[m] = link_go && link_mem == 2'(m);
        mem_we[m] = link_we;
        mem_addr[m] = link_addr;
        mem_wdata[m] = pend_data;
      end
    end

    abe_sram_256x256 u_sram (
      .clk           (clk),
      .test_mode     (test_mode),
      .scan_en       (scan_en),
      .ce            (mem_ce[m]),
      .we            (mem_we[m]),
      .addr          (mem_addr[m]),
      .wdata         (mem_wdata[m]),
      .rdata         (mem_rdata[m]),
      .bist_en       (bist_en),
      .bist_ce       (bist_ce),
      .bist_we       (bist_we),
      .bist_addr     (bist_addr),
      .bist_wbit     (bist_wbit),
      .bist_check    (bist_check),
      .bist_ebit     (bist_ebit),
      .bist_mismatch (bist_mismatch[m])
    );
  end

  // READ DATA SELECT
  always_ff @(posedge clk) begin
    if (cmp_read) begin
      kv_select <= cmp_mem;
      kv_beat <= cmp_beat;
    end
    if (send_go || rdb_go) begin
      link_select <= link_mem;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kv_read <= 1'b0;
    end else begin
      kv_read <= cmp_read;
    end
  end

  always_comb begin
    case (kv_select)
      2'd0: kv_word = mem_rdata[0];
      2'd1: kv_word = mem_rdata[1];
      default: kv_word = mem_rdata[2];
    endcase
  end

  // KV BUS REGISTER
  // The register drives the tile ports with no logic gate after it. It takes a
  // beat of a compute read or, in idle, a Q/dO row beat from the sequencer.
  abe_clock_gate u_kv_gate (
    .clk         (clk),
    .enable      (row_beat_valid || kv_read),
    .test_enable (scan_en),
    .gated_clk   (kv_clk)
  );

  always_ff @(posedge kv_clk) begin
    if (row_beat_valid) begin
      kv_rdata <= row_beat_data;
    end else begin
      kv_rdata <= kv_word[64 * kv_beat +: 64];
    end
  end

  always_comb begin
    case (link_select)
      2'd0: link_rdata = mem_rdata[0];
      2'd1: link_rdata = mem_rdata[1];
      default: link_rdata = mem_rdata[2];
    endcase
  end

  // Read-out words leave through the send register, which is free outside an exchange.
  assign rdb_rdata = snd_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rdb_inflight <= 1'b0;
      rdb_rvalid <= 1'b0;
    end else begin
      rdb_inflight <= rdb_go;
      rdb_rvalid <= rdb_inflight;
    end
  end

  // RECEIVED WORD
  assign blk_wr_ready = !pend_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pend_valid <= 1'b0;
    end else if (xchg_abort && pend_run) begin
      pend_valid <= 1'b0;
    end else if (blk_wr_valid && blk_wr_ready) begin
      pend_valid <= 1'b1;
    end else if (write_go) begin
      pend_valid <= 1'b0;
    end
  end

  abe_clock_gate u_pend_gate (
    .clk         (clk),
    .enable      (blk_wr_valid && blk_wr_ready),
    .test_enable (scan_en),
    .gated_clk   (pend_clk)
  );

  always_ff @(posedge pend_clk) begin
    pend_run <= blk_wr_run;
    pend_buf <= blk_wr_buf;
    pend_word <= blk_wr_word;
    pend_mem <= word_memory(blk_wr_word[8:3]);
    pend_addr <= word_address(blk_wr_word);
    pend_data <= blk_wr_data;
  end

  // EXCHANGE
  assign xchg_start = send_start && !xchg_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xchg_busy <= 1'b0;
      send_inflight <= 1'b0;
      send_first_inflight <= 1'b0;
      snd_valid <= 1'b0;
      snd_first <= 1'b0;
      prefer_write <= 1'b0;
    end else if (xchg_abort) begin
      xchg_busy <= 1'b0;
      send_inflight <= 1'b0;
      snd_valid <= 1'b0;
    end else begin
      if (xchg_start) begin
        xchg_busy <= 1'b1;
      end else if (xchg_busy && send_taken == 9'(BLOCK_WORDS) && received == 9'(BLOCK_WORDS)) begin
        xchg_busy <= 1'b0;
      end

      send_inflight <= send_go;
      send_first_inflight <= send_go && send_issued == '0;

      if (send_inflight) begin
        snd_valid <= 1'b1;
        snd_first <= send_first_inflight;
      end else if (snd_ready) begin
        snd_valid <= 1'b0;
      end

      if (write_ok && send_ok) begin
        prefer_write <= !prefer_write;
      end
    end
  end

  // SEND POSITION
  abe_clock_gate u_send_position_gate (
    .clk         (clk),
    .enable      (!rst_n || (!xchg_abort && (xchg_start || send_go))),
    .test_enable (scan_en),
    .gated_clk   (send_position_clk)
  );

  // The send position steps through the eight words of a memory, then the next memory,
  // then the next key, so no division by three sits in front of the memory address.
  always_ff @(posedge send_position_clk) begin
    if (!rst_n) begin
      send_issued <= '0;
    end else if (!xchg_abort) begin
      if (xchg_start) begin
        send_issued <= '0;
        send_mem <= '0;
        send_addr <= '0;
      end

      if (send_go) begin
        send_issued <= send_issued + 9'd1;
        send_addr[2:0] <= send_addr[2:0] + 3'd1;
        if (send_addr[2:0] == 3'd7) begin
          send_mem <= (send_mem == 2'd2) ? 2'd0 : send_mem + 2'd1;
          if (send_mem == 2'd2) begin
            send_addr[6:3] <= send_addr[6:3] + 4'd1;
          end
        end
      end
    end
  end

  // WORDS TAKEN
  abe_clock_gate u_send_taken_gate (
    .clk         (clk),
    .enable      (!rst_n || (!xchg_abort && (xchg_start || (snd_valid && snd_ready)))),
    .test_enable (scan_en),
    .gated_clk   (send_taken_clk)
  );

  always_ff @(posedge send_taken_clk) begin
    if (!rst_n) begin
      send_taken <= '0;
    end else if (!xchg_abort) begin
      if (xchg_start) begin
        send_taken <= '0;
      end

      if (snd_valid && snd_ready) begin
        send_taken <= send_taken + 9'd1;
      end
    end
  end

  // WORDS RECEIVED
  // xchg_buf shares this gate, since it loads only when an exchange starts, which also clears the count.
  abe_clock_gate u_received_gate (
    .clk         (clk),
    .enable      (!rst_n || (!xchg_abort && (xchg_start || (write_go && pend_run)))),
    .test_enable (scan_en),
    .gated_clk   (received_clk)
  );

  always_ff @(posedge received_clk) begin
    if (!rst_n) begin
      xchg_buf <= 1'b0;
      received <= '0;
    end else if (!xchg_abort) begin
      if (xchg_start) begin
        xchg_buf <= send_buf;
        received <= '0;
      end

      if (write_go && pend_run) begin
        received <= received + 9'd1;
      end
    end
  end

  // SEND REGISTER
  abe_clock_gate u_send_data_gate (
    .clk         (clk),
    .enable      (send_inflight || rdb_inflight),
    .test_enable (scan_en),
    .gated_clk   (send_data_clk)
  );

  always_ff @(posedge send_data_clk) begin
    snd_data <= link_rdata;
  end

  // WORDS READABLE
  for (genvar b = 0; b < 2; b++) begin : g_words
    assign buf_words[b] = (xchg_busy && xchg_buf == 1'(b)) ? received : 9'(BLOCK_WORDS);
  end

  // CHECKS
  // Word w of the exchange buffer is written only after word w was read for the send stream.
  in_place_order: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (write_go && pend_run) |-> (xchg_busy && pend_word < send_issued));
  send_position: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (xchg_busy && send_issued != 9'(BLOCK_WORDS))
    |-> (send_mem == word_memory(send_issued[8:3]) && send_addr == word_address(send_issued)));
  kv_bus_one_source: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(row_beat_valid && kv_read));
  compute_first: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(link_go && cmp_valid && cmp_mem == link_mem));

endmodule
