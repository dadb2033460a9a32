# Count offsets on the routed wires. Placement estimates do not tell the four macros' branches apart
# within 0.05 ns, so the spread from the earliest macro clock pin to the latest capture flop is evened
# out here: a macro branch that arrives early gets a smaller tap buffer, which delays its macro and
# capture flops alike, where that narrows the spread of the domain by 1 ps or more. A change that leaves
# the spread as it is, as it does for a branch that is not the earliest, is not made: sign-off's timer
# orders the four branches differently by up to about 0.02 ns, and a branch delayed up to the latest one
# here became sign-off's latest and widened its spread (runs/grade140-closure.rst). The changed taps'
# nets are routed again.
set tap_cells {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}
set block [ord::get_db_block]

proc late_arrival {pin} {
  get_property [get_pins $pin] arrival_max_rise
}

proc domain_spread {} {
  set arrivals {}
  foreach pin [all_registers -clock clk_core -clock_pins] {
    if {![string match {u_tag_fifo.u_fifo_*/A_CLK} [get_full_name $pin]]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}
}

# the first tap buffer of each macro's branch
set taps {}
foreach macro_index {0 1 2 3} {
  set names [lsort [lmap inst [get_cells count${macro_index}_tap*] { get_full_name $inst }]]
  if {[llength $names] == 0} {
    error "count_offset_eco: no tap buffer of u_count_$macro_index"
  }
  lappend taps [lindex $names 0]
}
unset_dont_touch [get_cells $taps]

set spread [domain_spread]
puts [format "count_offset_eco: spread %.3f ns on the routed wires" $spread]
set changed {}
foreach step {1 2} {
  foreach macro_index {0 1 2 3} tap $taps {
    set current [get_property [get_cells $tap] ref_name]
    foreach cell [lrange $tap_cells [expr {[lsearch $tap_cells $current] + 1}] end] {
      replace_cell [get_cells $tap] $cell
      set trial [domain_spread]
      if {$trial <= $spread - 0.001} {
        set spread $trial
        set current $cell
        if {$tap ni $changed} {
          lappend changed $tap
        }
      } else {
        replace_cell [get_cells $tap] $current
        break
      }
    }
  }
}
foreach macro_index {0 1 2 3} tap $taps {
  puts [format "count_offset_eco: u_count_%d: tap %s, macro %.3f ns" $macro_index [get_property [get_cells $tap] ref_name] \
    [late_arrival u_engine.u_count_$macro_index.u_sram/A_CLK]]
}
puts [format "count_offset_eco: spread %.3f ns after %d taps changed" $spread [llength $changed]]
set_dont_touch [get_cells $taps]

# the changed taps' nets lose their wires and are routed again
if {[llength $changed] > 0} {
  route_globally -start_incremental
  foreach tap $changed {
    foreach iterm [[$block findInst $tap] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  route_globally -end_incremental
  detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 -or_seed 1 -verbose 1
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $results/route_eco_offset.spef
  read_spef $results/route_eco_offset.spef
  puts [format "count_offset_eco: spread %.3f ns routed again" [domain_spread]]
}
