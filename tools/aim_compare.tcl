# The router's timer with its sign-off aim and without it, on one saved stage: estimated wires before
# routing, the stage's own extraction after it
source flow/settings.tcl
source flow/corners.tcl
source scripts/slack_classes.tcl
load_stage $::env(AIM_STAGE)
if {$::env(AIM_STAGE) ni {floorplan scan_swap power_grid global_place scan_stitch place}} {
  set_propagated_clock [all_clocks]
}

proc wires {} {
  if {[info exists ::env(AIM_SPEF)] && $::env(AIM_SPEF) ne ""} {
    read_spef $::env(AIM_SPEF)
  } else {
    estimate_parasitics -placement
  }
}

wires
slack_classes aim_on
set_signoff_aim -off
wires
slack_classes aim_off
