s/\.scan_mode, \.hsel,/.scan_mode, .scan_en(1'b0), .hsel,/
