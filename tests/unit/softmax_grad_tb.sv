// Unit bench of abe_softmax_grad: random partials against the reference, latency and L/D queue.
module softmax_grad_tb;

  import abe_pkg::*;

  localparam int HALF_PERIOD = 5;
  localparam int LD_DELAY = 3;      // ld_valid after the issue, as the sequencer sends it

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic [7:0]       part_valid = '0;
  logic [7:0][31:0] part_s = '0;
  logic [7:0][31:0] part_dp = '0;
  logic             ld_valid = 1'b0;
  logic [31:0]      ld_l = '0;
  logic [31:0]      ld_d = '0;
  logic [31:0]      cfg_scale_log2e = 32'h3E38AA3B;
  logic [31:0]      cfg_scale = 32'h3E000000;
  logic             bc_valid;
  logic [15:0]      bc_p;
  logic [15:0]      bc_ds;

  int errors = 0;
  int cycle = 0;
  int part_latency = 12;
  int gap_percent = 20;
  int pair_spacing = PAIR_CYCLES;   // below PAIR_CYCLES only to see the slot checks fire

  always #(HALF_PERIOD) clk = !clk;

  always @(posedge clk) cycle <= cycle + 1;

  abe_softmax_grad u_dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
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

  // VECTORS
  typedef struct {
    logic [7:0][31:0] s;
    logic [7:0][31:0] dp;
    logic [31:0] l;
    logic [31:0] d;
    logic [31:0] scale_log2e;
    logic [31:0] scale;
    logic [15:0] p;
    logic [15:0] ds;
  } pair_t;

  pair_t pairs[$];

  // ISSUE SCHEDULE
  // Each pair is issued at the start of a frame. Its L and D follow LD_DELAY
  // cycles later and its partials part_latency cycles later, as from the tiles.
  int issue_cycle[$];
  int next_ld = 0;
  int next_part = 0;
  int next_check = 0;
  int expect_cycle[$];
  int pair_count = 0;

  always @(negedge clk) begin
    ld_valid <= 1'b0;
    part_valid <= '0;
    if (rst_n) begin
      if (next_ld < issue_cycle.size() && issue_cycle[next_ld] + LD_DELAY == cycle) begin
        ld_valid <= 1'b1;
        ld_l <= pairs[next_ld].l;
        ld_d <= pairs[next_ld].d;
        next_ld++;
      end
      if (next_part < issue_cycle.size() && issue_cycle[next_part] + part_latency == cycle) begin
        part_valid <= 8'hFF;
        part_s <= pairs[next_part].s;
        part_dp <= pairs[next_part].dp;
        cfg_scale_log2e <= pairs[next_part].scale_log2e;
        cfg_scale <= pairs[next_part].scale;
        expect_cycle.push_back(cycle + SOFTMAX_LATENCY);
        next_part++;
      end else begin
        part_s <= {8{$urandom}};
        part_dp <= {8{$urandom}};
      end
    end
  end

  // CHECK
  always @(posedge clk) begin
    #1;
    if (rst_n && bc_valid) begin
      if (next_check >= pairs.size() || expect_cycle.size() == 0) begin
        $display("ERROR cycle %0d: broadcast without a pair", cycle);
        errors++;
      end else begin
        int due;
        due = expect_cycle.pop_front();
        if (due != cycle) begin
          $display("ERROR pair %0d: broadcast in cycle %0d, expected %0d", next_check, cycle, due);
          errors++;
        end
        if (bc_p !== pairs[next_check].p || bc_ds !== pairs[next_check].ds) begin
          if (errors < 30) begin
            $display("ERROR pair %0d: P %04x dS %04x, expected %04x %04x", next_check, bc_p, bc_ds,
                     pairs[next_check].p, pairs[next_check].ds);
          end
          errors++;
        end
        next_check++;
      end
    end
    if (rst_n && expect_cycle.size() > 0 && expect_cycle[0] < cycle) begin
      $display("ERROR pair %0d: no broadcast by cycle %0d", next_check, expect_cycle[0]);
      errors++;
      void'(expect_cycle.pop_front());
      next_check++;
    end
  end

  initial begin
    string folder;
    string path;
    int handle;
    int frame;
    pair_t pair;

    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "build/compute";
    end
    void'($value$plusargs("part_latency=%d", part_latency));
    void'($value$plusargs("gap_percent=%d", gap_percent));
    void'($value$plusargs("pair_spacing=%d", pair_spacing));

    path = {folder, "/softmax_pairs.hex"};
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    while ($fscanf(handle, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h",
                   pair.s[0], pair.s[1], pair.s[2], pair.s[3], pair.s[4], pair.s[5], pair.s[6], pair.s[7],
                   pair.dp[0], pair.dp[1], pair.dp[2], pair.dp[3], pair.dp[4], pair.dp[5], pair.dp[6], pair.dp[7],
                   pair.l, pair.d, pair.scale_log2e, pair.scale, pair.p, pair.ds) == 22) begin
      pairs.push_back(pair);
    end
    $fclose(handle);
    if (pairs.size() == 0) begin
      $fatal(1, "no pairs in %s", path);
    end

    // One pair a frame, with random bubbles. The scale registers change only
    // while no pair is in flight, as in idle.
    frame = 20;
    foreach (pairs[n]) begin
      if (n > 0 && (pairs[n].scale != pairs[n - 1].scale || pairs[n].scale_log2e != pairs[n - 1].scale_log2e)) begin
        frame += 3;
      end
      while ($urandom_range(99) < gap_percent) begin
        frame++;
      end
      issue_cycle.push_back(frame * pair_spacing);
      frame++;
    end

    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    // A second product in the slot of S x SCALE_LOG2E, to see the multiplier check fire.
    if ($test$plusargs("bad_slot")) begin
      wait (u_dut.slot_s);
      force u_dut.slot_u = 1'b1;
      @(posedge clk);
      @(negedge clk);
      release u_dut.slot_u;
    end

    while (next_check < pairs.size() && cycle < issue_cycle[issue_cycle.size() - 1] + 200) begin
      @(posedge clk);
    end
    repeat (SOFTMAX_LATENCY + 2) @(posedge clk);

    if (next_check != pairs.size()) begin
      $display("ERROR %0d of %0d pairs broadcast", next_check, pairs.size());
      errors++;
    end
    $display("pairs %0d, SOFTMAX_LATENCY %0d, part latency %0d", next_check, SOFTMAX_LATENCY, part_latency);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
