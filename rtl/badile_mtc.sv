module badile_mtc #(
  parameter int LANES = 8
) (
  input  logic        clk_core,
  input  logic        clk_tdc,
  input  logic        clk_fab,
  input  logic        rst_core_n,
  input  logic        rst_tdc_n,
  input  logic        rst_fab_n,

  input  logic        tag_valid,
  input  logic        tag_channel,
  input  logic [39:0] tag_time,
  input  logic [11:0] tag_micro,

  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic        ahb_hmastlock,
  input  logic        ahb_hready,
  input  logic [31:0] ahb_hwdata,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  output logic        stat_busy,
  output logic        stat_half,
  output logic        stat_overflow,
  output logic        stat_saturated
);

  // clocks and resets
  logic clk_tdc_gated;
  logic clk_core_gated;
  logic clk_fab_gated;
  logic rst_tdc_sync_n;
  logic rst_core_sync_n;
  logic rst_fab_sync_n;
  logic tdc_running;
  logic core_running;
  logic tdc_run_set;
  logic tdc_run_clear;
  logic core_run_set;
  logic core_run_clear;
  logic rst_fifo_n;
  logic rst_engine_n;
  logic rst_count_n;

  logic rst_core_release_n;

  mtc_domain_clock u_clock_tdc (
    .clk_port   (clk_tdc),
    .rst_port_n (rst_tdc_n),
    .scan_mode  (scan_mode),
    .run_set    (tdc_run_set),
    .run_clear  (tdc_run_clear),
    .clk_gated  (clk_tdc_gated),
    .running    (tdc_running),
    .rst_sync_n (),
    .rst_n      (rst_tdc_sync_n)
  );

  mtc_domain_clock u_clock_core (
    .clk_port   (clk_core),
    .rst_port_n (rst_core_n),
    .scan_mode  (scan_mode),
    .run_set    (core_run_set),
    .run_clear  (core_run_clear),
    .clk_gated  (clk_core_gated),
    .running    (core_running),
    .rst_sync_n (rst_core_release_n),
    .rst_n      (rst_core_sync_n)
  );

  // a stopped bus clock could not be restarted from the bus, so its gate stays open
  mtc_domain_clock #(
    .ALWAYS_RUNNING(1'b1)
  ) u_clock_fab (
    .clk_port   (clk_fab),
    .rst_port_n (rst_fab_n),
    .scan_mode  (scan_mode),
    .run_set    (1'b0),
    .run_clear  (1'b0),
    .clk_gated  (clk_fab_gated),
    .running    (),
    .rst_sync_n (),
    .rst_n      (rst_fab_sync_n)
  );

  mtc_core_reset_fanout u_core_resets (
    .clk          (clk_core),
    .rst_port_n   (rst_core_n),
    .rst_sync_n   (rst_core_release_n),
    .scan_mode    (scan_mode),
    .rst_fifo_n   (rst_fifo_n),
    .rst_engine_n (rst_engine_n),
    .rst_count_n  (rst_count_n)
  );

  // host side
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

  mtc_ahb_slave u_ahb_slave (
    .clk              (clk_fab_gated),
    .rst_n            (rst_fab_sync_n),
    .scan_mode        (scan_mode),
    .hsel             (ahb_hsel),
    .haddr            (ahb_haddr),
    .htrans           (ahb_htrans),
    .hwrite           (ahb_hwrite),
    .hsize            (ahb_hsize),
    .hburst           (ahb_hburst),
    .hprot            (ahb_hprot),
    .hmastlock        (ahb_hmastlock),
    .hready           (ahb_hready),
    .hwdata           (ahb_hwdata),
    .hrdata           (ahb_hrdata),
    .hreadyout        (ahb_hreadyout),
    .hresp            (ahb_hresp),
    .tdc_running      (tdc_running),
    .core_running     (core_running),
    .tdc_rst_n        (rst_tdc_sync_n),
    .core_rst_n       (rst_core_sync_n),
    .tdc_request      (tdc_request),
    .tdc_op           (tdc_op),
    .tdc_address      (tdc_address),
    .tdc_data         (tdc_data),
    .tdc_acknowledge  (tdc_acknowledge),
    .tdc_error        (tdc_error),
    .tdc_response     (tdc_response),
    .core_request     (core_request),
    .core_op          (core_op),
    .core_address     (core_address),
    .core_data        (core_data),
    .core_acknowledge (core_acknowledge),
    .core_error       (core_error),
    .core_response    (core_response)
  );

  // tdc domain
  logic        tdc_command_valid;
  logic [2:0]  tdc_command_op;
  logic [11:0] tdc_command_address;
  logic [79:0] tdc_command_data;
  logic        tdc_command_done;
  logic [31:0] tdc_read_data;
  logic        fifo_write;
  logic        fifo_write_channel;
  logic [39:0] fifo_write_time;
  logic        fifo_write_ready;

  mtc_link_receiver u_link_tdc (
    .clk               (clk_tdc),
    .rst_n             (rst_tdc_sync_n),
    .request           (tdc_request),
    .op                (tdc_op),
    .address           (tdc_address),
    .data              (tdc_data),
    .acknowledge       (tdc_acknowledge),
    .error             (tdc_error),
    .response          (tdc_response),
    .run_set           (tdc_run_set),
    .run_clear         (tdc_run_clear),
    .running           (tdc_running),
    .command_valid     (tdc_command_valid),
    .command_op        (tdc_command_op),
    .command_address   (tdc_command_address),
    .command_data      (tdc_command_data),
    .command_done      (tdc_command_done),
    .command_read_data ({32'd0, tdc_read_data})
  );

  mtc_ingress u_ingress (
    .clk             (clk_tdc_gated),
    .rst_n           (rst_tdc_sync_n),
    .tag_valid       (tag_valid),
    .tag_channel     (tag_channel),
    .tag_time        (tag_time),
    .tag_micro       (tag_micro),
    .command_valid   (tdc_command_valid),
    .command_op      (tdc_command_op),
    .command_address (tdc_command_address[3:0]),
    .command_data    (tdc_command_data),
    .command_done    (tdc_command_done),
    .read_data       (tdc_read_data),
    .fifo_write      (fifo_write),
    .fifo_channel    (fifo_write_channel),
    .fifo_time       (fifo_write_time),
    .fifo_ready      (fifo_write_ready)
  );

  // tag fifo between the domains
  logic        fifo_read_valid;
  logic        fifo_read_channel;
  logic [39:0] fifo_read_time;
  logic        fifo_read_ready;
  logic        fifo_full;

  mtc_tag_fifo u_tag_fifo (
    .write_clk     (clk_tdc_gated),
    .write_rst_n   (rst_tdc_sync_n),
    .write_valid   (fifo_write),
    .write_channel (fifo_write_channel),
    .write_time    (fifo_write_time),
    .write_ready   (fifo_write_ready),
    .read_clk      (clk_core_gated),
    .read_rst_n    (rst_fifo_n),
    .read_valid    (fifo_read_valid),
    .read_channel  (fifo_read_channel),
    .read_time     (fifo_read_time),
    .read_ready    (fifo_read_ready),
    .fifo_full     (fifo_full)
  );

  // core domain
  logic        core_command_valid;
  logic [2:0]  core_command_op;
  logic [11:0] core_command_address;
  logic        core_command_done;
  logic [63:0] core_read_data;

  mtc_link_receiver u_link_core (
    .clk               (clk_core),
    .rst_n             (rst_core_sync_n),
    .request           (core_request),
    .op                (core_op),
    .address           (core_address),
    .data              (core_data),
    .acknowledge       (core_acknowledge),
    .error             (core_error),
    .response          (core_response),
    .run_set           (core_run_set),
    .run_clear         (core_run_clear),
    .running           (core_running),
    .command_valid     (core_command_valid),
    .command_op        (core_command_op),
    .command_address   (core_command_address),
    .command_data      (),
    .command_done      (core_command_done),
    .command_read_data (core_read_data)
  );

  mtc_engine #(
    .LANES (LANES)
  ) u_engine (
    .clk             (clk_core_gated),
    .rst_engine_n    (rst_engine_n),
    .rst_count_n     (rst_count_n),
    .tag_valid       (fifo_read_valid),
    .tag_channel     (fifo_read_channel),
    .tag_time        (fifo_read_time),
    .tag_ready       (fifo_read_ready),
    .fifo_full       (fifo_full),
    .command_valid   (core_command_valid),
    .command_op      (core_command_op),
    .command_address (core_command_address),
    .command_done    (core_command_done),
    .read_data       (core_read_data),
    .stat_busy       (stat_busy),
    .stat_half       (stat_half),
    .stat_overflow   (stat_overflow),
    .stat_saturated  (stat_saturated)
  );

  // scan chains are stitched in the layout; until then the outputs are held low
  assign scan_out = 8'd0;

endmodule
