source $::env(REPO)/flow/common.tcl

set views_dir $build_dir/views
file mkdir $views_dir
set step $::env(VIEWS_STEP)
if {$step ni {layout model sdc check}} {
  error "views: VIEWS_STEP is $step, expected layout, model, sdc or check"
}

# the one outline vertex inside the die box, in um
proc notch_corner {block} {
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set points [[$block getDieAreaPolygon] getPoints]
  for {set i 0} {$i < [$points size]} {incr i} {
    set point [$points get $i]
    set x [$point getX]
    set y [$point getY]
    if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
      return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
  }
  return {}
}

# abstract, parasitics and netlists of the routed block
if {$step eq "layout"} {
  read_db $build_dir/7_final.odb
  set block [ord::get_db_block]

  # The abstract's size is the bounding rectangle of the L, because the
  # technology LEF has no overlap layer, and OpenROAD obstructs every layer over
  # the whole rectangle. The obstructions are cut back to the L afterwards, so
  # that the parent can place and route in the notch and reach the pins on its
  # edges.
  write_abstract_lef -bloat_occupied_layers $views_dir/$top.lef

  set notch [notch_corner $block]
  if {$notch eq {}} {
    error "views: the die area has no notch corner"
  }
  lassign $notch notch_x notch_y

  set channel [open $views_dir/$top.lef r]
  set lines [split [read $channel] \n]
  close $channel
  set cut {}
  set in_obstruction 0
  foreach line $lines {
    if {[regexp {^  OBS\s*$} $line]} {
      set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^  END\s*$} $line]} {
      set in_obstruction 0
    }
    if {!$in_obstruction ||
        ![regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> indent x1 y1 x2 y2]} {
      lappend cut $line
      continue
    }
    if {$y1 < $notch_y} {
      lappend cut "${indent}RECT  $x1 $y1 $x2 [expr {min($y2, $notch_y)}] ;"
    }
    if {$y2 > $notch_y && $x1 < $notch_x} {
      lappend cut "${indent}RECT  $x1 [expr {max($y1, $notch_y)}] [expr {min($x2, $notch_x)}] $y2 ;"
    }
  }
  set channel [open $views_dir/$top.lef w]
  puts -nonewline $channel [join $cut \n]
  close $channel

  # The ASAP7 rules hold a single RC model without a temperature term, so one
  # extraction serves SS, TT and FF alike.
  define_process_corner -ext_model_index 0 rcx
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $views_dir/$top.spef

  # netlists, fillers and taps only in the one with supplies
  set physical_only {}
  foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical_only [$master getName]
    }
  }
  write_verilog -include_pwr_gnd $views_dir/${top}_pg.v
  write_verilog -remove_cells $physical_only $views_dir/$top.v
  exit
}

# timing model of one mode at one corner
# With both corners loaded in one session, the fast model was given the slow
# clock to output, so each corner is written in a session of its own.
if {$step eq "model"} {
  if {![regexp {^(func|shift)_(ss|ff)$} $::env(VIEWS_MODEL) -> mode corner]} {
    error "views: VIEWS_MODEL is $::env(VIEWS_MODEL), expected func_ss, func_ff, shift_ss or shift_ff"
  }
  set code [string toupper $corner]
  define_corners $corner
  foreach vt {LVT RVT SLVT} {
    foreach name [list AO_${vt}_${code}_nldm_211120 OA_${vt}_${code}_nldm_211120 \
                    SIMPLE_${vt}_${code}_nldm_211120 INVBUF_${vt}_${code}_nldm_220122 \
                    SEQ_${vt}_${code}_nldm_220123] {
      read_liberty -corner $corner [liberty_file asap7sc7p5t_$name]
    }
  }
  read_liberty -corner $corner [liberty_file $macro_master]
  read_db $build_dir/7_final.odb

  # The model counts the driving cell of the clock port into every arc (31 ps
  # at SS), so it is written from copies of the constraints without port drive.
  # The parent times the drive of its own nets.
  set sdc_dir $build_dir/model_sdc_${mode}_$corner
  file mkdir $sdc_dir
  set removed 0
  foreach sdc [glob $repo/constraints/*.sdc] {
    set channel [open $sdc r]
    set text [read $channel]
    close $channel
    incr removed [regsub -all -line {^set_driving_cell .*$} $text {} text]
    set channel [open $sdc_dir/[file tail $sdc] w]
    puts -nonewline $channel $text
    close $channel
  }
  if {$removed == 0} {
    error "views: no set_driving_cell in constraints/"
  }

  read_spef $views_dir/$top.spef
  report_parasitic_annotation
  set ::clock_tree_built 1
  read_flow_sdc $sdc_dir/${top}_$mode.sdc
  write_sdc $sdc_dir/as_read.sdc
  set channel [open $sdc_dir/as_read.sdc r]
  set text [read $channel]
  close $channel
  if {[regexp -line {^set_driving_cell .*$} $text line]} {
    error "views: the model's constraints still hold $line"
  }
  puts [format "views: %s mode at %s, setup WNS %.1f ps, hold WNS %.1f ps" $mode $code \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

  write_timing_model -library_name ${top}_${mode}_$corner -cell_name $top $views_dir/${top}_${mode}_$corner.lib
  exit
}

# constraints of one mode as plain SDC
# The mode's file takes its port delays from a procedure of the sign-off command,
# which the parent does not have. Read on the routed block with propagated
# clocks, the delays come out as numbers against the register clock pin
# nearest the mean arrival, and write_sdc needs nothing else.
if {$step eq "sdc"} {
  set mode $::env(VIEWS_MODE)
  if {$mode ni {func shift}} {
    error "views: VIEWS_MODE is $mode, expected func or shift"
  }
  read_libraries
  read_db $build_dir/7_final.odb
  read_spef $views_dir/$top.spef
  set ::clock_tree_built 1
  read_flow_sdc $repo/constraints/${top}_$mode.sdc
  write_sdc $views_dir/${top}_$mode.sdc.new

  # write_sdc repeats the macro's derates, once for each corner's copy of its library
  set channel [open $views_dir/${top}_$mode.sdc.new r]
  set lines [split [read $channel] \n]
  close $channel
  set kept {}
  set seen {}
  foreach line $lines {
    if {[string match {set_*} $line]} {
      if {[dict exists $seen $line]} {
        continue
      }
      dict set seen $line 1
    }
    lappend kept $line
  }
  set channel [open $views_dir/${top}_$mode.sdc w]
  puts -nonewline $channel [join $kept \n]
  close $channel
  file delete $views_dir/${top}_$mode.sdc.new
  puts "views: $mode constraints, [llength $kept] lines, [expr {[llength $lines] - [llength $kept]}] repeated lines dropped"
  exit
}

# own check of the views, by default those just written
# A mismatch is reported and counted, and the session ends with an error after all checks ran.
if {[info exists ::env(VIEWS_CHECK_DIR)]} {
  set check_dir $::env(VIEWS_CHECK_DIR)
} else {
  set check_dir $views_dir
}
set failures 0
proc fail {message} {
  puts "FAIL views: $message"
  incr ::failures
}

proc microns {box dbu} {
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}
}

# LEF has no scan, reset or tie-off use
proc lef_use {type} {
  expr {$type in {SCAN RESET TIEOFF} ? "SIGNAL" : $type}
}

# ports of the database, read into a database of their own
set layout [odb::dbDatabase_create]
odb::read_db $layout $build_dir/7_final.odb
set block [[$layout getChip] getBlock]
set layout_dbu [$block getDbUnitsPerMicron]
set outline [microns [$block getDieArea] $layout_dbu]
set notch [notch_corner $block]
set ports {}
foreach bterm [$block getBTerms] {
  dict set ports [$bterm getName] [list [$bterm getIoType] [lef_use [$bterm getSigType]] \
    [microns [$bterm getBBox] $layout_dbu]]
}
odb::dbDatabase_destroy $layout

# abstract read back on the bare technology
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $check_dir/$top.lef
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
  error "views: $check_dir/$top.lef has no macro $top"
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set size [list 0.0 0.0 [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
if {$size ne $outline} {
  fail "abstract is $size, the die area is $outline"
}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {![dict exists $ports $name]} {
    fail "abstract pin $name is no port of the database"
    continue
  }
  lassign [dict get $ports $name] direction use box
  if {[$mterm getIoType] ne $direction || [$mterm getSigType] ne $use} {
    fail "abstract pin $name is [$mterm getIoType] [$mterm getSigType], the port $direction $use"
  }
  if {[microns [$mterm getBBox] $dbu] ne $box} {
    fail "abstract pin $name spans [microns [$mterm getBBox] $dbu], the port $box"
  }
}
foreach name [dict keys $ports] {
  if {[$master findMTerm $name] eq "NULL"} {
    fail "port $name is missing from the abstract"
  }
}

# the notch is left to the parent
if {$notch eq {}} {
  fail "the die area has no notch corner"
} else {
  lassign $notch notch_x notch_y
  foreach box [$master getObstructions] {
    lassign [microns $box $dbu] x1 y1 x2 y2
    if {$x2 > $notch_x && $y2 > $notch_y} {
      fail "obstruction on [[$box getTechLayer] getName] over the notch ($x1 $y1 $x2 $y2)"
    }
  }
}

puts [format "views: abstract %.3f x %.3f um, %d pins, %d ports" [lindex $size 2] [lindex $size 3] \
  [llength [$master getMTerms]] [dict size $ports]]

# GDS against the abstract: one top cell of the macro's name, and every pin
# labelled on a pin shape inside the abstract's pin
set channel [open $platform_dir/KLayout/asap7.lyt r]
set technology [read $channel]
close $channel
set label_layers {}
foreach {- name label} [regexp -all -inline {'(M\d+)\.LABEL : (\d+/\d+)'} $technology] {
  if {[regexp "'$name\\.PIN : (\\d+/\\d+)'" $technology -> pin]} {
    lappend label_layers $name:$label:$pin
  }
}
if {$label_layers eq {}} {
  fail "$platform_dir/KLayout/asap7.lyt maps no pin label layer"
}
if {[catch {exec klayout -b -r $repo/flow/views_gds.py -rd gds=$check_dir/$top.gds \
              -rd layers=[join $label_layers] 2>@1} gds_dump]} {
  fail "KLayout could not list the labels of $check_dir/$top.gds: [lindex [split [string trim $gds_dump] \n] end]"
  set gds_dump {}
}
set top_cells {}
set labels {}
foreach line [split [string trim $gds_dump] \n] {
  if {[regexp {^top (\S+)$} $line -> name]} {
    lappend top_cells $name
  } elseif {[regexp {^label (\S+) (\S+) (\S+) (\S+) (pin|bare)$} $line -> name layer x y on]} {
    dict lappend labels $name [list $layer $x $y $on]
  } elseif {$line ne ""} {
    fail "KLayout line not understood: $line"
  }
}
if {[llength $top_cells] != 1} {
  fail "the GDS has [llength $top_cells] top cells ($top_cells), expected one"
}
foreach name $top_cells {
  if {$name ne [$master getName]} {
    fail "GDS top cell is $name, the abstract's macro is [$master getName]"
  }
}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {![dict exists $labels $name]} {
    fail "abstract pin $name has no label in the GDS"
    continue
  }
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] {*}[microns $box $dbu]]
    }
  }
  foreach label [dict get $labels $name] {
    lassign $label layer x y on
    if {$on ne "pin"} {
      fail "GDS label $name on $layer at ($x $y) is on no pin shape"
    }
    set inside 0
    foreach shape $shapes {
      lassign $shape shape_layer x1 y1 x2 y2
      if {$shape_layer eq $layer && $x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
        set inside 1
      }
    }
    if {!$inside} {
      fail "GDS label $name on $layer at ($x $y) is outside the abstract's pin"
    }
  }
}
foreach name [dict keys $labels] {
  if {[$master findMTerm $name] eq "NULL"} {
    fail "GDS label $name is no pin of the abstract"
  }
}
puts "views: GDS top cell [join $top_cells], [dict size $labels] pin labels"

# Hand-off SDC: plain commands only, then each mode read in a fresh OpenSTA
# session on the netlist without supplies and the SPEF, at SS.
set sdc_commands {current_design create_clock create_generated_clock group_path set_case_analysis
  set_clock_gating_check set_clock_groups set_clock_latency set_clock_transition set_clock_uncertainty
  set_disable_timing set_drive set_driving_cell set_false_path set_input_delay set_input_transition set_load
  set_logic_one set_logic_zero set_max_capacitance set_max_delay set_max_fanout set_max_transition
  set_min_delay set_multicycle_path set_operating_conditions set_output_delay set_propagated_clock
  set_timing_derate set_units set_wire_load_model}
set sdc_queries {all_clocks all_inputs all_outputs all_registers get_cells get_clocks get_lib_cells
  get_lib_pins get_nets get_pins get_ports}
foreach mode {func shift} {
  set sdc $check_dir/${top}_$mode.sdc
  if {![file exists $sdc]} {
    fail "no $mode constraints $sdc"
    continue
  }
  set channel [open $sdc r]
  set number 0
  set bad 0
  foreach line [split [read $channel] \n] {
    incr number
    if {[regexp {^\s*(#.*)?$} $line]} {
      continue
    }
    regsub -all {\{[^{}]*\}} $line {} unbraced
    set words [list [lindex [regexp -inline {^\S+} $unbraced] 0]]
    foreach {- query} [regexp -all -inline {\[\s*(\S+)} $unbraced] {
      lappend words $query
    }
    set unknown {}
    foreach word $words {
      if {$word ni $sdc_commands && $word ni $sdc_queries} {
        lappend unknown $word
      }
    }
    if {[regexp {at_mean_arrival|mean_clock_arrival|clock_arrival|/opt/signoff} $line]} {
      set reason "calls a sign-off procedure"
    } elseif {[string first "\$" $line] >= 0} {
      set reason "uses a Tcl variable"
    } elseif {$unknown ne {}} {
      set reason "calls [join $unknown {, }], no SDC command"
    } else {
      continue
    }
    if {[incr bad] <= 5} {
      fail "$mode SDC line $number $reason: [string range $line 0 99]"
    }
  }
  close $channel
  if {$bad > 5} {
    fail "$mode SDC has [expr {$bad - 5}] more line(s) of that kind"
  }
}

set sta_libraries {}
foreach vt {LVT RVT SLVT} {
  foreach name [list AO_${vt}_SS_nldm_211120 OA_${vt}_SS_nldm_211120 SIMPLE_${vt}_SS_nldm_211120 \
                  INVBUF_${vt}_SS_nldm_220122 SEQ_${vt}_SS_nldm_220123] {
    lappend sta_libraries [liberty_file asap7sc7p5t_$name]
  }
}
lappend sta_libraries [liberty_file $macro_master]
# The session lists each driver without parasitics with its load count, so
# that an unloaded driver (an unread input, a clock tree dummy load) passes.
set sta_script {
read_verilog @netlist@
link_design @top@
puts {views-sta: spef}
read_spef @spef@
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
foreach line [split $annotation \n] {
  if {[regexp {^\s+(\S+)$} $line -> name]} {
    if {[string first / $name] < 0} {
      set net [get_nets -quiet $name]
    } else {
      set net [get_nets -quiet -of_objects [get_pins $name]]
    }
    set loads 0
    if {$net ne {} && $net ne "NULL"} {
      set loads [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet [get_full_name $net]]] - 1}]
    }
    puts "unannotated $name loads $loads"
  } elseif {$line ne {}} {
    puts $line
  }
}
puts {views-sta: sdc}
if {[catch {read_sdc @sdc@} message]} {
  puts "views-sta: error $message"
}
puts {views-sta: check_setup}
check_setup -verbose
puts {views-sta: slack}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
puts {views-sta: end}
}
set sessions {}
foreach mode {func shift} {
  set script [file rootname $check_dir]_sta_$mode.tcl
  set channel [open $script w]
  foreach library $sta_libraries {
    puts $channel "read_liberty $library"
  }
  puts -nonewline $channel [string map [list @netlist@ $check_dir/$top.v @top@ $top @spef@ $check_dir/$top.spef \
                                           @sdc@ $check_dir/${top}_$mode.sdc] $sta_script]
  close $channel
  dict set sessions $mode [open |[list sta -no_init -no_splash -exit $script 2>@1] r]
}

# Every line of OpenSTA's output is sorted into its section, and any line that
# is not expected there fails. The kit's SIMPLE libraries carry a timing group
# on an output port, which OpenSTA ignores with a warning.
dict for {mode channel} $sessions {
  set output [read $channel]
  if {[catch {close $channel} message]} {
    fail "$mode SDC: OpenSTA ended with an error: [lindex [split [string trim $message] \n] end]"
  }
  set channel [open [file rootname $check_dir]_sta_$mode.log w]
  puts -nonewline $channel $output
  close $channel

  set section read
  set sections {read {}}
  foreach line [split $output \n] {
    if {[regexp {^views-sta: (spef|sdc|check_setup|slack|end)$} $line -> next]} {
      set section $next
      dict set sections $section {}
    } elseif {$line ne ""} {
      dict lappend sections $section $line
    }
  }
  foreach section {spef sdc check_setup slack end} {
    if {![dict exists $sections $section]} {
      fail "$mode SDC: OpenSTA output has no $section section"
    }
  }

  set unexpected {}
  set listed 0
  foreach line [dict get $sections read] {
    if {![regexp {^Warning 1212: \S+asap7sc7p5t_SIMPLE_\S+ line \d+, timing group from output port\.$} $line]} {
      lappend unexpected $line
    }
  }

  if {[dict exists $sections spef]} {
    set counts {}
    set loaded {}
    foreach line [dict get $sections spef] {
      if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
        dict set counts $kind $count
      } elseif {[regexp {^unannotated (\S+) loads (\d+)$} $line -> name loads]} {
        incr listed
        if {$loads > 0} {
          lappend loaded $name
        }
      } else {
        lappend unexpected $line
      }
    }
    if {[dict size $counts] != 2} {
      fail "$mode SDC: OpenSTA printed no parasitic annotation count"
    } elseif {[dict get $counts unannotated] != $listed} {
      fail "$mode SDC: OpenSTA found [dict get $counts unannotated] drivers without parasitics and listed $listed"
    } elseif {[dict get $counts {partially unannotated}] > 0} {
      fail "$mode SDC: [dict get $counts {partially unannotated}] drivers have part of their parasitics"
    }
    if {$loaded ne {}} {
      fail "$mode SDC: [llength $loaded] loaded drivers have no parasitics ([join [lrange $loaded 0 4] {, }])"
    }
  }

  if {[dict exists $sections sdc]} {
    foreach line [dict get $sections sdc] {
      if {[regexp {^Warning \d+: .*, (port|pin|cell|net|clock|instance|lib cell|library|lib pin)s? '.*' not found\.$} $line]} {
        fail "$mode SDC: a constraint matches nothing ($line)"
      } elseif {[regexp {^views-sta: error (.*)$} $line -> message]} {
        fail "$mode SDC: read_sdc stopped ($message)"
      } else {
        lappend unexpected $line
      }
    }
  }

  # check_setup prints a heading per kind of problem and one indented line per object
  if {[dict exists $sections check_setup]} {
    set heading {}
    set objects {}
    set lines [dict get $sections check_setup]
    lappend lines "Warning: end"
    foreach line $lines {
      if {[regexp {^Warning: (.*)$} $line -> next]} {
        if {$heading ne {}} {
          set more [expr {[llength $objects] > 5 ? " and [expr {[llength $objects] - 5}] more" : ""}]
          fail "$mode SDC: $heading [join [lrange $objects 0 4] {, }]$more"
        }
        set heading $next
        set objects {}
      } elseif {$heading ne {} && [regexp {^  (\S.*)$} $line -> object]} {
        lappend objects $object
      } else {
        lappend unexpected $line
      }
    }
  }

  if {[dict exists $sections slack]} {
    set slack {}
    foreach line [dict get $sections slack] {
      if {[regexp {^worst slack (max|min) (-?[0-9.]+)$} $line -> side value]} {
        dict set slack $side $value
      } else {
        lappend unexpected $line
      }
    }
    if {[dict size $slack] == 2} {
      puts [format "views: %s SDC in OpenSTA at SS, setup WNS %.1f ps, hold WNS %.1f ps, %d drivers without loads or parasitics" \
        $mode [dict get $slack max] [dict get $slack min] $listed]
    } else {
      fail "$mode SDC: OpenSTA printed no worst slack"
    }
  }

  if {[dict exists $sections end]} {
    foreach line [dict get $sections end] {
      lappend unexpected $line
    }
  }
  foreach line [lrange $unexpected 0 4] {
    fail "$mode SDC: OpenSTA line not understood: $line"
  }
  if {[llength $unexpected] > 5} {
    fail "$mode SDC: [expr {[llength $unexpected] - 5}] more OpenSTA line(s) not understood"
  }
}

# pin, related pin and type of every arc of a model, from its text
proc model_arcs {file} {
  set channel [open $file r]
  set arcs {}
  set pin {}
  set related {}
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin]} {
      set related {}
    } elseif {[regexp {^\s*related_pin\s*:\s*"?([^";]+)"?\s*;} $line -> related]} {
    } elseif {[regexp {^\s*timing_type\s*:\s*"?(\w+)"?\s*;} $line -> type]} {
      lappend arcs [list $pin $related $type]
    }
  }
  close $channel
  return [lsort $arcs]
}

# models read back, each mode and corner as a corner of its own
# The shell below links the first model and takes only the other models'
# tables, so the arcs of each mode are compared from the files.
set models {func_ss func_ff shift_ss shift_ff}
define_corners {*}$models
foreach model $models {
  read_liberty -corner $model $check_dir/${top}_$model.lib
}

# a shell with the block's signal ports around one instance of the model
set buses {}
dict for {name port} $ports {
  lassign $port direction use
  if {$use in {POWER GROUND}} {
    continue
  }
  if {[regexp {^(.+)\[(\d+)\]$} $name -> base index]} {
    if {[dict exists $buses $base]} {
      lassign [dict get $buses $base] direction low high
      set low [expr {min($low, $index)}]
      set high [expr {max($high, $index)}]
    } else {
      set low $index
      set high $index
    }
    dict set buses $base [list $direction $low $high]
  } else {
    dict set buses $name [list $direction {} {}]
  }
}
foreach model $models {
  set library ${top}_$model
  if {[sta::find_liberty $library] eq "NULL"} {
    fail "$check_dir/$library.lib holds no library $library"
    continue
  }
  set pins {}
  foreach pin [get_lib_pins $library/$top/*] {
    set name [get_property $pin name]
    if {![dict exists $buses $name] || [lindex [dict get $buses $name] 1] eq ""} {
      dict set pins $name 1
    }
  }
  foreach name [dict keys $ports] {
    if {![dict exists $pins $name]} {
      fail "port $name is missing from the $model model"
    }
  }
  foreach name [dict keys $pins] {
    if {![dict exists $ports $name]} {
      fail "$model model pin $name is no port of the database"
    }
  }
}

set shell [file rootname $check_dir]_shell.v
set channel [open $shell w]
puts $channel "module ${top}_shell ([join [dict keys $buses] {, }]);"
dict for {name bus} $buses {
  lassign $bus direction low high
  if {$low eq ""} {
    puts $channel "  [string tolower $direction] $name;"
  } else {
    puts $channel "  [string tolower $direction] \[$high:$low\] $name;"
  }
}
puts $channel "  $top block ([join [lmap name [dict keys $buses] {format {.%s(%s)} $name $name}] {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $shell
link_design ${top}_shell

# With an ideal clock, OpenSTA takes the model's clock tree off every capture.
# A propagated clock adds it to launch and capture alike, so the figures below
# are the block's own clock to output and setup.
set period 1111
create_clock -name clk -period $period [get_ports clk]
set_propagated_clock [all_clocks]
set inputs [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay 0 -clock clk $inputs
set_output_delay 0 -clock clk [all_outputs]

# clock to output at every output, setup of the worst input, both longer at SS
set count [dict size $ports]
foreach model $models {
  set outputs {}
  foreach end [find_timing_paths -path_delay max -scenes $model -to [all_outputs] -group_path_count $count \
                 -endpoint_path_count 1] {
    dict set outputs [get_full_name [get_property $end endpoint]] [expr {$period - [get_property $end slack]}]
  }
  set clock_to_output($model) $outputs
  set setup($model) {}
  foreach end [find_timing_paths -path_delay max -scenes $model -from $inputs -group_path_count $count \
                 -endpoint_path_count 1] {
    lappend setup($model) [expr {$period - [get_property $end slack]}]
  }
  if {[dict size $outputs] == 0 || [llength $setup($model)] == 0} {
    fail "$model model times no output or no input"
    continue
  }
  puts [format "views: %s model, clock to output up to %.1f ps at %d outputs, setup up to %.1f ps at %d inputs" \
    $model [tcl::mathfunc::max {*}[dict values $outputs]] [dict size $outputs] \
    [tcl::mathfunc::max {*}$setup($model)] [llength $setup($model)]]
}
foreach mode {func shift} {
  set slow [model_arcs $check_dir/${top}_${mode}_ss.lib]
  set fast [model_arcs $check_dir/${top}_${mode}_ff.lib]
  if {$slow ne $fast} {
    fail "the $mode models carry [llength $slow] arcs at SS and [llength $fast] at FF, or different ones"
  }
  set arcs($mode) $slow
}
set added {}
foreach arc $arcs(shift) {
  if {$arc ni $arcs(func)} {
    lappend added [lindex $arc 0]
  }
}
set dropped {}
foreach arc $arcs(func) {
  if {$arc ni $arcs(shift)} {
    lappend dropped [lindex $arc 0]
  }
}
puts "views: func models hold [llength $arcs(func)] arcs, shift models [llength $arcs(shift)];\
  only in shift: [llength $added] ([lsort -unique $added]), only in func: [llength $dropped] ([lsort -unique $dropped])"

foreach mode {func shift} {
  set slow $clock_to_output(${mode}_ss)
  set fast $clock_to_output(${mode}_ff)
  if {[dict size $slow] != [dict size $fast]} {
    fail "the $mode model times [dict size $slow] outputs at SS, [dict size $fast] at FF"
  }
  set reversed 0
  dict for {name delay} $slow {
    if {[dict exists $fast $name] && $delay <= [dict get $fast $name]} {
      incr reversed
    }
  }
  if {$reversed > 0} {
    fail "$mode model: $reversed output(s) have no longer clock to output at SS than at FF"
  }
  set slow $setup(${mode}_ss)
  set fast $setup(${mode}_ff)
  if {$slow ne {} && $fast ne {} && [tcl::mathfunc::max {*}$slow] <= [tcl::mathfunc::max {*}$fast]} {
    fail "$mode model: the worst setup is no longer at SS than at FF"
  }
}

if {$failures > 0} {
  error "views: $failures check(s) failed"
}
puts "views: abstract, GDS, constraints and models pass"
