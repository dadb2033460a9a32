source flow/settings.tcl

set views $::env(VIEWS_DIR)
set layout $::env(VIEWS_LAYOUT)
set work $views/work
file mkdir $work

# corners as sign-off names them: cells, macros and parasitics
set corner_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set macro_corner_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
set modes [list func $::env(VIEWS_SDC_FUNC) shift $::env(VIEWS_SDC_SHIFT)]

# the platform's cell libraries and the kit's macro libraries, as sign-off reads them
proc corner_libraries {corner} {
  set libraries [list $::platform/lib/sg13g2_stdcell_[dict get $::corner_names $corner].lib]
  foreach master $::macro_masters {
    lappend libraries [file join $::kit sg13g2_sram lib ${master}_[dict get $::macro_corner_names $corner].lib]
  }
  return $libraries
}

# The layout is read from DEF, which holds no timing settings of the flow, so that the views are timed
# as sign-off times them.
proc read_layout {} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach lef $::macro_lefs {
    read_lef $lef
  }
  read_def $::layout
}
