source $::env(REPO)/flow/common.tcl

# release 1.1 on the routed database of release 1.0
set eco_dir $::env(ECO_DIR)
set step $::env(ECO_STEP)
set start_time [clock seconds]

proc report_usage {label} {
  set peak 0
  set channel [open /proc/self/status]
  foreach line [split [read $channel] \n] {
    regexp {^VmHWM:\s+(\d+) kB} $line -> peak
  }
  close $channel
  puts [format "eco %s: %d s, peak memory %.2f GB" $label [expr {[clock seconds] - $::start_time}] [expr {$peak / 1048576.0}]]
}

proc find_register {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || ![[$inst getMaster] isSequential]} {
    error "eco: no register $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin is not connected"
  }
  return $net
}

if {$step eq "edit"} {
  read_db $build_dir/7_final.odb
  set block [ord::get_db_block]
  set db [ord::get_db]

  # registers of the change and of the command decode
  set err_cmd [find_register err_cmd_reg]
  set err_parity [find_register err_parity_reg]
  set valid [find_register u_abort_sequencer.command_valid_reg]
  foreach bit {0 1 2 3} {
    set opcode($bit) [find_register "u_abort_sequencer.command_opcode\\\[$bit\\\]_reg"]
  }
  foreach bit {0 1} {
    set mask($bit) [find_register "command_slot\\\[$bit\\\]_reg"]
  }
  set reset_register [find_register rst_n_registered_reg]

  # The scan flops have QN only, so the decode works on inverted register
  # outputs. The reset net is rst_n_registered's QN, high in reset.
  set valid_n [pin_net $valid QN]
  foreach bit {0 1 2 3} {
    set opcode_n($bit) [pin_net $opcode($bit) QN]
  }
  foreach bit {0 1} {
    set mask_n($bit) [pin_net $mask($bit) QN]
  }
  set err_cmd_n [pin_net $err_cmd QN]
  set err_parity_n [pin_net $err_parity QN]
  set reset [pin_net $reset_register QN]
  if {[$reset getName] ne "reset"} {
    error "eco: rst_n_registered_reg/QN drives [$reset getName], expected reset"
  }

  # each hold term takes the nearest buffered copy of reset, so that the root
  # net, which spans the block, keeps its wires
  set copies [list $reset]
  for {set index 0} {$index < [llength $copies]} {incr index} {
    foreach sink [[lindex $copies $index] getITerms] {
      set inst [$sink getInst]
      if {[$sink isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend copies [pin_net $inst Y]
      }
    }
  }
  foreach {flag register} [list cmd $err_cmd parity $err_parity] {
    lassign [$register getLocation] x y
    set best ""
    foreach net $copies {
      foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] pin_x pin_y
        set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
        if {$best eq "" || $distance < $best} {
          set best $distance
          set reset_copy($flag) $net
        }
      }
    }
    puts [format "eco: %s hold term takes %s, %.1f um from its register" $flag [$reset_copy($flag) getName] \
      [expr {$best / 1000.0}]]
  }

  set cmd_set [pin_net $err_cmd D]
  set parity_set [pin_net $err_parity D]
  set touched {}
  foreach net [list $valid_n $opcode_n(0) $opcode_n(1) $opcode_n(2) $opcode_n(3) $mask_n(0) $mask_n(1) \
                 $err_cmd_n $err_parity_n $reset_copy(cmd) $reset_copy(parity) $cmd_set $parity_set] {
    if {$net ni $touched} {
      lappend touched $net
    }
  }

  # New logic, one cell per line: name, master, register to place it beside,
  # pins. The parity clear sits by the command registers, because command_slot[0]
  # starts the slot decode's critical paths and a 37 um branch on its output
  # cost them 10 ps of setup.
  set cells {
    eco_clear_low    AND3x1_ASAP7_75t_L  valid      {A opcode_n0 B opcode_n1 C opcode_n2 Y clear_low}
    eco_clear_high   NOR2x1_ASAP7_75t_L  valid      {A valid_n B opcode_n3 Y clear_high}
    eco_clear        NAND2x1_ASAP7_75t_L valid      {A clear_low B clear_high Y clear_n}
    eco_cmd_clear    NOR2x1_ASAP7_75t_L  err_cmd    {A clear_n B mask_n1 Y cmd_clear}
    eco_cmd_hold     NOR3x1_ASAP7_75t_L  err_cmd    {A cmd_reset B err_cmd_n C cmd_clear Y cmd_hold}
    eco_cmd_next     AO21x1_ASAP7_75t_L  err_cmd    {A1 cmd_set A2 clear_n B cmd_hold Y cmd_next}
    eco_parity_clear NOR2x1_ASAP7_75t_L  valid      {A clear_n B mask_n0 Y parity_clear}
    eco_parity_hold  NOR3x1_ASAP7_75t_L  err_parity {A parity_reset B err_parity_n C parity_clear Y parity_hold}
    eco_parity_next  OR2x2_ASAP7_75t_L   err_parity {A parity_set B parity_hold Y parity_next}
  }
  set nets [dict create valid_n $valid_n opcode_n0 $opcode_n(0) opcode_n1 $opcode_n(1) opcode_n2 $opcode_n(2) \
              opcode_n3 $opcode_n(3) mask_n0 $mask_n(0) mask_n1 $mask_n(1) err_cmd_n $err_cmd_n \
              err_parity_n $err_parity_n cmd_reset $reset_copy(cmd) parity_reset $reset_copy(parity) \
              cmd_set $cmd_set parity_set $parity_set]
  set beside [dict create valid $valid err_cmd $err_cmd err_parity $err_parity]

  # every placed cell locked, so that only the new cells are legalized
  remove_fillers
  set statuses {}
  foreach inst [$block getInsts] {
    lappend statuses $inst [$inst getPlacementStatus] [$inst getLocation] [$inst getOrient]
    $inst setPlacementStatus LOCKED
  }
  set added {}
  foreach {name master_name anchor pins} $cells {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "eco: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    lappend added $inst
    set location [[dict get $beside $anchor] getLocation]
    $inst setLocation [lindex $location 0] [lindex $location 1]
    $inst setPlacementStatus PLACED
    foreach {pin net_name} $pins {
      if {![dict exists $nets $net_name]} {
        set net [odb::dbNet_create $block eco_net_$net_name]
        dict set nets $net_name $net
        lappend touched $net
      }
      [$inst findITerm $pin] connect [dict get $nets $net_name]
    }
  }

  # flag registers take the new next state
  foreach {register next} [list $err_cmd cmd_next $err_parity parity_next] {
    set data [$register findITerm D]
    $data disconnect
    $data connect [dict get $nets $next]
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
    puts [format "eco cell %s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
      [expr {[lindex $location 0] / 1000.0}] [expr {[lindex $location 1] / 1000.0}]]
  }
  puts "eco: [llength $added] cells added, 0 removed apart from fill, $moved moved, [llength $touched] nets to route"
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

read_libraries
read_db $eco_dir/8_route.odb
set block [ord::get_db_block]
foreach corner {slow fast} {
  read_spef -corner $corner $eco_dir/8_route.spef
}
set ::clock_tree_built 1
read_flow_sdc $repo/constraints/${top}_func.sdc

proc report_slack {label} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "%s, %s corner: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $label $corner \
      [expr {1e12 * [sta::worst_slack_scene $scene max]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
      [expr {1e12 * [sta::worst_slack_scene $scene min]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
  }
}

# every path at SS and FF, then the paths through the new cells
report_slack "release 1.1 routed"
set eco_cells [get_cells eco_*]
report_checks -through [get_pins -of_objects $eco_cells -filter "direction == output"] -path_delay max -scenes slow \
  -group_path_count 4 -digits 1
report_checks -through [get_pins -of_objects $eco_cells -filter "direction == output"] -path_delay min -scenes fast \
  -group_path_count 4 -digits 1

# Setup misses at SS take the SLVT round of release 1.0: cells on failing
# paths take their SLVT twin, whose footprint is the same, so no wire moves.
# Hold has no such repair here, and a miss stops the stage.
for {set round 1} {$round <= 3} {incr round} {
  set swaps {}
  foreach end [find_timing_paths -path_delay max -scenes slow -slack_max 0 -group_path_count 500 -endpoint_path_count 1] {
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      if {[regexp {^(.+)_ASAP7_75t_(R|L)$} [get_property $cell ref_name] -> base] && ![string match *DFF* $base] \
            && ![string match SDF* $base]} {
        dict set swaps [get_full_name $cell] ${base}_ASAP7_75t_SL
      }
    }
  }
  if {[dict size $swaps] == 0} {
    break
  }
  dict for {name master} $swaps {
    replace_cell [get_cells $name] $master
  }
  report_slack [format "SLVT round %d, %d cells" $round [dict size $swaps]]
}
report_check_types -max_slew -max_capacitance -violators
report_slack "release 1.1 final"
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  if {[sta::worst_slack_scene $scene min] < 0} {
    error "eco: hold missed at the $corner corner"
  }
}

# fill as in release 1.0
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L \
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect

write_db $eco_dir/7_final.odb
write_def $eco_dir/7_final.def
write_verilog $eco_dir/7_final.v

# layout picture with the new cells highlighted
set ::env(QT_QPA_PLATFORM) offscreen
select -type Inst -name eco_* -highlight 0
save_image -width 2400 -display_option {Nets/Power false} -display_option {Nets/Ground false} $eco_dir/7_final.png
report_usage finish
