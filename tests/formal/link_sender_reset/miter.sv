// the core link sender against a copy whose request reset synchronizer has a first stage without reset
// (a surviving mutant of sign-off): equal outputs from a reset of both domains, scan_mode static
module miter (
  input logic clk, input logic rst_n, input logic scan_mode, input logic start,
  input logic acknowledge, input logic error, input logic target_rst_n
);
  logic ready_a, done_a, done_error_a, in_reset_a, request_a;
  logic ready_b, done_b, done_error_b, in_reset_b, request_b;
  mtc_link_sender a (.clk, .rst_n, .scan_mode, .start, .ready(ready_a), .done(done_a), .done_error(done_error_a),
    .target_in_reset(in_reset_a), .request(request_a), .acknowledge, .error, .target_rst_n);
  mtc_link_sender_stage_1_unreset b (.clk, .rst_n, .scan_mode, .start, .ready(ready_b), .done(done_b), .done_error(done_error_b),
    .target_in_reset(in_reset_b), .request(request_b), .acknowledge, .error, .target_rst_n);
  // start in reset of both domains
  logic started = 1'b0;
  always @($global_clock) started <= 1'b1;
  always @* if (!started) assume (!rst_n && !target_rst_n);
  // scan_mode is static
  (* anyconst *) logic scan_fixed;
  always @* assume (scan_mode == scan_fixed);
  always @* if (started) begin
    assert (ready_a == ready_b);
    assert (done_a == done_b);
    assert (in_reset_a == in_reset_b);
    assert (request_a == request_b);
    if (done_a) assert (done_error_a == done_error_b);
  end
endmodule
