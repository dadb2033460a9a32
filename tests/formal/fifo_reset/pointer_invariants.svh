// each Gray register one edge behind its pointer
`POINTER_INVARIANT(write_gray_lag <= 1 || write_side_pointer == 0)
`POINTER_INVARIANT(read_gray_behind_read <= 1 || read_side_pointer == 0)

// write pointer to the read side's copy, while the read side is open
`POINTER_INVARIANT(!(read_open && read_cleared) || write_gray_lag <= read_side_write_1_lag)
`POINTER_INVARIANT(!(read_open && read_cleared) || read_side_write_1_lag <= read_side_write_2_lag)
`POINTER_INVARIANT(!(read_open && read_cleared) || read_side_write_2_lag <= read_side_write_lag)
`POINTER_INVARIANT(!(read_open && read_cleared) || read_side_write_lag <= read_lag)
`POINTER_INVARIANT(!(read_open && read_cleared) || read_lag <= DEPTH)

// read pointer to the write side's copy, while the write side is open
`POINTER_INVARIANT(!(write_open && write_cleared) || read_lag <= read_gray_lag)
`POINTER_INVARIANT(!(write_open && write_cleared) || read_gray_lag <= write_side_read_1_lag)
`POINTER_INVARIANT(!(write_open && write_cleared) || write_side_read_1_lag <= write_side_read_2_lag)
`POINTER_INVARIANT(!(write_open && write_cleared) || write_side_read_2_lag <= DEPTH)

// The write side can leave its block with its copy of the read pointer still from before the reset,
// one write edge behind the synchronizer. It is not ready then, so no word is written against it.
`POINTER_INVARIANT(!(write_open && write_cleared) || write_side_read_2_lag <= write_side_read_lag && write_side_read_lag <= DEPTH ||
                  write_side_read_gray_2 == 0 && write_side_pointer == 0 && !write_ready)

// both sides cleared
`POINTER_INVARIANT(!(read_cleared && write_cleared) || read_lag <= DEPTH)
