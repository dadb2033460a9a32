1s/^module mtc_ahb_slave (/module mtc_ahb_slave_mutant (/
s/end else if (state == LINK && link_done && !link_error && count_low) begin/end else if (link_done \&\& !link_error \&\& count_low) begin/
