`timescale 1ns / 1ps

module tb_mtc_tag_fifo;

  logic        write_clk = 1'b0;
  logic        write_rst_n = 1'b0;
  logic        write_valid = 1'b0;
  logic        write_channel = 1'b0;
  logic [39:0] write_time = '0;
  logic        write_ready;
  logic        read_clk = 1'b0;
  logic        read_rst_n = 1'b0;
  logic        read_valid;
  logic        read_channel;
  logic [39:0] read_time;
  logic        read_ready = 1'b0;
  logic        fifo_full;

  mtc_tag_fifo dut (
    .write_clk    (write_clk),
    .write_rst_n  (write_rst_n),
    .write_valid  (write_valid),
    .write_channel(write_channel),
    .write_time   (write_time),
    .write_ready  (write_ready),
    .read_clk     (read_clk),
    .read_rst_n   (read_rst_n),
    .read_valid   (read_valid),
    .read_channel (read_channel),
    .read_time    (read_time),
    .read_ready   (read_ready),
    .fifo_full    (fifo_full)
  );

  // clocks stop low, as behind the root gates
  real write_half = 5.0;
  real read_half = 4.3475;
  bit  write_running = 1'b1;
  bit  read_running = 1'b1;

  initial begin
    forever begin
      #(write_half);
      if (write_running || write_clk) begin
        write_clk = ~write_clk;
      end
    end
  end

  initial begin
    forever begin
      #(read_half);
      if (read_running || read_clk) begin
        read_clk = ~read_clk;
      end
    end
  end

  // scoreboard
  // A tag written before a write side reset may still leave in the first two read edges after
  // it (the request is then still in the read side's synchronizer). A tag written before a read
  // side reset, at the same instant, or in the first three write edges after it, never leaves.
  localparam int LIVE = 0;
  localparam int OLD_WINDOW = 1;
  localparam int OLD_NEVER = 2;
  localparam int WRITE_RESET_WINDOW = 2;
  localparam int READ_RESET_WINDOW = 3;

  typedef struct {
    bit          channel;
    logic [39:0] time_value;
    int          kind;
    time         written_at;
  } entry_t;

  entry_t expected [$];
  int     errors = 0;
  int     tests_passed = 0;
  int     tests_failed = 0;
  longint sequence_number = 0;
  int     write_rate = 0;
  int     read_rate = 0;
  int     written = 0;
  int     delivered = 0;
  int     late_old = 0;
  int     read_edges_since_write_reset = 1 << 30;
  int     write_edges_since_read_reset = 1 << 30;
  time    write_reset_time = 0;
  time    read_reset_time = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0t: %s", $time, message);
    if (errors > 20) begin
      $fatal(1, "too many errors");
    end
  endtask

  function automatic int live_count();
    int count;
    count = 0;
    foreach (expected[i]) begin
      if (expected[i].kind == LIVE) begin
        count++;
      end
    end
    return count;
  endfunction

  // writer, holding its tag until taken as the merge does
  always @(posedge write_clk) begin
    bit accepted;
    entry_t entry;
    accepted = 1'b0;
    if ($time > read_reset_time) begin
      write_edges_since_read_reset++;
    end
    if (write_rst_n && write_valid && write_ready) begin
      accepted = 1'b1;
      written++;
      entry.channel = write_channel;
      entry.time_value = write_time;
      entry.kind = write_edges_since_read_reset <= READ_RESET_WINDOW ? OLD_NEVER : LIVE;
      entry.written_at = $time;
      expected.push_back(entry);
    end
    if (write_rst_n && $isunknown(write_ready)) begin
      fail("write_ready unknown");
    end
    #0.1;
    if (!write_rst_n) begin
      write_valid = 1'b0;
    end else if (!write_valid || accepted) begin
      write_valid = ($urandom % 100) < write_rate;
      write_channel = 1'($urandom);
      write_time = {8'($urandom), 32'(sequence_number)};
      sequence_number++;
    end
  end

  // reader
  always @(posedge read_clk) begin
    if ($time > write_reset_time) begin
      read_edges_since_write_reset++;
    end
    if (read_rst_n && $isunknown({read_valid, fifo_full})) begin
      fail("read_valid or fifo_full unknown");
    end
    if (read_rst_n && read_valid && read_ready) begin
      check_delivery(read_channel, read_time);
    end
    #0.1;
    read_ready = ($urandom % 100) < read_rate;
  end

  task automatic check_delivery(input bit channel, input logic [39:0] time_value);
    delivered++;
    while (expected.size() > 0 && expected[0].kind != LIVE) begin
      if (expected[0].kind == OLD_WINDOW && read_edges_since_write_reset <= WRITE_RESET_WINDOW &&
          expected[0].channel == channel && expected[0].time_value == time_value) begin
        break;
      end
      void'(expected.pop_front());
    end
    if (expected.size() == 0) begin
      fail($sformatf("unexpected tag %0d:%0h", channel, time_value));
      return;
    end
    if (expected[0].channel != channel || expected[0].time_value != time_value) begin
      fail($sformatf("tag %0d:%0h, expected %0d:%0h", channel, time_value, expected[0].channel, expected[0].time_value));
    end
    if (expected[0].kind == OLD_WINDOW) begin
      late_old++;
    end
    void'(expected.pop_front());
  endtask

  // resets assert at any time and release at a clock edge
  task automatic write_reset_begin();
    write_rst_n = 1'b0;
    foreach (expected[i]) begin
      if (expected[i].kind == LIVE) begin
        expected[i].kind = OLD_WINDOW;
      end
    end
    read_edges_since_write_reset = 0;
    write_reset_time = $time;
  endtask

  task automatic write_reset(input int cycles);
    write_reset_begin();
    repeat (cycles) begin
      @(posedge write_clk);
    end
    #0.1;
    write_rst_n = 1'b1;
  endtask

  task automatic read_reset_begin();
    read_rst_n = 1'b0;
    foreach (expected[i]) begin
      expected[i].kind = OLD_NEVER;
    end
    write_edges_since_read_reset = 0;
    read_reset_time = $time;

    // a write at this very edge may be recorded after the marking above
    #0;
    foreach (expected[i]) begin
      if (expected[i].written_at == $time) begin
        expected[i].kind = OLD_NEVER;
      end
    end
  endtask

  task automatic read_reset(input int cycles);
    read_reset_begin();
    repeat (cycles) begin
      @(posedge read_clk);
    end
    #0.1;
    read_rst_n = 1'b1;
  endtask

  task automatic both_reset(input int cycles);
    fork
      write_reset(cycles);
      read_reset(cycles);
    join
  endtask

  task automatic set_clocks(input real write_period, input real read_period);
    write_half = write_period / 2.0;
    read_half = read_period / 2.0;
  endtask

  task automatic run_write_cycles(input int cycles);
    repeat (cycles) begin
      @(posedge write_clk);
    end
  endtask

  // every live tag must come out, and nothing after it
  task automatic drain(input string name);
    int waited;
    int delivered_before;
    write_rate = 0;
    read_rate = 100;
    waited = 0;
    while ((live_count() > 0 || write_valid) && waited < 40000) begin
      @(posedge read_clk);
      waited++;
    end
    if (live_count() > 0) begin
      fail($sformatf("%s: %0d tags lost", name, live_count()));
    end
    delivered_before = delivered;
    repeat (100) begin
      @(posedge read_clk);
    end
    if (delivered != delivered_before) begin
      fail($sformatf("%s: %0d tags after the last expected one", name, delivered - delivered_before));
    end
    expected.delete();
  endtask

  task automatic finish_test(input string name, input int errors_at_start);
    if (errors == errors_at_start) begin
      tests_passed++;
      $display("PASS %s (%0d written, %0d delivered, %0d old tags in the reset window)", name, written, delivered, late_old);
    end else begin
      tests_failed++;
      $display("FAIL %s", name);
    end
  endtask

  // tests
  task automatic test_ratios();
    int  errors_at_start;
    real periods [6][2];
    periods[0] = '{10.0, 8.695};
    periods[1] = '{10.0, 3.1};
    periods[2] = '{10.0, 37.0};
    periods[3] = '{3.3, 8.695};
    periods[4] = '{8.695, 8.695};
    periods[5] = '{41.0, 8.695};
    for (int p = 0; p < 6; p++) begin
      errors_at_start = errors;
      set_clocks(periods[p][0], periods[p][1]);
      write_rate = 70;
      read_rate = 60;
      run_write_cycles(3000);
      write_rate = 95;
      read_rate = 20;
      run_write_cycles(1500);
      drain("ratio");
      finish_test($sformatf("clocks %0.3f ns and %0.3f ns, random stalls", periods[p][0], periods[p][1]), errors_at_start);
    end
    set_clocks(10.0, 8.695);
  endtask

  task automatic test_capacity();
    int errors_at_start;
    int written_at_start;
    errors_at_start = errors;
    read_rate = 0;
    repeat (20) begin
      @(posedge read_clk);
    end
    written_at_start = written;
    write_rate = 100;
    run_write_cycles(800);
    if (written - written_at_start != 514) begin
      fail($sformatf("capacity: %0d tags taken while the reader stalled, expected 512 and 2 staged", written - written_at_start));
    end
    if (write_ready) begin
      fail("capacity: write_ready while full");
    end
    if (!fifo_full) begin
      fail("capacity: fifo_full low with 512 entries");
    end
    drain("capacity");
    if (fifo_full) begin
      fail("capacity: fifo_full high after draining");
    end
    finish_test("512 entries and fifo_full", errors_at_start);
  endtask

  task automatic test_write_reset_alone();
    int errors_at_start;
    errors_at_start = errors;
    for (int i = 0; i < 12; i++) begin
      write_rate = 80;
      read_rate = 40 + 5 * i;
      run_write_cycles(200 + $urandom % 300);
      #($urandom % 9);
      write_reset(1 + $urandom % 4);
      run_write_cycles(50 + $urandom % 100);
    end
    drain("write reset");
    finish_test("write side reset alone in mid-traffic", errors_at_start);
  endtask

  task automatic test_read_reset_alone();
    int errors_at_start;
    errors_at_start = errors;
    for (int i = 0; i < 12; i++) begin
      write_rate = 50 + 4 * i;
      read_rate = 60;
      run_write_cycles(200 + $urandom % 300);
      #($urandom % 9);
      read_reset(1 + $urandom % 4);
      run_write_cycles(50 + $urandom % 100);
    end
    drain("read reset");
    finish_test("read side reset alone in mid-traffic", errors_at_start);
  endtask

  task automatic test_both_reset();
    int errors_at_start;
    errors_at_start = errors;
    for (int i = 0; i < 6; i++) begin
      write_rate = 80;
      read_rate = 50;
      run_write_cycles(300 + $urandom % 200);
      #($urandom % 9);
      both_reset(2 + $urandom % 3);
      run_write_cycles(100);
    end
    drain("both reset");
    finish_test("both sides reset together", errors_at_start);
  endtask

  task automatic test_write_reset_read_stopped();
    int errors_at_start;
    int waited;
    errors_at_start = errors;
    write_rate = 80;
    read_rate = 50;
    run_write_cycles(400);
    read_running = 1'b0;
    run_write_cycles(100);
    write_reset(3);
    run_write_cycles(300);
    if (write_ready) begin
      fail("write reset with the read clock stopped: write_ready before the handshake");
    end
    read_running = 1'b1;
    waited = 0;
    while (!write_ready && waited < 200) begin
      @(posedge write_clk);
      waited++;
    end
    if (!write_ready) begin
      fail("write reset with the read clock stopped: handshake never completed");
    end
    run_write_cycles(500);
    drain("write reset, read clock stopped");
    finish_test("write side reset while the read clock is stopped", errors_at_start);
  endtask

  task automatic test_read_reset_write_stopped();
    int errors_at_start;
    int early_valid;
    errors_at_start = errors;
    write_rate = 80;
    read_rate = 30;
    run_write_cycles(400);
    write_running = 1'b0;
    repeat (100) begin
      @(posedge read_clk);
    end
    read_reset(3);
    early_valid = 0;
    read_rate = 100;
    repeat (300) begin
      @(posedge read_clk);
      if (read_valid) begin
        early_valid++;
      end
    end
    if (early_valid != 0) begin
      fail("read reset with the write clock stopped: read_valid before the handshake");
    end
    write_running = 1'b1;
    run_write_cycles(600);
    drain("read reset, write clock stopped");
    finish_test("read side reset while the write clock is stopped", errors_at_start);
  endtask

  task automatic test_first_cycle_after_reset();
    int errors_at_start;
    errors_at_start = errors;
    write_rate = 100;
    read_rate = 100;
    both_reset(2);
    run_write_cycles(200);
    write_reset(1);
    run_write_cycles(200);
    read_reset(1);
    run_write_cycles(200);
    drain("first cycle after reset");
    finish_test("writes and reads from the first cycle after each reset", errors_at_start);
  endtask

  // three resets of one side close together, with the other side's clock at 160 ns: B ends
  // on the acknowledge of A, tags are written between the two acknowledges, and C ends on
  // the acknowledge of B. The releases of B and C, two edges after the times given, as
  // through the reset synchronizer, are swept.
  task automatic test_write_reset_chain();
    int errors_at_start;
    realtime edge_0;
    errors_at_start = errors;
    set_clocks(10.0, 160.0);
    for (int step = 0; step < 64; step++) begin
      int offset;
      int offset_b;
      offset = 10 * (step % 16);
      offset_b = 10 + 10 * (step / 16);
      write_rate = 0;
      read_rate = 100;
      run_write_cycles(200);
      @(posedge read_clk);
      edge_0 = $realtime;
      #2;
      write_reset(1);
      #(edge_0 + 4 * 160.0 + 2.0 - $realtime);
      write_reset_begin();
      #(edge_0 + 6 * 160.0 - real'(offset_b) - $realtime);
      repeat (2) begin
        @(posedge write_clk);
      end
      #0.1;
      write_rst_n = 1'b1;
      write_rate = 100;
      run_write_cycles(3);
      write_rate = 0;
      #(edge_0 + 8 * 160.0 + 2.0 - $realtime);
      write_reset_begin();
      #(edge_0 + 9 * 160.0 - real'(offset) - $realtime);
      repeat (2) begin
        @(posedge write_clk);
      end
      #0.1;
      write_rst_n = 1'b1;
      run_write_cycles(200);
      write_rate = 50;
      run_write_cycles(300);
      drain($sformatf("write reset chain, releases %0d and %0d ns before read edges", offset_b, offset));
    end
    set_clocks(160.0, 10.0);
    for (int step = 0; step < 64; step++) begin
      int offset;
      int offset_b;
      offset = 10 * (step % 16);
      offset_b = 10 + 10 * (step / 16);
      write_rate = 100;
      read_rate = 100;
      repeat (200) begin
        @(posedge read_clk);
      end
      @(posedge write_clk);
      edge_0 = $realtime;
      #2;
      read_reset(1);
      #(edge_0 + 4 * 160.0 + 2.0 - $realtime);
      read_reset_begin();
      #(edge_0 + 6 * 160.0 - real'(offset_b) - $realtime);
      repeat (2) begin
        @(posedge read_clk);
      end
      #0.1;
      read_rst_n = 1'b1;
      #(edge_0 + 8 * 160.0 + 2.0 - $realtime);
      read_reset_begin();
      #(edge_0 + 9 * 160.0 - real'(offset) - $realtime);
      repeat (2) begin
        @(posedge read_clk);
      end
      #0.1;
      read_rst_n = 1'b1;
      run_write_cycles(20);
      drain($sformatf("read reset chain, releases %0d and %0d ns before write edges", offset_b, offset));
    end
    set_clocks(10.0, 8.695);
    finish_test("chains of three resets of one side, the other clock at 160 ns", errors_at_start);
  endtask

  initial begin
    both_reset(3);
    test_ratios();
    test_capacity();
    test_write_reset_alone();
    test_read_reset_alone();
    test_both_reset();
    test_write_reset_read_stopped();
    test_read_reset_write_stopped();
    test_first_cycle_after_reset();
    test_write_reset_chain();
    $display("%0d passed, %0d failed", tests_passed, tests_failed);
    if (tests_failed != 0 || errors != 0) begin
      $fatal(1, "tag fifo testbench failed");
    end
    $finish;
  end

endmodule
