module mtc_lane (
  input  logic [11:0] bin_weight,
  input  logic [11:0] weight,
  input  logic        enable,
  output logic [23:0] product,
  output logic        product_valid
);

  assign product = weight * bin_weight;
  assign product_valid = enable & (bin_weight != '0);

endmodule
