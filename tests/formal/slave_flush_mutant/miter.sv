module miter (
  input logic clk, input logic rst_n, input logic scan_mode,
  input logic hsel, input logic [15:0] haddr, input logic [1:0] htrans, input logic hwrite, input logic [2:0] hsize,
  input logic [2:0] hburst, input logic [3:0] hprot, input logic hmastlock, input logic hready, input logic [31:0] hwdata,
  input logic tdc_acknowledge, input logic tdc_error, input logic [63:0] tdc_response, input logic tdc_rst_n,
  input logic tdc_running,
  input logic core_acknowledge, input logic core_error, input logic [63:0] core_response, input logic core_rst_n,
  input logic core_running
);
  logic [31:0] hrdata_a, hrdata_b;
  logic hreadyout_a, hreadyout_b, hresp_a, hresp_b;
  logic tdc_request_a, tdc_request_b, core_request_a, core_request_b;
  logic [2:0] tdc_op_a, tdc_op_b, core_op_a, core_op_b;
  logic [11:0] tdc_address_a, tdc_address_b, core_address_a, core_address_b;
  logic [79:0] tdc_data_a, tdc_data_b, core_data_a, core_data_b;

  mtc_ahb_slave a (.clk, .rst_n, .scan_mode, .hsel, .haddr, .htrans, .hwrite, .hsize, .hburst, .hprot, .hmastlock,
    .hready, .hwdata, .hrdata(hrdata_a), .hreadyout(hreadyout_a), .hresp(hresp_a),
    .tdc_request(tdc_request_a), .tdc_op(tdc_op_a), .tdc_address(tdc_address_a), .tdc_data(tdc_data_a),
    .tdc_acknowledge, .tdc_error, .tdc_response, .tdc_rst_n, .tdc_running,
    .core_request(core_request_a), .core_op(core_op_a), .core_address(core_address_a), .core_data(core_data_a),
    .core_acknowledge, .core_error, .core_response, .core_rst_n, .core_running);
  mtc_ahb_slave_mutant b (.clk, .rst_n, .scan_mode, .hsel, .haddr, .htrans, .hwrite, .hsize, .hburst, .hprot, .hmastlock,
    .hready, .hwdata, .hrdata(hrdata_b), .hreadyout(hreadyout_b), .hresp(hresp_b),
    .tdc_request(tdc_request_b), .tdc_op(tdc_op_b), .tdc_address(tdc_address_b), .tdc_data(tdc_data_b),
    .tdc_acknowledge, .tdc_error, .tdc_response, .tdc_rst_n, .tdc_running,
    .core_request(core_request_b), .core_op(core_op_b), .core_address(core_address_b), .core_data(core_data_b),
    .core_acknowledge, .core_error, .core_response, .core_rst_n, .core_running);

  // start in reset of all three domains, functional mode
  logic started = 1'b0;
  always @($global_clock) started <= 1'b1;
  always @* if (!started) assume (!rst_n && !tdc_rst_n && !core_rst_n);
  always @* assume (!scan_mode);

  always @* if (started) begin
    assert (hrdata_a == hrdata_b);
    assert (hreadyout_a == hreadyout_b);
    assert (hresp_a == hresp_b);
    assert (tdc_request_a == tdc_request_b);
    assert (tdc_op_a == tdc_op_b);
    assert (tdc_address_a == tdc_address_b);
    assert (tdc_data_a == tdc_data_b);
    assert (core_request_a == core_request_b);
    assert (core_op_a == core_op_b);
    assert (core_address_a == core_address_b);
    assert (core_data_a == core_data_b);
  end
endmodule
