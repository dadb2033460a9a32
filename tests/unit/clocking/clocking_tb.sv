`timescale 1ns / 1ps

module clocking_tb;

  localparam realtime FAB_PERIOD = 20.0;

  real core_period = 8.695;

  logic clk_core = 1'b0;
  logic clk_fab = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_fab_n = 1'b0;
  logic scan_mode = 1'b0;
  logic run_set = 1'b0;
  logic run_clear = 1'b0;

  logic core_clk_gated;
  logic core_running;
  logic core_rst_sync_n;
  logic core_rst_n;
  logic rst_fifo_n;
  logic rst_engine_n;
  logic rst_count_n;
  logic fab_clk_gated;
  logic fab_running;
  logic fab_rst_n;

  initial begin
    if ($value$plusargs("period_ns=%f", core_period))
      ;
    // whole picoseconds per half period
    core_period = 2.0 * real'($rtoi(core_period * 500.0 + 0.5)) / 1000.0;
    #1.3;
    forever #(core_period / 2) clk_core = ~clk_core;
  end

  initial begin
    forever #(FAB_PERIOD / 2) clk_fab = ~clk_fab;
  end

  mtc_domain_clock u_core_clock (
    .clk_port  (clk_core),
    .rst_port_n(rst_core_n),
    .scan_mode (scan_mode),
    .run_set   (run_set),
    .run_clear (run_clear),
    .clk_gated (core_clk_gated),
    .running   (core_running),
    .rst_sync_n(core_rst_sync_n),
    .rst_n     (core_rst_n)
  );

  mtc_core_reset_fanout u_fanout (
    .clk         (clk_core),
    .rst_port_n  (rst_core_n),
    .rst_sync_n  (core_rst_sync_n),
    .scan_mode   (scan_mode),
    .rst_fifo_n  (rst_fifo_n),
    .rst_engine_n(rst_engine_n),
    .rst_count_n (rst_count_n)
  );

  mtc_domain_clock #(
    .ALWAYS_RUNNING(1'b1)
  ) u_fab_clock (
    .clk_port  (clk_fab),
    .rst_port_n(rst_fab_n),
    .scan_mode (scan_mode),
    .run_set   (1'b0),
    .run_clear (1'b0),
    .clk_gated (fab_clk_gated),
    .running   (fab_running),
    .rst_sync_n(),
    .rst_n     (fab_rst_n)
  );

  pulse_monitor u_core_pulses (
    .clk   (core_clk_gated),
    .period(core_period),
    .enable(1'b1)
  );

  pulse_monitor u_fab_pulses (
    .clk   (fab_clk_gated),
    .period(FAB_PERIOD),
    .enable(1'b1)
  );

  int    failures = 0;
  string inject;
  logic  checking = 1'b0;

  task automatic fail(input string message);
    failures = failures + 1;
    $display("%0t FAIL %s", $realtime, message);
  endtask

  // gated edges follow the run flop as it stood in the low phase before each edge
  logic    enable_before = 1'b0;
  int      edges_since_release = 0;
  logic    release_pending = 1'b0;
  int      stopped_edges = 0;
  int      running_edges = 0;

  always @(negedge clk_core) begin
    enable_before = core_running || scan_mode;
  end

  always @(posedge clk_core) begin
    #0.2;
    if (checking && core_clk_gated !== enable_before) begin
      fail($sformatf("gated clock %b where the enable was %b", core_clk_gated, enable_before));
    end
    if (checking && !enable_before) stopped_edges++;
    if (checking && enable_before) running_edges++;
    if (checking && fab_running !== 1'b1) begin
      fail("fabric domain not running");
    end
  end

  always @(posedge clk_fab) begin
    #0.2;
    if (checking && fab_clk_gated !== 1'b1) begin
      fail("fabric gated clock missed an edge");
    end
  end

  // reset timing: asynchronous assertion, release at the second edge, band release one edge later
  int      release_edge = -1;
  realtime release_time = 0.0;

  always @(posedge clk_core) begin
    realtime edge_time;
    edge_time = $realtime;
    #0.2;
    // a release within 0.1 ns of an edge has no defined first edge, so it is not timed
    if (release_edge == 0 && edge_time >= release_time && edge_time - release_time < 0.1) begin
      release_edge = -1;
    end
    if (!scan_mode && release_edge >= 0 && edge_time > release_time) begin
      release_edge++;
      if (release_edge == 2 && core_rst_sync_n !== 1'b1) begin
        fail("synchronized reset not released at the second edge");
      end
      if (release_edge == 1 && core_rst_sync_n !== 1'b0) begin
        fail("synchronized reset released at the first edge");
      end
      if (release_edge == 2 && (rst_fifo_n || rst_engine_n || rst_count_n)) begin
        fail("band reset released with the synchronizer");
      end
      if (release_edge == 3 && !(rst_fifo_n && rst_engine_n && rst_count_n)) begin
        fail("band reset not released one edge after the synchronizer");
      end
      if (release_edge == 3 && core_running !== 1'b1) begin
        fail("clock not running after reset");
      end
      if (release_edge == 3) begin
        release_edge = -1;
      end
    end
  end

  task automatic core_reset(input realtime width);
    rst_core_n = 1'b0;
    #0.05;
    if (!scan_mode && (core_rst_n !== 1'b0 || rst_fifo_n !== 1'b0 || rst_engine_n !== 1'b0 || rst_count_n !== 1'b0)) begin
      fail("reset assertion did not pass asynchronously");
    end
    #(width);
    if (!scan_mode && (core_rst_n !== 1'b0 || rst_engine_n !== 1'b0)) begin
      fail("reset released while the port was low");
    end
    rst_core_n = 1'b1;
    release_time = $realtime;
    release_edge = 0;
  endtask

  task automatic pulse(input logic set);
    @(posedge clk_core);
    #0.5;
    if (set) run_set = 1'b1;
    else run_clear = 1'b1;
    @(posedge clk_core);
    #0.5;
    run_set = 1'b0;
    run_clear = 1'b0;
  endtask

  initial begin
    int steps;
    int resets_stopped;
    int phase_range;

    if (!$value$plusargs("inject=%s", inject)) begin
      inject = "";
    end
    if (!$value$plusargs("steps=%d", steps)) begin
      steps = 3000;
    end
    resets_stopped = 0;

    #37.0;
    phase_range = $rtoi(core_period * 1000.0 + 0.5);
    rst_fab_n = 1'b1;
    rst_core_n = 1'b1;
    release_edge = 0;
    fork
      repeat (4) @(posedge clk_fab);
      repeat (4) @(posedge clk_core);
    join
    checking = 1'b1;

    if (inject == "glitch") begin
      @(negedge clk_core);
      #1.0;
      force core_clk_gated = 1'b1;
      #1.0;
      release core_clk_gated;
    end

    // stop, run and reset at random phases
    for (int step = 0; step < steps; step++) begin
      int action;
      action = int'($urandom_range(0, 9));
      if (action < 4) begin
        pulse(1'b0);
      end else if (action < 7) begin
        pulse(1'b1);
      end else if (action < 9) begin
        wait (release_edge < 0);
        #($urandom_range(0, phase_range) / 1000.0);
        if (!core_running) resets_stopped++;
        core_reset(($urandom_range(0, 1) == 1) ? $urandom_range(0, 2000) / 1000.0 : $urandom_range(0, 60000) / 1000.0);
        wait (release_edge < 0);
      end else begin
        pulse(1'b0);
        pulse(1'b1);
      end
      repeat (int'($urandom_range(0, 6))) @(posedge clk_core);
      #($urandom_range(0, phase_range) / 1000.0);
    end
    wait (release_edge < 0);

    // scan mode: gates open and resets from the ports
    pulse(1'b0);
    repeat (3) @(posedge clk_core);
    @(negedge clk_core);
    scan_mode = 1'b1;
    repeat (2) @(posedge clk_core);
    #0.5;
    if (core_running !== 1'b0) begin
      fail("run flop changed by scan mode");
    end
    rst_core_n = 1'b0;
    #0.1;
    if (core_rst_n !== 1'b0 || rst_fifo_n !== 1'b0 || rst_engine_n !== 1'b0 || rst_count_n !== 1'b0) begin
      fail("scan mode reset outputs do not follow the port");
    end
    repeat (3) @(posedge clk_core);
    #0.5;
    rst_core_n = 1'b1;
    #0.1;
    if (core_rst_n !== 1'b1 || rst_fifo_n !== 1'b1 || rst_engine_n !== 1'b1 || rst_count_n !== 1'b1) begin
      fail("scan mode reset outputs do not follow the port");
    end
    if (core_rst_sync_n !== 1'b0) begin
      fail("synchronizer released with the port");
    end
    repeat (4) @(posedge clk_core);
    @(negedge clk_core);
    scan_mode = 1'b0;
    release_edge = -1;
    pulse(1'b1);
    repeat (4) @(posedge clk_core);

    if (u_core_pulses.short_pulses != 0 || u_fab_pulses.short_pulses != 0) begin
      fail($sformatf("%0d short gated clock pulses", u_core_pulses.short_pulses + u_fab_pulses.short_pulses));
    end
    if (resets_stopped == 0 || stopped_edges == 0) begin
      fail("no reset while stopped was exercised");
    end
    $display("clocking: core clock %0.3f ns, %0d running edges, %0d stopped edges, %0d resets while stopped",
             core_period, running_edges, stopped_edges, resets_stopped);
    if (failures != 0) begin
      $fatal(1, "clocking_tb: %0d failures", failures);
    end
    $display("clocking_tb: PASS");
    $finish;
  end

endmodule
