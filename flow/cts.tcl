source $::env(REPO)/flow/common.tcl

read_libraries
read_db $build_dir/4_place.odb
set_wire_estimates
set_dont_use $dont_use_cells
read_flow_sdc
set block [ord::get_db_block]

# The tree builder puts macros on a tree of their own, which clocks them well
# ahead of the map flops that their outputs reach. Their clock pins leave the
# clock net here and join the register tree once it is built.
set macro_pins {}
foreach inst [find_macros] {
  set pin [$inst findITerm clk]
  lappend macro_pins $pin
  $pin disconnect
}

# one tree for clk, gated branches balanced with the free ones
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -balance_levels -repair_clock_nets

# A clock buffer whose output net is unconnected is a dummy load of the tree
proc live_clock_buffer {inst} {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    return 0
  }
  return [expr {[[$inst findITerm Y] getNet] ne "NULL"}]
}

proc leaf_nets_below {net} {
  set below {}
  foreach sink [$net getITerms] {
    set inst [$sink getInst]
    if {[$sink isInputSignal] && [live_clock_buffer $inst]} {
      lappend below {*}[leaf_nets_below [[$inst findITerm Y] getNet]]
    }
  }
  if {$below eq {}} {
    return [list $net]
  }
  return $below
}

# registers left on branch nets
# The tree builder leaves an odd register on a net that also drives tree
# buffers, a level above the leaves of its branch, so it is clocked 30 to 40 ps
# ahead of its neighbours (a free-list bank and a pin context behind their gates
# in the third pass). Each such register moves to the nearest leaf below.
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set registers {}
  set branch 0
  foreach sink [$net getITerms] {
    set inst [$sink getInst]
    if {![$sink isInputSignal]} {
      continue
    }
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend registers $sink
    } elseif {[live_clock_buffer $inst]} {
      set branch 1
    }
  }
  if {!$branch || $registers eq {}} {
    continue
  }
  set leaves [leaf_nets_below $net]
  foreach sink $registers {
    lassign [$sink getAvgXY] found x y
    set best ""
    foreach leaf $leaves {
      lassign [[$leaf getFirstOutput] getAvgXY] found leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    $sink disconnect
    $sink connect $best
    puts [format "register %s moves from branch net %s to leaf %s, %.1f um from its buffer" \
      [[$sink getInst] getName] [$net getName] [$best getName] [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
  }
}

# nets of the free tree, from the port through tree buffers only
set clock_net [[$block findBTerm clk] getNet]
set free_nets {}
set pending [list $clock_net]
while {$pending ne {}} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  lappend free_nets $net
  foreach sink [$net getITerms] {
    set inst [$sink getInst]
    if {![$sink isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
}

# leaf nets of the free tree, those that clock scan registers directly
set leaves {}
foreach net $free_nets {
  foreach sink [$net getITerms] {
    if {[string match SDFH* [[[$sink getInst] getMaster] getName]]} {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL"} {
        lappend leaves $net [$driver getInst]
      }
      break
    }
  }
}
if {$leaves eq {}} {
  error "cts: no leaf net of the free tree clocks a register"
}

# Each macro takes a clock buffer of its own beside its clock pin, fed from the
# net one level above the nearest leaf buffer, so that it is clocked at about
# the registers' mean arrival. Hung directly on the nearest leaf, the five west
# macros shared one leaf 12 to 38 um away, ran 160 ps late, needed hold buffers
# on the write data (some on the worst setup path), and the leaf's own
# registers broke the clock slew limit.
set macro_buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set dbu [$block getDbUnitsPerMicron]
set macro_index 0
foreach pin $macro_pins {
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  foreach {net buffer} $leaves {
    lassign [$buffer getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $buffer
      set best_distance $distance
    }
  }
  set feed [[$best findITerm A] getNet]
  set upper [$feed getFirstOutput]
  if {$upper ne "NULL" && [string match BUF* [[[$upper getInst] getMaster] getName]]} {
    set feed [[[$upper getInst] findITerm A] getNet]
  }
  set name "clkbuf_macro_$macro_index"
  set buffer [odb::dbInst_create $block $macro_buffer_master $name]
  set net [odb::dbNet_create $block "clknet_macro_$macro_index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $pin connect $net

  # beside the pin, past the macro's halo, on the core side
  set macro_box [[$pin getInst] getBBox]
  set row_height [expr {round(0.27 * $dbu)}]
  if {$pin_x > ([$macro_box xMin] + [$macro_box xMax]) / 2} {
    set x [expr {[$macro_box xMax] + round(2.5 * $dbu)}]
  } else {
    set x [expr {[$macro_box xMin] - round(2.5 * $dbu) - [$macro_buffer_master getWidth]}]
  }
  $buffer setLocation $x [expr {round($pin_y) - (round($pin_y) % $row_height)}]
  $buffer setPlacementStatus PLACED
  puts [format "macro %s clock from %s through %s, %.1f um from the nearest leaf buffer %s" [[$pin getInst] getName] \
    [$feed getName] $name [expr {double($best_distance) / $dbu}] [$best getName]]
  incr macro_index
}
# scan chains by clock leaf
# Chains were stitched by location before the tree existed, so neighbours often
# hang on different leaves, and each such hop needed hold buffers (3,247 in the
# third pass). Every chain keeps its registers but is stitched again leaf by
# leaf: leaves in bands from south to north, alternately east and west, and the
# registers of a leaf nearest first. The port buffers move to the new ends.
set leaf_band [expr {round(6.48 * $dbu)}]
set scan_chains {}
for {set chain 0} {$chain < 8} {incr chain} {
  set in_buffer [$block findInst scan_in_${chain}_buffer]
  set out_buffer [$block findInst scan_out_${chain}_buffer]
  set in_net [[$in_buffer findITerm Y] getNet]

  # present order, from scan_in
  set order {}
  set net $in_net
  while {1} {
    set next ""
    foreach sink [$net getITerms] {
      if {[[$sink getMTerm] getName] eq "SI"} {
        set next [$sink getInst]
      }
    }
    if {$next eq ""} {
      break
    }
    lappend order $next
    set net [[$next findITerm QN] getNet]
  }

  set groups [dict create]
  foreach inst $order {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set keyed {}
  dict for {leaf members} $groups {
    set sum_x 0
    set sum_y 0
    foreach inst $members {
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $members]}]
    set band [expr {($sum_y / [llength $members]) / $leaf_band}]
    lappend keyed [list $members $band [expr {$band % 2 ? -$x : $x}]]
  }

  set new_order {}
  lassign [$in_buffer getLocation] cursor_x cursor_y
  foreach group [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
    set left [lindex $group 0]
    while {$left ne {}} {
      set best 0
      set best_distance ""
      set index 0
      foreach inst $left {
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $cursor_x) + abs($y - $cursor_y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      set inst [lindex $left $best]
      set left [lreplace $left $best $best]
      lappend new_order $inst
      lassign [$inst getLocation] cursor_x cursor_y
    }
  }

  # stitch again
  set hops_before 0
  set hops_after 0
  foreach from [lrange $order 0 end-1] to [lrange $order 1 end] {
    incr hops_before [expr {[[$from findITerm CLK] getNet] ne [[$to findITerm CLK] getNet]}]
  }
  foreach from [lrange $new_order 0 end-1] to [lrange $new_order 1 end] {
    incr hops_after [expr {[[$from findITerm CLK] getNet] ne [[$to findITerm CLK] getNet]}]
  }
  foreach inst $order {
    [$inst findITerm SI] disconnect
  }
  set out_pin [$out_buffer findITerm A]
  $out_pin disconnect
  [[lindex $new_order 0] findITerm SI] connect $in_net
  foreach from [lrange $new_order 0 end-1] to [lrange $new_order 1 end] {
    [$to findITerm SI] connect [[$from findITerm QN] getNet]
  }
  $out_pin connect [[[lindex $new_order end] findITerm QN] getNet]
  $in_buffer setLocation {*}[[lindex $new_order 0] getLocation]
  $out_buffer setLocation {*}[[lindex $new_order end] getLocation]
  puts [format "scan chain %d: %d registers, %d leaves, %d hops between leaves before and %d after" \
    $chain [llength $new_order] [dict size $groups] $hops_before $hops_after]
  lappend scan_chains $new_order
}

# chain order for the shift simulation, scan_in first
set report [open $build_dir/scan_chains.txt w]
set chain 0
foreach order $scan_chains {
  puts $report "chain $chain scan_in\[$chain\] scan_out\[$chain\] [llength $order]"
  foreach inst $order {
    puts $report [string map {\\ {}} [$inst getName]]
  }
  incr chain
}
close $report

global_connect
detailed_placement

# port budgets follow the tree, so the constraints are read again with the clock propagated
set ::clock_tree_built 1
read_flow_sdc
estimate_parasitics -placement
report_clock_skew -setup -digits 1

# the macros' clock arrival against the registers' (latest of both corners)
set register_sum 0.0
set register_count 0
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "lib_pin_name == CLK"] {
  set register_sum [expr {$register_sum + [get_property $pin arrival_max_rise]}]
  incr register_count
}
puts [format "register clock arrival: mean %.1f ps over %d registers" [expr {$register_sum / $register_count}] $register_count]
foreach inst [find_macros] {
  set pin [get_pins [$inst getName]/clk]
  puts [format "macro %s clock arrival %.1f ps" [$inst getName] [get_property $pin arrival_max_rise]]
}
report_clock_skew -hold -digits 1

# clock arrival spread at the registers, by gated branch and on the free tree
set gated {}
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set arrivals {}
  foreach leaf [leaf_nets_below [[$gate findITerm GCLK] getNet]] {
    foreach sink [$leaf getITerms] {
      if {[[$sink getMTerm] getName] eq "CLK" && [string match SDFH* [[[$sink getInst] getMaster] getName]]} {
        lappend arrivals [get_property [get_pins [[$sink getInst] getName]/CLK] arrival_max_rise]
        lappend gated [$sink getInst]
      }
    }
  }
  if {$arrivals ne {}} {
    puts [format "gated branch %s: %d registers, arrival %.1f to %.1f ps, spread %.1f ps" [$gate getName] [llength $arrivals] \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
      [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
  }
}
set arrivals {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [lsearch -exact $gated $inst] < 0} {
    lappend arrivals [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
  }
}
puts [format "free tree: %d registers, arrival %.1f to %.1f ps, spread %.1f ps" [llength $arrivals] \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
  [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]

# setup and hold repair, both corners at once
# The sign-off extraction read slew up to 14% over the flow's estimate on the
# scan enable's tree (limit 320 ps), so the flow repairs to a fifth below it.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 10 -repair_tns 100
estimate_parasitics -placement
set fast [sta::find_scene fast]
puts [format "before hold repair, fast corner: hold WNS %.1f ps TNS %.1f ps" \
  [expr {1e12 * [sta::worst_slack_scene $fast min]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $fast min]}]]
repair_timing -hold -hold_margin 15
detailed_placement
check_placement -verbose

estimate_parasitics -placement
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts [format "%s corner: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $corner \
    [expr {1e12 * [sta::worst_slack_scene $scene max]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
    [expr {1e12 * [sta::worst_slack_scene $scene min]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
}
report_checks -path_delay max -group_path_count 5 -scenes slow -fields {slew capacitance fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -scenes fast -digits 1

write_db $build_dir/5_cts.odb

set ::env(QT_QPA_PLATFORM) offscreen
save_image -width 2400 -display_option {Nets/Power false} -display_option {Nets/Ground false} $build_dir/5_cts.png
