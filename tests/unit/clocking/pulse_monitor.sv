module pulse_monitor (
  input logic    clk,
  input realtime period,
  input logic    enable
);

  realtime     rise_time = -1.0;
  realtime     fall_time = -1.0;
  logic        previous = 1'bx;
  int unsigned pulses = 0;
  int unsigned short_pulses = 0;

  // high and low phases of the gated clock must both last at least 45% of the period;
  // changes to or from an unknown value, and the settling at time 0, are not edges
  always @(clk) begin
    if ($realtime > 0.0 && previous === 1'b0 && clk === 1'b1) begin
      if (enable && fall_time >= 0.0 && ($realtime - fall_time) < 0.45 * period) begin
        short_pulses = short_pulses + 1;
        $display("%0t %m: low phase of %0.3f ns", $realtime, $realtime - fall_time);
      end
      rise_time = $realtime;
      pulses = pulses + 1;
    end

    if ($realtime > 0.0 && previous === 1'b1 && clk === 1'b0) begin
      if (enable && rise_time >= 0.0 && ($realtime - rise_time) < 0.45 * period) begin
        short_pulses = short_pulses + 1;
        $display("%0t %m: high pulse of %0.3f ns", $realtime, $realtime - rise_time);
      end
      fall_time = $realtime;
    end

    previous = clk;
  end

endmodule
