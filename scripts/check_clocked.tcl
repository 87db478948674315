# Every register must have a clock in every mode. Reads a database and one
# mode's SDC, and fails on any register clock pin that no clock reaches.
source $::env(REPO)/flow/common.tcl

set odb $::env(CLOCKED_ODB)
set sdc $::env(CLOCKED_SDC)
read_libraries
read_db $odb
set_wire_estimates
estimate_parasitics -placement
read_sdc $sdc

# A pin counts as clocked when a clock arrives on the edge that launches the
# register. The clock network alone is not enough: through a gate whose test
# enable is held at 1, only the falling edge arrives.
proc launching_edge {vertex} {
  set found ""
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "Reg Clk to Q"} {
      set found [[lindex [$edge timing_arcs] 0] from_edge_name]
      break
    }
  }
  $edges finish
  return $found
}

proc clock_arrives {pin} {
  set vertex [lindex [$pin vertices] 0]
  set edge [launching_edge $vertex]
  if {$edge eq ""} {
    return 0
  }
  set paths [$vertex path_iterator $edge max]
  set found 0
  while {[$paths has_next]} {
    if {[regexp {\(clock (prop|ideal)\)} [[$paths next] tag]]} {
      set found 1
      break
    }
  }
  $paths finish
  return $found
}

sta::worst_slack_cmd max
set registers 0
set unclocked {}
foreach pin [sta::all_registers -clock_pins] {
  incr registers
  if {![clock_arrives $pin]} {
    lappend unclocked [sta::get_full_name $pin]
  }
}
if {$registers == 0} {
  puts "FAIL: no register clock pin found in $odb"
  exit 1
}
puts "clocked: [expr {$registers - [llength $unclocked]}] of $registers register clock pins under [file tail $sdc]"
if {$unclocked ne {}} {
  puts "FAIL: [llength $unclocked] register clock pin(s) without a clock, first [lrange $unclocked 0 4]"
  exit 1
}
