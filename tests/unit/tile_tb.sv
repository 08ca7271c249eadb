// Unit bench of the tile: drives its ports as the top does, closes the broadcast loop and checks every output.
module tile_tb;

  import abe_pkg::*;

  localparam int HALF_PERIOD = 5;
  localparam int MAX_PAIRS = 4096;
  localparam int MAX_SETS = 256;
  localparam int MAX_ROWS = 64;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [255:0] qdo_rdata = '0;
  logic [255:0] dq_rdata = '0;
  logic [63:0]  kv_rdata = '0;
  logic         kv_load_valid = 1'b0;
  logic         kv_load_set = 1'b0;
  logic [1:0]   kv_load_field = 2'd0;
  logic [1:0]   kv_load_beat = 2'd0;
  logic         qdo_load_valid = 1'b0;
  logic         seq_frame = 1'b0;
  logic         seq_pair_valid = 1'b0;
  logic         seq_first = 1'b0;
  logic         seq_set = 1'b0;
  logic         seq_wb_start = 1'b0;
  logic         seq_wb_set = 1'b0;
  logic         bc_valid = 1'b0;
  logic [15:0]  bc_p = '0;
  logic [15:0]  bc_ds = '0;

  logic [TILE_SCAN_CHAINS-1:0] scan_out;
  logic                        dq_wvalid;
  logic [255:0]                dq_wdata;
  logic                        acc_valid;
  logic [31:0]                 acc_wdata;
  logic                        part_valid;
  logic [31:0]                 part_s;
  logic [31:0]                 part_dp;

  always #(HALF_PERIOD) clk = !clk;

  // UNIT UNDER TEST
  abe_tile u_tile (
    .core_clk       (clk),
    .rst_n          (rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out),
    .qdo_rdata      (qdo_rdata),
    .dq_rdata       (dq_rdata),
    .dq_wvalid      (dq_wvalid),
    .dq_wdata       (dq_wdata),
    .kv_rdata       (kv_rdata),
    .kv_load_valid  (kv_load_valid),
    .kv_load_set    (kv_load_set),
    .kv_load_field  (kv_load_field),
    .kv_load_beat   (kv_load_beat),
    .qdo_load_valid (qdo_load_valid),
    .acc_valid      (acc_valid),
    .acc_wdata      (acc_wdata),
    .seq_frame      (seq_frame),
    .seq_pair_valid (seq_pair_valid),
    .seq_first      (seq_first),
    .seq_set        (seq_set),
    .seq_wb_start   (seq_wb_start),
    .seq_wb_set     (seq_wb_set),
    .part_valid     (part_valid),
    .part_s         (part_s),
    .part_dp        (part_dp),
    .bc_valid       (bc_valid),
    .bc_p           (bc_p),
    .bc_ds          (bc_ds)
  );

  // EXPECTED RESULTS
  int          pair_count;
  int          wb_count;
  int          end_cycle;
  int          frame0;
  int          pair_issue [MAX_PAIRS];
  int          pair_wait [MAX_PAIRS];
  logic [15:0] pair_p [MAX_PAIRS];
  logic [15:0] pair_ds [MAX_PAIRS];
  logic [31:0] pair_s [MAX_PAIRS];
  logic [31:0] pair_dp [MAX_PAIRS];
  logic [255:0] pair_dq [MAX_PAIRS];
  int          wb_start [MAX_SETS];
  logic [31:0] wb_words [MAX_SETS][16];
  int          row_count;
  int          row_cycle [MAX_ROWS];
  logic [255:0] row_data [MAX_ROWS];

  // LOOP MODEL
  // The top returns a pair's broadcast its wait after part_valid, and never
  // before the previous pair's broadcast.
  int          bc_cycle [MAX_PAIRS];
  int          last_bc_cycle = -1;
  int          bc_next = 0;

  int cycle = -1;
  int errors = 0;
  int parts_seen = 0;
  int dq_seen = 0;
  int acc_seen = 0;
  int issued = 0;
  int issue_cycle [MAX_PAIRS];
  int rows_seen = 0;
  int beats_seen = 0;

  // ROW BEAT MODEL
  // A Q/dO beat at the ports passes the input register and lands in its
  // quarter of dq_wdata two cycles later. In idle cycles dq_wdata must match
  // this model exactly, so a beat that lands early, late, in the wrong quarter
  // or from an operand load shows.
  logic        idle = 1'b0;
  logic        idle_before = 1'b0;
  logic        beat_valid [4];
  logic [1:0]  beat_index [4];
  logic [63:0] beat_data [4];
  logic [63:0] dq_model [4];
  logic        dq_known [4];

  task automatic fail(string text);
    if (errors < 30) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
    errors++;
  endtask

  // MONITOR
  always @(posedge clk) begin
    if (rst_n && cycle >= 0) begin
      if (idle && !idle_before) begin
        for (int b = 0; b < 4; b++) begin
          dq_model[b] = dq_wdata[64 * b +: 64];
          dq_known[b] = !$isunknown(dq_model[b]);
        end
      end
      if (cycle >= 2 && beat_valid[(cycle - 2) % 4]) begin
        dq_model[beat_index[(cycle - 2) % 4]] = beat_data[(cycle - 2) % 4];
        dq_known[beat_index[(cycle - 2) % 4]] = 1'b1;
      end
      if (idle) begin
        if (dq_wvalid) begin
          fail("dq_wvalid in an idle cycle");
        end
        for (int b = 0; b < 4; b++) begin
          if (dq_known[b] && dq_wdata[64 * b +: 64] !== dq_model[b]) begin
            fail($sformatf("dq_wdata quarter %0d is %016x, the row beats give %016x", b, dq_wdata[64 * b +: 64],
                           dq_model[b]));
          end
        end
      end
      idle_before = idle;

      if (rows_seen < row_count && cycle == row_cycle[rows_seen]) begin
        if (dq_wdata !== row_data[rows_seen] || dq_wvalid) begin
          fail($sformatf("Q/dO row %0d: dq_wdata %064x dq_wvalid %b, expected %064x", rows_seen, dq_wdata, dq_wvalid,
                         row_data[rows_seen]));
        end
        rows_seen++;
      end

      if (part_valid) begin
        if (parts_seen >= pair_count) begin
          fail("part_valid beyond the last pair");
        end else begin
          if (cycle != issue_cycle[parts_seen] + TILE_PART_LATENCY) begin
            fail($sformatf("pair %0d partials at cycle %0d, issued at %0d", parts_seen, cycle, issue_cycle[parts_seen]));
          end
          if (part_s !== pair_s[parts_seen] || part_dp !== pair_dp[parts_seen]) begin
            fail($sformatf("pair %0d partials %08x %08x, expected %08x %08x", parts_seen, part_s, part_dp,
                           pair_s[parts_seen], pair_dp[parts_seen]));
          end
          bc_cycle[parts_seen] = (cycle + pair_wait[parts_seen] > last_bc_cycle) ? cycle + pair_wait[parts_seen] : last_bc_cycle + 1;
          last_bc_cycle = bc_cycle[parts_seen];
        end
        parts_seen++;
      end

      if (dq_wvalid) begin
        if ((cycle - frame0) % PAIR_CYCLES != PAIR_CYCLES / 2) begin
          fail($sformatf("dq_wvalid in frame cycle %0d", (cycle - frame0) % PAIR_CYCLES));
        end
        if (dq_seen >= pair_count) begin
          fail("dq_wvalid beyond the last pair");
        end else if (dq_wdata !== pair_dq[dq_seen]) begin
          fail($sformatf("pair %0d dq_wdata %064x, expected %064x", dq_seen, dq_wdata, pair_dq[dq_seen]));
        end
        dq_seen++;
      end

      if (acc_valid) begin
        if (acc_seen >= 16 * wb_count) begin
          fail("acc_valid beyond the last write-back");
        end else begin
          if (cycle != wb_start[acc_seen / 16] + TILE_WB_LATENCY + acc_seen % 16) begin
            fail($sformatf("write-back word %0d at cycle %0d", acc_seen, cycle));
          end
          if (acc_wdata !== wb_words[acc_seen / 16][acc_seen % 16]) begin
            fail($sformatf("write-back %0d word %0d is %08x, expected %08x", acc_seen / 16, acc_seen % 16, acc_wdata,
                           wb_words[acc_seen / 16][acc_seen % 16]));
          end
        end
        acc_seen++;
      end
    end
  end

  // STIMULUS
  initial begin
    string folder;
    int handle;
    int code;
    logic [15:0] control;
    logic [255:0] qdo;
    logic [255:0] dq;
    logic [63:0] kv;

    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "build/tile";
    end

    handle = $fopen({folder, "/tile_pairs.hex"}, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open %s/tile_pairs.hex", folder);
    end
    pair_count = 0;
    while ($fscanf(handle, "%h %h %h %h %h %h %h", pair_issue[pair_count], pair_wait[pair_count], pair_p[pair_count],
                   pair_ds[pair_count], pair_s[pair_count], pair_dp[pair_count], pair_dq[pair_count]) == 7) begin
      pair_count++;
    end
    $fclose(handle);

    handle = $fopen({folder, "/tile_acc.hex"}, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open %s/tile_acc.hex", folder);
    end
    wb_count = 0;
    while ($fscanf(handle, "%h", wb_start[wb_count]) == 1) begin
      for (int w = 0; w < 16; w++) begin
        code = $fscanf(handle, "%h", wb_words[wb_count][w]);
      end
      wb_count++;
    end
    $fclose(handle);

    handle = $fopen({folder, "/tile_rows.hex"}, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open %s/tile_rows.hex", folder);
    end
    row_count = 0;
    while (row_count < MAX_ROWS && $fscanf(handle, "%h %h", row_cycle[row_count], row_data[row_count]) == 2) begin
      row_count++;
    end
    $fclose(handle);

    handle = $fopen({folder, "/tile_stim.hex"}, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open %s/tile_stim.hex", folder);
    end
    code = $fscanf(handle, "%h %h %h %h", end_cycle, code, code, frame0);
    if (pair_count == 0 || wb_count == 0 || row_count == 0 || end_cycle == 0) begin
      $fatal(1, "empty tile vectors in %s", folder);
    end

    // RESET
    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;

    // ONE LINE A CYCLE
    for (int t = 0; t < end_cycle; t++) begin
      if ($fscanf(handle, "%h %h %h %h", control, qdo, dq, kv) != 4) begin
        $fatal(1, "stimulus ends at cycle %0d", t);
      end
      cycle = t;
      seq_frame = control[0];
      seq_pair_valid = control[1];
      seq_first = control[2];
      seq_set = control[3];
      seq_wb_start = control[4];
      seq_wb_set = control[5];
      kv_load_valid = control[6];
      kv_load_set = control[7];
      kv_load_field = control[9:8];
      kv_load_beat = control[11:10];
      qdo_load_valid = control[12];
      idle = control[13];
      qdo_rdata = qdo;
      dq_rdata = dq;
      kv_rdata = kv;
      beat_valid[t % 4] = qdo_load_valid;
      beat_index[t % 4] = kv_load_beat;
      beat_data[t % 4] = kv;
      if (qdo_load_valid) begin
        beats_seen++;
        if (kv_load_valid) begin
          fail("stimulus has kv_load_valid and qdo_load_valid together");
        end
        if (!idle) begin
          fail("stimulus has a Q/dO beat in a run");
        end
      end
      if (seq_pair_valid) begin
        issue_cycle[issued] = t;
        if (t != pair_issue[issued]) begin
          fail($sformatf("pair %0d issued at %0d, vectors say %0d", issued, t, pair_issue[issued]));
        end
        issued++;
      end
      if (bc_next < parts_seen && bc_cycle[bc_next] == t) begin
        bc_valid = 1'b1;
        bc_p = pair_p[bc_next];
        bc_ds = pair_ds[bc_next];
        bc_next++;
      end else begin
        bc_valid = 1'b0;
        bc_p = 16'($urandom);
        bc_ds = 16'($urandom);
      end
      @(posedge clk);
      #1;
    end
    $fclose(handle);

    if (parts_seen != pair_count) begin
      fail($sformatf("%0d partials for %0d pairs", parts_seen, pair_count));
    end
    if (bc_next != pair_count) begin
      fail($sformatf("%0d broadcasts for %0d pairs", bc_next, pair_count));
    end
    if (dq_seen != pair_count) begin
      fail($sformatf("%0d dQ rows for %0d pairs", dq_seen, pair_count));
    end
    if (acc_seen != 16 * wb_count) begin
      fail($sformatf("%0d write-back words for %0d write-backs", acc_seen, wb_count));
    end
    if (rows_seen != row_count || beats_seen != 4 * row_count) begin
      fail($sformatf("%0d Q/dO rows checked and %0d beats sent for %0d rows", rows_seen, beats_seen, row_count));
    end
    $display("tile_tb: LANES=%0d, %0d pairs, %0d dQ rows, %0d write-back words, %0d Q/dO rows, %0d errors", LANES,
             parts_seen, dq_seen, acc_seen, rows_seen, errors);
    if (errors != 0) begin
      $fatal(1, "tile_tb FAILED");
    end
    $display("tile_tb PASSED");
    $finish;
  end

endmodule
