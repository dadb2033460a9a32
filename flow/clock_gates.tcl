# Unit clock gates: each sits at the centre of the registers it clocks and drives one buffer beside it,
# which takes the tree below. The gate's output then carries one input pin and a short wire, well under
# the 0.03 pF at which its rise time stays within the clock-pin slew limit.
set gate_buffer sg13g2_buf_8
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $root_gate_master && [string match *u_gate_* [$inst getName]]} {
    lappend gates $inst
  }
}
if {[llength $gates] == 0} {
  error "clock_gates: no unit clock gate in the netlist"
}

set moved 0
foreach gate $gates {
  set output [$gate findITerm GCLK]
  set net [$output getNet]
  set sum_x 0.0
  set sum_y 0.0
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $gate} continue
    set box [[$iterm getInst] getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr sinks
  }
  if {$sinks < 8} {
    error "clock_gates: [$gate getName] clocks $sinks pins, fewer than a group of eight"
  }
  set x [expr {$sum_x / $sinks / $dbu}]
  set y [expr {$sum_y / $sinks / $dbu}]
  place_inst -name [$gate getName] -location [list $x $y] -status PLACED
  # brackets of the hierarchy are left out of the new names, which parasitics files would not read back
  set name [string map {.u_cell {} \\ {} [ _ ] _} [$gate getName]]
  insert_buffer -buffer_cell $gate_buffer -net [$net getName] -location [list [expr {$x + 4.0}] $y] \
    -buffer_name ${name}_drive -net_name ${name}_drive
  incr moved
}
puts "clock_gates: [llength $gates] unit gates placed at their registers' centres, each with a $gate_buffer"
