# The registers behind a unit clock gate share no data net that keeps them together, since the datapath
# runs by bit across the levels. Their clock net is weighted so that each group gathers round its gate,
# or every gate's tree would span the die.
set gate_net_weight 32
if {[info exists ::env(GATE_NET_WEIGHT)] && $::env(GATE_NET_WEIGHT) ne ""} {
  set gate_net_weight $::env(GATE_NET_WEIGHT)
}
set weighted 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $root_gate_master && [string match *u_gate_* [$inst getName]]} {
    [[$inst findITerm GCLK] getNet] setWeight $gate_net_weight
    incr weighted
  }
}
puts "gate_groups: $weighted gated clock nets weighted $gate_net_weight"
