// root gate outputs, which a netlist run defines first with its escaped names
`ifndef MTC_GCLK_TDC
`define MTC_GCLK_TDC dut.u_clock_tdc.u_root_gate.u_cell.GCLK
`endif
`ifndef MTC_GCLK_CORE
`define MTC_GCLK_CORE dut.u_clock_core.u_root_gate.u_cell.GCLK
`endif
`ifndef MTC_GCLK_FAB
`define MTC_GCLK_FAB dut.u_clock_fab.u_root_gate.u_cell.GCLK
`endif

module mtc_stop_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import mtc_model_pkg::*;
  import mtc_stimulus_pkg::*;

  localparam logic [15:0] ID = 16'h0000;
  localparam logic [15:0] COMMAND = 16'h0004;
  localparam logic [15:0] STATUS = 16'h0008;
  localparam logic [15:0] OFFSET_0 = 16'h0010;
  localparam logic [15:0] OFFSET_1 = 16'h0014;
  localparam logic [15:0] GATE_0 = 16'h0018;
  localparam logic [15:0] GATE_1 = 16'h001C;
  localparam logic [15:0] TAGS_IN_0 = 16'h0100;
  localparam logic [15:0] TAGS_IN_1 = 16'h0104;
  localparam logic [15:0] GATED_0 = 16'h0108;
  localparam logic [15:0] GATED_1 = 16'h010C;
  localparam logic [15:0] QUEUE_DROPS_0 = 16'h0110;
  localparam logic [15:0] QUEUE_DROPS_1 = 16'h0114;
  localparam logic [15:0] APPLIED_OFFSETS = 16'h0118;
  localparam logic [15:0] APPLIED_GATE_0 = 16'h011C;
  localparam logic [15:0] APPLIED_GATE_1 = 16'h0120;
  localparam logic [15:0] TAGS = 16'h0200;
  localparam logic [15:0] ORDER_DROPS = 16'h0204;
  localparam logic [15:0] SATURATION = 16'h020C;
  localparam logic [15:0] ENGINE = 16'h0210;
  localparam logic [15:0] COUNT_BASE = 16'h8000;
  localparam logic [31:0] ID_VALUE = 32'h4D54_4331;

  localparam int APPLY = 1;
  localparam int FLUSH = 2;
  localparam int TDC_RUN = 6;
  localparam int TDC_STOP = 7;
  localparam int CORE_RUN = 8;
  localparam int CORE_STOP = 9;

  localparam int TDC = 0;
  localparam int CORE = 1;
  localparam int FAB = 2;

  localparam real TDC_PERIOD = 10.0;
  localparam real FAB_PERIOD = 20.0;
  localparam real MIN_PHASE = 0.45;

  localparam real TAG_RATE = 0.8e6;
  localparam int IDLE_TIMEOUT = 400_000;

  // a transfer gets this many clk_fab cycles plus the time of the longest core command,
  // RESTART with a full FIFO, at the core period of the run
  localparam int BUS_TIMEOUT = 2000;
  localparam int CORE_COMMAND_CYCLES = 35_000;

  // STATUS shows a TDC or core release about six clk_fab cycles after it; the bench allows eight,
  // after the two edges of the domain's own reset synchronizer
  localparam int RELEASE_SEEN_CYCLES = 8;

  // core stops are sized so that the 512-tag FIFO never holds more than this
  localparam int FIFO_ROOM = 400;

  // schedule
  localparam int CORE_STOPS = 50;
  localparam int TDC_STOPS = 50;
  localparam int RESETS = 20;
  localparam int RESETS_WHILE_STOPPED = 5;
  localparam int FAB_RESETS_IN_STOPS = 5;
  localparam int QUIET_ENDS = 8;

  localparam int STEP_CORE_STOP = 0;
  localparam int STEP_CORE_STOP_FAB = 1;
  localparam int STEP_TDC_STOP = 2;
  localparam int STEP_TDC_STOP_FAB = 3;
  localparam int STEP_FAB_RESET = 4;
  localparam int END_QUIET = 10;
  localparam int END_TDC_RESET = 11;
  localparam int END_TDC_RESET_STOPPED = 12;
  localparam int END_CORE_RESET = 13;
  localparam int END_CORE_RESET_STOPPED = 14;

  // ports
  logic clk_core = 0;
  logic clk_tdc = 0;
  logic clk_fab = 0;
  logic rst_core_n = 0;
  logic rst_tdc_n = 0;
  logic rst_fab_n = 0;

  logic tag_valid = 0;
  logic tag_channel = 0;
  logic [39:0] tag_time = 0;
  logic [11:0] tag_micro = 0;

  logic ahb_hsel = 0;
  logic [15:0] ahb_haddr = 0;
  logic [1:0] ahb_htrans = 0;
  logic ahb_hwrite = 0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [2:0] ahb_hburst = 0;
  logic [3:0] ahb_hprot = 0;
  logic ahb_hmastlock = 0;
  logic ahb_hready;
  logic [31:0] ahb_hwdata = 0;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;

  logic stat_busy;
  logic stat_half;
  logic stat_overflow;
  logic stat_saturated;

  logic scan_mode = 0;
  logic scan_en = 0;
  logic [7:0] scan_in = 0;
  logic [7:0] scan_out;

  assign ahb_hready = ahb_hreadyout;

  badile_mtc dut (
    .clk_core      (clk_core),
    .clk_tdc       (clk_tdc),
    .clk_fab       (clk_fab),
    .rst_core_n    (rst_core_n),
    .rst_tdc_n     (rst_tdc_n),
    .rst_fab_n     (rst_fab_n),
    .tag_valid     (tag_valid),
    .tag_channel   (tag_channel),
    .tag_time      (tag_time),
    .tag_micro     (tag_micro),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hmastlock (ahb_hmastlock),
    .ahb_hready    (ahb_hready),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .stat_busy     (stat_busy),
    .stat_half     (stat_half),
    .stat_overflow (stat_overflow),
    .stat_saturated(stat_saturated),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // clocks, with unrelated phases
  real core_period = 8.695;
  real nominal_period[3];

  initial begin
    if ($value$plusargs("period_ns=%f", core_period))
      ;
    // whole picoseconds per half period, rounded as in the top-level testbench
    core_period = 2.0 * real'($rtoi(core_period * 500.0 + 0.5)) / 1000.0;
    nominal_period = '{TDC_PERIOD, core_period, FAB_PERIOD};
    #(2.1);
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #(1.3);
    forever #(TDC_PERIOD / 2.0) clk_tdc = ~clk_tdc;
  end

  initial begin
    #(3.7);
    forever #(FAB_PERIOD / 2.0) clk_fab = ~clk_fab;
  end

  // bench state
  mtc_model model;
  mtc_random random;
  mtc_random photons;
  mtc_random noise;
  string inject = "";
  bit trace = 0;
  bit readout_every = 0;
  int errors = 0;
  int printed_errors = 0;
  bit started = 0;
  int run_seed = 1;

  function automatic void fail(string message);
    errors++;
    if (printed_errors < 40) begin
      $display("BENCH FAIL: %s at %0t", message, $time);
      printed_errors++;
    end
    if (errors >= 5000)
      stop_run("too many errors");
  endfunction

  function automatic void stop_run(string why);
    $display("BENCH FAIL: stopped after %0d errors, %s, at %0t", errors, why, $time);
    $finish;
  endfunction

  function automatic void check_equal(string what, longint unsigned seen, longint unsigned expected);
    if (seen != expected)
      fail($sformatf("%s is 0x%0h, expected 0x%0h", what, seen, expected));
  endfunction

  // gated clock monitors
  string clock_name[3] = '{"clk_tdc", "clk_core", "clk_fab"};
  logic previous_level[3] = '{1'bx, 1'bx, 1'bx};
  realtime rise_at[3] = '{-1.0, -1.0, -1.0};
  realtime fall_at[3] = '{-1.0, -1.0, -1.0};
  real narrowest_high[3] = '{1.0e9, 1.0e9, 1.0e9};
  real narrowest_low[3] = '{1.0e9, 1.0e9, 1.0e9};
  longint unsigned rises[3] = '{0, 0, 0};
  bit quiet[3] = '{0, 0, 0};

  function automatic void clock_change(int index, logic level);
    real phase;
    if (level === 1'b1 && previous_level[index] === 1'b0) begin
      if (quiet[index])
        fail($sformatf("gated %s rose while stopped", clock_name[index]));
      if (fall_at[index] >= 0.0) begin
        phase = ($realtime - fall_at[index]) / nominal_period[index];
        if (phase < narrowest_low[index])
          narrowest_low[index] = phase;
        if (phase < MIN_PHASE)
          fail($sformatf("gated %s low for %0.3f ns, %0.3f of its period", clock_name[index],
                         $realtime - fall_at[index], phase));
      end
      rise_at[index] = $realtime;
      rises[index]++;
    end else if (level === 1'b0 && previous_level[index] === 1'b1) begin
      if (rise_at[index] >= 0.0) begin
        phase = ($realtime - rise_at[index]) / nominal_period[index];
        if (phase < narrowest_high[index])
          narrowest_high[index] = phase;
        if (phase < MIN_PHASE)
          fail($sformatf("gated %s high for %0.3f ns, %0.3f of its period", clock_name[index],
                         $realtime - rise_at[index], phase));
      end
      fall_at[index] = $realtime;
    end else if (started && level !== previous_level[index] && $isunknown(level)) begin
      fail($sformatf("gated %s unknown", clock_name[index]));
    end
    if ($isunknown(level)) begin
      rise_at[index] = -1.0;
      fall_at[index] = -1.0;
    end
    previous_level[index] = level;
  endfunction

  always @(`MTC_GCLK_TDC)
    clock_change(TDC, `MTC_GCLK_TDC);

  always @(`MTC_GCLK_CORE)
    clock_change(CORE, `MTC_GCLK_CORE);

  always @(`MTC_GCLK_FAB)
    clock_change(FAB, `MTC_GCLK_FAB);

  always @(stat_busy, stat_half, stat_overflow, stat_saturated)
    if (started && rst_core_n && $isunknown({stat_busy, stat_half, stat_overflow, stat_saturated}))
      fail("status output unknown");

  always @(ahb_hreadyout, ahb_hresp)
    if (started && rst_fab_n && $isunknown({ahb_hreadyout, ahb_hresp}))
      fail("bus response unknown");

  // bus master, one transfer at a time
  int longest_transfer = 0;

  function automatic int transfer_limit();
    return BUS_TIMEOUT + $rtoi(real'(CORE_COMMAND_CYCLES) * core_period / FAB_PERIOD);
  endfunction

  task automatic address_phase(input bit write, input logic [15:0] address);
    ahb_hsel = 1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
  endtask

  task automatic data_phase(input bit write, input logic [15:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data, output bit error);
    int waits;
    waits = 0;
    forever begin
      @(negedge clk_fab);
      if (ahb_hready === 1'b1)
        break;
      waits++;
      if (waits > transfer_limit())
        stop_run($sformatf("address phase at 0x%04h never taken", address));
    end
    @(posedge clk_fab);
    #1;
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write ? write_data : 32'h0;
    waits = 0;
    forever begin
      @(negedge clk_fab);
      if (ahb_hreadyout === 1'b1)
        break;
      waits++;
      if (waits > transfer_limit())
        stop_run($sformatf("transfer at 0x%04h never completed", address));
    end
    if (waits > longest_transfer)
      longest_transfer = waits;
    error = ahb_hresp === 1'b1;
    read_data = ahb_hrdata;
    if (!error && !write && $isunknown(read_data))
      fail($sformatf("read data at 0x%04h unknown", address));
    @(posedge clk_fab);
  endtask

  task automatic bus_access(input bit write, input logic [15:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data, output bit error);
    @(posedge clk_fab);
    #1;
    address_phase(write, address);
    data_phase(write, address, write_data, read_data, error);
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    bit error;
    bus_access(0, address, 0, data, error);
    if (error)
      fail($sformatf("read at 0x%04h ended in ERROR", address));
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    bus_access(1, address, data, unused, error);
    if (error)
      fail($sformatf("write of 0x%0h at 0x%04h ended in ERROR", data, address));
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    read_register(address, data);
    check_equal(name, data, expected);
  endtask

  task automatic command(int code);
    write_register(COMMAND, code);
  endtask

  // a run or stop command answers once the run flop has changed
  task automatic expect_running(int domain, bit running, string when);
    logic [31:0] status;
    read_register(STATUS, status);
    if (status[domain] !== running)
      fail($sformatf("STATUS 0x%0h %s: %s clock %s", status, when, clock_name[domain],
                     running ? "stopped" : "running"));
  endtask

  // the address phase is on the bus at the release, so it is taken at the first edge after it
  realtime released_at[3];
  int first_access_errors[2] = '{0, 0};
  int first_access_okays[2] = '{0, 0};

  task automatic release_with_access(input int domain, input logic [15:0] address, output logic [31:0] data,
                                     output bit error);
    @(posedge clk_fab);
    #1;
    address_phase(0, address);
    #2;
    case (domain)
      TDC: rst_tdc_n = 1;
      CORE: rst_core_n = 1;
      default: rst_fab_n = 1;
    endcase
    released_at[domain] = $realtime;
    data_phase(0, address, 0, data, error);
    if (domain != FAB) begin
      if (error)
        first_access_errors[domain]++;
      else
        first_access_okays[domain]++;
    end
  endtask

  // latest time at which STATUS may still show the reset
  function automatic realtime release_seen_by(int domain);
    return released_at[domain] + 2.0 * nominal_period[domain] + real'(RELEASE_SEEN_CYCLES) * FAB_PERIOD;
  endfunction

  // a read that starts after the deadline and still sees a mismatch fails
  task automatic poll_status(input logic [31:0] mask, input logic [31:0] expected, input realtime deadline,
                             input string when, output logic [31:0] status);
    realtime asked;
    forever begin
      asked = $realtime;
      read_register(STATUS, status);
      if ((status & mask) === expected)
        break;
      if (asked > deadline) begin
        fail($sformatf("STATUS 0x%0h %s, %0.1f ns past the latest time for 0x%0h in bits 0x%0h", status, when,
                       asked - deadline, expected, mask));
        break;
      end
    end
  endtask

  // reset seen released by the fabric, clock running
  task automatic wait_out_of_reset(int domain);
    logic [31:0] status;
    poll_status(32'(1) << (domain + 2), 0, release_seen_by(domain),
                $sformatf("after the %s domain reset", clock_name[domain]), status);
    if (status[domain] !== 1'b1)
      fail($sformatf("%s stopped after its domain reset, STATUS 0x%0h", clock_name[domain], status));
  endtask

  task automatic wait_idle();
    int idle;
    int cycles;
    idle = 0;
    cycles = 0;
    while (idle < 32) begin
      @(posedge clk_core);
      idle = stat_busy === 1'b0 ? idle + 1 : 0;
      cycles++;
      if (cycles > IDLE_TIMEOUT) begin
        fail("stat_busy never fell");
        break;
      end
    end
  endtask

  // tag driver
  longint unsigned time_base;
  longint unsigned tdc_cycle = 0;
  longint unsigned next_photon[2];
  tag_t waiting[$];
  bit driver_on = 0;
  bit dark = 1;
  bit ignoring = 0;
  longint unsigned presented_count = 0;
  longint unsigned ignored_count = 0;
  longint unsigned dark_count = 0;

  // The time stamps skip time_jump_units every time_jump_cycles TDC cycles, which brings the top levels within
  // milliseconds of simulated time. Photon times skip with them to avoid a burst of tags after each jump.
  longint unsigned time_jump_units = 0;
  longint unsigned time_jump_cycles = 0;
  longint unsigned time_skipped = 0;
  longint unsigned time_jumps = 0;

  initial begin
    tag_t tag;
    real mean;
    int channel;
    longint unsigned now_units;

    wait (driver_on);
    mean = real'(UNITS_PER_SECOND) / TAG_RATE;
    next_photon[0] = time_base + photons.exponential(mean);
    next_photon[1] = time_base + photons.exponential(mean);
    forever begin
      @(posedge clk_tdc);
      #1;
      tdc_cycle++;
      if (time_jump_units != 0 && tdc_cycle % time_jump_cycles == 0) begin
        time_skipped += time_jump_units;
        next_photon[0] += time_jump_units;
        next_photon[1] += time_jump_units;
        time_jumps++;
      end
      tag_valid = 0;
      tag_channel = noise.chance(50);
      tag_time = 40'(noise.next());
      tag_micro = 12'(noise.next());
      now_units = time_base + tdc_cycle * UNITS_PER_TDC_CYCLE + time_skipped;
      forever begin
        channel = next_photon[1] < next_photon[0] ? 1 : 0;
        if (next_photon[channel] > now_units)
          break;
        tag.channel = channel[0];
        tag.when = next_photon[channel];
        tag.micro = 12'(photons.below(4096));
        tag.gap = 1;
        next_photon[channel] += photons.exponential(mean);
        waiting.push_back(tag);
        // a stamp repeated on one channel is an order drop, and on the other channel a tie
        if (photons.chance(2)) begin
          if (photons.chance(50))
            tag.channel = ~tag.channel;
          waiting.push_back(tag);
        end
      end
      if (dark) begin
        dark_count += waiting.size();
        waiting.delete();
      end else if (waiting.size() != 0) begin
        tag = waiting.pop_front();
        tag_valid = 1;
        tag_channel = tag.channel;
        tag_time = 40'(tag.when);
        tag_micro = tag.micro;
        presented_count++;
        if (ignoring)
          ignored_count++;
        else
          expect_tag(tag);
      end
    end
  end

  // expected ingress output
  longint unsigned expected_0[$];
  longint unsigned expected_1[$];
  int unsigned expected_tags_in[2];
  int unsigned expected_gated[2];
  int unsigned segment_tags = 0;
  longint unsigned applied_offset[2];
  bit forget_tag = 0;
  int applied_low[2];
  int applied_high[2];

  function automatic void reset_tdc_expectations();
    for (int channel = 0; channel < 2; channel++) begin
      expected_tags_in[channel] = 0;
      expected_gated[channel] = 0;
      applied_offset[channel] = 0;
      applied_low[channel] = 0;
      applied_high[channel] = 4095;
    end
  endfunction

  function automatic void expect_tag(tag_t tag);
    expected_tags_in[tag.channel]++;
    if (tag.micro < applied_low[tag.channel] || tag.micro > applied_high[tag.channel]) begin
      expected_gated[tag.channel]++;
    end else if (forget_tag) begin
      forget_tag = 0;
      $display("inject: tag at %0d on channel %0d left out of the expected stream at %0t", tag.when, tag.channel,
               $time);
    end else begin
      segment_tags++;
      if (tag.channel == 0)
        expected_0.push_back(tag.when + applied_offset[0]);
      else
        expected_1.push_back(tag.when + applied_offset[1]);
    end
  endfunction

  function automatic void take_segment(ref merged_t merged[$]);
    merged.delete();
    merge_order(expected_0, expected_1, merged);
    expected_0.delete();
    expected_1.delete();
    segment_tags = 0;
  endfunction

  task automatic go_dark();
    dark = 1;
    repeat (3)
      @(posedge clk_tdc);
  endtask

  // settings change only while the detectors are dark, so that no order drop depends on them
  task automatic apply_settings();
    int offset[2];
    int low[2];
    int high[2];
    for (int channel = 0; channel < 2; channel++) begin
      offset[channel] = random.chance(25) ? 0 : random.below(65536);
      low[channel] = random.chance(50) ? 0 : random.below(400);
      high[channel] = random.chance(50) ? 4095 : random.range(3600, 4095);
    end
    write_register(OFFSET_0, offset[0]);
    write_register(OFFSET_1, offset[1]);
    write_register(GATE_0, {4'b0, 12'(high[0]), 4'b0, 12'(low[0])});
    write_register(GATE_1, {4'b0, 12'(high[1]), 4'b0, 12'(low[1])});
    command(APPLY);
    for (int channel = 0; channel < 2; channel++) begin
      applied_offset[channel] = offset[channel];
      applied_low[channel] = low[channel];
      applied_high[channel] = high[channel];
    end
  endtask

  // counters and flags
  int sync_points = 0;

  task automatic check_state(logic [31:0] tags, logic [31:0] drops, string where);
    logic [31:0] engine;
    sync_points++;
    check_equal({"TAGS ", where}, tags, model.tags);
    check_equal({"ORDER_DROPS ", where}, drops, model.order_drops);
    expect_register(TAGS_IN_0, expected_tags_in[0], {"TAGS_IN_0 ", where});
    expect_register(TAGS_IN_1, expected_tags_in[1], {"TAGS_IN_1 ", where});
    expect_register(GATED_0, expected_gated[0], {"GATED_0 ", where});
    expect_register(GATED_1, expected_gated[1], {"GATED_1 ", where});
    expect_register(QUEUE_DROPS_0, 0, {"QUEUE_DROPS_0 ", where});
    expect_register(QUEUE_DROPS_1, 0, {"QUEUE_DROPS_1 ", where});
    expect_register(APPLIED_OFFSETS, {16'(applied_offset[1]), 16'(applied_offset[0])}, {"APPLIED_OFFSETS ", where});
    expect_register(APPLIED_GATE_0, {4'b0, 12'(applied_high[0]), 4'b0, 12'(applied_low[0])},
                    {"APPLIED_GATE_0 ", where});
    expect_register(APPLIED_GATE_1, {4'b0, 12'(applied_high[1]), 4'b0, 12'(applied_low[1])},
                    {"APPLIED_GATE_1 ", where});
    expect_register(SATURATION, model.saturation, {"SATURATION ", where});
    read_register(ENGINE, engine);
    check_equal({"ENGINE ", where}, engine, {31'b0, 1'(model.half)});
    check_equal({"stat_busy ", where}, stat_busy, 0);
    check_equal({"stat_half ", where}, stat_half, model.half);
    check_equal({"stat_overflow ", where}, stat_overflow, 0);
    check_equal({"stat_saturated ", where}, stat_saturated, model.saturation != 0);
  endtask

  task automatic read_engine_counters(output logic [31:0] tags, output logic [31:0] drops);
    read_register(TAGS, tags);
    read_register(ORDER_DROPS, drops);
  endtask

  // histogram readout
  int counts_compared = 0;
  int readouts = 0;

  task automatic check_half(int half, string where);
    logic [31:0] low;
    logic [31:0] high;
    bit error;
    int mismatches;
    mismatches = 0;
    readouts++;
    for (int i = half * 1024; i < half * 1024 + 1024; i++) begin
      bus_access(0, COUNT_BASE + 16'(i * 8), 0, low, error);
      if (!error)
        bus_access(0, COUNT_BASE + 16'(i * 8 + 4), 0, high, error);
      counts_compared++;
      if (error || {high, low} !== model.count[i]) begin
        if (mismatches < 8) begin
          if (error)
            fail($sformatf("read of count %0d %s ended in ERROR", i, where));
          else
            fail($sformatf("count %0d (half %0d sign %0d level %0d lag %0d) %s is %0d, expected %0d", i, i / 1024,
                           (i / 512) % 2, (i / 16) % 32, i % 16, where, {high, low}, model.count[i]));
        end else begin
          errors++;
        end
        mismatches++;
      end
    end
    if (mismatches > 8)
      fail($sformatf("%0d counts of half %0d differ %s", mismatches, half, where));
  endtask

  // actions
  int core_stops = 0;
  int tdc_stops = 0;
  int core_reset_restarts = 0;
  int tdc_reset_restarts = 0;
  int resets[3] = '{0, 0, 0};
  int fab_resets_stopped[2] = '{0, 0};
  int largest_backlog = 0;
  int largest_fill = 0;
  int backlog_at_stop = 0;
  int tags_at_stop = 0;
  int discarded_by_resets = 0;
  longint unsigned accepted_total = 0;
  longint unsigned order_drops_total = 0;
  realtime drained_at = 0.0;

  function automatic real log_uniform(real low, real high);
    return low * $exp($ln(high / low) * random.uniform());
  endfunction

  // the estimate holds only before the reset that ends a segment
  task automatic backlog(output int tags_waiting);
    logic [31:0] tags;
    logic [31:0] drops;
    read_engine_counters(tags, drops);
    tags_waiting = int'(segment_tags) - int'((tags - model.tags) + (drops - model.order_drops));
    if (tags_waiting > largest_backlog)
      largest_backlog = tags_waiting;
  endtask

  // the stream's rate is taken with a margin of one half
  task automatic core_stop_length(real longest_us, output real length_ns);
    int tags_waiting;
    real room_us;
    backlog(tags_waiting);
    backlog_at_stop = tags_waiting;
    tags_at_stop = segment_tags;
    room_us = real'(FIFO_ROOM - tags_waiting) / (2.0 * TAG_RATE * 1.0e-6 * 1.5);
    if (room_us > longest_us)
      room_us = longest_us;
    if (room_us < 0.1)
      room_us = 0.1;
    length_ns = random.chance(10) ? 0.0 : 1000.0 * log_uniform(0.02, room_us);
    if (length_ns > 1000.0 * room_us)
      length_ns = 1000.0 * room_us;
  endtask

  // FIFO fill at the restart
  function automatic void note_fill();
    int fill;
    fill = backlog_at_stop + int'(segment_tags) - tags_at_stop;
    if (fill > largest_fill)
      largest_fill = fill;
  endfunction

  task automatic fab_reset(string when);
    logic [31:0] data;
    bit error;

    #(real'(random.below(20000)) / 1000.0);
    rst_fab_n = 0;
    #(FAB_PERIOD * real'(random.range(1, 8)) + real'(random.below(20000)) / 1000.0);
    release_with_access(FAB, ID, data, error);
    if (error || data !== ID_VALUE)
      fail($sformatf("first read after a fabric reset %s: %s 0x%0h", when, error ? "ERROR" : "OKAY", data));

    expect_register(OFFSET_0, 0, "OFFSET_0 after a fabric reset");
    expect_register(GATE_1, 32'h0FFF_0000, "GATE_1 after a fabric reset");
    resets[FAB]++;
  endtask

  task automatic core_stop(bit with_fab_reset);
    real length;

    core_stop_length(150.0, length);
    command(CORE_STOP);
    expect_running(CORE, 0, "after CORE_STOP");
    quiet[CORE] = 1;
    if (with_fab_reset) begin
      #(length / 2.0);
      fab_reset("with clk_core stopped");
      expect_running(CORE, 0, "after a fabric reset with clk_core stopped");
      fab_resets_stopped[CORE]++;
      #(length / 2.0);
    end else begin
      #(length);
    end

    quiet[CORE] = 0;
    note_fill();
    command(CORE_RUN);
    expect_running(CORE, 1, "after CORE_RUN");
    core_stops++;
    if (inject == "tag" && core_stops == 1)
      forget_tag = 1;
    drained_at = $realtime + 3.0 * length;
  endtask

  task automatic tdc_stop(bit with_fab_reset);
    real length;

    length = random.chance(10) ? 0.0 : 1000.0 * log_uniform(0.02, 40.0);
    go_dark();
    command(TDC_STOP);
    expect_running(TDC, 0, "after TDC_STOP");
    quiet[TDC] = 1;
    if (with_fab_reset) begin
      #(length / 2.0);
      fab_reset("with clk_tdc stopped");
      expect_running(TDC, 0, "after a fabric reset with clk_tdc stopped");
      fab_resets_stopped[TDC]++;
      #(length / 2.0);
    end else begin
      #(length);
    end

    quiet[TDC] = 0;
    command(TDC_RUN);
    expect_running(TDC, 1, "after TDC_RUN");
    dark = 0;
    tdc_stops++;
  endtask

  // synchronization points
  task automatic end_quiet();
    merged_t merged[$];
    logic [31:0] tags;
    logic [31:0] drops;

    go_dark();
    command(FLUSH);
    wait_idle();
    read_engine_counters(tags, drops);

    take_segment(merged);
    foreach (merged[i])
      model.push(merged[i].channel, merged[i].adjusted);
    check_state(tags, drops, "at a quiet point");
  endtask

  // the engine takes a prefix of the merged stream before the TDC reset
  task automatic end_tdc_reset(bit stopped);
    merged_t merged[$];
    logic [31:0] tags;
    logic [31:0] drops;
    logic [31:0] data;
    bit error;
    real hold;
    int taken;

    go_dark();
    if (stopped) begin
      command(TDC_STOP);
      expect_running(TDC, 0, "after TDC_STOP");
      quiet[TDC] = 1;
      #(1000.0 * log_uniform(0.02, 20.0));
    end
    take_segment(merged);

    #(real'(random.below(10000)) / 1000.0);
    quiet[TDC] = 0;
    rst_tdc_n = 0;
    reset_tdc_expectations();
    hold = 1000.0 * log_uniform(0.05, 2.0);
    // no tag in the cycles of the reset edges, where the specification lets it be taken or ignored
    if (!stopped) begin
      ignoring = 1;
      repeat (2)
        @(posedge clk_tdc);
      dark = 0;
      #(hold);
      dark = 1;
      repeat (2)
        @(posedge clk_tdc);
      ignoring = 0;
    end else begin
      #(hold);
    end

    release_with_access(TDC, TAGS_IN_0, data, error);
    if (!error && data !== 0)
      fail($sformatf("TAGS_IN_0 read at the TDC reset release is %0d", data));
    wait_out_of_reset(TDC);
    wait_idle();
    read_engine_counters(tags, drops);

    taken = int'((tags - model.tags) + (drops - model.order_drops));
    if (taken < 0 || taken > merged.size()) begin
      fail($sformatf("engine took %0d tags around a TDC reset, %0d were sent", taken, merged.size()));
      taken = taken < 0 ? 0 : merged.size();
    end
    for (int i = 0; i < taken; i++)
      model.push(merged[i].channel, merged[i].adjusted);
    discarded_by_resets += merged.size() - taken;
    check_state(tags, drops, "after a TDC reset");

    resets[TDC]++;
    if (stopped)
      tdc_reset_restarts++;
    apply_settings();
  endtask

  // after a core reset the engine takes a suffix of the merged stream
  task automatic end_core_reset(bit stopped);
    merged_t merged[$];
    logic [31:0] tags;
    logic [31:0] drops;
    logic [31:0] data;
    bit error;
    real length;
    int taken;

    if (stopped) begin
      core_stop_length(20.0, length);
      command(CORE_STOP);
      expect_running(CORE, 0, "after CORE_STOP");
      quiet[CORE] = 1;
      #(length);
    end

    // any phase of the core clock, also at periods above 10 ns
    #(real'(random.below(core_period > 10.0 ? $rtoi(core_period * 1000.0) : 10000)) / 1000.0);
    quiet[CORE] = 0;
    rst_core_n = 0;
    #(1000.0 * log_uniform(0.05, 2.0));
    release_with_access(CORE, TAGS, data, error);
    if (!error && data !== 0)
      fail($sformatf("TAGS read at the core reset release is %0d", data));
    wait_out_of_reset(CORE);

    // a tag held back by the merge bound would otherwise look lost
    go_dark();
    command(FLUSH);
    wait_idle();
    read_engine_counters(tags, drops);

    take_segment(merged);
    taken = int'(tags + drops);
    if (taken > merged.size()) begin
      fail($sformatf("engine took %0d tags after a core reset, %0d were sent", taken, merged.size()));
      taken = merged.size();
    end
    accepted_total += model.tags;
    order_drops_total += model.order_drops;
    model.reset();
    for (int i = merged.size() - taken; i < merged.size(); i++)
      model.push(merged[i].channel, merged[i].adjusted);
    discarded_by_resets += merged.size() - taken;
    check_state(tags, drops, "after a core reset");

    resets[CORE]++;
    if (stopped)
      core_reset_restarts++;
  endtask

  // each domain reset ends a segment. Stops go only into segments that end at a quiet point or a
  // TDC reset, because a core reset wipes the counts that would show a tag lost in a stop before it.
  int steps[$];

  function automatic void shuffle(ref int items[$]);
    int other;
    int item;
    for (int i = items.size() - 1; i > 0; i--) begin
      other = random.below(i + 1);
      item = items[i];
      items[i] = items[other];
      items[other] = item;
    end
  endfunction

  task automatic plan();
    int ends[$];
    int actions[$];
    int segment_of[$];
    int eligible[$];
    for (int i = 0; i < RESETS; i++) begin
      ends.push_back(i < RESETS_WHILE_STOPPED ? END_TDC_RESET_STOPPED : END_TDC_RESET);
      ends.push_back(i < RESETS_WHILE_STOPPED ? END_CORE_RESET_STOPPED : END_CORE_RESET);
    end
    for (int i = 0; i < QUIET_ENDS - 1; i++)
      ends.push_back(END_QUIET);
    shuffle(ends);
    ends.push_back(END_QUIET);
    foreach (ends[i])
      if (ends[i] != END_CORE_RESET && ends[i] != END_CORE_RESET_STOPPED)
        eligible.push_back(i);

    for (int i = 0; i < CORE_STOPS; i++)
      actions.push_back(i < FAB_RESETS_IN_STOPS ? STEP_CORE_STOP_FAB : STEP_CORE_STOP);
    for (int i = 0; i < TDC_STOPS; i++)
      actions.push_back(i < FAB_RESETS_IN_STOPS ? STEP_TDC_STOP_FAB : STEP_TDC_STOP);
    for (int i = 0; i < RESETS - 2 * FAB_RESETS_IN_STOPS; i++)
      actions.push_back(STEP_FAB_RESET);
    shuffle(actions);
    foreach (actions[i])
      segment_of.push_back(actions[i] == STEP_FAB_RESET ? random.below(ends.size())
                                                         : eligible[random.below(eligible.size())]);

    foreach (ends[segment]) begin
      foreach (actions[i])
        if (segment_of[i] == segment)
          steps.push_back(actions[i]);
      steps.push_back(ends[segment]);
    end
  endtask

  function automatic bit core_reset_next(int index);
    for (int i = index + 1; i < steps.size(); i++)
      if (steps[i] >= END_QUIET)
        return steps[i] == END_CORE_RESET || steps[i] == END_CORE_RESET_STOPPED;
    return 0;
  endfunction

  // injected fault
  task automatic inject_glitch();
    @(posedge `MTC_GCLK_CORE);
    #(0.2 * core_period);
    force `MTC_GCLK_CORE = 1'b0;
    #(0.5 * core_period);
    release `MTC_GCLK_CORE;
    $display("inject: gated clk_core forced low 0.2 of a period after a rising edge at %0t", $time);
  endtask

  // the first read waits in its address phase until the slave leaves its reset
  task automatic start_up();
    logic [31:0] status;
    realtime deadline;
    rst_core_n = 0;
    rst_tdc_n = 0;
    rst_fab_n = 0;
    #(200);
    rst_fab_n = 1;
    #(13);
    rst_tdc_n = 1;
    released_at[TDC] = $realtime;
    #(7);
    rst_core_n = 1;
    released_at[CORE] = $realtime;
    reset_tdc_expectations();
    deadline = release_seen_by(TDC);
    if (release_seen_by(CORE) > deadline)
      deadline = release_seen_by(CORE);
    poll_status(32'hFFFF_FFFF, 32'h3, deadline, "at start-up", status);
    wait_idle();
    started = 1;
    expect_register(ID, ID_VALUE, "ID");
    expect_register(STATUS, 32'h3, "STATUS after start-up");
  endtask

  task automatic summary();
    $display("summary: seed %0d, core period %0.3f ns, %0.2f ms simulated, %0d steps", run_seed, core_period,
             $realtime / 1.0e6, steps.size());
    $display("summary: clk_tdc stopped %0d times by TDC_STOP and TDC_RUN, %0d more restarted by rst_tdc_n",
             tdc_stops, tdc_reset_restarts);
    $display("summary: clk_core stopped %0d times by CORE_STOP and CORE_RUN, %0d more restarted by rst_core_n",
             core_stops, core_reset_restarts);
    $display("summary: resets rst_tdc_n %0d, rst_core_n %0d, rst_fab_n %0d (%0d with clk_tdc stopped, %0d %s)",
             resets[TDC], resets[CORE], resets[FAB], fab_resets_stopped[TDC], fab_resets_stopped[CORE],
             "with clk_core stopped");
    $display("summary: tags presented %0d, ignored in TDC reset %0d, not sent while dark %0d, lost to resets %0d",
             presented_count, ignored_count, dark_count, discarded_by_resets);
    $display("summary: tags accepted %0d, order drops %0d, over %0d synchronization points",
             accepted_total + model.tags, order_drops_total + model.order_drops, sync_points);
    $display("summary: tags waiting for the engine, largest %0d before a core stop and %0d at its restart",
             largest_backlog, largest_fill);
    $display("summary: histogram readouts %0d halves, %0d counts compared", readouts, counts_compared);
    $display("summary: first access at a release, rst_tdc_n %0d ERROR and %0d OKAY, rst_core_n %0d ERROR and %0d OKAY",
             first_access_errors[TDC], first_access_okays[TDC], first_access_errors[CORE], first_access_okays[CORE]);
    $display("summary: longest transfer %0d clk_fab cycles, time-out %0d", longest_transfer, transfer_limit());
    if (time_jump_units != 0)
      $display("summary: time stamps skipped %0d units %0d times, every %0d TDC cycles", time_jump_units, time_jumps,
               time_jump_cycles);
    for (int i = 0; i < 3; i++)
      $display("summary: gated %s narrowest high %0.3f, low %0.3f of its period, %0d rising edges", clock_name[i],
               narrowest_high[i], narrowest_low[i], rises[i]);
  endtask

  initial begin
    int seed;
    int failures;
    int limit_ms;
    real gap;
    bit glitch_done;

    seed = 1;
    if ($value$plusargs("seed=%d", seed))
      ;
    if ($value$plusargs("inject=%s", inject))
      ;
    trace = $test$plusargs("trace");
    readout_every = $test$plusargs("readout_every");
    limit_ms = 120;
    if ($value$plusargs("limit_ms=%d", limit_ms))
      ;
    if ($value$plusargs("time_jump_units=%d", time_jump_units))
      ;
    if ($value$plusargs("time_jump_cycles=%d", time_jump_cycles))
      ;
    run_seed = seed;
    random = new(seed);
    photons = new(seed + 1000);
    noise = new(seed + 2000);
    model = new();
    $timeformat(-9, 1, " ns", 0);
    if (!(inject inside {"", "glitch", "count", "tag"}))
      stop_run($sformatf("unknown injection %s", inject));
    // a jump must stay below half the 40-bit range, the span of every time comparison
    if (time_jump_units != 0 && (time_jump_cycles == 0 || time_jump_units >= TIME_RANGE / 2))
      stop_run($sformatf("time jump of %0d units every %0d TDC cycles, without a pace or not under 2^39 units",
                         time_jump_units, time_jump_cycles));

    failures = model_self_test();
    if (failures != 0)
      fail($sformatf("reference model failed %0d hand-worked cases", failures));

    fork
      begin
        #(longint'(limit_ms) * 1_000_000);
        summary();
        stop_run("watchdog expired");
      end
    join_none

    // start near the end of the 40-bit range, so that the stream wraps
    time_base = TIME_RANGE - 64'd100_000 * longint'(random.range(1000, 8000));
    start_up();
    apply_settings();
    plan();
    driver_on = 1;
    dark = 0;
    glitch_done = 0;

    foreach (steps[index]) begin
      gap = 1000.0 * log_uniform(5.0, 80.0);
      if ($realtime + gap < drained_at)
        gap = drained_at - $realtime;
      #(gap);

      if (inject == "glitch" && !glitch_done && index == 5) begin
        inject_glitch();
        glitch_done = 1;
      end
      if (trace)
        $display("step %0d: %0d at %0t, TAGS %0d in the model", index, steps[index], $time, model.tags);
      case (steps[index])
        STEP_CORE_STOP: core_stop(0);
        STEP_CORE_STOP_FAB: core_stop(1);
        STEP_TDC_STOP: tdc_stop(0);
        STEP_TDC_STOP_FAB: tdc_stop(1);
        STEP_FAB_RESET: begin
          fab_reset("in traffic");
          expect_register(STATUS, 32'h3, "STATUS after a fabric reset in traffic");
        end
        END_QUIET: end_quiet();
        END_TDC_RESET: end_tdc_reset(0);
        END_TDC_RESET_STOPPED: end_tdc_reset(1);
        END_CORE_RESET: end_core_reset(0);
        default: end_core_reset(1);
      endcase

      if (steps[index] >= END_QUIET) begin
        if (core_reset_next(index) || readout_every)
          check_half(0, $sformatf("after step %0d", index));
        if (index != steps.size() - 1)
          dark = 0;
      end
    end

    // final readout of all 2,048 counts
    if (inject == "count") begin
      model.count[count_index(0, 0, 0, 1)]++;
      $display("inject: expected count %0d raised by one", count_index(0, 0, 0, 1));
    end
    check_half(0, "at the end");
    check_half(1, "at the end");
    summary();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
