// Every clock gate is an sg13g2_slgcp_1, in the RTL behind mtc_clock_gate and in a netlist as a cell, so one
// bind reaches them all. A gate's domain comes from its instance name and the table of domains, never from
// its wiring, so that a gate on the wrong clock is seen.
package mtc_gate_monitor_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int DOMAINS = 3;
  localparam string DEFAULT_TABLE = "tests/stop_restart/clock_gate_domains.txt";

  string domain_name[DOMAINS] = '{"tdc", "core", "fab"};

  // table of domains
  string table_file = "";
  string patterns[$];
  int pattern_domains[$];
  string table_faults[$];
  bit table_read = 0;

  // gates found, by domain
  int root_gates[DOMAINS] = '{0, 0, 0};
  int unit_gates[DOMAINS] = '{0, 0, 0};
  int pulsing_gates[DOMAINS] = '{0, 0, 0};
  string unknown_gates[$];

  // narrowest unit gate pulses, in periods of the domain clock
  real narrowest_high[DOMAINS] = '{1.0e9, 1.0e9, 1.0e9};
  real narrowest_low[DOMAINS] = '{1.0e9, 1.0e9, 1.0e9};
  string narrowest_high_gate[DOMAINS] = '{"", "", ""};
  string narrowest_low_gate[DOMAINS] = '{"", "", ""};
  longint unsigned unit_rises[DOMAINS] = '{0, 0, 0};

  // stops of each domain so far, one for every quiet period of the bench
  int stops[DOMAINS] = '{0, 0, 0};

  // '*' stands for any run of characters, also across hierarchy levels
  function automatic bit pattern_matches(string pattern, string text);
    int p;
    int t;
    int star;
    int mark;
    p = 0;
    t = 0;
    star = -1;
    mark = 0;
    while (t < text.len()) begin
      if (p < pattern.len() && pattern[p] == "*") begin
        star = p;
        mark = t;
        p++;
      end else if (p < pattern.len() && pattern[p] == text[t]) begin
        p++;
        t++;
      end else if (star >= 0) begin
        p = star + 1;
        mark++;
        t = mark;
      end else begin
        return 0;
      end
    end
    while (p < pattern.len() && pattern[p] == "*")
      p++;
    return p == pattern.len();
  endfunction

  function automatic int domain_index(string name);
    for (int i = 0; i < DOMAINS; i++)
      if (domain_name[i] == name)
        return i;
    return -1;
  endfunction

  function automatic void read_table();
    int file;
    int number;
    int fields;
    string line;
    string pattern;
    string domain;
    string extra;
    if (table_read)
      return;
    table_read = 1;
    table_file = DEFAULT_TABLE;
    if ($value$plusargs("gate_table=%s", table_file))
      ;
    file = $fopen(table_file, "r");
    if (file == 0) begin
      table_faults.push_back($sformatf("table of gate domains %s cannot be read", table_file));
      return;
    end
    number = 0;
    while ($fgets(line, file) > 0) begin
      number++;
      pattern = "";
      domain = "";
      extra = "";
      fields = $sscanf(line, "%s %s %s", pattern, domain, extra);
      if (fields <= 0 || pattern.len() == 0 || pattern[0] == "#")
        continue;
      if (fields != 2 || domain_index(domain) < 0) begin
        table_faults.push_back($sformatf("%s:%0d is not a line of instance pattern and domain", table_file, number));
        continue;
      end
      patterns.push_back(pattern);
      pattern_domains.push_back(domain_index(domain));
    end
    $fclose(file);
    if (patterns.size() == 0)
      table_faults.push_back($sformatf("table of gate domains %s has no entry", table_file));
  endfunction

  // -1 where no entry matches, -2 where entries of two domains match
  function automatic int domain_of(string gate);
    int found;
    read_table();
    found = -1;
    foreach (patterns[i])
      if (pattern_matches(patterns[i], gate)) begin
        if (found >= 0 && found != pattern_domains[i])
          return -2;
        found = pattern_domains[i];
      end
    return found;
  endfunction

  // instance name below the design top, alike in the RTL and in a flat netlist with escaped names
  function automatic string gate_name(string path);
    string name;
    int start;
    name = "";
    foreach (path[i])
      if (path[i] != "\\" && path[i] != " ")
        name = {name, path.substr(i, i)};
    start = 0;
    for (int i = 0; i + 4 <= name.len(); i++)
      if (name.substr(i, i + 3) == "dut.") begin
        start = i + 4;
        break;
      end
    name = name.substr(start, name.len() - 1);
    if (name.len() > 15 && name.substr(name.len() - 15, name.len() - 1) == ".u_gate_monitor")
      name = name.substr(0, name.len() - 16);
    if (name.len() > 7 && name.substr(name.len() - 7, name.len() - 1) == ".u_cell")
      name = name.substr(0, name.len() - 8);
    return name;
  endfunction

  function automatic string leaf_of(string name);
    for (int i = name.len() - 1; i >= 0; i--)
      if (name[i] == ".")
        return name.substr(i + 1, name.len() - 1);
    return name;
  endfunction

endpackage

module mtc_gate_monitor (
  input logic clock_in,
  input logic clock_out
);

  timeunit 1ns;
  timeprecision 1ps;

  import mtc_gate_monitor_pkg::*;

  string name;
  int domain = -1;
  bit unit = 0;
  logic previous_out = 1'bx;
  logic previous_in = 1'bx;
  realtime rise_at = -1.0;
  realtime fall_at = -1.0;
  bit pulsed = 0;
  longint unsigned pulses = 0;
  int last_period = -1;
  int bridged = 0;

  // kind and domain, before the census at 1 ns
  initial begin
    string leaf;
    name = gate_name($sformatf("%m"));
    leaf = leaf_of(name);
    domain = domain_of(name);
    unit = leaf.len() > 7 && leaf.substr(0, 6) == "u_gate_";
    if (!unit && !(leaf == "u_root_gate" && pattern_matches("u_clock_*.u_root_gate", name))) begin
      unknown_gates.push_back($sformatf("%s is neither a root gate nor a unit gate", name));
      domain = -1;
    end else if (domain == -1) begin
      unknown_gates.push_back($sformatf("%s has no domain in %s", name, table_file));
    end else if (domain == -2) begin
      unknown_gates.push_back($sformatf("%s matches entries of two domains in %s", name, table_file));
      domain = -1;
    end else if (unit) begin
      unit_gates[domain]++;
    end else begin
      root_gates[domain]++;
    end
  end

  function automatic string kind();
    return unit ? "unit gate" : "root gate";
  endfunction

  // a unit gate's own clock input stops with its domain too, whatever its enable
  always @(clock_in) begin
    if (unit && domain >= 0 && clock_in !== previous_in && previous_in !== 1'bx && mtc_stop_tb.quiet[domain])
      mtc_stop_tb.fail($sformatf("clock input of %s %s changed to %b while clk_%s was stopped", kind(), name,
                                 clock_in, domain_name[domain]));
    previous_in = clock_in;
  end

  always @(clock_out) begin
    real phase;
    real period;
    if (domain >= 0) begin
      period = mtc_stop_tb.nominal_period[domain];
      if (clock_out !== previous_out && previous_out !== 1'bx && !$isunknown(clock_out) && mtc_stop_tb.quiet[domain])
        mtc_stop_tb.fail($sformatf("output of %s %s changed to %b while clk_%s was stopped", kind(), name, clock_out,
                                   domain_name[domain]));
      if (clock_out === 1'b1 && previous_out === 1'b0) begin
        if (fall_at >= 0.0) begin
          phase = ($realtime - fall_at) / period;
          if (unit && phase < narrowest_low[domain]) begin
            narrowest_low[domain] = phase;
            narrowest_low_gate[domain] = name;
          end
          if (phase < mtc_stop_tb.MIN_PHASE)
            mtc_stop_tb.fail($sformatf("output of %s %s low for %0.3f ns, %0.3f of the clk_%s period", kind(), name,
                                       $realtime - fall_at, phase, domain_name[domain]));
        end
        rise_at = $realtime;
        if (unit) begin
          unit_rises[domain]++;
          if (!pulsed && mtc_stop_tb.started) begin
            pulsed = 1;
            pulsing_gates[domain]++;
          end
        end
        // a stop is bridged when the gate pulses both in the run period before it and in the one after it
        if (unit && mtc_stop_tb.started) begin
          pulses++;
          if (stops[domain] != last_period) begin
            if (last_period >= 0 && stops[domain] == last_period + 1)
              bridged++;
            last_period = stops[domain];
          end
        end
      end else if (clock_out === 1'b0 && previous_out === 1'b1) begin
        if (rise_at >= 0.0) begin
          phase = ($realtime - rise_at) / period;
          if (unit && phase < narrowest_high[domain]) begin
            narrowest_high[domain] = phase;
            narrowest_high_gate[domain] = name;
          end
          if (phase < mtc_stop_tb.MIN_PHASE)
            mtc_stop_tb.fail($sformatf("output of %s %s high for %0.3f ns, %0.3f of the clk_%s period", kind(), name,
                                       $realtime - rise_at, phase, domain_name[domain]));
        end
        fall_at = $realtime;
      end else if (mtc_stop_tb.started && clock_out !== previous_out && $isunknown(clock_out)) begin
        mtc_stop_tb.fail($sformatf("output of %s %s unknown", kind(), name));
      end
      if ($isunknown(clock_out)) begin
        rise_at = -1.0;
        fall_at = -1.0;
      end
    end
    previous_out = clock_out;
  end

  final
    if (unit && domain >= 0) begin
      $display("gate pulses: %s clk_%s %0d pulses, %0d stops bridged", name, domain_name[domain], pulses, bridged);
      if (!pulsed)
        $display("gate monitor: %s never pulsed after start-up", name);
    end

endmodule

// A run with no unit gate, a domain without exactly one root gate or a gate without a domain stops at
// once, because the rest of it would check nothing new.
module mtc_gate_census;

  timeunit 1ns;
  timeprecision 1ps;

  import mtc_gate_monitor_pkg::*;

  initial begin
    int units;
    string faults[$];
    #1;
    read_table();
    units = 0;
    for (int i = 0; i < DOMAINS; i++) begin
      units += unit_gates[i];
      if (root_gates[i] != 1)
        faults.push_back($sformatf("%0d root gates in clk_%s, expected 1", root_gates[i], domain_name[i]));
    end
    if (units == 0)
      faults.push_back("no unit gate found");
    $display("gate monitor: %0d root gates, %0d unit gates (clk_tdc %0d, clk_core %0d, clk_fab %0d), table %s",
             root_gates[0] + root_gates[1] + root_gates[2], units, unit_gates[0], unit_gates[1], unit_gates[2],
             table_file);
    foreach (table_faults[i])
      faults.push_back(table_faults[i]);
    foreach (unknown_gates[i])
      faults.push_back(unknown_gates[i]);
    foreach (faults[i])
      mtc_stop_tb.fail($sformatf("gate monitor: %s", faults[i]));
    if (faults.size() != 0)
      mtc_stop_tb.stop_run("gate monitor found no complete set of clock gates");
  end

  for (genvar i = 0; i < DOMAINS; i++) begin : g_stops
    always @(posedge mtc_stop_tb.quiet[i])
      stops[i]++;
  end

  final begin
    $display("gate monitor: stops clk_tdc %0d, clk_core %0d, clk_fab %0d", stops[0], stops[1], stops[2]);
    for (int i = 0; i < DOMAINS; i++)
      if (unit_rises[i] != 0)
        $display("gate monitor: clk_%s unit gates narrowest high %0.3f (%s), low %0.3f (%s) of its period, %0d %s, %0d of %0d pulsed",
                 domain_name[i], narrowest_high[i], narrowest_high_gate[i], narrowest_low[i], narrowest_low_gate[i],
                 unit_rises[i], "rising edges", pulsing_gates[i], unit_gates[i]);
      else if (unit_gates[i] != 0)
        $display("gate monitor: clk_%s unit gates never pulsed, 0 of %0d", domain_name[i], unit_gates[i]);
  end

endmodule

bind sg13g2_slgcp_1 mtc_gate_monitor u_gate_monitor (
  .clock_in (CLK),
  .clock_out(GCLK)
);

bind badile_mtc mtc_gate_census u_gate_census ();
