s/^module mtc_fifo_read_side (/module mtc_fifo_read_side_request_seen (/
s/data_valid <= read_pending && !write_request_seen;/data_valid <= read_pending \&\& !1'b0;/
