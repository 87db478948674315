source $::env(REPO)/flow/common.tcl

read_libraries
read_db $build_dir/5_cts.odb
set_wire_estimates
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_flow_sdc
set block [ord::get_db_block]

# Reductions of routing resources by layer. With the platform's 0.25 on every
# layer the first pass used M2 to 56% and M7 to 4%, and detailed routing stalled
# near 12,000 violations, mostly end-of-line and spacing rules on M2 and M3.
# Larger reductions on M2 and M3 move wiring up to M4 to M7.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-M7 0.15
global_route -congestion_iterations 100 -congestion_report_file $build_dir/6_grt_congestion.rpt -verbose

# repair against global-route parasitics, then route the changes
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20

# The estimate read the third pass's routed endpoints with a spread, not a
# scale. Over the endpoints within 100 ps of failing after extraction, the
# estimate was 46 ps optimistic at the 95th percentile, so setup is repaired to
# that margin here and the routed database needs fewer swaps.
repair_timing -setup -setup_margin 45 -repair_tns 100
repair_timing -hold -hold_margin 10

# Scan enable nets whose loads reach far from the driver are split: a buffer of
# the driver's type, placed among the farther half of the loads, takes them
# over. The wire estimate reads the far-end slew of such nets short, because
# they route long on thin layers; one read 332 ps after extraction against the
# limit of 320 ps.
set split_reach 30.0
set units [$block getDbUnitsPerMicron]
set split_index 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set loads {}
  set reach 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[$iterm getMTerm] getName] ne "SE"} {
      set loads {}
      break
    }
    lassign [$iterm getAvgXY] found x y
    set distance [expr {double(abs($x - $driver_x) + abs($y - $driver_y)) / $units}]
    set reach [expr {max($reach, $distance)}]
    lappend loads [list $distance $iterm $x $y]
  }
  if {[llength $loads] < 2 || $reach <= $split_reach} {
    continue
  }
  set far [lrange [lsort -real -decreasing -index 0 $loads] 0 [expr {[llength $loads] / 2 - 1}]]
  set sum_x 0
  set sum_y 0
  set far_pins {}
  foreach load $far {
    lassign $load distance iterm x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    lappend far_pins [get_pins [[$iterm getInst] getName]/SE]
  }
  set location [list [expr {double($sum_x) / [llength $far] / $units}] [expr {double($sum_y) / [llength $far] / $units}]]
  set buffer_master [[[$driver getInst] getMaster] getName]
  set net_name [$net getName]
  insert_buffer -load_pins $far_pins -buffer_cell $buffer_master -location $location \
    -buffer_name scan_enable_split_$split_index -net_name scan_enable_split_net_$split_index
  puts [format "scan enable net %s reaches %.1f um: %d of %d loads to a %s at (%.1f, %.1f) um" \
    $net_name $reach [llength $far] [llength $loads] $buffer_master {*}$location]
  incr split_index
}
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/6_grt_incremental.rpt

estimate_parasitics -global_routing
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts [format "%s corner: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $corner \
    [expr {1e12 * [sta::worst_slack_scene $scene max]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
    [expr {1e12 * [sta::worst_slack_scene $scene min]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
}
report_checks -path_delay max -group_path_count 5 -scenes slow -fields {slew capacitance fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -scenes fast -digits 1
check_placement -verbose

write_db $build_dir/6_grt.odb
