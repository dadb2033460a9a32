module mtc_domain_clock #(
  parameter bit ALWAYS_RUNNING = 1'b0
) (
  input  logic clk_port,
  input  logic rst_port_n,
  input  logic scan_mode,
  input  logic run_set,
  input  logic run_clear,
  output logic clk_gated,
  output logic running,
  output logic rst_sync_n,
  output logic rst_n
);

  logic gate_enable;

  mtc_reset_sync u_reset_sync (
    .clk      (clk_port),
    .rst_in_n (rst_port_n),
    .rst_out_n(rst_sync_n)
  );

  assign rst_n = scan_mode ? rst_port_n : rst_sync_n;

  // run flop, set by the synchronized reset at a clock edge and never asynchronously, so the
  // gate enable only changes just after a rising edge
  if (ALWAYS_RUNNING) begin : g_always
    assign running = 1'b1;
  end else begin : g_run
    logic run;

    always_ff @(posedge clk_port) begin
      if (!rst_sync_n) begin
        run <= 1'b1;
      end else if (run_set) begin
        run <= 1'b1;
      end else if (run_clear) begin
        run <= 1'b0;
      end
    end

    assign running = run;
  end

  assign gate_enable = running;

  mtc_clock_gate u_root_gate (
    .clk_in     (clk_port),
    .enable     (gate_enable),
    .test_enable(scan_mode),
    .clk_out    (clk_gated)
  );

endmodule
