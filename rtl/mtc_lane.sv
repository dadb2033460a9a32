module mtc_lane (
  input  logic        clk,
  input  logic [11:0] bin_weight,
  input  logic [11:0] weight,
  input  logic        enable,
  output logic [23:0] product,
  output logic        product_valid
);

  // partial products of four bits of the bin weight each, registered so that the multiplier spans two cycles
  logic [2:0][15:0] partial;

  always_ff @(posedge clk) begin
    for (int part = 0; part < 3; part++) begin
      partial[part] <= weight * bin_weight[part*4 +: 4];
    end
    product_valid <= enable & (bin_weight != '0);
  end

  assign product = {8'd0, partial[0]} + {4'd0, partial[1], 4'd0} + {partial[2], 8'd0};

endmodule
