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
  real core_period = 8.695;
  real write_half = 5.0;
  real read_half;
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

  // the read side runs on the core clock, given by +period_ns
  initial begin
    if ($value$plusargs("period_ns=%f", core_period))
      ;
    // whole picoseconds per half period
    core_period = 2.0 * real'($rtoi(core_period * 500.0 + 0.5)) / 1000.0;
    read_half = core_period / 2.0;
    forever begin
      #(read_half);
      if (read_running || read_clk) begin
        read_clk = ~read_clk;
      end
    end
  end

  // crossing bounds
  // Every crossing is a two-stage synchronizer. A step of the reset handshake is one crossing and
  // the register behind it, and a reset that finds the other side's acknowledge still high takes
  // four steps on each side. The last term covers the settle flops, the registered write_ready,
  // the read side's late copy of the acknowledge and the first edge of a restarted clock. A drain
  // allows eight read edges for each tag.
  localparam int SYNC_STAGES = 2;
  localparam int HANDSHAKE_STEPS = 4;
  localparam int CROSSING_EDGES = SYNC_STAGES + 3;
  localparam int DRAIN_EDGES_PER_TAG = 8;

  function automatic realtime handshake_limit();
    return (HANDSHAKE_STEPS * (SYNC_STAGES + 1) + SYNC_STAGES + 2) * 2.0 * (write_half + read_half);
  endfunction

  function automatic bit handshake_open();
    return dut.u_write_side.blocked || dut.u_read_side.blocked;
  endfunction

  // scoreboard
  // A tag written before a write side reset may still leave in the read edges that its request
  // spends in the read side's synchronizer. A tag written before a read side reset, at the same
  // instant, or in the write edges that the request spends in the write side's synchronizer and
  // the edge of the registered write_ready, never leaves.
  localparam int LIVE = 0;
  localparam int OLD_WINDOW = 1;
  localparam int OLD_NEVER = 2;
  localparam int WRITE_RESET_WINDOW = SYNC_STAGES;
  localparam int READ_RESET_WINDOW = SYNC_STAGES + 1;

  typedef struct {
    bit          channel;
    logic [39:0] time_value;
    int          kind;
    realtime     written_at;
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
  realtime write_reset_time = 0.0;
  realtime read_reset_time = 0.0;
  realtime longest_handshake = 0.0;
  realtime longest_handshake_limit = 1.0;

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
    if ($realtime > read_reset_time) begin
      write_edges_since_read_reset++;
    end
    if (write_rst_n && write_valid && write_ready) begin
      accepted = 1'b1;
      written++;
      entry.channel = write_channel;
      entry.time_value = write_time;
      entry.kind = write_edges_since_read_reset <= READ_RESET_WINDOW ? OLD_NEVER : LIVE;
      entry.written_at = $realtime;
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
    if ($realtime > write_reset_time) begin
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
    write_reset_time = $realtime;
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
    read_reset_time = $realtime;

    // a write at this very edge may be recorded after the marking above
    #0;
    foreach (expected[i]) begin
      if (expected[i].written_at == $realtime) begin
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

  // a change on one side has reached the other and its answer has come back
  task automatic round_trip();
    repeat (CROSSING_EDGES) begin
      @(posedge write_clk);
    end
    repeat (CROSSING_EDGES) begin
      @(posedge read_clk);
    end
    repeat (CROSSING_EDGES) begin
      @(posedge write_clk);
    end
  endtask

  // both sides unblocked within the handshake bound, counted from the reset release or the
  // restart of a stopped clock, and the write side ready at the edge after
  task automatic wait_handshake(input string name);
    realtime start;
    realtime limit;
    start = $realtime;
    limit = handshake_limit();
    fork
      begin
        while (handshake_open()) begin
          @(posedge write_clk or posedge read_clk);
          #0.05;
        end
      end
      #(limit);
    join_any
    disable fork;
    if (handshake_open()) begin
      fail($sformatf("%s: reset handshake still open %0.3f ns after the release", name, limit));
      return;
    end
    if (($realtime - start) / limit > longest_handshake / longest_handshake_limit) begin
      longest_handshake = $realtime - start;
      longest_handshake_limit = limit;
    end
    @(posedge write_clk);
    #0.05;
    if (write_rst_n && !write_ready) begin
      fail($sformatf("%s: write_ready low after the reset handshake", name));
    end
  endtask

  // every live tag must come out, and nothing after it
  task automatic drain(input string name);
    realtime limit;
    int delivered_before;
    write_rate = 0;
    read_rate = 100;
    limit = handshake_limit() + 2.0 * CROSSING_EDGES * 2.0 * (write_half + read_half)
          + (live_count() + 2) * DRAIN_EDGES_PER_TAG * 2.0 * read_half;
    fork
      begin
        while (live_count() > 0 || write_valid || handshake_open()) begin
          @(posedge read_clk);
        end
      end
      #(limit);
    join_any
    disable fork;
    if (live_count() > 0) begin
      fail($sformatf("%s: %0d tags lost", name, live_count()));
    end
    if (write_valid) begin
      fail($sformatf("%s: the held tag was never taken", name));
    end
    if (handshake_open()) begin
      fail($sformatf("%s: reset handshake still open", name));
    end

    // a late word needs write edges to publish its pointer and read edges to leave
    delivered_before = delivered;
    repeat (CROSSING_EDGES) begin
      @(posedge write_clk);
    end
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
    periods[0] = '{10.0, core_period};
    periods[1] = '{10.0, 3.1};
    periods[2] = '{10.0, 37.0};
    periods[3] = '{3.3, core_period};
    periods[4] = '{core_period, core_period};
    periods[5] = '{41.0, core_period};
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
    set_clocks(10.0, core_period);
  endtask

  task automatic test_capacity();
    int      errors_at_start;
    int      written_at_start;
    int      written_before;
    realtime limit;
    errors_at_start = errors;
    read_rate = 0;
    repeat (20) begin
      @(posedge read_clk);
    end
    written_at_start = written;
    write_rate = 100;

    // fill until a round trip through both sides takes no tag
    limit = $realtime + 600 * 2.0 * write_half + 8 * CROSSING_EDGES * 2.0 * (write_half + read_half);
    do begin
      written_before = written;
      round_trip();
    end while (written != written_before && $realtime < limit);
    if (written != written_before) begin
      fail("capacity: tags still taken after the fill bound");
    end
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
      fork
        run_write_cycles(50 + $urandom % 100);
        wait_handshake("write reset");
      join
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
      fork
        run_write_cycles(50 + $urandom % 100);
        wait_handshake("read reset");
      join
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
      fork
        run_write_cycles(100);
        wait_handshake("both reset");
      join
    end
    drain("both reset");
    finish_test("both sides reset together", errors_at_start);
  endtask

  task automatic test_write_reset_read_stopped();
    int errors_at_start;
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
    wait_handshake("write reset with the read clock stopped");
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
    wait_handshake("read reset with the write clock stopped");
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
    fork
      run_write_cycles(200);
      wait_handshake("first cycle after both resets");
    join
    write_reset(1);
    fork
      run_write_cycles(200);
      wait_handshake("first cycle after a write reset");
    join
    read_reset(1);
    fork
      run_write_cycles(200);
      wait_handshake("first cycle after a read reset");
    join
    drain("first cycle after reset");
    finish_test("writes and reads from the first cycle after each reset", errors_at_start);
  endtask

  // three resets of one side close together, with the other side's clock at 160 ns: B ends
  // on the acknowledge of A, tags are written between the two acknowledges, and C ends on
  // the acknowledge of B. The releases of B and C, two edges after the times given, as
  // through the reset synchronizer, are swept.
  task automatic test_write_reset_chain();
    int      errors_at_start;
    realtime edge_0;
    real     slow_period;
    errors_at_start = errors;
    slow_period = 160.0;
    set_clocks(10.0, slow_period);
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
      #(edge_0 + 4 * slow_period + 2.0 - $realtime);
      write_reset_begin();
      #(edge_0 + 6 * slow_period - real'(offset_b) - $realtime);
      repeat (2) begin
        @(posedge write_clk);
      end
      #0.1;
      write_rst_n = 1'b1;
      write_rate = 100;
      run_write_cycles(3);
      write_rate = 0;
      #(edge_0 + 8 * slow_period + 2.0 - $realtime);
      write_reset_begin();
      #(edge_0 + 9 * slow_period - real'(offset) - $realtime);
      repeat (2) begin
        @(posedge write_clk);
      end
      #0.1;
      write_rst_n = 1'b1;
      fork
        run_write_cycles(200);
        wait_handshake("write reset chain");
      join
      write_rate = 50;
      run_write_cycles(300);
      drain($sformatf("write reset chain, releases %0d and %0d ns before read edges", offset_b, offset));
    end
    set_clocks(slow_period, 10.0);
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
      #(edge_0 + 4 * slow_period + 2.0 - $realtime);
      read_reset_begin();
      #(edge_0 + 6 * slow_period - real'(offset_b) - $realtime);
      repeat (2) begin
        @(posedge read_clk);
      end
      #0.1;
      read_rst_n = 1'b1;
      #(edge_0 + 8 * slow_period + 2.0 - $realtime);
      read_reset_begin();
      #(edge_0 + 9 * slow_period - real'(offset) - $realtime);
      repeat (2) begin
        @(posedge read_clk);
      end
      #0.1;
      read_rst_n = 1'b1;
      fork
        run_write_cycles(20);
        wait_handshake("read reset chain");
      join
      drain($sformatf("read reset chain, releases %0d and %0d ns before write edges", offset_b, offset));
    end
    set_clocks(10.0, core_period);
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
    $display("core clock %0.3f ns, reset handshake closest to its bound: %0.3f ns against %0.3f ns", core_period,
             longest_handshake, longest_handshake_limit);
    $display("%0d passed, %0d failed", tests_passed, tests_failed);
    if (tests_failed != 0 || errors != 0) begin
      $fatal(1, "tag fifo testbench failed");
    end
    $finish;
  end

endmodule
