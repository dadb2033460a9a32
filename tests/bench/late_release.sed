s/mtc_reset_sync u_target_reset_sync (/mtc_reset_sync_late u_target_reset_sync (/
$a\
\
module mtc_reset_sync_late (\
  input  logic clk,\
  input  logic rst_in_n,\
  output logic rst_out_n\
);\
\
  logic [7:0] stages;\
\
  always_ff @(posedge clk or negedge rst_in_n) begin\
    if (!rst_in_n)\
      stages <= '0;\
    else\
      stages <= {stages[6:0], 1'b1};\
  end\
\
  assign rst_out_n = stages[7];\
\
endmodule
