1s/^module mtc_merge (/module mtc_merge_mutant (/
/^    end else if (output_free) begin$/,/^    end$/s/^    end$/    end else begin\n      output_valid <= 1'b1;\n    end/
