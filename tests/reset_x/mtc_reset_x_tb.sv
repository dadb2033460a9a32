`timescale 1ns/1ps

module mtc_reset_x_tb;

  logic        clk_core = 1'b0;
  logic        clk_tdc = 1'b0;
  logic        clk_fab = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_tdc_n = 1'b0;
  logic        rst_fab_n = 1'b0;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [7:0]  scan_out;
  logic        stat_busy;
  logic        stat_half;
  logic        stat_overflow;
  logic        stat_saturated;
  int          failures = 0;

  always #4.3475 clk_core = ~clk_core;
  always #5.0 clk_tdc = ~clk_tdc;
  always #10.0 clk_fab = ~clk_fab;

  // every input is driven to a known idle value, nothing else
  badile_mtc dut (
    .clk_core      (clk_core),
    .clk_tdc       (clk_tdc),
    .clk_fab       (clk_fab),
    .rst_core_n    (rst_core_n),
    .rst_tdc_n     (rst_tdc_n),
    .rst_fab_n     (rst_fab_n),
    .tag_valid     (1'b0),
    .tag_channel   (1'b0),
    .tag_time      (40'd0),
    .tag_micro     (12'd0),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (16'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'd0),
    .ahb_hmastlock (1'b0),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hwdata    (32'd0),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out),
    .stat_busy     (stat_busy),
    .stat_half     (stat_half),
    .stat_overflow (stat_overflow),
    .stat_saturated(stat_saturated)
  );

  // On a stitched netlist scan_out shows the last flop of each chain, which in functional use may be an
  // unreset datapath flop, so a netlist run leaves it out with +scan_out_unchecked.
  bit check_scan_out;
  initial check_scan_out = !$test$plusargs("scan_out_unchecked");

  task automatic check_outputs(input string when);
    logic [5:0] control;
    control = {ahb_hreadyout, ahb_hresp, stat_busy, stat_half, stat_overflow, stat_saturated};
    if ($isunknown(control) || (check_scan_out && $isunknown(scan_out))) begin
      $display("RESET-X FAIL %s: hreadyout %b hresp %b busy %b half %b overflow %b saturated %b scan_out %b",
               when, ahb_hreadyout, ahb_hresp, stat_busy, stat_half, stat_overflow, stat_saturated, scan_out);
      failures++;
    end
  endtask

  initial begin
    // resets held over several edges of the slowest clock, then released one after the other
    #100;
    rst_fab_n = 1'b1;
    #37;
    rst_tdc_n = 1'b1;
    #41;
    rst_core_n = 1'b1;

    // synchronizers and the core's 512-cycle clear
    #200;
    check_outputs("after the synchronizers");
    #6000;
    check_outputs("after the count clear");
    repeat (20) begin
      #97;
      check_outputs("at rest");
    end

    if (failures == 0) begin
      $display("RESET-X PASS: no control output unknown after reset");
    end else begin
      $error("RESET-X: %0d checks saw an unknown control output", failures);
    end
    $finish;
  end

endmodule
