1s/^module mtc_ahb_slave (/module mtc_ahb_slave_mutant (/
/COMMAND_FLUSH: begin/,/end/s/link_op <= OP_READ;/link_op <= OP_SWAP;/
