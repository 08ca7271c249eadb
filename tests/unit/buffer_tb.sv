// Testbench of the block buffer: loads, read-out and the in-place exchange under compute traffic.
module buffer_tb;
  import abe_pkg::*;

  int half = 588;
  int cmp_rate = 40;
  int errors = 0;
  int checks = 0;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #(half) clk = ~clk;

  logic            cmp_valid = 1'b0;
  logic            cmp_we = 1'b0;
  logic [1:0]      cmp_mem = '0;
  logic [7:0]      cmp_addr = '0;
  logic [1:0]      cmp_beat = '0;
  logic [255:0]    cmp_wdata = '0;
  logic            row_beat_valid = 1'b0;
  logic [63:0]     row_beat_data = '0;
  logic [63:0]     kv_rdata;
  logic [1:0][8:0] buf_words;
  logic            send_start = 1'b0;
  logic            send_buf = 1'b0;
  logic            xchg_busy;
  logic            xchg_abort = 1'b0;
  logic            blk_wr_valid = 1'b0;
  logic            blk_wr_ready;
  logic            blk_wr_run = 1'b0;
  logic            blk_wr_buf = 1'b0;
  logic [8:0]      blk_wr_word = '0;
  logic [255:0]    blk_wr_data = '0;
  logic            snd_valid;
  logic            snd_ready = 1'b0;
  logic            snd_first;
  logic [255:0]    snd_data;
  logic            rdb_valid = 1'b0;
  logic            rdb_ready;
  logic            rdb_buf = 1'b0;
  logic [8:0]      rdb_word = '0;
  logic            rdb_rvalid;
  logic [255:0]    rdb_rdata;
  logic [2:0]      bist_mismatch;

  abe_block_buffer dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .cmp_valid    (cmp_valid),
    .cmp_we       (cmp_we),
    .cmp_mem      (cmp_mem),
    .cmp_addr     (cmp_addr),
    .cmp_beat     (cmp_beat),
    .cmp_wdata    (cmp_wdata),
    .row_beat_valid(row_beat_valid),
    .row_beat_data(row_beat_data),
    .kv_rdata     (kv_rdata),
    .buf_words    (buf_words),
    .send_start   (send_start),
    .send_buf     (send_buf),
    .xchg_busy    (xchg_busy),
    .xchg_abort   (xchg_abort),
    .blk_wr_valid (blk_wr_valid),
    .blk_wr_ready (blk_wr_ready),
    .blk_wr_run   (blk_wr_run),
    .blk_wr_buf   (blk_wr_buf),
    .blk_wr_word  (blk_wr_word),
    .blk_wr_data  (blk_wr_data),
    .snd_valid    (snd_valid),
    .snd_ready    (snd_ready),
    .snd_first    (snd_first),
    .snd_data     (snd_data),
    .rdb_valid    (rdb_valid),
    .rdb_ready    (rdb_ready),
    .rdb_buf      (rdb_buf),
    .rdb_word     (rdb_word),
    .rdb_rvalid   (rdb_rvalid),
    .rdb_rdata    (rdb_rdata),
    .bist_en      (1'b0),
    .bist_ce      (1'b0),
    .bist_we      (1'b0),
    .bist_addr    (8'd0),
    .bist_wbit    (1'b0),
    .bist_check   (1'b0),
    .bist_ebit    (1'b0),
    .bist_mismatch(bist_mismatch)
  );

  task automatic fail(string message);
    $display("ERROR %0t: %s", $time, message);
    errors++;
  endtask

  function automatic logic [255:0] random_word();
    logic [255:0] word;
    for (int k = 0; k < 8; k++) begin
      word[32*k +: 32] = $urandom;
    end
    return word;
  endfunction

  // MODEL
  logic [255:0] model[2][BLOCK_WORDS];
  logic [255:0] incoming[BLOCK_WORDS];
  logic [255:0] outgoing[BLOCK_WORDS];
  int           compute_buffer = 1;  // compute stays off the exchange buffer
  bit           compute_on = 0;
  bit           compute_reads_only = 0;
  bit           rows_on = 0;

  // COMPUTE TRAFFIC AND ROW BEATS
  // kv_rdata is checked in the second cycle after a read and in the cycle
  // after a row beat. Writes go to the model at once. Row beats come only
  // while compute is off, as row loads do in idle.
  int           cycle = 0;
  bit           expect_valid [4] = '{default: 1'b0};
  logic [63:0]  expect_value [4];
  string        expect_what [4];
  bit           read_before = 0;

  // Prefetch of a buffer being refilled: word b is read once buf_words exceeds b,
  // four times in a row for its four beats.
  int           fetch_word = -1;
  int           fetch_beat = 0;
  int           fetch_buffer = 0;

  task automatic expect_beat(int delay, logic [63:0] value, string what);
    expect_valid[(cycle + delay) % 4] = 1'b1;
    expect_value[(cycle + delay) % 4] = value;
    expect_what[(cycle + delay) % 4] = what;
  endtask

  always @(posedge clk) begin
    bit read_now;
    cmp_valid <= 1'b0;
    cmp_we <= 1'b0;
    row_beat_valid <= 1'b0;
    cmp_beat <= 2'($urandom);
    if (expect_valid[cycle % 4]) begin
      checks++;
      if (kv_rdata !== expect_value[cycle % 4]) begin
        fail($sformatf("kv_rdata %h, expected %h (%s)", kv_rdata, expect_value[cycle % 4], expect_what[cycle % 4]));
      end
    end
    expect_valid[cycle % 4] = 1'b0;
    cycle++;
    read_now = 0;

    if (fetch_word >= 0 && fetch_word < BLOCK_WORDS && 32'(buf_words[fetch_buffer]) > fetch_word
        && $urandom_range(99) < 50) begin
      cmp_valid <= 1'b1;
      cmp_mem <= 2'((fetch_word / 8) % 3);
      cmp_addr <= {1'(fetch_buffer), 4'(fetch_word / 24), 3'(fetch_word % 8)};
      cmp_beat <= 2'(fetch_beat);
      read_now = 1;
      expect_beat(2, incoming[fetch_word][64 * fetch_beat +: 64],
                  $sformatf("fetch of word %0d beat %0d", fetch_word, fetch_beat));
      fetch_beat = (fetch_beat + 1) % 4;
      if (fetch_beat == 0) begin
        fetch_word++;
      end
    end else if (rows_on && !compute_on && !read_before && $urandom_range(99) < 60) begin
      logic [63:0] beat;
      beat = {$urandom, $urandom};
      row_beat_valid <= 1'b1;
      row_beat_data <= beat;
      expect_beat(1, beat, "row beat");
    end else if (compute_on && $urandom_range(99) < cmp_rate) begin
      int mem;
      int key;
      int row;
      int word;
      mem = $urandom_range(2);
      key = $urandom_range(15);
      row = $urandom_range(7);
      word = 24 * key + 8 * mem + row;
      cmp_valid <= 1'b1;
      cmp_mem <= 2'(mem);
      cmp_addr <= {1'(compute_buffer), 4'(key), 3'(row)};
      if (!compute_reads_only && $urandom_range(3) == 0) begin
        model[compute_buffer][word] = random_word();
        cmp_we <= 1'b1;
        cmp_wdata <= model[compute_buffer][word];
      end else begin
        int beat;
        beat = $urandom_range(3);
        cmp_beat <= 2'(beat);
        read_now = 1;
        expect_beat(2, model[compute_buffer][word][64 * beat +: 64],
                    $sformatf("read of buffer %0d word %0d beat %0d", compute_buffer, word, beat));
      end
    end
    read_before = read_now;
  end

  // WRITE STREAM
  int  write_stall = 0;
  bit  write_pause = 0;
  int  write_next = 0;
  int  write_count = 0;
  bit  write_run = 0;
  int  write_buffer = 0;

  always @(posedge clk) begin
    bit fire;
    fire = blk_wr_valid && blk_wr_ready;
    if (fire) begin
      write_next++;
    end
    if (!blk_wr_valid || fire) begin
      if (write_next < write_count && !write_pause && $urandom_range(99) >= write_stall) begin
        blk_wr_valid <= 1'b1;
        blk_wr_run <= write_run;
        blk_wr_buf <= 1'(write_buffer);
        blk_wr_word <= 9'(write_next);
        blk_wr_data <= write_run ? incoming[write_next] : model[write_buffer][write_next];
      end else begin
        blk_wr_valid <= 1'b0;
      end
    end
  end

  // SEND STREAM
  int send_stall = 0;
  int sent = 0;
  int last_words = 0;

  always @(posedge clk) begin
    snd_ready <= $urandom_range(99) >= send_stall;
    if (snd_valid && snd_ready) begin
      checks++;
      if (snd_first !== (sent == 0)) begin
        fail($sformatf("snd_first at word %0d", sent));
      end
      if (sent >= BLOCK_WORDS) begin
        fail("send stream longer than a block");
      end else if (snd_data !== outgoing[sent]) begin
        fail($sformatf("send word %0d is %h, expected %h", sent, snd_data, outgoing[sent]));
      end
      sent++;
    end
    if (xchg_busy && 32'(buf_words[send_buf]) < last_words) begin
      fail("received count went down");
    end
    last_words = xchg_busy ? 32'(buf_words[send_buf]) : 0;
  end

  // READ-OUT
  task automatic read_out(int buffer, string what);
    int issued;
    int got;
    issued = 0;
    got = 0;
    while (got < BLOCK_WORDS) begin
      @(posedge clk);
      if (rdb_rvalid) begin
        checks++;
        if (rdb_rdata !== model[buffer][got]) begin
          fail($sformatf("%s word %0d is %h, expected %h", what, got, rdb_rdata, model[buffer][got]));
        end
        got++;
      end
      if (rdb_valid && rdb_ready) begin
        issued++;
      end
      rdb_valid <= issued < BLOCK_WORDS && $urandom_range(99) < 70;
      rdb_buf <= 1'(buffer);
      rdb_word <= 9'(issued);
    end
    rdb_valid <= 1'b0;
  endtask

  task automatic load(int buffer);
    for (int w = 0; w < BLOCK_WORDS; w++) begin
      model[buffer][w] = random_word();
    end
    write_run = 0;
    write_buffer = buffer;
    write_next = 0;
    write_count = BLOCK_WORDS;
    wait (write_next == BLOCK_WORDS);
    repeat (4) @(posedge clk);
  endtask

  task automatic exchange(int buffer, int wstall, int sstall, bit pause, string what);
    int waited;
    $display("exchange of buffer %0d, %s", buffer, what);
    for (int w = 0; w < BLOCK_WORDS; w++) begin
      incoming[w] = random_word();
      outgoing[w] = model[buffer][w];
    end
    compute_buffer = 1 - buffer;
    sent = 0;
    write_stall = wstall;
    send_stall = sstall;
    write_run = 1;
    write_next = 0;
    write_count = BLOCK_WORDS;
    fetch_buffer = buffer;
    @(posedge clk);
    send_start <= 1'b1;
    send_buf <= 1'(buffer);
    @(posedge clk);
    send_start <= 1'b0;

    // buf_words follows the exchange from the cycle after send_start
    @(posedge clk);
    fetch_word = 0;
    if (pause) begin
      wait (write_next == 100);
      write_pause = 1;
      repeat (2000) @(posedge clk);
      checks++;
      if (buf_words[buffer] > 9'd101 || !xchg_busy) begin
        fail("received count moved while the upstream paused");
      end
      write_pause = 0;
    end
    waited = 0;
    @(posedge clk);
    while (xchg_busy && waited < 100000) begin
      @(posedge clk);
      waited++;
      checks++;
      if (!(sent == BLOCK_WORDS && write_next == BLOCK_WORDS) && !xchg_busy) begin
        fail("exchange ended early");
      end
    end
    checks++;
    if (xchg_busy || sent != BLOCK_WORDS || write_next != BLOCK_WORDS) begin
      fail($sformatf("exchange did not finish: sent %0d received %0d", sent, write_next));
    end
    if (buf_words[buffer] != 9'(BLOCK_WORDS)) begin
      fail("buffer words not full after the exchange");
    end
    wait (fetch_word == BLOCK_WORDS);
    for (int w = 0; w < BLOCK_WORDS; w++) begin
      model[buffer][w] = incoming[w];
    end
    fetch_word = -1;
    fetch_beat = 0;
    write_stall = 0;
    send_stall = 0;
  endtask

  initial begin
    void'($value$plusargs("half=%d", half));
    void'($value$plusargs("cmp_rate=%d", cmp_rate));
    repeat (5) @(posedge clk);
    rst_n = 1'b1;

    // row beats alone, from the first cycle after reset
    rows_on = 1;
    repeat (50) @(posedge clk);
    rows_on = 0;
    repeat (5) @(posedge clk);

    // loads and read-out under compute reads
    compute_on = 1;
    compute_reads_only = 1;
    compute_buffer = 1;
    load(0);
    compute_buffer = 0;
    load(1);
    read_out(0, "buffer 0");
    compute_buffer = 0;
    read_out(1, "buffer 1");

    // Exchanges with compute reads and writes on the other buffer.
    compute_reads_only = 0;
    exchange(0, 0, 80, 0, "fast upstream, slow send");
    exchange(1, 70, 0, 0, "slow upstream");
    exchange(0, 0, 0, 1, "paused upstream");
    exchange(1, 30, 30, 0, "both stalling");
    // read-out with row beats
    compute_on = 0;
    repeat (4) @(posedge clk);
    rows_on = 1;
    read_out(0, "buffer 0 after exchanges");
    read_out(1, "buffer 1 after exchanges");

    // abort in mid-exchange
    $display("abort of an exchange");
    sent = 0;
    for (int w = 0; w < BLOCK_WORDS; w++) begin
      outgoing[w] = model[0][w];
    end
    write_stall = 50;
    write_run = 1;
    write_next = 0;
    write_count = 150;
    @(posedge clk);
    send_start <= 1'b1;
    send_buf <= 1'b0;
    @(posedge clk);
    send_start <= 1'b0;
    wait (write_next == 150);
    repeat (10) @(posedge clk);
    xchg_abort <= 1'b1;
    @(posedge clk);
    xchg_abort <= 1'b0;
    @(posedge clk);
    checks++;
    if (xchg_busy || snd_valid || buf_words[0] != 9'(BLOCK_WORDS)) begin
      fail("abort left the exchange running");
    end
    rows_on = 0;

    // in-place rule broken on purpose: the check must fire
    if ($test$plusargs("bad_inplace")) begin
      send_stall = 100;
      write_stall = 0;
      write_next = 0;
      write_count = 20;
      @(posedge clk);
      send_start <= 1'b1;
      send_buf <= 1'b1;
      @(posedge clk);
      send_start <= 1'b0;
      repeat (20) @(posedge clk);
      force dut.write_ok = 1'b1;
      repeat (5) @(posedge clk);
      release dut.write_ok;
    end

    // send position out of step with the word count: the check must fire
    if ($test$plusargs("bad_position")) begin
      send_stall = 0;
      write_stall = 0;
      write_next = 0;
      write_count = 30;
      @(posedge clk);
      send_start <= 1'b1;
      send_buf <= 1'b1;
      @(posedge clk);
      send_start <= 1'b0;
      repeat (10) @(posedge clk);
      force dut.send_addr = 7'd0;
      repeat (20) @(posedge clk);
      release dut.send_addr;
    end

    // compute priority broken on purpose: the check must fire
    if ($test$plusargs("bad_priority")) begin
      compute_on = 1;
      compute_reads_only = 1;
      force dut.cmp_busy = 3'b000;
      fork
        read_out(0, "read-out without priority");
      join_none
      repeat (400) @(posedge clk);
      release dut.cmp_busy;
    end

    repeat (10) @(posedge clk);
    if (errors == 0 && checks > 0) begin
      $display("PASS buffer_tb checks=%0d", checks);
    end else begin
      $display("FAIL buffer_tb errors=%0d checks=%0d", errors, checks);
      $fatal(1);
    end
    $finish;
  end

  initial begin
    #2000000000;
    $display("ERROR time-out");
    $fatal(1);
  end

endmodule
