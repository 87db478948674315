source $::env(REPO)/flow/common.tcl

set database $::env(CLOCK_ODB)
set parasitics $::env(CLOCK_SPEF)
foreach file [list $database $parasitics] {
  if {![file exists $file]} {
    error "clock report: no file $file"
  }
}

read_libraries
read_db $database
set block [ord::get_db_block]
read_spef -corner slow $parasitics
read_spef -corner fast $parasitics
set ::clock_tree_built 1
read_flow_sdc $repo/constraints/${top}_func.sdc

proc registers_below {net} {
  set found {}
  foreach sink [$net getITerms] {
    set inst [$sink getInst]
    set master [[$inst getMaster] getName]
    if {![$sink isInputSignal]} {
      continue
    }
    if {[string match SDFH* $master]} {
      lappend found [$inst getName]
    } elseif {[string match BUF* $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
      lappend found {*}[registers_below [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

# registers by branch: one per clock gate, the rest on the free tree
set branches [dict create]
set gated {}
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  foreach name [registers_below [[$gate findITerm GCLK] getNet]] {
    dict lappend branches [string map {\\ {}} [$gate getName]] $name
    dict set gated $name 1
  }
}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $gated [$inst getName]]} {
    dict lappend branches "free tree" [$inst getName]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict lappend branches "macros" [$inst getName]
  }
}
if {![dict exists $branches "free tree"] || [dict size $branches] < 3} {
  error "clock report: found [dict size $branches] branches, expected the free tree, gated branches and the macros"
}

# Clock arrival at every register and macro clock pin. With both corners
# loaded, the late arrival is that of SS and the early arrival that of FF.
foreach {corner property} {SS arrival_max_rise FF arrival_min_rise} {
  dict for {branch names} $branches {
    set arrivals {}
    foreach name $names {
      set pin [get_pins $name/[expr {$branch eq "macros" ? "clk" : "CLK"}]]
      set arrival [get_property $pin $property]
      if {![string is double -strict $arrival]} {
        error "clock report: no clock arrival at $name"
      }
      lappend arrivals $arrival
    }
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    puts [format "clock %s %-44s %5d pins, insertion %6.1f to %6.1f ps, spread %5.1f ps" $corner $branch \
      [llength $arrivals] $low $high [expr {$high - $low}]]
  }
}

foreach corner {slow fast} {
  report_clock_latency -scenes $corner -digits 1
}
