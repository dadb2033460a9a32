s/^module mtc_fifo_read_side (/module mtc_fifo_read_side_stage_2 (/
s/^  mtc_sync u_request_sync (/  mtc_sync_stage_2_unreset u_request_sync (/
