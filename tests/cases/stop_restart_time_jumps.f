// time stamps skip 2^31 units (21.5 ms) every 2,000 tdc cycles, so that every level is visited
+time_jump_units=2147483648
+time_jump_cycles=2000
