read_db $::env(BUILD_DIR)/4_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc find_port {name} {
  foreach bterm [$::block getBTerms] {
    if {[string map {\\ {}} [$bterm getName]] eq $name} {
      return $bterm
    }
  }
  error "no port $name"
}

# a register moved into the notch
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    $inst setLocation [expr {[$die xMax] - 10 * $dbu}] [expr {[$die yMax] - 10 * $dbu}]
    break
  }
}

# a west macro turned back to R0, its pins facing the die edge
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x28" && [$inst getOrient] eq "MY"} {
    set box [$inst getBBox]
    set corner [list [$box xMin] [$box yMin]]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation {*}$corner
    $inst setPlacementStatus FIRM
    break
  }
}

# a decode pin moved to the south edge
place_pin -pin_name [[find_port {dec_uop[0]}] getName] -layer M3 -location {20.007 0.1} -pin_size {0.018 0.2}

# chain 3 cut after its first register
set net [[find_port {scan_in[3]}] getNet]
foreach iterm [$net getITerms] {
  if {[$iterm isInputSignal]} {
    set next [[[$iterm getInst] findITerm Y] getNet]
    foreach load [$next getITerms] {
      if {[[$load getMTerm] getName] eq "SI"} {
        set qn [[[$load getInst] findITerm QN] getNet]
        foreach si [$qn getITerms] {
          if {[[$si getMTerm] getName] eq "SI"} {
            $si disconnect
          }
        }
      }
    }
  }
}

# outline sized for 55% instead of 46%
set area [odb::dbDoubleProperty_find $block synth_cell_area_um2]
$area setValue [expr {[$area getValue] * 55.0 / 46.0}]

# density screens removed
foreach blockage [$block getBlockages] {
  if {![$blockage isSystemReserved] && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}

# die two rows taller than the frozen outline, notch corner unchanged
initialize_floorplan -site asap7sc7p5t \
  -die_area {0 0 232.2 0 232.2 59.67 117.18 59.67 117.18 117.72 0 117.72} \
  -core_area {1.08 1.08 231.12 1.08 231.12 58.59 116.1 58.59 116.1 116.64 1.08 116.64}
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

write_db $::env(BUILD_DIR)/floorplan_bad.odb
