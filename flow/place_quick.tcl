# CI's placement: the placement stage as it stands in flow/place.tcl, with the
# placer's timing-driven mode left out. CI's checks on the placed database (the
# stage's own stops, the early sign-off run, the floorplan and scan targets,
# the SLVT share and the clocked registers) do not depend on that mode, and
# its repair at two points of the placement is most of the stage's time
# (26 minutes of placement against 3). The sign-off flow (`make signoff`, and
# `make place` by default) runs flow/place.tcl unchanged.
rename global_placement global_placement_with_timing
proc global_placement {args} {
  set index [lsearch -exact $args -timing_driven]
  if {$index < 0} {
    error "place_quick: flow/place.tcl no longer calls global_placement with -timing_driven"
  }
  puts "place_quick: global placement without -timing_driven (CI's placement)"
  global_placement_with_timing {*}[lreplace $args $index $index]
}
source $::env(REPO)/flow/place.tcl
