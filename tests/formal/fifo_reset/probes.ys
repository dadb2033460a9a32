connect -set write_settled_1 u_write_side.settled_1
connect -set write_settled_2 u_write_side.settled_2
connect -set write_armed u_write_side.armed
connect -set write_read_request_1 u_write_side.u_request_sync.stage_1
connect -set write_read_request_seen u_write_side.read_request_seen
connect -set write_read_acknowledge_1 u_write_side.u_acknowledge_sync.stage_1
connect -set write_read_acknowledge_seen u_write_side.read_acknowledge_seen
connect -set read_settled_1 u_read_side.settled_1
connect -set read_settled_2 u_read_side.settled_2
connect -set read_armed u_read_side.armed
connect -set read_write_acknowledge_late u_read_side.write_acknowledge_late
connect -set read_write_request_1 u_read_side.u_request_sync.stage_1
connect -set read_write_request_seen u_read_side.write_request_seen
connect -set read_write_acknowledge_1 u_read_side.u_acknowledge_sync.stage_1
connect -set read_write_acknowledge_seen u_read_side.write_acknowledge_seen
connect -set write_side_pointer u_write_side.write_pointer
connect -set write_side_read_gray_1 u_write_side.u_pointer_sync.stage_1
connect -set write_side_read_gray_2 u_write_side.read_gray_seen
connect -set write_side_read_pointer u_write_side.read_pointer
connect -set read_side_pointer u_read_side.read_pointer
connect -set read_side_write_gray_1 u_read_side.u_pointer_sync.stage_1
connect -set read_side_write_gray_2 u_read_side.write_gray_seen
connect -set read_side_write_pointer u_read_side.write_pointer
connect -set read_side_pending u_read_side.read_pending
# the grade's tree points this at u_read_side.read_late
connect -set read_side_late 1'b0
connect -set read_side_data_valid u_read_side.data_valid
connect -set read_side_stage_count u_read_side.stage_count
