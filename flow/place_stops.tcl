proc placement_failures {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set failures {}

  tee -variable setup_log {check_setup -unconstrained_endpoints}
  if {[regexp -nocase {unconstrained} $setup_log]} {
    lappend failures "unconstrained endpoints"
  }

  # check_setup misses an input without a delay when a register also reaches its
  # endpoints, and a delay removed with unset_input_delay or unset_output_delay,
  # which leaves an empty delay on the port. Every port must therefore also have
  # a finite slack. An unloaded input reads a slack of 0 and passes without a delay.
  foreach {direction ports} [list input [all_inputs -no_clocks] output [all_outputs]] {
    foreach port $ports {
      set untimed {}
      foreach side {max min} {
        set slack [get_property $port slack_$side]
        if {![string is double -strict $slack] || !(abs($slack) < 1e6)} {
          lappend untimed $side
        }
      }
      if {$untimed ne {}} {
        lappend failures "$direction [get_full_name $port] untimed for [join $untimed { and }]"
      }
    }
  }

  # the one outline vertex inside the die box is the notch corner
  set die_points [[$block getDieAreaPolygon] getPoints]
  for {set i 0} {$i < [$die_points size]} {incr i} {
    set point [$die_points get $i]
    if {[$point getX] > [$die xMin] && [$point getX] < [$die xMax] &&
        [$point getY] > [$die yMin] && [$point getY] < [$die yMax]} {
      set notch [list [$point getX] [$point getY] [$die xMax] [$die yMax]]
    }
  }

  set mfg_grid [[[ord::get_db] getTech] getManufacturingGrid]
  set macro_boxes [list notch $notch]
  foreach inst [find_macros] {
    set box [$inst getBBox]
    set name [$inst getName]
    if {![$inst isFixed]} {
      lappend failures "macro $name not fixed"
    }
    if {[$box xMin] % $mfg_grid || [$box yMin] % $mfg_grid} {
      lappend failures "macro $name off the manufacturing grid"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] ||
        [$box yMax] > [$die yMax]} {
      lappend failures "macro $name outside the die"
    }
    foreach {other_name other} $macro_boxes {
      if {[$box xMin] < [lindex $other 2] && [lindex $other 0] < [$box xMax] &&
          [$box yMin] < [lindex $other 3] && [lindex $other 1] < [$box yMax]} {
        lappend failures "macro $name overlaps $other_name"
      }
    }
    lappend macro_boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  set floating 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr floating
      }
    }
  }
  if {$floating} {
    lappend failures "$floating supply pin(s) unconnected"
  }
  foreach net {VDD VSS} {
    set grid_log ""
    if {[catch {tee -variable grid_log [list check_power_grid -net $net]} message] ||
        [regexp {WARNING PSM|ERROR PSM} $grid_log]} {
      lappend failures "grid $net not connected throughout"
    }
  }

  return $failures
}

proc stop_on_failures {failures} {
  if {$failures ne {}} {
    foreach failure $failures {
      puts "FAIL: $failure"
    }
    error "placement stopped on [llength $failures] failure(s)"
  }
}
