/^      active_half <= 1'b0;$/d
