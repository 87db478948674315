source $::env(REPO)/flow/common.tcl

read_technology
read_libraries
read_verilog $build_dir/1_synth.v
link_design $top

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# synthesized area, for the utilization at floorplan
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# The outline was fixed at RTL freeze and is given to integration, so it is an
# input here, not derived from the netlist. The core is the L set in by the
# margin, and the notch corner stays on the row and site grid.
set row_height 0.27
set site_width 0.054
set margin 1.08
set frozen_die_width 232.20
set frozen_die_height 117.18
set frozen_notch_width 115.02
set frozen_notch_height 57.51
set core_width [expr {$frozen_die_width - 2 * $margin}]
set core_height [expr {$frozen_die_height - 2 * $margin}]
set notch_width $frozen_notch_width
set notch_height $frozen_notch_height
foreach {length pitch} [list $core_height [expr {2 * $row_height}] $core_width [expr {2 * $site_width}] \
                          $notch_height $row_height $notch_width $site_width] {
  if {abs($length / $pitch - round($length / $pitch)) > 1e-6} {
    error "frozen outline: $length um is off the $pitch um grid"
  }
}
set free_area [expr {$core_width * $core_height - $notch_width * $notch_height}]

set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set notch_x [expr {$die_width - $notch_width}]
set notch_y [expr {$die_height - $notch_height}]
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]
set corner_x [expr {$notch_x - $margin}]
set corner_y [expr {$notch_y - $margin}]

puts [format "outline: die %.3f x %.3f um, notch %.3f x %.3f um, cells %.1f um2, utilization %.2f%% of %.1f um2" \
  $die_width $die_height $notch_width $notch_height $cell_area [expr {100 * $cell_area / $free_area}] $free_area]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height] \
  -core_area [list $margin $margin $core_right $margin $core_right $corner_y $corner_x $corner_y \
                $corner_x $core_top $margin $core_top]
source $platform_dir/openRoad/make_tracks.tcl
set_wire_estimates

odb::dbDoubleProperty_create $block synth_cell_area_um2 $cell_area

# snapshot macros
# Rows are 0.27 um and M4 tracks 0.048 um, so macro origins sit on a 2.16 um
# grid in y. The LEF has every signal pin on its west edge: the west column is
# mirrored (MY) to face east, the east column stays R0 and faces west.
set macro_grid 2.16
set macro_pitch 6.48
set macros [find_macros]
if {[llength $macros] != 10} {
  error "expected 10 $macro_master instances, found [llength $macros]"
}
set macro_width [expr {double([[[lindex $macros 0] getMaster] getWidth]) / $dbu}]
set macro_height [expr {double([[[lindex $macros 0] getMaster] getHeight]) / $dbu}]

set west_top [expr {$macro_grid * floor(($core_top - $macro_height) / $macro_grid)}]
set east_x [expr {$core_right - $macro_width}]
set east_bottom [expr {$macro_grid * ceil($margin / $macro_grid)}]
foreach inst [lrange $macros 0 4] k {0 1 2 3 4} {
  place_macro -macro_name [$inst getName] -location [list $margin [expr {$west_top - $k * $macro_pitch}]] \
    -orientation MY -exact
}
foreach inst [lrange $macros 5 9] k {0 1 2 3 4} {
  place_macro -macro_name [$inst getName] -location [list $east_x [expr {$east_bottom + $k * $macro_pitch}]] \
    -orientation R0 -exact
}
if {$west_top - 4 * $macro_pitch < $corner_y || $east_bottom + 4 * $macro_pitch + $macro_height > $corner_y} {
  error "macro columns do not fit the legs of the outline"
}

# taps
# The halo cuts rows around the macros: 2.16 um keeps the pin side clear and
# 1.08 um removes the rows between stacked macros.
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x 2.16 -halo_width_y 1.08

# density screens
# The map's read ports and the dispatch registers pull toward the notch
# corner from both notch edges, so both sides of the corner are screened.
set screen 12.96
set screen_density 45
create_blockage -region [list [expr {$corner_x - $screen}] [expr {$corner_y - $screen}] \
  [expr {$corner_x + $screen}] $corner_y] -max_density $screen_density
create_blockage -region [list [expr {$corner_x - $screen}] $corner_y $corner_x [expr {$corner_y + $screen}]] \
  -max_density $screen_density

# pins
# Bits are spread evenly in index order along each edge. Pins on the west and
# notch west edges are on M4, pins on the south and notch south edges on M3,
# so that no pin lands on a grid strap.
set pin_depth 0.2
set tracks(M3) {0.009 0.036}
set tracks(M4) {0.012 0.048}

proc ports_matching {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]] && [[$bterm getNet] getSigType] ne "POWER" &&
        [[$bterm getNet] getSigType] ne "GROUND"} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

proc snap_track {layer value} {
  lassign $::tracks($layer) offset pitch
  return [expr {$offset + $pitch * round(($value - $offset) / $pitch)}]
}

# a path is a list of edges {x1 y1 x2 y2 inward}, inward one of N E S W
proc spread_pins {names path} {
  set total 0.0
  foreach edge $path {
    lassign $edge x1 y1 x2 y2
    set total [expr {$total + abs($x2 - $x1) + abs($y2 - $y1)}]
  }
  set step [expr {$total / [llength $names]}]
  set offset [expr {$step / 2}]
  foreach name $names {
    set walked 0.0
    foreach edge $path {
      lassign $edge x1 y1 x2 y2 inward
      set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
      if {$offset <= $walked + $length || $edge eq [lindex $path end]} {
        set t [expr {($offset - $walked) / $length}]
        set x [expr {$x1 + $t * ($x2 - $x1)}]
        set y [expr {$y1 + $t * ($y2 - $y1)}]
        break
      }
      set walked [expr {$walked + $length}]
    }
    set half [expr {$::pin_depth / 2}]
    switch $inward {
      N { set layer M3; set x [snap_track M3 $x]; set y [expr {$y + $half}]; set size [list 0.018 $::pin_depth] }
      S { set layer M3; set x [snap_track M3 $x]; set y [expr {$y - $half}]; set size [list 0.018 $::pin_depth] }
      E { set layer M4; set y [snap_track M4 $y]; set x [expr {$x + $half}]; set size [list $::pin_depth 0.024] }
      W { set layer M4; set y [snap_track M4 $y]; set x [expr {$x - $half}]; set size [list $::pin_depth 0.024] }
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size
    set offset [expr {$offset + $step}]
  }
}

set west_pin_top [expr {$west_top - 4 * $macro_pitch - 2.16}]
spread_pins [ports_matching dec_*] [list [list 0 $margin 0 $west_pin_top E]]
spread_pins [ports_matching disp_*] [list [list $notch_x $die_height $notch_x $notch_y W] \
                                          [list $notch_x $notch_y $die_width $notch_y S]]

set south [expr {$die_width / 100.0}]
spread_pins [ports_matching ret_*] [list [list [expr {2 * $south}] 0 [expr {46 * $south}] 0 N]]
spread_pins {clk rst_n} [list [list [expr {47 * $south}] 0 [expr {50 * $south}] 0 N]]
spread_pins [ports_matching cmd_*] [list [list [expr {50 * $south}] 0 [expr {62 * $south}] 0 N]]
spread_pins [ports_matching err_*] [list [list [expr {62 * $south}] 0 [expr {66 * $south}] 0 N]]
spread_pins [ports_matching scan_*] [list [list [expr {68 * $south}] 0 [expr {88 * $south}] 0 N]]

foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0 && [[$bterm getNet] getSigType] eq "SIGNAL"} {
    error "port [$bterm getName] has no edge"
  }
}

write_db $build_dir/2_floorplan.odb
