// Testbench of the dual-clock FIFO: random stalls, clock ratios, a reset of each side in mid-traffic.
module link_fifo_tb;

  localparam int WIDTH = 40;

  int write_half = 500;
  int read_half = 588;
  int push_stall = 30;
  int pop_stall = 30;
  int errors = 0;
  int popped = 0;
  bit bad_push = 0;
  bit bad_pop = 0;

  logic wclk = 1'b0;
  logic rclk = 1'b0;
  logic wrst_port_n = 1'b0;
  logic rrst_port_n = 1'b0;
  logic wrst_n;
  logic rrst_n;

  logic             push;
  logic [WIDTH-1:0] wdata;
  logic             wready;
  logic             wopen;
  logic             wremote_reset;
  logic             wflush_done;
  logic             wremote_info;
  logic             pop;
  logic             rvalid;
  logic             rsecond;
  logic [WIDTH-1:0] rdata;
  logic             ropen;
  logic             rremote_reset;
  logic             rflush_done;
  logic             rremote_info;
  logic             rinfo = 1'b0;

  logic [WIDTH-1:0] expected[$];
  logic [WIDTH-1:0] next_word = '0;
  logic             wopen_q = 1'b0;
  bit               info_seen = 0;
  logic             push_go = 1'b0;
  logic             pop_go = 1'b0;

  always #(write_half) wclk = ~wclk;
  always #(read_half) rclk = ~rclk;

  abe_reset_sync u_wreset (
    .clk        (wclk),
    .rst_async_n(wrst_port_n),
    .test_mode  (1'b0),
    .rst_n      (wrst_n)
  );

  abe_reset_sync u_rreset (
    .clk        (rclk),
    .rst_async_n(rrst_port_n),
    .test_mode  (1'b0),
    .rst_n      (rrst_n)
  );

  abe_async_fifo #(
    .WIDTH     (WIDTH),
    .DEPTH_LOG2(3)
  ) dut (
    .wclk         (wclk),
    .wrst_n       (wrst_n),
    .scan_en      (1'b0),
    .push         (push),
    .wdata        (wdata),
    .wready       (wready),
    .wopen        (wopen),
    .winfo        (1'b0),
    .wremote_reset(wremote_reset),
    .wflush_done  (wflush_done),
    .wremote_info (wremote_info),
    .rclk         (rclk),
    .rrst_n       (rrst_n),
    .pop          (pop),
    .rvalid       (rvalid),
    .rsecond      (rsecond),
    .rdata        (rdata),
    .ropen        (ropen),
    .rinfo        (rinfo),
    .rremote_reset(rremote_reset),
    .rflush_done  (rflush_done),
    .rremote_info (rremote_info)
  );

  // WRITER
  // Entries pushed before a flush are gone once the write side reopens.
  always @(posedge wclk) begin
    wopen_q <= wopen;
    if (wopen && !wopen_q) begin
      expected.delete();
    end
    if (push) begin
      expected.push_back(wdata);
      next_word <= next_word + 1'b1;
    end
    if (wflush_done && wremote_info) begin
      info_seen = 1;
    end
  end

  always_comb begin
    wdata = next_word;
    push = (wready || bad_push) && wrst_n && push_go;
  end

  // READER
  always_comb begin
    pop = (rvalid || bad_pop) && rrst_n && pop_go;
  end

  always @(posedge wclk) begin
    push_go <= $urandom_range(99) >= push_stall;
  end

  always @(posedge rclk) begin
    pop_go <= $urandom_range(99) >= pop_stall;
  end

  always @(posedge rclk) begin
    if (rsecond && expected.size() < 2) begin
      fail("second entry shown with fewer than two in the FIFO");
    end
    if (pop) begin
      if (expected.size() == 0) begin
        fail($sformatf("pop of %h with nothing expected", rdata));
      end else begin
        if (rdata !== expected[0]) begin
          fail($sformatf("popped %h, expected %h", rdata, expected[0]));
        end
        void'(expected.pop_front());
      end
      popped++;
    end
  end

  task automatic fail(string message);
    $display("ERROR %0t: %s", $time, message);
    errors++;
  endtask

  task automatic wait_write(int cycles);
    repeat (cycles) @(posedge wclk);
  endtask

  task automatic wait_read(int cycles);
    repeat (cycles) @(posedge rclk);
  endtask

  task automatic check_open(string what);
    fork
      begin
        wait (wopen && ropen);
      end
      begin
        wait_write(400);
      end
    join_any
    disable fork;
    if (!(wopen && ropen)) begin
      fail($sformatf("%s: FIFO not reopened", what));
    end
  endtask

  initial begin
    int start;
    void'($value$plusargs("write_half=%d", write_half));
    void'($value$plusargs("read_half=%d", read_half));
    void'($value$plusargs("push_stall=%d", push_stall));
    void'($value$plusargs("pop_stall=%d", pop_stall));
    bad_push = $test$plusargs("bad_push");
    bad_pop = $test$plusargs("bad_pop");

    // power-on
    wait_write(5);
    wrst_port_n = 1'b1;
    rrst_port_n = 1'b1;
    check_open("power-on");
    wait_write(2000);
    if (popped < 200) begin
      fail($sformatf("only %0d entries moved", popped));
    end

    // write side reset in mid-traffic
    start = popped;
    wrst_port_n = 1'b0;
    wait_write(3);
    if (wready) begin
      fail("write reset: write side still accepts");
    end
    wait_read(6);
    if (ropen) begin
      fail("write reset: read side still open");
    end
    wait_write(7);
    wrst_port_n = 1'b1;
    check_open("write reset");
    wait_write(1000);

    // read side reset in mid-traffic, with a full FIFO
    pop_stall = 100;
    wait_read(50);
    rrst_port_n = 1'b0;
    wait_read(3);
    if (rvalid) begin
      fail("read reset: read side still offers");
    end
    wait_write(6);
    if (wready) begin
      fail("read reset: write side still accepts");
    end
    wait_read(11);
    rrst_port_n = 1'b1;
    void'($value$plusargs("pop_stall=%d", pop_stall));
    if (pop_stall == 100) pop_stall = 30;
    check_open("read reset");
    wait_read(1000);

    // both sides at once, short pulses
    wrst_port_n = 1'b0;
    rrst_port_n = 1'b0;
    wait_read(2);
    wrst_port_n = 1'b1;
    rrst_port_n = 1'b1;
    check_open("both resets");
    wait_write(1000);

    // The read side's info bit reaches the write side as the flush ends.
    rinfo = 1'b1;
    rrst_port_n = 1'b0;
    wait_read(4);
    rrst_port_n = 1'b1;
    check_open("info");
    rinfo = 1'b0;
    wait_write(10);
    if (info_seen) begin
      fail("read side's own reset reported its info bit");
    end
    wrst_port_n = 1'b0;
    rinfo = 1'b1;
    wait_write(4);
    wrst_port_n = 1'b1;
    check_open("info");
    wait_write(10);
    rinfo = 1'b0;
    if (!info_seen) begin
      fail("info bit not reported after the write side's reset");
    end
    wait_write(500);

    // pointer cleared with the read side open: the check must fire
    if ($test$plusargs("bad_clear")) begin
      @(negedge wclk);
      while (dut.wbin == '0) @(negedge wclk);
      force dut.wclear = 1'b1;
      wait_write(4);
      release dut.wclear;
    end

    if ($test$plusargs("bad_read_clear")) begin
      @(negedge rclk);
      while (dut.rbin == '0) @(negedge rclk);
      force dut.rclear = 1'b1;
      wait_read(4);
      release dut.rclear;
    end

    if (popped - start < 600) begin
      fail($sformatf("only %0d entries moved after the resets", popped - start));
    end
    if (errors == 0) begin
      $display("PASS link_fifo_tb popped=%0d", popped);
    end else begin
      $display("FAIL link_fifo_tb errors=%0d", errors);
      $fatal(1);
    end
    $finish;
  end

  initial begin
    #50000000;
    $error("time-out");
    $fatal(1);
  end

endmodule
