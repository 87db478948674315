source $::env(REPO)/flow/common.tcl

read_libraries
read_db $build_dir/3_pdn.odb
set_wire_estimates
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# scan registers replace the plain ones before the constraints name their pins
source $repo/flow/scan_swap.tcl
read_flow_sdc

buffer_ports -inputs -outputs

# global placement
# Routability mode is left off. Its estimate (RUDY) put a fifth of the bins
# over capacity, spread over both legs rather than at the notch corner, and its ten
# rounds inflated 0.29% of the cell area without getting below 1.1. The global
# router finds no overflow on either placement (40% of the derated tracks used),
# and the rounds added 720 of the 1,155 placement iterations.
set place_density 0.62
global_placement -timing_driven -density $place_density

estimate_parasitics -placement
repair_design

source $repo/flow/scan_stitch.tcl

# legalize
# The legalizer takes any blockage that is not soft as hard, so the density
# screens, which have done their work in global placement, are made soft.
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    $blockage setSoft
  }
}
detailed_placement
check_placement -verbose
global_connect

# slow corner, ideal clocks
estimate_parasitics -placement
set slow [sta::find_scene slow]
puts [format "slow corner: worst slack %.1f ps, TNS %.1f ps" \
  [expr {1e12 * [sta::worst_slack_scene $slow max]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $slow max]}]]
report_checks -path_delay max -group_path_count 20 -scenes slow -fields {slew capacitance fanout} -digits 1

# figures over the L
set dbu [$block getDbUnitsPerMicron]
set cell_count 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
    incr cell_count
  }
}
set core_points [[$block getCoreAreaPolygon] getPoints]
set twice_area 0.0
for {set i 0} {$i < [$core_points size]} {incr i} {
  set from [$core_points get $i]
  set to [$core_points get [expr {($i + 1) % [$core_points size]}]]
  set twice_area [expr {$twice_area + double([$from getX]) * [$to getY] - double([$to getX]) * [$from getY]}]
}
set core_area [expr {abs($twice_area) / 2 / $dbu / $dbu}]
set die [$block getDieArea]
puts [format "placed: %d cells, utilization %.1f%% of the L (%.0f um2), die %.2f x %.2f um" \
  $cell_count [expr {100 * $cell_area / $core_area}] $core_area \
  [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]

# sign-off stops
source $repo/flow/place_stops.tcl
set failures [placement_failures]

write_db $build_dir/4_place.odb

# the image renders off-screen, without the supply nets that would hide the cells
set ::env(QT_QPA_PLATFORM) offscreen
save_image -width 2400 -display_option {Nets/Power false} -display_option {Nets/Ground false} $build_dir/4_place.png

stop_on_failures $failures
