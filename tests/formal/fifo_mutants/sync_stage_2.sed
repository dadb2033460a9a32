s/^module mtc_sync #(/module mtc_sync_stage_2_unreset #(/
/stage_2 <= RESET_VALUE;/d
/stage_2 <= stage_1;/d
s/^  assign q = stage_2;/  always_ff @(posedge clk) begin\n    stage_2 <= stage_1;\n  end\n\n  assign q = stage_2;/
