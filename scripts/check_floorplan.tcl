set repo $::env(REPO)
set build_dir $::env(BUILD_DIR)
set placed [expr {[info exists ::env(FLOORPLAN_ODB)] ? $::env(FLOORPLAN_ODB) : "$build_dir/4_place.odb"}]
set settings_file [expr {[info exists ::env(FLOW_SETTINGS)] ? $::env(FLOW_SETTINGS) : "$repo/flow/common.tcl"}]
set chain_file [expr {[info exists ::env(SCAN_CHAINS)] ? $::env(SCAN_CHAINS) : "$build_dir/scan_chains.txt"}]

# targets
set target_utilization 46.0
set utilization_tolerance 1.0
set chain_count 8
set top_signal_layer M7
set supply_pin_layer M9
set macro_master fakeram7_64x28
set edge_reach 2.5
set column_reach 3.24
set frozen_outline {232.20 117.18 115.02 57.51}

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL: $message"
}

proc note {message} {
  puts "floorplan: $message"
}

if {![file exists $placed]} {
  error "no placed database at $placed"
}
read_db $placed
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# split port and register names carry escaped brackets in the database
proc plain {name} {
  return [string map {\\ {}} $name]
}

proc find_port {name} {
  foreach bterm [$::block getBTerms] {
    if {[plain [$bterm getName]] eq $name} {
      return $bterm
    }
  }
  return NULL
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc vertices {polygon} {
  set points {}
  set list [$polygon getPoints]
  for {set i 0} {$i < [$list size]} {incr i} {
    set point [$list get $i]
    set xy [list [$point getX] [$point getY]]
    if {$xy ni $points} {
      lappend points $xy
    }
  }
  return $points
}

proc polygon_area {points} {
  set twice 0.0
  foreach from $points to [concat [lrange $points 1 end] [lrange $points 0 0]] {
    set twice [expr {$twice + double([lindex $from 0]) * [lindex $to 1] - double([lindex $to 0]) * [lindex $from 1]}]
  }
  return [expr {abs($twice) / 2}]
}

proc overlaps {box x1 y1 x2 y2} {
  return [expr {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]}]
}

# outline: a rectangle with its north-east quarter removed
set die [vertices [$block getDieAreaPolygon]]
set die_box [$block getDieArea]
set x0 [$die_box xMin]
set y0 [$die_box yMin]
set x1 [$die_box xMax]
set y1 [$die_box yMax]
set notch_x {}
set notch_y {}
foreach point $die {
  lassign $point x y
  if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
    set notch_x $x
    set notch_y $y
  }
}
if {$notch_x eq "" || [llength $die] != 6 ||
    [lsort [list {*}$die]] ne [lsort [list [list $x0 $y0] [list $x1 $y0] [list $x1 $notch_y] \
                                        [list $notch_x $notch_y] [list $notch_x $y1] [list $x0 $y1]]]} {
  error "the die is not an L with a north-east notch: [llength $die] vertices"
}
set width [expr {$x1 - $x0}]
set height [expr {$y1 - $y0}]
set notch_width [expr {$x1 - $notch_x}]
set notch_height [expr {$y1 - $notch_y}]
note [format "die %.2f x %.2f um, notch %.2f x %.2f um" [um $width] [um $height] [um $notch_width] [um $notch_height]]
if {$width < 1.8 * $height || $width > 2.2 * $height} {
  fail [format "outline aspect %.2f, not about 2:1" [expr {double($width) / $height}]]
}
if {abs(double($notch_width) / $width - 0.5) > 0.05 || abs(double($notch_height) / $height - 0.5) > 0.05} {
  fail "notch is not the north-east quarter"
}

# the outline given to integration at RTL freeze
set measured [list $width $height $notch_width $notch_height]
set frozen {}
foreach length $frozen_outline {
  lappend frozen [expr {round($length * $dbu)}]
}
if {$x0 != 0 || $y0 != 0 || $measured ne $frozen} {
  fail [format "die %.2f x %.2f um less a %.2f x %.2f um notch, frozen outline %.2f x %.2f um less %.2f x %.2f um" \
    [um $width] [um $height] [um $notch_width] [um $notch_height] {*}$frozen_outline]
}

# utilization of the free area of the L
set core_area [expr {[polygon_area [vertices [$block getCoreAreaPolygon]]] / $dbu / $dbu}]
set property [odb::dbDoubleProperty_find $block synth_cell_area_um2]
if {$property eq "NULL"} {
  fail "no synthesized cell area recorded at floorplan"
} else {
  set floorplan_utilization [expr {100 * [$property getValue] / $core_area}]
  note [format "utilization at floorplan %.2f%% of %.1f um2 (target %.0f%%, tolerance %.1f points)" \
    $floorplan_utilization $core_area $target_utilization $utilization_tolerance]
  if {abs($floorplan_utilization - $target_utilization) > $utilization_tolerance} {
    fail [format "utilization at floorplan %.2f%%, target %.0f%% +/- %.1f" \
      $floorplan_utilization $target_utilization $utilization_tolerance]
  }
}
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set placed_area [expr {$placed_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
note [format "utilization as placed %.2f%% (cells, taps and macros, no fill)" [expr {100 * $placed_area / $core_area}]]

# notch keep-out
set intruders {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$inst isPlaced] && ([overlaps $box $notch_x $notch_y $x1 $y1] ||
      [$box xMin] < $x0 || [$box yMin] < $y0 || [$box xMax] > $x1 || [$box yMax] > $y1)} {
    lappend intruders [plain [$inst getName]]
  }
}
if {$intruders ne {}} {
  fail "[llength $intruders] instance(s) in the notch or off the die: [lrange $intruders 0 4]"
}
set covered {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] <= $notch_x && [$box yMin] <= $notch_y && [$box xMax] >= $x1 && [$box yMax] >= $y1} {
    lappend covered [[$box getTechLayer] getName]
  }
}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getName] ni $covered} {
    fail "notch open to routing on [$layer getName]"
  }
}
set strays 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[overlaps $box $notch_x $notch_y $x1 $y1]} {
        incr strays
      }
    }
  }
}
if {$strays} {
  fail "$strays grid shape(s) in the notch"
}

# density screens at the inner corner
set screens 0
foreach blockage [$block getBlockages] {
  set density [$blockage getMaxDensity]
  set box [$blockage getBBox]
  if {$density > 0 && $density < 100 &&
      [overlaps $box [expr {$notch_x - 5 * $dbu}] [expr {$notch_y - 5 * $dbu}] $notch_x $notch_y]} {
    incr screens
  }
}
if {$screens == 0} {
  fail "no density screen at the inner notch corner"
}

# pin sides
set half [expr {$x0 + $width / 2}]
set third [expr {$x0 + $width / 3}]
set two_thirds [expr {$x0 + 2 * $width / 3}]
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set notch_spans {west {} south {}}

proc pin_edge {bterm} {
  set pins [$bterm getBPins]
  if {$pins eq {} || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    return {}
  }
  set box [[lindex $pins 0] getBBox]
  set layer [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getRoutingLevel]
  set center_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set center_y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] == $::x0} {
    set edge west
  } elseif {[$box yMin] == $::y0} {
    set edge south
  } elseif {[$box xMax] == $::notch_x && $center_y > $::notch_y} {
    set edge notch_west
  } elseif {[$box yMax] == $::notch_y && $center_x > $::notch_x} {
    set edge notch_south
  } else {
    set edge other
  }
  return [list $edge $center_x $center_y $layer]
}

set rules {
  dec_*   {west}
  disp_*  {notch_west notch_south}
  ret_*   {south west_half}
  cmd_*   {south middle}
  clk     {south middle}
  rst_n   {south middle}
  err_*   {south}
  scan_*  {south east_half}
}
foreach bterm [$block getBTerms] {
  set name [plain [$bterm getName]]
  if {[$bterm getSigType] in {POWER GROUND}} {
    set layers {}
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
    if {$supply_pin_layer ni $layers} {
      fail "supply pin $name has no shape on $supply_pin_layer"
    }
    continue
  }
  set place [pin_edge $bterm]
  if {$place eq {}} {
    fail "port $name has no pin"
    continue
  }
  lassign $place edge x y level
  if {$level > $top_level} {
    fail "port $name above $top_signal_layer"
  }
  set sides {}
  foreach {pattern allowed} $rules {
    if {[string match $pattern $name]} {
      set sides $allowed
      break
    }
  }
  if {$sides eq {}} {
    fail "port $name belongs to no interface"
    continue
  }
  set edges [lsearch -all -inline -not -regexp $sides {half|middle}]
  set ok [expr {$edge in $edges}]
  if {"west_half" in $sides && $x > $half} { set ok 0 }
  if {"east_half" in $sides && $x < $half} { set ok 0 }
  if {"middle" in $sides && ($x < $third || $x > $two_thirds)} { set ok 0 }
  if {!$ok} {
    fail "port $name on the $edge edge, expected [join $sides { or }]"
  }
  if {$edge eq "notch_west"} {
    dict lappend notch_spans west $y
  } elseif {$edge eq "notch_south"} {
    dict lappend notch_spans south $x
  }
}

# dispatch pins over the full length of both notch edges
foreach {edge length} [list west $notch_height south $notch_width] {
  set positions [lsort -integer [dict get $notch_spans $edge]]
  if {[llength $positions] < 2} {
    fail "no dispatch pins along the notch $edge edge"
    continue
  }
  set span [expr {double([lindex $positions end] - [lindex $positions 0]) / $length}]
  if {$span < 0.9} {
    fail [format "dispatch pins cover %.0f%% of the notch %s edge" [expr {100 * $span}] $edge]
  }
}

# snapshot macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    lappend macros $inst
  }
}
if {[llength $macros] != 10} {
  fail "[llength $macros] $macro_master instances, expected 10"
}
set m4_tracks {}
foreach y [[$block findTrackGrid [$tech findLayer M4]] getGridY] {
  dict set m4_tracks $y 1
}
set columns {west {} east {}}
set grid [$tech getManufacturingGrid]
foreach inst $macros {
  set name [plain [$inst getName]]
  set box [$inst getBBox]
  set center [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_x {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      set pin [$iterm getBBox]
      lappend pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      if {![dict exists $m4_tracks [expr {([$pin yMin] + [$pin yMax]) / 2}]]} {
        set off_track $name
      }
    }
  }
  set pins_east [expr {[tcl::mathfunc::min {*}$pin_x] > $center}]
  set pins_west [expr {[tcl::mathfunc::max {*}$pin_x] < $center}]
  if {[info exists off_track]} {
    fail "macro $name has pins off the M4 tracks"
    unset off_track
  }
  if {![$inst isFixed]} {
    fail "macro $name is not fixed"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail "macro $name off the manufacturing grid"
  }
  if {[$box xMax] <= $notch_x && [$box yMin] >= $notch_y && [$box xMin] - $x0 <= $edge_reach * $dbu} {
    dict lappend columns west $inst
    if {!$pins_east} {
      fail "macro $name in the north-west leg ([$inst getOrient]) has its pins away from the core"
    }
  } elseif {[$box xMin] >= $notch_x && [$box yMax] <= $notch_y && $x1 - [$box xMax] <= $edge_reach * $dbu} {
    dict lappend columns east $inst
    if {!$pins_west} {
      fail "macro $name in the south-east leg ([$inst getOrient]) has its pins away from the core"
    }
  } else {
    fail "macro $name is not against the outer edge of a leg"
  }
  foreach other $macros {
    if {$other ne $inst && [overlaps $box {*}[list [[$other getBBox] xMin] [[$other getBBox] yMin] \
                                               [[$other getBBox] xMax] [[$other getBBox] yMax]]]} {
      fail "macro $name overlaps [plain [$other getName]]"
    }
  }
}
foreach {column insts} $columns {
  if {[llength $insts] != 5} {
    fail "[llength $insts] macros in the $column column, expected 5"
    continue
  }
  set lows {}
  set highs {}
  foreach inst $insts {
    lappend lows [[$inst getBBox] yMin]
    lappend highs [[$inst getBBox] yMax]
  }
  # the floorplan puts macro origins on a 2.16 um grid inside a 1.08 um core margin,
  # so a column can stand up to 3.24 um from the die edge
  if {$column eq "west" && $y1 - [tcl::mathfunc::max {*}$highs] > $column_reach * $dbu} {
    fail "west macro column is not at the top of the north-west leg"
  }
  if {$column eq "east" && [tcl::mathfunc::min {*}$lows] - $y0 > $column_reach * $dbu} {
    fail "east macro column is not at the bottom of the south-east leg"
  }
}

# scan chains
proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# the next scan input (an SI pin or a scan_out port) behind a net and its repeaters
proc scan_successors {net} {
  set found {}
  set pending [list $net]
  set seen {}
  while {$pending ne {}} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out\[*\]} [plain [$bterm getName]]]} {
        lappend found $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
        lappend found $iterm
      } elseif {[is_repeater $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend pending [$out getNet]
          }
        }
      }
    }
  }
  return $found
}

proc driven_by_port {net port} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[plain [$bterm getName]] eq $port} {
        return 1
      }
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {} || ![is_repeater $driver]} {
      return 0
    }
    set net NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return 0
}

set registers {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    dict set registers [plain [$inst getName]] 0
  } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match ICG* $master]} {
    fail "register [plain [$inst getName]] ($master) is not a scan register"
  }
  set enable [$inst findITerm SE]
  if {$enable ne "NULL" && ([string match SDFH* $master] || [string match ICG* $master]) &&
      ([$enable getNet] eq "NULL" || ![driven_by_port [$enable getNet] scan_en])} {
    fail "[plain [$inst getName]]/SE is not on scan_en"
  }
}

set traced {}
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [find_port "scan_in\[$chain\]"]
  set order {}
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "scan_in\[$chain\] missing"
    continue
  }
  set net [$port getNet]
  set ended 0
  while {1} {
    set next [scan_successors $net]
    if {[llength $next] != 1} {
      fail "chain $chain breaks after [llength $order] registers ([llength $next] scan successors)"
      break
    }
    set next [lindex $next 0]
    if {[string match *dbBTerm* $next]} {
      if {[plain [$next getName]] ne "scan_out\[$chain\]"} {
        fail "chain $chain ends on [plain [$next getName]]"
      }
      set ended 1
      break
    }
    set inst [$next getInst]
    set name [plain [$inst getName]]
    if {[dict get $registers $name]} {
      fail "chain $chain meets $name a second time"
      break
    }
    dict set registers $name 1
    lappend order $name
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      fail "chain $chain breaks at $name"
      break
    }
  }
  lappend lengths [llength $order]
  lappend traced $order
}
set missing [llength [lsearch -all [dict values $registers] 0]]
if {$missing} {
  fail "$missing scan register(s) on no chain"
}
if {[llength $lengths] == $chain_count} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  note "scan chains of $lengths registers"
  if {$longest - $shortest > max(1, $longest / 100)} {
    fail "chains unbalanced: $shortest to $longest registers"
  }
}

# chain order as written for the shift simulation
if {![file exists $chain_file]} {
  fail "no chain order at $chain_file"
} else {
  set channel [open $chain_file]
  set written {}
  set order {}
  foreach line [split [read $channel] \n] {
    if {[regexp {^chain } $line]} {
      if {$order ne {} || $written ne {}} {
        lappend written $order
      }
      set order {}
    } elseif {$line ne ""} {
      lappend order $line
    }
  }
  lappend written $order
  close $channel
  if {$written ne $traced} {
    fail "chain order in $chain_file differs from the layout"
  }
}

# routing layers in the flow's settings
# The settings file is evaluated in its own interpreter with the tool commands
# stubbed, so that the layers it would pass to the router are read as given.
proc record_layers {args} {
  lappend ::routing_settings $args
}
set routing_settings {}
set settings [interp create]
foreach command {set_thread_count source set_wire_rc set_layer_rc read_lef read_liberty define_corners
                 set_dont_use read_db read_sdc} {
  $settings alias $command list
}
$settings alias set_routing_layers record_layers
if {[catch {
  set channel [open $settings_file]
  $settings eval [read $channel]
  close $channel
  $settings eval set_wire_estimates
} message]} {
  fail "flow settings in $settings_file do not evaluate: $message"
}
interp delete $settings
if {$routing_settings eq {}} {
  fail "no routing layers set in $settings_file"
}
foreach call $routing_settings {
  foreach {option range} $call {
    foreach layer [split $range -] {
      set tech_layer [$tech findLayer $layer]
      if {$tech_layer eq "NULL" || [$tech_layer getRoutingLevel] > $top_level} {
        fail "routing layers $option $range reach above $top_signal_layer"
      }
    }
  }
}

if {$failures ne {}} {
  error "floorplan check: [llength $failures] failure(s) in $placed"
}
note "all targets met in $placed"
