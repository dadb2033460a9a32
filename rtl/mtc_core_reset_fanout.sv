module mtc_core_reset_fanout (
  input  logic clk,
  input  logic rst_port_n,
  input  logic rst_sync_n,
  input  logic scan_mode,
  output logic rst_fifo_n,
  output logic rst_engine_n,
  output logic rst_count_n
);

  logic release_fifo;
  logic release_engine;
  logic release_count;

  // one release flop per floorplan band, kept out of the scan chains by instance name
  mtc_release_flop u_release_fifo (
    .clk  (clk),
    .rst_n(rst_port_n),
    .d    (rst_sync_n),
    .q    (release_fifo)
  );

  mtc_release_flop u_release_engine (
    .clk  (clk),
    .rst_n(rst_port_n),
    .d    (rst_sync_n),
    .q    (release_engine)
  );

  mtc_release_flop u_release_count (
    .clk  (clk),
    .rst_n(rst_port_n),
    .d    (rst_sync_n),
    .q    (release_count)
  );

  // scan shift must never reset a band, so the port drives the band resets in scan mode
  assign rst_fifo_n = scan_mode ? rst_port_n : release_fifo;
  assign rst_engine_n = scan_mode ? rst_port_n : release_engine;
  assign rst_count_n = scan_mode ? rst_port_n : release_count;

endmodule
