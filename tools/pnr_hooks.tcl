proc hook_tracks {} {
  align_tracks
}

proc hook_constraints {} {
  set_signoff_aim
}
