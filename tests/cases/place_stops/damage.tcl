source $::env(REPO)/flow/common.tcl

read_libraries
read_db $::env(STOPS_ODB)

# dispatch valid left out of the output budgets, decode valid out of the input budgets
set flow_sdc [open $repo/constraints/$top\_flow.sdc]
set text [read $flow_sdc]
close $flow_sdc
foreach {ports shortened} {"disp_valid disp_uop*" disp_uop* "dec_valid dec_uop*" dec_uop*} {
  if {[string first $ports $text] < 0} {
    error "no port list \"$ports\" in the flow SDC"
  }
  set text [string map [list $ports $shortened] $text]
}
set short_sdc $build_dir/place_stops_bad.sdc
set output [open $short_sdc w]
puts -nonewline $output $text
close $output
read_flow_sdc $short_sdc

# budgets removed after reading
# Without -clock the unset commands match only a delay set without a clock, so
# they would remove nothing here.
unset_output_delay -clock clk [get_ports dec_ready]
unset_output_delay -clock clk -min [get_ports ret_ready]
unset_input_delay -clock clk [get_ports cmd_valid]

# one fault on each of five macros
# The database refuses to move a locked instance, so each is unlocked for its move.
proc move_macro {inst x y} {
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  $inst setLocation $x $y
  $inst setPlacementStatus $status
}
set block [ord::get_db_block]
set die [$block getDieArea]
set macros [find_macros]
set macro_height [[[lindex $macros 0] getMaster] getHeight]

# first macro no longer fixed
[lindex $macros 0] setPlacementStatus PLACED

# fifth macro half onto the fourth
set fourth [[lindex $macros 3] getBBox]
move_macro [lindex $macros 4] [$fourth xMin] [expr {[$fourth yMin] - $macro_height / 2}]

# seventh macro off the manufacturing grid
# The kit's grid is 1 dbu, on which no location is off the grid. The grid is
# coarsened to 10 dbu, which every other macro origin still sits on.
[[ord::get_db] getTech] setManufacturingGrid 10
lassign [[lindex $macros 6] getLocation] x y
move_macro [lindex $macros 6] [expr {$x - 5}] $y

# ninth macro up the east edge into the notch
lassign [[lindex $macros 8] getLocation] x y
move_macro [lindex $macros 8] $x [expr {[$die yMax] - 2 * $macro_height}]

# tenth macro past the east edge of the die
lassign [[lindex $macros 9] getLocation] x y
move_macro [lindex $macros 9] [expr {$x + 10000}] $y

# one register without its VDD pin
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] eq "POWER"} {
        $iterm disconnect
      }
    }
    break
  }
}

source $repo/flow/place_stops.tcl
stop_on_failures [placement_failures]
