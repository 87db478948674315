source $::env(REPO)/flow/common.tcl

set eco_dir $::env(ECO_DIR)
set step $::env(ECO_ROUTE_STEP)
set step_start [clock milliseconds]

# touched net list
set touched {}
set file [open $eco_dir/touched_nets.txt]
foreach line [split [read $file] \n] {
  set name [string trim $line]
  if {$name ne ""} {
    dict set touched $name 1
  }
}
close $file

# Patches are read from the raw wire data, because the decoder's getRect takes
# integer references that Tcl cannot pass.
proc wire_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $shapes
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        if {[$shape getTechVia] ne "NULL"} {
          lappend shapes [list T [[$shape getTechVia] getName] $x $y]
        } else {
          lappend shapes [list B [[$shape getVia] getName] $x $y]
        }
      } else {
        lappend shapes [list S [[$shape getTechLayer] getName] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_POINT} {
      lassign [$decoder getPoint] x y
    } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint_ext] x y
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      set id [$decoder getJunctionId]
      lappend shapes [list S [[$decoder getLayer] getName] \
        [expr {$x + [$wire getData $id]}] [expr {$y + [$wire getData [expr {$id + 1}]]}] \
        [expr {$x + [$wire getData [expr {$id + 2}]]}] [expr {$y + [$wire getData [expr {$id + 3}]]}]]
    }
  }
  return [lsort $shapes]
}

proc shape_sum {shapes} {
  return [list [llength $shapes] [zlib crc32 [join $shapes \n]]]
}

# pins not joined to the first pin by overlapping shapes
proc open_pins {net shapes} {
  set tech [[ord::get_db] getTech]
  set block [ord::get_db_block]
  set boxes {}
  set node 0
  foreach shape $shapes {
    switch [lindex $shape 0] {
      S {
        lassign $shape kind layer x1 y1 x2 y2
        lappend boxes [list $node $layer $x1 $y1 $x2 $y2]
      }
      T - B {
        lassign $shape kind name x y
        if {$kind eq "T"} {
          set via [$tech findVia $name]
        } else {
          set via [$block findVia $name]
        }
        foreach box [$via getBoxes] {
          lappend boxes [list $node [[$box getTechLayer] getName] \
            [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
      }
    }
    incr node
  }
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [list $node [$iterm getName]]
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      lappend boxes [list $node [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
    incr node
  }
  foreach bterm [$net getBTerms] {
    lappend pins [list $node [$bterm getName]]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list $node [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    incr node
  }
  for {set i 0} {$i < $node} {incr i} {
    set parent($i) $i
  }
  set count [llength $boxes]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $boxes $i] a layer ax1 ay1 ax2 ay2
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $boxes $j] b other bx1 by1 bx2 by2
      if {$layer ne $other || $bx1 > $ax2 || $ax1 > $bx2 || $by1 > $ay2 || $ay1 > $by2} {
        continue
      }
      while {$parent($a) != $a} { set a $parent($a) }
      while {$parent($b) != $b} { set b $parent($b) }
      set parent($b) $a
    }
  }
  set open {}
  set first ""
  foreach pin $pins {
    lassign $pin root name
    while {$parent($root) != $root} { set root $parent($root) }
    if {$first eq ""} {
      set first $root
    } elseif {$root != $first} {
      lappend open $name
    }
  }
  return $open
}

proc wire_length {shapes} {
  set length 0
  set vias 0
  foreach shape $shapes {
    if {[lindex $shape 0] eq "S"} {
      lassign $shape kind layer x1 y1 x2 y2
      set dx [expr {$x2 - $x1}]
      set dy [expr {$y2 - $y1}]
      incr length [expr {max($dx, $dy) - min($dx, $dy)}]
    } else {
      incr vias
    }
  }
  return [list $length $vias]
}

proc report_step {step start} {
  set file [open /proc/self/status]
  regexp {VmHWM:\s+(\d+)} [read $file] -> peak
  close $file
  puts [format "eco_route %s: %.1f s, peak memory %.2f GB" $step \
    [expr {([clock milliseconds] - $start) / 1000.0}] [expr {$peak / 1048576.0}]]
}

if {$step eq "route"} {
  # write_def gives a soft and partial placement blockage both keywords, which
  # read_def rejects (DEFPARS-6543), so the copy read here keeps the density only.
  set file [open $eco_dir/8_edit.def]
  set def [read $file]
  close $file
  set file [open $eco_dir/8_edit_route.def w]
  puts -nonewline $file [string map {" + SOFT + PARTIAL " " + PARTIAL "} $def]
  close $file
  unset def

  read_technology
  read_def $eco_dir/8_edit_route.def
  file delete $eco_dir/8_edit_route.def
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]

  # The decoder's via colours cannot be read from Tcl, so the replay carries no
  # mask colours, which holds only while no routing layer has masks.
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getNumMasks] > 1} {
      error "layer [$layer getName] has [$layer getNumMasks] masks, and the replay carries no colours"
    }
  }

  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "touched net $name is not in 8_edit.def"
    }
    if {[$net getWire] ne "NULL"} {
      error "touched net $name still has a wire in 8_edit.def"
    }
  }

  # held nets to special wiring
  set sums [open $eco_dir/8_held_sums.txt w]
  set held 0
  set held_shapes 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $touched $name] || [$net isSpecial]} {
      continue
    }
    set shapes [wire_shapes $net]
    puts $sums [list $name {*}[shape_sum $shapes]]
    if {$shapes ne {}} {
      set swire [odb::dbSWire_create $net FIXED]
      foreach shape $shapes {
        # Any shape type but NONE, because the router extends the ends of NONE
        # shapes by half their width and these rectangles already hold the extension.
        switch [lindex $shape 0] {
          S {
            lassign $shape kind layer x1 y1 x2 y2
            if {($x2 - $x1) % 2 && ($y2 - $y1) % 2} {
              error "net $name has a $layer shape with both sides odd, which the router rejects"
            }
            odb::dbSBox_create $swire [$tech findLayer $layer] $x1 $y1 $x2 $y2 STRIPE
          }
          T {
            lassign $shape kind via x y
            odb::dbSBox_create $swire [$tech findVia $via] $x $y STRIPE
          }
          B {
            lassign $shape kind via x y
            odb::dbSBox_create $swire [$block findVia $via] $x $y STRIPE
          }
        }
      }
      odb::dbWire_destroy [$net getWire]
      incr held_shapes [llength $shapes]
    }
    $net setSpecial
    incr held
  }
  close $sums
  puts "held $held nets as special wiring, $held_shapes shapes"
  report_step "held nets made special" $step_start

  # route the touched nets
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_global_routing_layer_adjustment M2 0.5
  set_global_routing_layer_adjustment M3 0.4
  set_global_routing_layer_adjustment M4 0.25
  set_global_routing_layer_adjustment M5-M7 0.15
  global_route -congestion_report_file $eco_dir/eco_route_congestion.rpt -verbose

  detailed_route -output_drc $eco_dir/eco_route_drc.rpt -droute_end_iter 30 -verbose 1

  # violations and opens
  set violations 0
  if {[file exists $eco_dir/eco_route_drc.rpt]} {
    set file [open $eco_dir/eco_route_drc.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $file]]
    close $file
  }

  # touched wiring as encoder calls
  set out [open $eco_dir/8_wires.tcl w]
  set touched_sums [open $eco_dir/8_touched_sums.txt w]
  puts $out "set block \[ord::get_db_block\]"
  puts $out "set tech \[\[ord::get_db\] getTech\]"
  puts $out "set encoder \[odb::dbWireEncoder\]"
  set failures {}
  set total_length 0
  set total_vias 0
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      lappend failures "$name has no wire"
      continue
    }
    set shapes [wire_shapes $net]
    set open [open_pins $net $shapes]
    if {$open ne {}} {
      lappend failures "$name leaves [join $open {, }] unconnected"
    }
    lassign [wire_length $shapes] length vias
    incr total_length $length
    incr total_vias $vias
    puts $touched_sums [list $name {*}[shape_sum $shapes]]

    puts $out "\$encoder begin \[odb::dbWire_create \[\$block findNet [list $name]\]\]"
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      switch $op \
        $odb::dbWireDecoder_PATH - \
        $odb::dbWireDecoder_JUNCTION {
          if {$op == $odb::dbWireDecoder_PATH} {
            set start "\[\$tech findLayer [[$decoder getLayer] getName]\]"
          } else {
            set start [$decoder getJunctionValue]
          }
          set type [$decoder getWireType]
          if {[$decoder peek] == $odb::dbWireDecoder_RULE} {
            $decoder next
            set rule [$decoder getRule]
            set layer [[$rule getLayer] getName]
            set ndr [[$rule getNonDefaultRule] getName]
            puts $out "\$encoder newPath $start $type \[\[\$block findNonDefaultRule $ndr\] getLayerRule \[\$tech findLayer $layer\]\]"
          } else {
            puts $out "\$encoder newPath $start $type"
          }
        } \
        $odb::dbWireDecoder_SHORT {
          puts $out "\$encoder newPathShort [$decoder getJunctionValue] \[\$tech findLayer [[$decoder getLayer] getName]\] [$decoder getWireType]"
        } \
        $odb::dbWireDecoder_VWIRE {
          puts $out "\$encoder newPathVirtualWire [$decoder getJunctionValue] \[\$tech findLayer [[$decoder getLayer] getName]\] [$decoder getWireType]"
        } \
        $odb::dbWireDecoder_POINT - \
        $odb::dbWireDecoder_POINT_EXT - \
        $odb::dbWireDecoder_RECT {
          if {$op == $odb::dbWireDecoder_POINT} {
            puts $out "\$encoder addPoint [$decoder getPoint]"
          } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
            puts $out "\$encoder addPoint [$decoder getPoint_ext]"
          } else {
            set id [$decoder getJunctionId]
            puts $out "\$encoder addRect [$wire getData $id] [$wire getData [expr {$id + 1}]] [$wire getData [expr {$id + 2}]] [$wire getData [expr {$id + 3}]]"
          }
        } \
        $odb::dbWireDecoder_VIA - \
        $odb::dbWireDecoder_TECH_VIA {
          if {$op == $odb::dbWireDecoder_TECH_VIA} {
            puts $out "\$encoder addTechVia \[\$tech findVia [[$decoder getTechVia] getName]\]"
          } else {
            puts $out "\$encoder addVia \[\$block findVia [[$decoder getVia] getName]\]"
          }
        } \
        $odb::dbWireDecoder_ITERM {
          set iterm [$decoder getITerm]
          puts $out "\$encoder addITerm \[\[\$block findInst [list [[$iterm getInst] getName]]\] findITerm [[$iterm getMTerm] getName]\]"
        } \
        $odb::dbWireDecoder_BTERM {
          puts $out "\$encoder addBTerm \[\$block findBTerm [list [[$decoder getBTerm] getName]]\]"
        } \
        $odb::dbWireDecoder_RULE {
          error "net $name has a rule that follows no path"
        }
    }
    puts $out "\$encoder end"
  }
  close $out
  close $touched_sums

  puts [format "eco_route: %d nets routed, %.2f um of wire, %d vias, %d DRC violations" \
    [dict size $touched] [expr {$total_length / double([$block getDbUnitsPerMicron])}] $total_vias $violations]
  report_step route $step_start
  if {$violations > 0} {
    lappend failures "$violations DRC violations, see $eco_dir/eco_route_drc.rpt"
  }
  if {$failures ne {}} {
    error "eco route failed:\n[join $failures \n]"
  }
} elseif {$step eq "splice"} {
  read_db $eco_dir/8_edit.odb
  set block [ord::get_db_block]

  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] ne "NULL"} {
      error "touched net $name is missing or already has a wire in 8_edit.odb"
    }
  }

  # replay
  source $eco_dir/8_wires.tcl
  write_db $eco_dir/8_route.odb

  # held nets against the route session's input
  set expected {}
  foreach file_name {8_held_sums.txt 8_touched_sums.txt} {
    set file [open $eco_dir/$file_name]
    foreach line [split [read $file] \n] {
      if {$line ne ""} {
        dict set expected [lindex $line 0] [lrange $line 1 end]
      }
    }
    close $file
  }
  set changed {}
  set compared 0
  set failures {}
  set total_length 0
  set total_vias 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] && ![dict exists $expected $name]} {
      continue
    }
    set shapes [wire_shapes $net]
    if {![dict exists $expected $name]} {
      lappend changed "$name (not in the route session)"
    } elseif {[shape_sum $shapes] ne [dict get $expected $name]} {
      lappend changed $name
    }
    incr compared
    if {[dict exists $touched $name]} {
      set open [open_pins $net $shapes]
      if {$open ne {}} {
        lappend failures "$name leaves [join $open {, }] unconnected"
      }
      lassign [wire_length $shapes] length vias
      incr total_length $length
      incr total_vias $vias
    }
  }
  puts [format "eco_route: %d nets compared, %d differ from the route session" $compared [llength $changed]]
  puts [format "eco_route: %d nets rerouted, %.2f um of wire, %d vias added" \
    [dict size $touched] [expr {$total_length / double([$block getDbUnitsPerMicron])}] $total_vias]
  report_step splice $step_start
  if {$changed ne {}} {
    lappend failures "wiring differs on [llength $changed] nets: [join [lrange $changed 0 19] {, }]"
  }
  if {$failures ne {}} {
    error "eco splice failed:\n[join $failures \n]"
  }
} else {
  error "ECO_ROUTE_STEP must be route or splice, not $step"
}
