`timescale 1ns / 1ps

module host_tb;

  import mtc_pkg::*;

  localparam realtime FAB_PERIOD = 20.0;
  localparam realtime TDC_PERIOD = 10.0;
  localparam int TIMEOUT_CYCLES = 2000;

  // crossing bounds
  // A link operation crosses two synchronizers each way, through the receiver's states and the
  // target model's longest latency, and a transfer runs up to three operations (RESTART). A
  // domain leaves reset in STATUS after the domain's reset synchronizer and, in the fabric, a
  // reset synchronizer and a synchronizer.
  localparam int SYNC_STAGES = 2;
  localparam int RESET_SYNC_STAGES = 2;
  localparam int MODEL_LATENCY = 256;
  localparam int RECEIVER_EDGES = 8;
  localparam int SENDER_EDGES = 8;
  localparam int LINK_OPERATIONS = 3;
  localparam int POLL_EDGES = 2;

  real core_period = 8.695;

  // clocks and resets
  logic clk_fab = 1'b0;
  logic clk_tdc = 1'b0;
  logic clk_core = 1'b0;
  logic rst_fab_n = 1'b0;
  logic rst_tdc_n = 1'b0;
  logic rst_core_n = 1'b0;
  logic scan_mode = 1'b0;

  initial begin
    #3.1;
    forever #(TDC_PERIOD / 2) clk_tdc = ~clk_tdc;
  end

  initial begin
    if ($value$plusargs("period_ns=%f", core_period))
      ;
    // whole picoseconds per half period
    core_period = 2.0 * real'($rtoi(core_period * 500.0 + 0.5)) / 1000.0;
    #1.7;
    forever #(core_period / 2) clk_core = ~clk_core;
  end

  function automatic realtime link_limit();
    realtime target_period;
    target_period = core_period > TDC_PERIOD ? core_period : TDC_PERIOD;
    return LINK_OPERATIONS * ((2 * SYNC_STAGES + RECEIVER_EDGES + MODEL_LATENCY) * target_period
                              + (2 * SYNC_STAGES + SENDER_EDGES) * FAB_PERIOD);
  endfunction

  function automatic realtime status_limit(input logic core);
    return (RESET_SYNC_STAGES + 1) * (core ? core_period : TDC_PERIOD)
         + (RESET_SYNC_STAGES + SYNC_STAGES + 1 + 2 * POLL_EDGES) * FAB_PERIOD;
  endfunction

  initial begin
    forever #(FAB_PERIOD / 2) clk_fab = ~clk_fab;
  end

  // bus
  logic        hsel = 1'b0;
  logic [15:0] haddr = 16'd0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = 32'd0;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;

  // domains
  logic        fab_clk_gated;
  logic        fab_rst_n;
  logic        tdc_clk_gated;
  logic        tdc_rst_n;
  logic        tdc_running;
  logic        tdc_run_set;
  logic        tdc_run_clear;
  logic        core_clk_gated;
  logic        core_rst_n;
  logic        core_running;
  logic        core_run_set;
  logic        core_run_clear;

  // links
  logic        tdc_request;
  logic [2:0]  tdc_op;
  logic [11:0] tdc_address;
  logic [79:0] tdc_data;
  logic        tdc_acknowledge;
  logic        tdc_error;
  logic [63:0] tdc_response;
  logic        core_request;
  logic [2:0]  core_op;
  logic [11:0] core_address;
  logic [79:0] core_data;
  logic        core_acknowledge;
  logic        core_error;
  logic [63:0] core_response;

  logic        tdc_command_valid;
  logic [2:0]  tdc_command_op;
  logic [11:0] tdc_command_address;
  logic [79:0] tdc_command_data;
  logic        tdc_command_done;
  logic [63:0] tdc_command_read_data;
  logic        core_command_valid;
  logic [2:0]  core_command_op;
  logic [11:0] core_command_address;
  logic [79:0] core_command_data;
  logic        core_command_done;
  logic [63:0] core_command_read_data;

  mtc_domain_clock #(
    .ALWAYS_RUNNING(1'b1)
  ) u_fab_clock (
    .clk_port  (clk_fab),
    .rst_port_n(rst_fab_n),
    .scan_mode (scan_mode),
    .run_set   (1'b0),
    .run_clear (1'b0),
    .clk_gated (fab_clk_gated),
    .running   (),
    .rst_sync_n(),
    .rst_n     (fab_rst_n)
  );

  mtc_domain_clock u_tdc_clock (
    .clk_port  (clk_tdc),
    .rst_port_n(rst_tdc_n),
    .scan_mode (scan_mode),
    .run_set   (tdc_run_set),
    .run_clear (tdc_run_clear),
    .clk_gated (tdc_clk_gated),
    .running   (tdc_running),
    .rst_sync_n(),
    .rst_n     (tdc_rst_n)
  );

  mtc_domain_clock u_core_clock (
    .clk_port  (clk_core),
    .rst_port_n(rst_core_n),
    .scan_mode (scan_mode),
    .run_set   (core_run_set),
    .run_clear (core_run_clear),
    .clk_gated (core_clk_gated),
    .running   (core_running),
    .rst_sync_n(),
    .rst_n     (core_rst_n)
  );

  mtc_ahb_slave u_slave (
    .clk             (fab_clk_gated),
    .rst_n           (fab_rst_n),
    .scan_mode       (scan_mode),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hwrite          (hwrite),
    .hsize           (hsize),
    .hburst          (3'd0),
    .hprot           (4'd3),
    .hmastlock       (1'b0),
    .hready          (hreadyout),
    .hwdata          (hwdata),
    .hrdata          (hrdata),
    .hreadyout       (hreadyout),
    .hresp           (hresp),
    .tdc_request     (tdc_request),
    .tdc_op          (tdc_op),
    .tdc_address     (tdc_address),
    .tdc_data        (tdc_data),
    .tdc_acknowledge (tdc_acknowledge),
    .tdc_error       (tdc_error),
    .tdc_response    (tdc_response),
    .tdc_rst_n       (tdc_rst_n),
    .tdc_running     (tdc_running),
    .core_request    (core_request),
    .core_op         (core_op),
    .core_address    (core_address),
    .core_data       (core_data),
    .core_acknowledge(core_acknowledge),
    .core_error      (core_error),
    .core_response   (core_response),
    .core_rst_n      (core_rst_n),
    .core_running    (core_running)
  );

  mtc_link_receiver u_tdc_receiver (
    .clk              (clk_tdc),
    .rst_n            (tdc_rst_n),
    .request          (tdc_request),
    .op               (tdc_op),
    .address          (tdc_address),
    .data             (tdc_data),
    .acknowledge      (tdc_acknowledge),
    .error            (tdc_error),
    .response         (tdc_response),
    .run_set          (tdc_run_set),
    .run_clear        (tdc_run_clear),
    .running          (tdc_running),
    .command_valid    (tdc_command_valid),
    .command_op       (tdc_command_op),
    .command_address  (tdc_command_address),
    .command_data     (tdc_command_data),
    .command_done     (tdc_command_done),
    .command_read_data(tdc_command_read_data)
  );

  mtc_link_receiver u_core_receiver (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .request          (core_request),
    .op               (core_op),
    .address          (core_address),
    .data             (core_data),
    .acknowledge      (core_acknowledge),
    .error            (core_error),
    .response         (core_response),
    .run_set          (core_run_set),
    .run_clear        (core_run_clear),
    .running          (core_running),
    .command_valid    (core_command_valid),
    .command_op       (core_command_op),
    .command_address  (core_command_address),
    .command_data     (core_command_data),
    .command_done     (core_command_done),
    .command_read_data(core_command_read_data)
  );

  link_target_model #(
    .CORE(1'b0)
  ) u_tdc_model (
    .clk              (tdc_clk_gated),
    .rst_n            (tdc_rst_n),
    .command_valid    (tdc_command_valid),
    .command_op       (tdc_command_op),
    .command_address  (tdc_command_address),
    .command_data     (tdc_command_data),
    .command_done     (tdc_command_done),
    .command_read_data(tdc_command_read_data)
  );

  link_target_model #(
    .CORE(1'b1)
  ) u_core_model (
    .clk              (core_clk_gated),
    .rst_n            (core_rst_n),
    .command_valid    (core_command_valid),
    .command_op       (core_command_op),
    .command_address  (core_command_address),
    .command_data     (core_command_data),
    .command_done     (core_command_done),
    .command_read_data(core_command_read_data)
  );

  pulse_monitor u_tdc_pulses (
    .clk   (tdc_clk_gated),
    .period(TDC_PERIOD),
    .enable(1'b1)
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

  // failures
  int failures = 0;
  string inject;

  task automatic fail(input string message);
    failures = failures + 1;
    $display("%0t FAIL %s", $realtime, message);
  endtask

  // link field stability
  logic        tdc_request_last = 1'b0;
  logic [94:0] tdc_fields_last;
  logic        core_request_last = 1'b0;
  logic [94:0] core_fields_last;
  logic        tdc_acknowledge_last = 1'b0;
  logic [64:0] tdc_answer_last;
  logic        core_acknowledge_last = 1'b0;
  logic [64:0] core_answer_last;

  always @(posedge clk_fab) begin
    if (tdc_request && tdc_request_last && {tdc_op, tdc_address, tdc_data} != tdc_fields_last) begin
      fail("tdc link fields changed while the request was high");
    end
    if (core_request && core_request_last && {core_op, core_address, core_data} != core_fields_last) begin
      fail("core link fields changed while the request was high");
    end
    tdc_request_last = tdc_request;
    tdc_fields_last = {tdc_op, tdc_address, tdc_data};
    core_request_last = core_request;
    core_fields_last = {core_op, core_address, core_data};
  end

  always @(posedge clk_tdc) begin
    if (tdc_acknowledge && tdc_acknowledge_last && {tdc_error, tdc_response} != tdc_answer_last) begin
      fail("tdc answer changed while the acknowledge was high");
    end
    if (u_tdc_model.valid_cycles > 1) begin
      fail("tdc command_valid longer than one cycle");
    end
    tdc_acknowledge_last = tdc_acknowledge;
    tdc_answer_last = {tdc_error, tdc_response};
  end

  always @(posedge clk_core) begin
    if (core_acknowledge && core_acknowledge_last && {core_error, core_response} != core_answer_last) begin
      fail("core answer changed while the acknowledge was high");
    end
    if (u_core_model.valid_cycles > 1) begin
      fail("core command_valid longer than one cycle");
    end
    core_acknowledge_last = core_acknowledge;
    core_answer_last = {core_error, core_response};
  end

  // control outputs must be known once the first reset is over
  logic known_check = 1'b0;

  always @(posedge clk_fab) begin
    if (known_check && $isunknown({hrdata, hreadyout, hresp, tdc_request, core_request,
                                   tdc_acknowledge, core_acknowledge, tdc_run_set, tdc_run_clear,
                                   core_run_set, core_run_clear, tdc_command_valid,
                                   core_command_valid, tdc_running, core_running, fab_rst_n,
                                   tdc_rst_n, core_rst_n, tdc_clk_gated, core_clk_gated,
                                   fab_clk_gated})) begin
      fail("unknown control output after reset");
    end
  end

  // reset pulses that run beside a transfer
  event    reset_request;
  realtime reset_delay;
  realtime reset_width;
  int      reset_target;

  always @(reset_request) begin
    #(reset_delay);
    if (reset_target == 0) rst_tdc_n = 1'b0;
    else if (reset_target == 1) rst_core_n = 1'b0;
    else rst_fab_n = 1'b0;
    if (reset_target != 2) begin
      #(reset_width);
      if (reset_target == 0) rst_tdc_n = 1'b1;
      else rst_core_n = 1'b1;
    end
  end

  // counts the edges from a fabric reset release until hreadyout is seen high
  event release_request;
  int   release_edges;

  always @(release_request) begin
    release_edges = 0;
    while (!hreadyout) begin
      @(posedge clk_fab);
      release_edges = release_edges + 1;
    end
  end

  // bus master
  logic        bus_aborted;
  int          link_wait_min = 1000;
  int          link_wait_max = 0;
  int          read_wait_min = 1000;
  int          read_wait_max = 0;
  realtime     longest_data_phase = 0.0;
  realtime     longest_status = 0.0;

  task automatic transfer(input logic write, input logic [15:0] address, input logic [31:0] write_data,
                          input logic [2:0] size, output logic [31:0] read_data, output logic response,
                          output int waits);
    logic    error_pending;
    int      cycles;
    realtime data_start;

    bus_aborted = 1'b0;
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = write;
    hsize = size;
    cycles = 0;

    do begin
      @(posedge clk_fab);
      cycles = cycles + 1;
      if (!rst_fab_n && cycles > 1) begin
        bus_aborted = 1'b1;
        break;
      end
      if (cycles > TIMEOUT_CYCLES) begin
        fail($sformatf("address phase of 0x%04h never taken", address));
        bus_aborted = 1'b1;
        break;
      end
    end while (!hreadyout);

    #1;
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = write_data;
    waits = 0;
    error_pending = 1'b0;
    response = 1'b0;
    read_data = 32'd0;
    data_start = $realtime;

    while (!bus_aborted) begin
      @(posedge clk_fab);
      if (!rst_fab_n) begin
        bus_aborted = 1'b1;
        break;
      end
      if (error_pending && !(hresp && hreadyout)) begin
        fail($sformatf("ERROR response at 0x%04h lacks its second cycle", address));
      end
      if (hreadyout) begin
        read_data = hrdata;
        response = hresp;
        if ($realtime - data_start > longest_data_phase) longest_data_phase = $realtime - data_start;
        break;
      end
      error_pending = hresp;
      waits = waits + 1;
      if ($realtime - data_start > link_limit()) begin
        fail($sformatf("data phase of 0x%04h still open after %0.1f ns", address, link_limit()));
        bus_aborted = 1'b1;
      end
    end

    #1;
  endtask

  task automatic read_word(input logic [15:0] address, output logic [31:0] data, output logic response);
    int waits;
    transfer(1'b0, address, 32'd0, 3'd2, data, response, waits);
  endtask

  task automatic write_word(input logic [15:0] address, input logic [31:0] data, output logic response);
    logic [31:0] unused;
    int          waits;
    transfer(1'b1, address, data, 3'd2, unused, response, waits);
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] expected);
    logic [31:0] data;
    logic        response;
    int          waits;
    transfer(1'b0, address, 32'd0, 3'd2, data, response, waits);
    if (!response && waits > 0) begin
      if (waits < read_wait_min) read_wait_min = waits;
      if (waits > read_wait_max) read_wait_max = waits;
    end
    if (response || data !== expected) begin
      fail($sformatf("read 0x%04h gave %s 0x%08h, expected OKAY 0x%08h", address,
                     response ? "ERROR" : "OKAY", data, expected));
    end
  endtask

  task automatic expect_error(input logic write, input logic [15:0] address, input logic [31:0] data,
                              input logic [2:0] size);
    logic [31:0] unused;
    logic        response;
    int          waits;
    transfer(write, address, data, size, unused, response, waits);
    if (!response) begin
      fail($sformatf("%s 0x%04h size %0d gave OKAY, expected ERROR", write ? "write" : "read", address, size));
    end
  endtask

  task automatic command(input logic [31:0] code, output logic response);
    logic [31:0] unused;
    int          waits;
    transfer(1'b1, ADDRESS_COMMAND, code, 3'd2, unused, response, waits);
    if (!response) begin
      if (waits < link_wait_min) link_wait_min = waits;
      if (waits > link_wait_max) link_wait_max = waits;
    end
  endtask

  task automatic expect_command(input logic [31:0] code, input logic expected_response);
    logic response;
    command(code, response);
    if (response !== expected_response) begin
      fail($sformatf("command %0d gave %s", code, response ? "ERROR" : "OKAY"));
    end
  endtask

  task automatic cycles(input int count);
    repeat (count) @(posedge clk_fab);
    #1;
  endtask

  function automatic logic [63:0] count_value(input int index);
    return {9'h155, index[10:0], 12'h0A0, 20'hC0DE0, 1'b0, index[10:0]};
  endfunction

  function automatic int unsigned executions(input logic core, input logic [2:0] op);
    return core ? u_core_model.executed[op] : u_tdc_model.executed[op];
  endfunction

  // waits until STATUS shows the domain out of reset; STATUS shows a reset three edges late
  task automatic wait_domain(input logic core);
    logic [31:0] status;
    logic        response;
    realtime     start;
    cycles(3);
    start = $realtime;
    do begin
      read_word(ADDRESS_STATUS, status, response);
    end while ((core ? status[3] : status[2]) && $realtime - start <= status_limit(core));
    if (core ? status[3] : status[2]) begin
      fail($sformatf("%s domain still in reset in STATUS %0.1f ns after polling began", core ? "core" : "tdc",
                     status_limit(core)));
    end
    if ($realtime - start > longest_status) longest_status = $realtime - start;
  endtask

  // fabric reset release with the first transfer presented at once
  task automatic release_fabric_and_read_id();
    logic [31:0] data;
    logic        response;
    int          waits;

    @(posedge clk_fab);
    #5;
    rst_fab_n = 1'b1;
    -> release_request;
    transfer(1'b0, ADDRESS_ID, 32'd0, 3'd2, data, response, waits);
    // the counter sees each edge's earlier value, so 3 means that hreadyout rose at the second edge
    if (release_edges != 3) begin
      fail($sformatf("hreadyout rose at edge %0d after the fabric reset release", release_edges - 1));
    end
    if (response || data !== IDENTITY) begin
      fail("first transfer after the fabric reset was lost");
    end
  endtask

  // tests
  task automatic test_registers();
    logic        response;
    logic [31:0] data;
    int          waits;

    expect_read(ADDRESS_ID, IDENTITY);
    expect_read(ADDRESS_COMMAND, 32'd0);
    expect_read(ADDRESS_STATUS, 32'h3);
    expect_read(ADDRESS_OFFSET_0, 32'd0);
    expect_read(ADDRESS_OFFSET_1, 32'd0);
    expect_read(ADDRESS_GATE_0, GATE_RESET);
    expect_read(ADDRESS_GATE_1, GATE_RESET);
    expect_read(16'h8004, 32'd0);

    write_word(ADDRESS_OFFSET_0, 32'hFFFF_1234, response);
    write_word(ADDRESS_OFFSET_1, 32'h0000_ABCD, response);
    write_word(ADDRESS_GATE_0, 32'hFFFF_FFFF, response);
    write_word(ADDRESS_GATE_1, 32'h0123_0456, response);
    expect_read(ADDRESS_OFFSET_0, 32'h0000_1234);
    expect_read(ADDRESS_OFFSET_1, 32'h0000_ABCD);
    expect_read(ADDRESS_GATE_0, 32'h0FFF_0FFF);
    expect_read(ADDRESS_GATE_1, 32'h0123_0456);

    // pipelined write then read of one register, both without wait states
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = ADDRESS_OFFSET_0;
    hwrite = 1'b1;
    @(posedge clk_fab);
    #1;
    haddr = ADDRESS_OFFSET_0;
    hwrite = 1'b0;
    hwdata = 32'h0000_5A5A;
    @(posedge clk_fab);
    if (!hreadyout || hresp) begin
      fail("write data phase was not zero-wait OKAY");
    end
    #1;
    hsel = 1'b0;
    htrans = 2'b00;
    @(posedge clk_fab);
    if (!hreadyout || hresp || hrdata !== 32'h0000_5A5A) begin
      fail($sformatf("read after write gave 0x%08h", hrdata));
    end
    #1;

    // idle and busy transfers
    hsel = 1'b1;
    htrans = 2'b01;
    haddr = 16'hFFF0;
    @(posedge clk_fab);
    #1;
    htrans = 2'b00;
    @(posedge clk_fab);
    if (!hreadyout || hresp) begin
      fail("BUSY transfer did not get a zero-wait OKAY");
    end
    #1;
    hsel = 1'b0;

    // a failed write changes nothing
    expect_error(1'b1, ADDRESS_OFFSET_0, 32'h0000_1111, 3'd1);
    expect_read(ADDRESS_OFFSET_0, 32'h0000_5A5A);
    transfer(1'b0, ADDRESS_OFFSET_0, 32'd0, 3'd2, data, response, waits);
    if (waits != 0) begin
      fail("fabric register read had wait states");
    end
  endtask

  task automatic test_errors();
    logic [15:0] unmapped [10] = '{16'h000C, 16'h0020, 16'h00FC, 16'h0124, 16'h01FC, 16'h0214,
                                   16'h7FFC, 16'hC000, 16'hFFFC, 16'h0300};
    foreach (unmapped[i]) begin
      expect_error(1'b0, unmapped[i], 32'd0, 3'd2);
      expect_error(1'b1, unmapped[i], 32'd0, 3'd2);
    end
    expect_error(1'b0, 16'h0002, 32'd0, 3'd2);
    expect_error(1'b0, 16'h0011, 32'd0, 3'd2);
    expect_error(1'b0, 16'h8001, 32'd0, 3'd2);
    expect_error(1'b0, ADDRESS_ID, 32'd0, 3'd0);
    expect_error(1'b0, ADDRESS_ID, 32'd0, 3'd1);
    expect_error(1'b0, ADDRESS_ID, 32'd0, 3'd3);
    expect_error(1'b0, 16'h0100, 32'd0, 3'd1);
    expect_error(1'b1, ADDRESS_ID, 32'd0, 3'd2);
    expect_error(1'b1, ADDRESS_STATUS, 32'd0, 3'd2);
    expect_error(1'b1, 16'h0100, 32'd0, 3'd2);
    expect_error(1'b1, 16'h0120, 32'd0, 3'd2);
    expect_error(1'b1, 16'h0200, 32'd0, 3'd2);
    expect_error(1'b1, 16'h8000, 32'd0, 3'd2);
    expect_error(1'b1, 16'h8004, 32'd0, 3'd2);
    expect_error(1'b1, ADDRESS_COMMAND, 32'd0, 3'd2);
    expect_error(1'b1, ADDRESS_COMMAND, 32'd10, 3'd2);
    expect_error(1'b1, ADDRESS_COMMAND, 32'h0000_0101, 3'd2);
    expect_error(1'b1, ADDRESS_COMMAND, 32'hFFFF_FFFF, 3'd2);
    expect_error(1'b1, ADDRESS_COMMAND, 32'd1, 3'd1);
  endtask

  task automatic test_domain_registers();
    logic response;
    int   flushes;

    write_word(ADDRESS_OFFSET_0, 32'h0000_0123, response);
    write_word(ADDRESS_OFFSET_1, 32'h0000_FEDC, response);
    write_word(ADDRESS_GATE_0, 32'h0ABC_0012, response);
    write_word(ADDRESS_GATE_1, 32'h0DEF_0345, response);
    expect_read(16'h0118, 32'h0000_0000);
    expect_read(16'h011C, GATE_RESET);
    expect_command(COMMAND_APPLY, 1'b0);
    expect_read(16'h0118, 32'hFEDC_0123);
    expect_read(16'h011C, 32'h0ABC_0012);
    expect_read(16'h0120, 32'h0DEF_0345);
    for (int i = 0; i < 6; i++) begin
      expect_read(16'h0100 + 16'(4 * i), {20'h7DC00, 12'(i)});
    end
    for (int i = 0; i < 5; i++) begin
      expect_read(16'h0200 + 16'(4 * i), {20'hC0E00, 12'h800 | 12'(i)});
    end

    // counts: the high word belongs to the last low-word read, whatever its address
    for (int n = 0; n < 24; n++) begin
      int index;
      index = (n < 4) ? ((n == 0) ? 0 : (n == 1) ? 2047 : (n == 2) ? 1024 : 1) : int'($urandom_range(0, 2047));
      expect_read(16'h8000 + 16'(8 * index), count_value(index)[31:0]);
      expect_read(16'h8004 + 16'(8 * index), count_value(index)[63:32]);
    end
    expect_read(16'h8000 + 16'(8 * 77), count_value(77)[31:0]);
    expect_read(16'h8004 + 16'(8 * 5), count_value(77)[63:32]);

    flushes = executions(1'b0, OP_FLUSH);
    expect_command(COMMAND_FLUSH, 1'b0);
    if (executions(1'b0, OP_FLUSH) != flushes + 1) begin
      fail("FLUSH did not run exactly once");
    end
  endtask

  task automatic test_commands();
    int unsigned previous [2][8];
    logic [31:0] codes [5] = '{COMMAND_SWAP, COMMAND_CLEAR, COMMAND_RESTART, COMMAND_APPLY, COMMAND_FLUSH};

    foreach (codes[c]) begin
      for (int d = 0; d < 2; d++) begin
        for (int o = 0; o < 8; o++) begin
          previous[d][o] = executions(d[0], 3'(o));
        end
      end
      expect_command(codes[c], 1'b0);
      for (int d = 0; d < 2; d++) begin
        for (int o = 0; o < 8; o++) begin
          int unsigned expected;
          expected = previous[d][o];
          case (codes[c])
            COMMAND_SWAP: if (d == 1 && o == OP_SWAP) expected++;
            COMMAND_CLEAR: if (d == 1 && o == OP_CLEAR) expected++;
            COMMAND_APPLY: if (d == 0 && o == OP_APPLY) expected++;
            COMMAND_FLUSH: begin
              if (d == 1 && o == OP_READ) expected++;
              if (d == 0 && o == OP_FLUSH) expected++;
            end
            COMMAND_RESTART: begin
              if (d == 1 && (o == OP_READ || o == OP_RESTART)) expected++;
              if (d == 0 && o == OP_FLUSH) expected++;
            end
            default: begin
            end
          endcase
          if (executions(d[0], 3'(o)) != expected) begin
            fail($sformatf("command %0d: domain %0d op %0d ran %0d times, expected %0d", codes[c], d, o,
                           executions(d[0], 3'(o)) - previous[d][o], expected - previous[d][o]));
          end
        end
      end
    end
  endtask

  // as many edges of the stopped domain's ungated clock as of the fabric clock
  task automatic expect_no_pulses(input logic core, input int fab_cycles);
    int unsigned start;
    start = core ? u_core_pulses.pulses : u_tdc_pulses.pulses;
    fork
      cycles(fab_cycles);
      if (core) repeat (fab_cycles) @(posedge clk_core);
      else repeat (fab_cycles) @(posedge clk_tdc);
    join
    if ((core ? u_core_pulses.pulses : u_tdc_pulses.pulses) != start) begin
      fail($sformatf("%s gated clock pulsed while stopped", core ? "core" : "tdc"));
    end
  endtask

  task automatic test_stop(input logic core);
    int unsigned flushes;
    int unsigned restarts;
    int unsigned stopped_before [8];
    logic [31:0] run;
    logic [31:0] stop;

    run = core ? COMMAND_CORE_RUN : COMMAND_TDC_RUN;
    stop = core ? COMMAND_CORE_STOP : COMMAND_TDC_STOP;
    expect_command(stop, 1'b0);
    expect_read(ADDRESS_STATUS, core ? 32'h1 : 32'h2);
    expect_no_pulses(core, 20);
    expect_command(stop, 1'b0);
    expect_read(ADDRESS_STATUS, core ? 32'h1 : 32'h2);

    flushes = executions(1'b0, OP_FLUSH);
    restarts = executions(1'b1, OP_RESTART);
    for (int o = 0; o < 8; o++) begin
      stopped_before[o] = executions(core, 3'(o));
    end
    expect_command(COMMAND_RESTART, 1'b1);
    if (executions(1'b0, OP_FLUSH) != flushes || executions(1'b1, OP_RESTART) != restarts) begin
      fail("RESTART to a stopped domain did something");
    end

    if (core) begin
      expect_error(1'b0, 16'h0200, 32'd0, 3'd2);
      expect_error(1'b0, 16'h8000, 32'd0, 3'd2);
      expect_command(COMMAND_SWAP, 1'b1);
      expect_command(COMMAND_CLEAR, 1'b1);
      expect_command(COMMAND_FLUSH, 1'b1);
      expect_read(16'h0100, 32'h7DC0_0000);
      expect_command(COMMAND_TDC_STOP, 1'b0);
      expect_command(COMMAND_TDC_RUN, 1'b0);
    end else begin
      expect_error(1'b0, 16'h0100, 32'd0, 3'd2);
      expect_command(COMMAND_APPLY, 1'b1);
      expect_command(COMMAND_FLUSH, 1'b1);
      expect_read(16'h0200, 32'hC0E0_0800);
      expect_command(COMMAND_CORE_STOP, 1'b0);
      expect_command(COMMAND_CORE_RUN, 1'b0);
    end
    for (int o = 0; o < 8; o++) begin
      if (executions(core, 3'(o)) != stopped_before[o]) begin
        fail($sformatf("stopped domain ran op %0d", o));
      end
    end

    expect_command(run, 1'b0);
    expect_read(ADDRESS_STATUS, 32'h3);
    expect_command(run, 1'b0);
    expect_read(ADDRESS_STATUS, 32'h3);
    expect_read(core ? 16'h0204 : 16'h0104, core ? 32'hC0E0_0801 : 32'h7DC0_0001);
  endtask

  // a reset of a stopped domain starts its clock again at an edge
  task automatic test_reset_while_stopped(input logic core);
    realtime width;

    expect_command(core ? COMMAND_CORE_STOP : COMMAND_TDC_STOP, 1'b0);
    expect_no_pulses(core, 5);
    #($urandom_range(0, 9999) / 1000.0);
    width = 0.2 + $urandom_range(0, 40000) / 1000.0;
    if (core) rst_core_n = 1'b0;
    else rst_tdc_n = 1'b0;
    #(width);
    if (core) rst_core_n = 1'b1;
    else rst_tdc_n = 1'b1;
    wait_domain(core);
    expect_read(ADDRESS_STATUS, 32'h3);
    expect_read(core ? 16'h0208 : 16'h0108, core ? 32'hC0E0_0802 : 32'h7DC0_0002);

    // and a fabric reset leaves a stopped clock stopped
    expect_command(core ? COMMAND_CORE_STOP : COMMAND_TDC_STOP, 1'b0);
    #3.3;
    rst_fab_n = 1'b0;
    cycles(3);
    release_fabric_and_read_id();
    expect_read(ADDRESS_STATUS, core ? 32'h1 : 32'h2);
    expect_no_pulses(core, 5);
    expect_command(core ? COMMAND_CORE_RUN : COMMAND_TDC_RUN, 1'b0);
  endtask

  // a reset of the target domain somewhere in a transfer: the command runs once or ends in ERROR
  int unsigned reset_outcomes [2][2];

  task automatic test_reset_in_transfer(input logic core, input int trial);
    logic [31:0] code;
    logic [2:0]  op;
    logic [15:0] read_address;
    logic        is_read;
    logic [31:0] data;
    logic        response;
    int          waits;
    int unsigned previous;
    int unsigned after;
    int unsigned restarts;
    realtime     start_time;
    realtime     delay;
    realtime     width;
    int          choice;

    choice = int'($urandom_range(0, 3));
    is_read = (choice == 0);
    if (core) begin
      code = (choice == 1) ? COMMAND_SWAP : (choice == 2) ? COMMAND_CLEAR : COMMAND_RESTART;
      op = (choice == 1) ? OP_SWAP : (choice == 2) ? OP_CLEAR : OP_RESTART;
      read_address = 16'h8000 + 16'(8 * (trial % 2048));
    end else begin
      code = (choice == 1) ? COMMAND_APPLY : (choice == 2) ? COMMAND_FLUSH : COMMAND_RESTART;
      op = (choice == 1) ? OP_APPLY : OP_FLUSH;
      read_address = 16'h0104;
    end
    restarts = executions(1'b1, OP_RESTART);
    if (is_read) begin
      op = OP_READ;
    end
    previous = executions(core, op);
    start_time = $realtime;

    delay = $urandom_range(0, 600000) / 1000.0;
    width = (trial % 3 == 0) ? 0.3 + $urandom_range(0, 3000) / 1000.0 : 1.0 + $urandom_range(0, 200000) / 1000.0;

    reset_delay = delay;
    reset_width = width;
    reset_target = core ? 1 : 0;
    -> reset_request;
    transfer(!is_read, is_read ? read_address : ADDRESS_COMMAND, code, 3'd2, data, response, waits);
    if ($realtime < start_time + delay + width + 0.01) begin
      #(start_time + delay + width + 0.01 - $realtime);
    end

    after = executions(core, op);
    reset_outcomes[core][response] = reset_outcomes[core][response] + 1;
    if (!response && is_read && core && data !== count_value(trial % 2048)[31:0]) begin
      fail($sformatf("trial %0d: read ended OKAY with 0x%08h", trial, data));
    end
    if (!response && is_read && !core && data !== 32'h7DC0_0001) begin
      fail($sformatf("trial %0d: read ended OKAY with 0x%08h", trial, data));
    end
    if (!response && after != previous + 1) begin
      fail($sformatf("trial %0d: OKAY but op %0d ran %0d times", trial, op, after - previous));
    end
    if (after > previous + 1) begin
      fail($sformatf("trial %0d: op %0d ran %0d times", trial, op, after - previous));
    end
    if (!core && code == COMMAND_RESTART && !is_read && executions(1'b1, OP_RESTART) != restarts + (response ? 0 : 1)) begin
      fail($sformatf("trial %0d: RESTART cut by a TDC reset ran the core restart %0d times", trial,
                     executions(1'b1, OP_RESTART) - restarts));
    end

    // the link recovers, with nothing replayed
    wait_domain(core);
    previous = executions(core, OP_READ);
    expect_read(core ? 16'h0200 : 16'h0100, core ? 32'hC0E0_0800 : 32'h7DC0_0000);
    if (executions(core, OP_READ) != previous + 1) begin
      fail($sformatf("trial %0d: follow-up read ran %0d times", trial, executions(core, OP_READ) - previous));
    end
  endtask

  // an access right at the end of a domain reset ends in ERROR or OKAY, and never hangs
  task automatic test_access_at_reset_end(input logic core);
    logic [31:0] data;
    logic        response;
    int unsigned previous;

    if (core) rst_core_n = 1'b0;
    else rst_tdc_n = 1'b0;
    expect_error(1'b0, core ? 16'h0200 : 16'h0100, 32'd0, 3'd2);
    expect_read(ADDRESS_STATUS, core ? 32'hB : 32'h7);
    cycles(2);
    previous = executions(core, OP_READ);
    if (core) rst_core_n = 1'b1;
    else rst_tdc_n = 1'b1;
    read_word(core ? 16'h0200 : 16'h0100, data, response);
    if (executions(core, OP_READ) != previous + (response ? 0 : 1)) begin
      fail("access at the reset release ran a wrong number of times");
    end
    wait_domain(core);
    expect_read(core ? 16'h0200 : 16'h0100, core ? 32'hC0E0_0800 : 32'h7DC0_0000);
  endtask

  // a fabric reset in a transfer: the target runs the command once or not at all
  task automatic test_fabric_reset_in_transfer(input int trial);
    logic [31:0] data;
    logic        response;
    int          waits;
    int unsigned previous;
    realtime     delay;
    logic        core;
    logic [2:0]  op;

    core = trial[0];
    op = core ? OP_SWAP : OP_FLUSH;
    previous = executions(core, op);
    delay = $urandom_range(0, 500000) / 1000.0;

    reset_delay = delay;
    reset_target = 2;
    -> reset_request;
    transfer(1'b1, ADDRESS_COMMAND, core ? COMMAND_SWAP : COMMAND_FLUSH, 3'd2, data, response, waits);
    if (rst_fab_n) begin
      @(negedge rst_fab_n);
    end
    cycles(1 + int'($urandom_range(0, 3)));
    release_fabric_and_read_id();
    expect_read(ADDRESS_OFFSET_0, 32'd0);
    expect_read(16'h8004, 32'd0);
    cycles(int'($urandom_range(0, 20)));
    if (executions(core, op) > previous + 1) begin
      fail($sformatf("fabric reset trial %0d: op ran %0d times", trial, executions(core, op) - previous));
    end
    previous = executions(core, op);
    expect_command(core ? COMMAND_SWAP : COMMAND_FLUSH, 1'b0);
    if (executions(core, op) != previous + 1) begin
      fail($sformatf("fabric reset trial %0d: next command ran %0d times", trial, executions(core, op) - previous));
    end
  endtask

  initial begin
    int trials;
    int seed;

    if (!$value$plusargs("inject=%s", inject)) begin
      inject = "";
    end
    if (!$value$plusargs("trials=%d", trials)) begin
      trials = 200;
    end

    // resets at power-up; the domains leave reset first
    cycles(4);
    #2.2;
    rst_tdc_n = 1'b1;
    #3.9;
    rst_core_n = 1'b1;
    cycles(3);
    if (hreadyout !== 1'b0) begin
      fail("hreadyout not low in the fabric reset");
    end
    release_fabric_and_read_id();
    known_check = 1'b1;
    wait_domain(1'b0);
    wait_domain(1'b1);

    if (inject == "stopped_error") begin
      force u_core_receiver.running = 1'b1;
    end
    if (inject == "unknown") begin
      force hresp = 1'bx;
      cycles(2);
      release hresp;
    end

    test_registers();
    test_errors();
    test_domain_registers();
    test_commands();
    test_stop(1'b1);
    test_stop(1'b0);
    test_reset_while_stopped(1'b1);
    test_reset_while_stopped(1'b0);
    test_access_at_reset_end(1'b1);
    test_access_at_reset_end(1'b0);
    for (int t = 0; t < trials; t++) begin
      test_reset_in_transfer(t[0], t);
    end
    for (int t = 0; t < trials / 4; t++) begin
      test_fabric_reset_in_transfer(t);
    end
    test_commands();

    if (u_tdc_pulses.short_pulses != 0 || u_core_pulses.short_pulses != 0 || u_fab_pulses.short_pulses != 0) begin
      fail("a gated clock had a short pulse");
    end

    $display("wait states: reads %0d to %0d, commands %0d to %0d clk_fab cycles", read_wait_min, read_wait_max,
             link_wait_min, link_wait_max);
    $display("domain reset in transfer: tdc %0d OKAY %0d ERROR, core %0d OKAY %0d ERROR",
             reset_outcomes[0][0], reset_outcomes[0][1], reset_outcomes[1][0], reset_outcomes[1][1]);
    $display("core clock %0.3f ns: longest data phase %0.1f ns against %0.1f ns, STATUS out of reset after %0.1f ns against %0.1f ns",
             core_period, longest_data_phase, link_limit(), longest_status,
             status_limit(1'b1) < status_limit(1'b0) ? status_limit(1'b1) : status_limit(1'b0));
    if (failures != 0) begin
      $fatal(1, "host_tb: %0d failures", failures);
    end
    $display("host_tb: PASS");
    $finish;
  end

endmodule
