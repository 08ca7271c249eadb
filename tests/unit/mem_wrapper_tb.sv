// Unit bench of the three memory wrappers: function, test bypass, BIST compare and clock gate.
module mem_wrapper_tb;

  localparam real HALF_PERIOD = 0.588;

  logic         clk = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic         ce = 1'b0;
  logic         we = 1'b0;
  logic [7:0]   addr = 8'h00;
  logic [255:0] wdata = '0;
  logic         bist_en = 1'b0;
  logic         bist_ce = 1'b0;
  logic         bist_we = 1'b0;
  logic [7:0]   bist_addr = 8'h00;
  logic         bist_wbit = 1'b0;
  logic         bist_check = 1'b0;
  logic         bist_ebit = 1'b0;

  logic [255:0] qdo_rdata;
  logic [255:0] block_rdata;
  logic [63:0]  ld_rdata;
  logic [2:0]   mismatch;

  int errors = 0;
  int cycle = 0;

  always #(HALF_PERIOD) clk = !clk;

  always @(posedge clk) cycle <= cycle + 1;

  // UNITS UNDER TEST
  abe_sram_64x256 u_qdo (
    .clk (clk), .test_mode (test_mode), .scan_en (scan_en),
    .ce (ce), .we (we), .addr (addr[5:0]), .wdata (wdata), .rdata (qdo_rdata),
    .bist_en (bist_en), .bist_ce (bist_ce), .bist_we (bist_we), .bist_addr (bist_addr),
    .bist_wbit (bist_wbit), .bist_check (bist_check), .bist_ebit (bist_ebit),
    .bist_mismatch (mismatch[0])
  );

  abe_sram_256x256 u_block (
    .clk (clk), .test_mode (test_mode), .scan_en (scan_en),
    .ce (ce), .we (we), .addr (addr), .wdata (wdata), .rdata (block_rdata),
    .bist_en (bist_en), .bist_ce (bist_ce), .bist_we (bist_we), .bist_addr (bist_addr),
    .bist_wbit (bist_wbit), .bist_check (bist_check), .bist_ebit (bist_ebit),
    .bist_mismatch (mismatch[1])
  );

  abe_sram_128x64 u_ld (
    .clk (clk), .test_mode (test_mode), .scan_en (scan_en),
    .ce (ce), .we (we), .addr (addr[6:0]), .wdata (wdata[63:0]), .rdata (ld_rdata),
    .bist_en (bist_en), .bist_ce (bist_ce), .bist_we (bist_we), .bist_addr (bist_addr),
    .bist_wbit (bist_wbit), .bist_check (bist_check), .bist_ebit (bist_ebit),
    .bist_mismatch (mismatch[2])
  );

  // REFERENCE CONTENTS
  logic [255:0] qdo_ref [0:63];
  logic [255:0] block_ref [0:255];
  logic [63:0]  ld_ref [0:127];

  // GATED CLOCK MONITOR
  // Every gated rising edge must coincide with a core clock edge, so a pulse cut short by a late enable shows here.
  realtime clk_rise_time = 0.0;
  realtime gated_rise_time [0:2];
  int      gated_edges [0:2];
  int      checked_edges [0:2];
  logic [2:0] gated_clk;

  assign gated_clk[0] = u_qdo.u_clock_gate.gated_clk;
  assign gated_clk[1] = u_block.u_clock_gate.gated_clk;
  assign gated_clk[2] = u_ld.u_clock_gate.gated_clk;

  always @(posedge clk) clk_rise_time = $realtime;

  for (genvar m = 0; m < 3; m++) begin : g_monitor
    initial begin
      gated_edges[m] = 0;
      checked_edges[m] = 0;
    end
    always @(posedge gated_clk[m]) begin
      gated_edges[m] = gated_edges[m] + 1;
      gated_rise_time[m] = $realtime;
    end
    always @(negedge clk) begin
      if (gated_edges[m] != checked_edges[m]) begin
        if (gated_edges[m] != checked_edges[m] + 1 || gated_rise_time[m] != clk_rise_time) begin
          $error("memory %0d: gated clock edge at %t away from the core clock edge", m, gated_rise_time[m]);
          errors++;
        end
        checked_edges[m] = gated_edges[m];
      end
      if (gated_clk[m] !== 1'b0) begin
        $error("memory %0d: gated clock high in the low phase at %t", m, $realtime);
        errors++;
      end
    end
  end

  // HELPERS
  task automatic idle_inputs();
    ce = 1'b0;
    we = 1'b0;
    bist_ce = 1'b0;
    bist_we = 1'b0;
    bist_check = 1'b0;
  endtask

  task automatic next_cycle();
    @(negedge clk);
  endtask

  task automatic expect_equal(string what, logic [255:0] seen, logic [255:0] expected);
    if (seen !== expected) begin
      $error("%s: saw %h, expected %h", what, seen, expected);
      errors++;
    end
  endtask

  task automatic write_all(int index, logic [255:0] value);
    ce = 1'b1;
    we = 1'b1;
    addr = index[7:0];
    wdata = value;
    block_ref[index] = value;
    qdo_ref[index % 64] = value;
    ld_ref[index % 128] = value[63:0];
    next_cycle();
  endtask

  task automatic read_check(int index);
    ce = 1'b1;
    we = 1'b0;
    addr = index[7:0];
    wdata = {8{$urandom()}};
    next_cycle();
    idle_inputs();
    #0.1;
    expect_equal($sformatf("block read %0d", index), block_rdata, block_ref[index]);
    expect_equal($sformatf("qdo read %0d", index % 64), qdo_rdata, qdo_ref[index % 64]);
    expect_equal($sformatf("ld read %0d", index % 128), {192'b0, ld_rdata}, {192'b0, ld_ref[index % 128]});
  endtask

  task automatic bist_op(int index, bit write, bit data_bit, bit check);
    bist_ce = 1'b1;
    bist_we = write;
    bist_addr = index[7:0];
    bist_wbit = data_bit;
    bist_ebit = data_bit;
    bist_check = check;
    next_cycle();
    bist_ce = 1'b0;
    bist_we = 1'b0;
    bist_check = 1'b0;
  endtask

  // Mismatch is registered: an access presented in cycle c is compared in c+1 and flagged in c+2.
  task automatic bist_read_expect(int index, bit expected_bit, logic [2:0] expected_mismatch);
    bist_op(index, 1'b0, expected_bit, 1'b1);
    if (mismatch !== 3'b000) begin
      $error("bist read %0d: mismatch %b one cycle early", index, mismatch);
      errors++;
    end
    next_cycle();
    if (mismatch !== expected_mismatch) begin
      $error("bist read %0d of %0d: mismatch %b, expected %b", index, expected_bit, mismatch, expected_mismatch);
      errors++;
    end
    next_cycle();
    if (mismatch !== 3'b000) begin
      $error("bist read %0d: mismatch %b held past one cycle", index, mismatch);
      errors++;
    end
  endtask

  // STIMULUS
  int start_edges [0:2];

  initial begin
    logic [255:0] value;
    logic [255:0] held_block;

    next_cycle();
    next_cycle();

    // FUNCTION
    for (int i = 0; i < 256; i++) begin
      write_all(i, {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()});
    end
    idle_inputs();
    next_cycle();
    for (int i = 0; i < 256; i++) begin
      read_check(i);
    end
    for (int n = 0; n < 600; n++) begin
      int index;
      index = $urandom_range(0, 255);
      if ($urandom_range(0, 2) == 0) begin
        write_all(index, {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()});
      end else begin
        read_check(index);
      end
    end
    idle_inputs();

    // READ DATA HOLDS WITHOUT ACCESS
    read_check(17);
    held_block = block_rdata;
    for (int n = 0; n < 5; n++) begin
      addr = 8'd200;
      wdata = '1;
      next_cycle();
      expect_equal("block hold", block_rdata, held_block);
    end

    // TEST BYPASS
    test_mode = 1'b1;
    for (int n = 0; n < 8; n++) begin
      value = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
      wdata = value;
      #0.1;
      expect_equal("qdo bypass", qdo_rdata, value);
      expect_equal("block bypass", block_rdata, value);
      expect_equal("ld bypass", {192'b0, ld_rdata}, {192'b0, value[63:0]});
      next_cycle();
    end
    test_mode = 1'b0;
    #0.1;
    expect_equal("block after bypass", block_rdata, held_block);

    // CLOCK GATE
    for (int m = 0; m < 3; m++) start_edges[m] = gated_edges[m];
    repeat (20) next_cycle();
    for (int m = 0; m < 3; m++) begin
      if (gated_edges[m] != start_edges[m]) begin
        $error("memory %0d: %0d gated edges without access", m, gated_edges[m] - start_edges[m]);
        errors++;
      end
    end

    scan_en = 1'b1;
    for (int m = 0; m < 3; m++) start_edges[m] = gated_edges[m];
    repeat (20) next_cycle();
    scan_en = 1'b0;
    for (int m = 0; m < 3; m++) begin
      if (gated_edges[m] != start_edges[m] + 20) begin
        $error("memory %0d: %0d gated edges in 20 shift cycles", m, gated_edges[m] - start_edges[m]);
        errors++;
      end
    end

    // An enable that changes in the high phase takes effect only at the next rising edge.
    for (int m = 0; m < 3; m++) start_edges[m] = gated_edges[m];
    @(posedge clk);
    #0.2;
    ce = 1'b1;
    #0.2;
    ce = 1'b0;
    @(posedge clk);
    #0.2;
    ce = 1'b1;
    @(posedge clk);
    #0.2;
    ce = 1'b0;
    next_cycle();
    for (int m = 0; m < 3; m++) begin
      if (gated_edges[m] != start_edges[m] + 1) begin
        $error("memory %0d: %0d gated edges for one enabled cycle", m, gated_edges[m] - start_edges[m]);
        errors++;
      end
    end
    idle_inputs();
    next_cycle();

    // BIST COMPARE AND ADDRESS MASK
    bist_en = 1'b1;
    for (int m = 0; m < 3; m++) start_edges[m] = gated_edges[m];
    ce = 1'b1;
    we = 1'b1;
    addr = 8'd3;
    wdata = '0;
    repeat (4) next_cycle();
    idle_inputs();
    for (int m = 0; m < 3; m++) begin
      if (gated_edges[m] != start_edges[m]) begin
        $error("memory %0d: functional access reached the macro under BIST", m);
        errors++;
      end
    end

    for (int i = 0; i < 256; i++) begin
      bist_op(i, 1'b1, 1'b0, 1'b0);
    end
    for (int m = 0; m < 3; m++) start_edges[m] = gated_edges[m];
    bist_op(70, 1'b1, 1'b1, 1'b0);
    bist_op(200, 1'b1, 1'b1, 1'b0);
    if (gated_edges[0] != start_edges[0] || gated_edges[1] != start_edges[1] + 2 || gated_edges[2] != start_edges[2] + 1) begin
      $error("BIST accesses beyond the depth reached a macro: %0d %0d %0d",
             gated_edges[0] - start_edges[0], gated_edges[1] - start_edges[1], gated_edges[2] - start_edges[2]);
      errors++;
    end

    bist_read_expect(6, 1'b0, 3'b000);
    bist_read_expect(6, 1'b1, 3'b111);
    bist_read_expect(70, 1'b1, 3'b000);
    bist_read_expect(70, 1'b0, 3'b110);
    bist_read_expect(200, 1'b1, 3'b000);
    bist_read_expect(200, 1'b0, 3'b010);
    bist_read_expect(72, 1'b0, 3'b000);
    bist_read_expect(72, 1'b1, 3'b110);

    // A read without check, and a write with check, never flag
    bist_op(6, 1'b0, 1'b1, 1'b0);
    bist_op(6, 1'b1, 1'b1, 1'b1);
    for (int n = 0; n < 2; n++) begin
      if (mismatch !== 3'b000) begin
        $error("unchecked access flagged a mismatch %b", mismatch);
        errors++;
      end
      next_cycle();
    end
    bist_op(6, 1'b1, 1'b0, 1'b0);

    // Back-to-back checked reads flag each failing read in its own cycle
    bist_op(5, 1'b0, 1'b1, 1'b1);
    bist_op(5, 1'b0, 1'b0, 1'b1);
    if (mismatch !== 3'b111) begin
      $error("first of two reads: mismatch %b", mismatch);
      errors++;
    end
    bist_op(5, 1'b0, 1'b1, 1'b1);
    if (mismatch !== 3'b000) begin
      $error("second of two reads: mismatch %b", mismatch);
      errors++;
    end
    next_cycle();
    if (mismatch !== 3'b111) begin
      $error("third of three reads: mismatch %b", mismatch);
      errors++;
    end
    next_cycle();
    bist_en = 1'b0;

    // FUNCTION AFTER BIST
    write_all(9, {8{32'hA5C3_0F96}});
    idle_inputs();
    read_check(9);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #100000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
