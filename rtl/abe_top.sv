// Muar-ABE top: link, control, softmax, memories and the eight compute tiles.
module abe_top
  import abe_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   fab_clk,
  input  logic                   fab_rst_n,
  input  logic                   link_in_valid,
  output logic                   link_in_ready,
  input  logic [63:0]            link_in_data,
  output logic                   link_out_valid,
  input  logic                   link_out_ready,
  output logic [63:0]            link_out_data,
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,
  input  logic                   mbist_en,
  output logic                   mbist_done,
  output logic                   mbist_fail
);

  // RESETS
  logic core_rst_sync_n;
  logic fab_rst_sync_n;

  abe_reset_sync u_core_reset (
    .clk         (core_clk),
    .rst_async_n (core_rst_n),
    .test_mode   (test_mode),
    .rst_n       (core_rst_sync_n)
  );

  abe_reset_sync u_fab_reset (
    .clk         (fab_clk),
    .rst_async_n (fab_rst_n),
    .test_mode   (test_mode),
    .rst_n       (fab_rst_sync_n)
  );

  // SEQUENCER SIGNALS
  logic                   run_start;
  logic                   run_abort;
  logic                   running;
  logic                   run_done;
  logic [7:0]             steps_done;
  logic                   cmp_valid;
  logic                   cmp_we;
  logic [1:0]             cmp_mem;
  logic [7:0]             cmp_addr;
  logic [1:0]             cmp_beat;
  logic [255:0]           cmp_wdata;
  logic [1:0][8:0]        buf_words;
  logic                   send_start;
  logic                   send_buf;
  logic                   xchg_busy;
  logic                   seq_frame;
  logic                   seq_pair_valid;
  logic                   seq_first;
  logic                   seq_set;
  logic [TILES-1:0]       seq_wb_start;
  logic                   seq_wb_set;
  logic [TILES-1:0]       kv_load_valid;
  logic                   kv_load_set;
  logic [1:0]             kv_load_field;
  logic [1:0]             kv_load_beat;
  logic [TILES-1:0]       qdo_load_valid;
  logic                   row_beat_valid;
  logic [63:0]            row_beat_data;
  logic                   qdo_ce;
  logic [5:0]             qdo_addr;
  logic [TILES-1:0]       qdo_we;
  logic                   dq_ce;
  logic                   dq_we;
  logic [5:0]             dq_addr;
  logic                   ld_ce;
  logic                   ld_we;
  logic [6:0]             ld_addr;
  logic [63:0]            ld_wdata;
  logic [63:0]            ld_rdata;
  logic                   row_valid;
  logic                   row_ready;
  logic [3:0]             row_target;
  logic [5:0]             row_index;
  logic [255:0]           row_wdata;
  logic                   dqr_valid;
  logic                   dqr_ready;
  logic [5:0]             dqr_index;
  logic [4:0]             dqr_word;
  logic                   dqr_rvalid;
  logic [63:0]            dqr_rdata;
  logic                   ld_valid;
  logic [31:0]            ld_l;
  logic [31:0]            ld_d;

  // TILE SIGNALS
  logic [TILES-1:0][255:0] qdo_rdata;
  logic [TILES-1:0][255:0] dq_rdata;
  logic [TILES-1:0]        dq_wvalid;
  logic [TILES-1:0][255:0] dq_wdata;
  logic [63:0]             kv_rdata;
  logic [TILES-1:0]        acc_valid;
  logic [TILES-1:0][31:0]  acc_wdata;
  logic [TILES-1:0]        part_valid;
  logic [TILES-1:0][31:0]  part_s;
  logic [TILES-1:0][31:0]  part_dp;
  logic                    bc_valid;
  logic [15:0]             bc_p;
  logic [15:0]             bc_ds;
  logic [TILES-1:0]        tile_rst_n;

  // BIST SIGNALS
  logic        bist_en;
  logic        bist_ce;
  logic        bist_we;
  logic [7:0]  bist_addr;
  logic        bist_wbit;
  logic        bist_check;
  logic        bist_ebit;
  logic [19:0] bist_mismatch;  // 7:0 Q/dO, 15:8 dQ, 16 L/D, 19:17 block

  // CONFIGURATION SIGNALS
  logic [7:0]  cfg_steps;
  logic [31:0] cfg_scale_log2e;
  logic [31:0] cfg_scale;
  logic [7:0]  cfg_status_hops;
  logic [31:0] status_word;

  // BLOCK BUFFER LINK SIDE
  logic         blk_wr_valid;
  logic         blk_wr_ready;
  logic         blk_wr_run;
  logic         blk_wr_buf;
  logic [8:0]   blk_wr_word;
  logic [255:0] blk_wr_data;
  logic         snd_valid;
  logic         snd_ready;
  logic         snd_first;
  logic [255:0] snd_data;
  logic         rdb_valid;
  logic         rdb_ready;
  logic         rdb_buf;
  logic [8:0]   rdb_word;
  logic         rdb_rvalid;

  // LINK SIGNALS
  logic         cfg_wr_valid;
  logic [7:0]   cfg_wr_addr;
  logic [31:0]  cfg_wr_data;
  logic         ev_error;
  logic         ev_aborted;
  logic         ev_padded;
  logic         ev_discarded;
  logic         fwd_valid;
  logic         fwd_ready;
  logic         fwd_first;
  logic [127:0] fwd_data;
  logic         req_valid;
  logic         req_ready;
  logic [31:0]  req_arg;

  // LINK IN
  abe_link_rx u_link_rx (
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_sync_n),
    .scan_en       (scan_en),
    .link_in_valid (link_in_valid),
    .link_in_ready (link_in_ready),
    .link_in_data  (link_in_data),
    .mbist_en      (mbist_en),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_sync_n),
    .cfg_wr_valid  (cfg_wr_valid),
    .cfg_wr_addr   (cfg_wr_addr),
    .cfg_wr_data   (cfg_wr_data),
    .cfg_steps     (cfg_steps),
    .ev_error      (ev_error),
    .ev_aborted    (ev_aborted),
    .ev_discarded  (ev_discarded),
    .run_start     (run_start),
    .run_abort     (run_abort),
    .running       (running),
    .row_valid     (row_valid),
    .row_ready     (row_ready),
    .row_target    (row_target),
    .row_index     (row_index),
    .row_wdata     (row_wdata),
    .blk_wr_valid  (blk_wr_valid),
    .blk_wr_ready  (blk_wr_ready),
    .blk_wr_run    (blk_wr_run),
    .blk_wr_buf    (blk_wr_buf),
    .blk_wr_word   (blk_wr_word),
    .blk_wr_data   (blk_wr_data),
    .fwd_valid     (fwd_valid),
    .fwd_ready     (fwd_ready),
    .fwd_first     (fwd_first),
    .fwd_data      (fwd_data),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_arg       (req_arg)
  );

  // LINK OUT
  abe_link_tx u_link_tx (
    .fab_clk         (fab_clk),
    .fab_rst_n       (fab_rst_sync_n),
    .scan_en         (scan_en),
    .link_out_valid  (link_out_valid),
    .link_out_ready  (link_out_ready),
    .link_out_data   (link_out_data),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_sync_n),
    .fwd_valid       (fwd_valid),
    .fwd_ready       (fwd_ready),
    .fwd_first       (fwd_first),
    .fwd_data        (fwd_data),
    .req_valid       (req_valid),
    .req_ready       (req_ready),
    .req_arg         (req_arg),
    .run_abort       (run_abort),
    .running         (running),
    .status_word     (status_word),
    .cfg_status_hops (cfg_status_hops),
    .dqr_valid       (dqr_valid),
    .dqr_ready       (dqr_ready),
    .dqr_index       (dqr_index),
    .dqr_word        (dqr_word),
    .dqr_rvalid      (dqr_rvalid),
    .dqr_rdata       (dqr_rdata),
    .rdb_valid       (rdb_valid),
    .rdb_ready       (rdb_ready),
    .rdb_buf         (rdb_buf),
    .rdb_word        (rdb_word),
    .rdb_rvalid      (rdb_rvalid),
    .snd_valid       (snd_valid),
    .snd_ready       (snd_ready),
    .snd_first       (snd_first),
    .snd_data        (snd_data),
    .ev_padded       (ev_padded)
  );

  // REGISTERS AND STATUS
  abe_cfg u_cfg (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .wr_valid        (cfg_wr_valid),
    .wr_addr         (cfg_wr_addr),
    .wr_data         (cfg_wr_data),
    .ev_error        (ev_error),
    .ev_aborted      (ev_aborted),
    .ev_padded       (ev_padded),
    .ev_discarded    (ev_discarded),
    .running         (running),
    .steps_done      (steps_done),
    .cfg_steps       (cfg_steps),
    .cfg_scale_log2e (cfg_scale_log2e),
    .cfg_scale       (cfg_scale),
    .cfg_status_hops (cfg_status_hops),
    .status_word     (status_word)
  );

  // BLOCK BUFFER
  abe_block_buffer u_block_buffer (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .cmp_valid      (cmp_valid),
    .cmp_we         (cmp_we),
    .cmp_mem        (cmp_mem),
    .cmp_addr       (cmp_addr),
    .cmp_beat       (cmp_beat),
    .cmp_wdata      (cmp_wdata),
    .row_beat_valid (row_beat_valid),
    .row_beat_data  (row_beat_data),
    .kv_rdata       (kv_rdata),
    .buf_words      (buf_words),
    .send_start     (send_start),
    .send_buf       (send_buf),
    .xchg_busy      (xchg_busy),
    .xchg_abort     (run_abort),
    .blk_wr_valid   (blk_wr_valid),
    .blk_wr_ready   (blk_wr_ready),
    .blk_wr_run     (blk_wr_run),
    .blk_wr_buf     (blk_wr_buf),
    .blk_wr_word    (blk_wr_word),
    .blk_wr_data    (blk_wr_data),
    .snd_valid      (snd_valid),
    .snd_ready      (snd_ready),
    .snd_first      (snd_first),
    .snd_data       (snd_data),
    .rdb_valid      (rdb_valid),
    .rdb_ready      (rdb_ready),
    .rdb_buf        (rdb_buf),
    .rdb_word       (rdb_word),
    .rdb_rvalid     (rdb_rvalid),
    .rdb_rdata      (),
    .bist_en        (bist_en),
    .bist_ce        (bist_ce),
    .bist_we        (bist_we),
    .bist_addr      (bist_addr),
    .bist_wbit      (bist_wbit),
    .bist_check     (bist_check),
    .bist_ebit      (bist_ebit),
    .bist_mismatch  (bist_mismatch[19:17])
  );

  // SEQUENCER
  abe_sequencer u_sequencer (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .scan_en        (scan_en),
    .run_start      (run_start),
    .cfg_steps      (cfg_steps),
    .run_abort      (run_abort),
    .running        (running),
    .run_done       (run_done),
    .steps_done     (steps_done),
    .cmp_valid      (cmp_valid),
    .cmp_we         (cmp_we),
    .cmp_mem        (cmp_mem),
    .cmp_addr       (cmp_addr),
    .cmp_beat       (cmp_beat),
    .cmp_wdata      (cmp_wdata),
    .buf_words      (buf_words),
    .send_start     (send_start),
    .send_buf       (send_buf),
    .xchg_busy      (xchg_busy),
    .seq_frame      (seq_frame),
    .seq_pair_valid (seq_pair_valid),
    .seq_first      (seq_first),
    .seq_set        (seq_set),
    .seq_wb_start   (seq_wb_start),
    .seq_wb_set     (seq_wb_set),
    .kv_load_valid  (kv_load_valid),
    .kv_load_set    (kv_load_set),
    .kv_load_field  (kv_load_field),
    .kv_load_beat   (kv_load_beat),
    .qdo_load_valid (qdo_load_valid),
    .row_beat_valid (row_beat_valid),
    .row_beat_data  (row_beat_data),
    .acc_valid      (acc_valid),
    .acc_wdata      (acc_wdata),
    .dq_wvalid      (dq_wvalid),
    .qdo_ce         (qdo_ce),
    .qdo_addr       (qdo_addr),
    .qdo_we         (qdo_we),
    .dq_ce          (dq_ce),
    .dq_we          (dq_we),
    .dq_addr        (dq_addr),
    .ld_ce          (ld_ce),
    .ld_we          (ld_we),
    .ld_addr        (ld_addr),
    .ld_wdata       (ld_wdata),
    .ld_rdata       (ld_rdata),
    .row_valid      (row_valid),
    .row_ready      (row_ready),
    .row_target     (row_target),
    .row_index      (row_index),
    .row_wdata      (row_wdata),
    .dqr_valid      (dqr_valid),
    .dqr_ready      (dqr_ready),
    .dqr_index      (dqr_index),
    .ld_valid       (ld_valid),
    .ld_l           (ld_l),
    .ld_d           (ld_d)
  );

  // SOFTMAX AND GRADIENT
  abe_softmax_grad u_softmax (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .part_valid      (part_valid),
    .part_s          (part_s),
    .part_dp         (part_dp),
    .ld_valid        (ld_valid),
    .ld_l            (ld_l),
    .ld_d            (ld_d),
    .cfg_scale_log2e (cfg_scale_log2e),
    .cfg_scale       (cfg_scale),
    .bc_valid        (bc_valid),
    .bc_p            (bc_p),
    .bc_ds           (bc_ds)
  );

  // MEMORY BIST
  abe_mbist u_mbist (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .mbist_en      (mbist_en),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail),
    .bist_en       (bist_en),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_wbit     (bist_wbit),
    .bist_check    (bist_check),
    .bist_ebit     (bist_ebit),
    .bist_mismatch (bist_mismatch)
  );

  // L/D MEMORY
  abe_sram_128x64 u_ld (
    .clk           (core_clk),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .ce            (ld_ce),
    .we            (ld_we),
    .addr          (ld_addr),
    .wdata         (ld_wdata),
    .rdata         (ld_rdata),
    .bist_en       (bist_en),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_wbit     (bist_wbit),
    .bist_check    (bist_check),
    .bist_ebit     (bist_ebit),
    .bist_mismatch (bist_mismatch[16])
  );

  // Q/dO MEMORIES
  // A row load reaches memory t through tile t's dq_wdata, which the
  // sequencer fills beat by beat before the write.
  for (genvar t = 0; t < TILES; t++) begin : u_qdo
    abe_sram_64x256 u_qdo (
      .clk           (core_clk),
      .test_mode     (test_mode),
      .scan_en       (scan_en),
      .ce            (qdo_ce),
      .we            (qdo_we[t]),
      .addr          (qdo_addr),
      .wdata         (dq_wdata[t]),
      .rdata         (qdo_rdata[t]),
      .bist_en       (bist_en),
      .bist_ce       (bist_ce),
      .bist_we       (bist_we),
      .bist_addr     (bist_addr),
      .bist_wbit     (bist_wbit),
      .bist_check    (bist_check),
      .bist_ebit     (bist_ebit),
      .bist_mismatch (bist_mismatch[t])
    );
  end

  // dQ MEMORIES
  // A write reaches memory t only in the cycle that tile t marks its row valid.
  logic [TILES-1:0] dq_ce_tile;

  for (genvar t = 0; t < TILES; t++) begin : u_dq
    assign dq_ce_tile[t] = dq_ce & (!dq_we | dq_wvalid[t]);

    abe_sram_64x256 u_dq (
      .clk           (core_clk),
      .test_mode     (test_mode),
      .scan_en       (scan_en),
      .ce            (dq_ce_tile[t]),
      .we            (dq_we),
      .addr          (dq_addr),
      .wdata         (dq_wdata[t]),
      .rdata         (dq_rdata[t]),
      .bist_en       (bist_en),
      .bist_ce       (bist_ce),
      .bist_we       (bist_we),
      .bist_addr     (bist_addr),
      .bist_wbit     (bist_wbit),
      .bist_check    (bist_check),
      .bist_ebit     (bist_ebit),
      .bist_mismatch (bist_mismatch[TILES + t])
    );
  end

  // dQ READ-OUT
  // Each memory's read data narrows to the selected 64-bit word beside it, so only 64-bit
  // words travel along the band. The western tiles (columns 0 and 1) and the eastern tiles
  // are merged into registers of their own a cycle before dqr_rdata, so no path from the
  // select to a register spans the die.
  localparam logic [TILES-1:0] WEST_TILES = 8'b0011_0011;  // tiles 0, 1, 4 and 5

  logic                        dqr_read;
  logic                        dqr_read_q;
  logic                        dqr_half_valid;
  logic [TILES-1:0][3:0]       dqr_select;
  logic [TILES-1:0][63:0]      dqr_tile_word;
  logic [63:0]                 dqr_west_merged;
  logic [63:0]                 dqr_east_merged;
  logic [63:0]                 dqr_west;
  logic [63:0]                 dqr_east;
  logic                        dqr_select_clk;
  logic                        dqr_west_clk;
  logic                        dqr_east_clk;
  logic                        dqr_rdata_clk;

  assign dqr_read = dqr_valid && dqr_ready;

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      dqr_read_q <= 1'b0;
      dqr_half_valid <= 1'b0;
      dqr_rvalid <= 1'b0;
    end else begin
      dqr_read_q <= dqr_read;
      dqr_half_valid <= dqr_read_q;
      dqr_rvalid <= dqr_half_valid;
    end
  end

  // word select for each memory
  abe_clock_gate u_dqr_select_gate (
    .clk         (core_clk),
    .enable      (dqr_read),
    .test_enable (scan_en),
    .gated_clk   (dqr_select_clk)
  );

  always_ff @(posedge dqr_select_clk) begin
    for (int t = 0; t < TILES; t++) begin
      for (int w = 0; w < 4; w++) begin
        dqr_select[t][w] <= dqr_word == 5'(4 * t + w);
      end
    end
  end

  for (genvar t = 0; t < TILES; t++) begin : u_dq_select
    always_comb begin
      dqr_tile_word[t] = '0;
      for (int w = 0; w < 4; w++) begin
        if (dqr_select[t][w]) begin
          dqr_tile_word[t] = dqr_tile_word[t] | dq_rdata[t][64*w +: 64];
        end
      end
    end
  end

  // west and east halves
  always_comb begin
    dqr_west_merged = '0;
    dqr_east_merged = '0;
    for (int t = 0; t < TILES; t++) begin
      if (WEST_TILES[t]) begin
        dqr_west_merged = dqr_west_merged | dqr_tile_word[t];
      end else begin
        dqr_east_merged = dqr_east_merged | dqr_tile_word[t];
      end
    end
  end

  // The halves are gated separately to keep each gated clock beside its registers.
  abe_clock_gate u_dqr_west_gate (
    .clk         (core_clk),
    .enable      (dqr_read_q),
    .test_enable (scan_en),
    .gated_clk   (dqr_west_clk)
  );

  abe_clock_gate u_dqr_east_gate (
    .clk         (core_clk),
    .enable      (dqr_read_q),
    .test_enable (scan_en),
    .gated_clk   (dqr_east_clk)
  );

  always_ff @(posedge dqr_west_clk) begin
    dqr_west <= dqr_west_merged;
  end

  always_ff @(posedge dqr_east_clk) begin
    dqr_east <= dqr_east_merged;
  end

  // read data
  abe_clock_gate u_dqr_rdata_gate (
    .clk         (core_clk),
    .enable      (dqr_half_valid),
    .test_enable (scan_en),
    .gated_clk   (dqr_rdata_clk)
  );

  always_ff @(posedge dqr_rdata_clk) begin
    dqr_rdata <= dqr_west | dqr_east;
  end

  // TILES
  // Each tile takes its reset from its own register, so the eight resets leave the band from flops.
  always_ff @(posedge core_clk) begin
    tile_rst_n <= {TILES{core_rst_sync_n}};
  end

  for (genvar t = 0; t < TILES; t++) begin : u_tile
    abe_tile u_tile (
      .core_clk       (core_clk),
      .rst_n          (tile_rst_n[t]),
      .test_mode      (test_mode),
      .scan_en        (scan_en),
      .scan_in        (scan_in[TILE_SCAN_CHAINS*t +: TILE_SCAN_CHAINS]),
      .scan_out       (scan_out[TILE_SCAN_CHAINS*t +: TILE_SCAN_CHAINS]),
      .qdo_rdata      (qdo_rdata[t]),
      .dq_rdata       (dq_rdata[t]),
      .dq_wvalid      (dq_wvalid[t]),
      .dq_wdata       (dq_wdata[t]),
      .kv_rdata       (kv_rdata),
      .kv_load_valid  (kv_load_valid[t]),
      .kv_load_set    (kv_load_set),
      .kv_load_field  (kv_load_field),
      .kv_load_beat   (kv_load_beat),
      .qdo_load_valid (qdo_load_valid[t]),
      .acc_valid      (acc_valid[t]),
      .acc_wdata      (acc_wdata[t]),
      .seq_frame      (seq_frame),
      .seq_pair_valid (seq_pair_valid),
      .seq_first      (seq_first),
      .seq_set        (seq_set),
      .seq_wb_start   (seq_wb_start[t]),
      .seq_wb_set     (seq_wb_set),
      .part_valid     (part_valid[t]),
      .part_s         (part_s[t]),
      .part_dp        (part_dp[t]),
      .bc_valid       (bc_valid),
      .bc_p           (bc_p),
      .bc_ds          (bc_ds)
    );
  end

  // CHECKS
  for (genvar t = 0; t < TILES; t++) begin : u_check
    qdo_row_data: assert property (@(posedge core_clk) disable iff (core_rst_sync_n !== 1'b1)
      qdo_we[t] |-> (dq_wdata[t] == row_wdata));
  end

  // TOP SCAN OUTPUTS
  // The top's own chains are stitched in the layout.
  assign scan_out[SCAN_CHAINS-1:TILES*TILE_SCAN_CHAINS] = '0;

endmodule
