source flow/settings.tcl
load_stage floorplan

set block [ord::get_db_block]
set db [ord::get_db]

proc excluded {name} {
  foreach pattern $::scan_excluded {
    if {[regexp $pattern $name]} {
      return 1
    }
  }
  return 0
}

# scan enable from its port
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# every flop but the synchronizers' first stages and the release flops becomes a scan flop;
# scan data stays open until the chains are stitched after placement
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_swaps $master_name]} {
    continue
  }
  set name [$inst getName]
  if {[excluded $name]} {
    lappend kept $name
    continue
  }
  set scan_master [$db findMaster [dict get $scan_swaps $master_name]]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  incr swapped
}

puts "scan_swap: $swapped flops swapped, [llength $kept] kept out of the chains"
foreach name [lsort $kept] {
  puts "  kept $name"
}
if {$swapped == 0} {
  error "scan_swap: no flop was swapped"
}

save_stage scan_swap
