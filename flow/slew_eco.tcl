source $::env(REPO)/flow/common.tcl

# slew repair on the routed database, after the SLVT stage
set eco_dir $::env(ECO_DIR)
set step $::env(ECO_STEP)
set start_time [clock seconds]

# 10 ps under the Liberty limit of 320 ps
set slew_limit 310e-12
set min_fanout 8

proc report_usage {label} {
  set peak 0
  set channel [open /proc/self/status]
  foreach line [split [read $channel] \n] {
    regexp {^VmHWM:\s+(\d+) kB} $line -> peak
  }
  close $channel
  puts [format "slew_eco %s: %d s, peak memory %.2f GB" $label [expr {[clock seconds] - $::start_time}] [expr {$peak / 1048576.0}]]
}

proc load_timing {odb spef} {
  read_libraries
  read_db $odb
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  read_flow_sdc $::repo/constraints/$::top\_func.sdc
}

proc report_slack {label} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "%s, %s corner: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $label $corner \
      [expr {1e12 * [sta::worst_slack_scene $scene max]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
      [expr {1e12 * [sta::worst_slack_scene $scene min]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
  }
}

# nets of more than min_fanout loads with a load pin over the limit at SS or FF
proc slow_nets {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getITermCount] <= $::min_fanout} {
      continue
    }
    set worst 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst > $::slew_limit * 1e12} {
      dict set found [$net getName] $worst
    }
  }
  return $found
}

if {$step eq "edit"} {
  load_timing $build_dir/6_eco.odb $build_dir/6_route.spef
  set block [ord::get_db_block]
  report_slack "before the repair"
  report_check_types -max_slew -violators

  # every placed cell locked, so that only the new cells are legalized
  set statuses {}
  foreach inst [$block getInsts] {
    lappend statuses $inst [$inst getPlacementStatus] [$inst getLocation] [$inst getOrient]
    $inst setPlacementStatus LOCKED
  }

  # The loads beyond the median along the longer side of their bounding box
  # move to a copy of the driver, placed at their centre. The copy takes the
  # driver's inputs, so the path keeps its depth.
  set touched {}
  set added {}
  dict for {name worst} [slow_nets] {
    set net [$block findNet $name]
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || [llength [$net getBTerms]] > 0} {
      error "slew_eco: net $name has no single cell driver"
    }
    set source [$driver getInst]
    set xs {}
    set ys {}
    foreach iterm $loads {
      lassign [$iterm getAvgXY] ok x y
      lappend xs $x
      lappend ys $y
    }
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set order [lsort -integer -index $axis [lmap iterm $loads x $xs y $ys { list $iterm $x $y }]]
    set half [expr {[llength $order] / 2}]
    set driver_position [expr {$axis == 1 ? [[$source getBBox] xMin] : [[$source getBBox] yMin]}]
    set low [lrange $order 0 [expr {$half - 1}]]
    set high [lrange $order $half end]
    set moved [expr {abs([lindex $low end $axis] - $driver_position) > abs([lindex $high 0 $axis] - $driver_position) ? $low : $high}]

    set copy [odb::dbInst_create $block [$source getMaster] slew_[$source getName]]
    set copy_net [odb::dbNet_create $block slew_$name]
    lappend added $copy
    lappend touched $net $copy_net
    foreach iterm [$source getITerms] {
      set input_net [$iterm getNet]
      if {[$iterm isInputSignal] && $input_net ne "NULL"} {
        [$copy findITerm [[$iterm getMTerm] getName]] connect $input_net
        lappend touched $input_net
      }
    }
    [$copy findITerm [[$driver getMTerm] getName]] connect $copy_net
    set x_sum 0
    set y_sum 0
    foreach entry $moved {
      lassign $entry iterm x y
      $iterm disconnect
      $iterm connect $copy_net
      incr x_sum $x
      incr y_sum $y
    }
    $copy setLocation [expr {$x_sum / [llength $moved]}] [expr {$y_sum / [llength $moved]}]
    $copy setPlacementStatus PLACED
    puts [format "slew_eco: %s worst %.1f ps, %d loads, %d moved to a copy of %s (%s)" $name $worst \
      [llength $loads] [llength $moved] [$source getName] [[$source getMaster] getName]]
  }

  detailed_placement -max_displacement {20 5}
  check_placement -verbose
  set moved 0
  foreach {inst status location orient} $statuses {
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
      incr moved
    }
    $inst setPlacementStatus $status
  }
  global_connect

  # touched nets lose their wires and are routed again by flow/eco_route.tcl
  set touched [lsort -unique $touched]
  set channel [open $eco_dir/touched_nets.txt w]
  foreach net $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts $channel [$net getName]
  }
  close $channel
  foreach inst $added {
    set location [$inst getLocation]
    puts [format "slew_eco: cell %s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
      [expr {[lindex $location 0] / 1000.0}] [expr {[lindex $location 1] / 1000.0}]]
  }
  puts "slew_eco: [llength $added] cells added, $moved moved, [llength $touched] nets to route"
  write_db $eco_dir/8_edit.odb
  write_def $eco_dir/8_edit.def
  report_usage edit
  exit
}

# Extraction rewrites the database's wires and drops some patch shapes, so it
# runs in a session of its own whose database is not kept.
if {$step eq "extract"} {
  read_db $eco_dir/8_route.odb
  define_process_corner -ext_model_index 0 rcx
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $eco_dir/8_route.spef
  report_usage extract
  exit
}

# every path at SS and FF, and the slew limit, on the repaired database
load_timing $eco_dir/8_route.odb $eco_dir/8_route.spef
report_slack "after the repair"
report_check_types -max_slew -max_capacitance -violators
set left [slow_nets]
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  if {[sta::worst_slack_scene $scene max] < 0 || [sta::worst_slack_scene $scene min] < 0} {
    error "slew_eco: setup or hold missed at the $corner corner"
  }
}
if {[dict size $left] > 0} {
  error "slew_eco: nets still over [expr {$slew_limit * 1e12}] ps: [dict keys $left]"
}
write_db $build_dir/6_slew.odb
report_usage finish
