source views/scripts/settings.tcl

set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
foreach library [corner_libraries $corner] {
  read_liberty $library
}
read_layout
read_spef $views/badile_mtc_$corner.spef

# the project's constraints as sign-off reads them, with the tree built
set ::clock_tree_built 1
read_sdc [dict get $modes $mode]

# mean arrival of each clock at its registers, from which the port budgets count
set output [open $work/insertion_${mode}_$corner.txt w]
foreach clock [lsort [lmap clock [all_clocks] { get_full_name $clock }]] {
  set mean [mean_clock_arrival $clock]
  if {$mean <= 0.0} {
    error "insertion: $clock has no measured arrival at $corner"
  }
  puts $output [format "%s %.4f" $clock $mean]
  puts [format "insertion: %s %s %s %.4f ns" $mode $corner $clock $mean]
}
close $output
