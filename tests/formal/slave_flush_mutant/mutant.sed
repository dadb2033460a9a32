1s/^module mtc_ahb_slave (/module mtc_ahb_slave_mutant (/
/COMMAND_FLUSH: begin/,/end/{/link_op <= OP_READ;/d}
