`timescale 1ns/1ps

module mtc_scan_tb;

  localparam int CHAINS = 8;
  localparam int MARGIN = 64;
  localparam int SHOWN_MISMATCHES = 4;

  logic              clk_core = 1'b0;
  logic              clk_tdc = 1'b0;
  logic              clk_fab = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  wire  [31:0]       ahb_hrdata;
  wire               ahb_hreadyout;
  wire               ahb_hresp;
  wire               stat_busy;
  wire               stat_half;
  wire               stat_overflow;
  wire               stat_saturated;

  // shift clocks, all 40 ns and in phase
  always #20.0 clk_core = ~clk_core;
  always #20.0 clk_tdc = ~clk_tdc;
  always #20.0 clk_fab = ~clk_fab;

  // In scan_mode the band resets are the reset ports, so holding them high keeps every flop out of reset.
  badile_mtc dut (
    .clk_core       (clk_core),
    .clk_tdc        (clk_tdc),
    .clk_fab        (clk_fab),
    .rst_core_n     (1'b1),
    .rst_tdc_n      (1'b1),
    .rst_fab_n      (1'b1),
    .tag_valid      (1'b0),
    .tag_channel    (1'b0),
    .tag_time       (40'd0),
    .tag_micro      (12'd0),
    .ahb_hsel       (1'b0),
    .ahb_haddr      (16'd0),
    .ahb_htrans     (2'd0),
    .ahb_hwrite     (1'b0),
    .ahb_hsize      (3'd2),
    .ahb_hburst     (3'd0),
    .ahb_hprot      (4'd0),
    .ahb_hmastlock  (1'b0),
    .ahb_hready     (1'b1),
    .ahb_hwdata     (32'd0),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .stat_busy      (stat_busy),
    .stat_half      (stat_half),
    .stat_overflow  (stat_overflow),
    .stat_saturated (stat_saturated),
    .scan_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  string clock_of [CHAINS] = '{"clk_core", "clk_core", "clk_core", "clk_core", "clk_core", "clk_core", "clk_tdc", "clk_fab"};
  int    length [CHAINS];
  int    first_bit [CHAINS];
  int    checked [CHAINS];
  int    mismatches [CHAINS];
  logic  sent [CHAINS][$];
  logic  seen [CHAINS][$];
  int    phase_cycles;
  int    random_start;
  int    random_end;

  function automatic logic pattern_bit(int phase, int index);
    if (phase == 1) begin
      return 1'($urandom_range(1, 0));
    end
    return index % 4 >= 2;
  endfunction

  // Bit n of scan_out is sampled before the nth rising edge, so it holds what scan_in had n - length edges earlier.
  task automatic observe(int chain, int cycle);
    logic bit_out;
    logic expected;
    bit_out = scan_out[chain];
    seen[chain].push_back(bit_out);
    if (first_bit[chain] < 0 && !$isunknown(bit_out)) begin
      first_bit[chain] = cycle;
    end
    if (cycle < length[chain]) begin
      return;
    end
    expected = sent[chain][cycle - length[chain]];
    checked[chain]++;
    if (bit_out !== expected) begin
      mismatches[chain]++;
      if (mismatches[chain] <= SHOWN_MISMATCHES) begin
        $display("chain %0d: cycle %0d: scan_out %b, expected %b (bit %0d of scan_in)",
                 chain, cycle, bit_out, expected, cycle - length[chain]);
      end
    end
  endtask

  // Chain input and delay at which the random part of the stream matches best, to tell a short, long or
  // crossed chain from bad data.
  task automatic best_match(int chain, output int source, output int delay, output int errors);
    source = -1;
    delay = -1;
    errors = random_end - random_start;
    for (int other = 0; other < CHAINS; other++) begin
      for (int shift = 1; shift <= random_start; shift++) begin
        int count;
        count = 0;
        for (int index = random_start; index < random_end && count < errors; index++) begin
          if (seen[chain][index + shift] !== sent[other][index]) begin
            count++;
          end
        end
        if (count < errors) begin
          errors = count;
          source = other;
          delay = shift;
        end
      end
    end
  endtask

  initial begin
    int longest;
    int cycle;
    int failed;

    // expected lengths from the stitch report
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain])) begin
        $fatal(1, "no length given for chain %0d (+chain_length_%0d)", chain, chain);
      end
      if (length[chain] < 1) begin
        $fatal(1, "chain %0d: length %0d given", chain, length[chain]);
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
      first_bit[chain] = -1;
      checked[chain] = 0;
      mismatches[chain] = 0;
    end
    phase_cycles = longest + MARGIN;
    random_start = phase_cycles;
    random_end = 2 * phase_cycles;

    // 0011 load, random load with the 0011 unload, 0011 load with the random unload
    cycle = 0;
    for (int phase = 0; phase < 3; phase++) begin
      for (int index = 0; index < phase_cycles; index++) begin
        if (cycle > 0) begin
          @(negedge clk_core);
        end
        for (int chain = 0; chain < CHAINS; chain++) begin
          observe(chain, cycle);
        end
        for (int chain = 0; chain < CHAINS; chain++) begin
          logic bit_in;
          bit_in = pattern_bit(phase, index);
          sent[chain].push_back(bit_in);
          scan_in[chain] = bit_in;
        end
        cycle++;
      end
    end
    @(negedge clk_core);
    for (int chain = 0; chain < CHAINS; chain++) begin
      observe(chain, cycle);
    end

    // results
    failed = 0;
    $display("chain  length  first bit out  bits checked  mismatches  result  clock");
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit pass;
      pass = mismatches[chain] == 0 && first_bit[chain] == length[chain]
             && checked[chain] == cycle + 1 - length[chain];
      $display("%5d  %6d  %13d  %12d  %10d  %6s  %s", chain, length[chain], first_bit[chain], checked[chain],
               mismatches[chain], pass ? "pass" : "FAIL", clock_of[chain]);
      if (!pass) begin
        int source;
        int delay;
        int errors;
        failed++;
        best_match(chain, source, delay, errors);
        $display("chain %0d: best match is scan_in[%0d] delayed %0d cycles, with %0d of %0d random bits wrong",
                 chain, source, delay, errors, random_end - random_start);
      end
    end
    $display("shift cycles %0d, period 40 ns", cycle);
    if (failed == 0) begin
      $display("scan shift: %0d chains pass", CHAINS);
    end
    else begin
      $error("scan shift: %0d of %0d chains fail", failed, CHAINS);
    end
    $finish;
  end

endmodule
