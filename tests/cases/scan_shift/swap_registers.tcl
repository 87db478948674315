#!/usr/bin/env tclsh
# Two registers of chain 5 trade places in a copy of the netlist. Only scan-in
# pins are rewired, so membership, length and inversion of the chain stay as
# listed and only its order is wrong.
if {$argc != 3} {
  puts stderr "usage: swap_registers.tcl netlist chain_list output_netlist"
  exit 2
}
lassign $argv netlist chains output
source [file join [file dirname [info script]] netlist_edit.tcl]
set chain 5
set first 120
set second 480

set order [chain_order $chains $chain]
if {[llength $order] <= $second + 1} {
  puts stderr "swap_registers: chain $chain has only [llength $order] registers"
  exit 2
}

read_netlist $netlist

proc scan_input {name} {
  if {![regexp {\.SI\(([^()]+)\)} [string range $::text {*}[instance_span $name]] -> net]} {
    puts stderr "swap_registers: $name has no SI connection"
    exit 2
  }
  return $net
}

proc connect_scan_input {name net} {
  set span [instance_span $name]
  set connections [string range $::text {*}$span]
  regsub {\.SI\([^()]+\)} $connections ".SI($net)" connections
  set ::text [string replace $::text {*}$span $connections]
}

# The registers after the pair trade inputs as well, so each of the pair
# passes its data on to the register that followed the other one.
set pair [list [lindex $order $first] [lindex $order $second]]
set followers [list [lindex $order [expr {$first + 1}]] [lindex $order [expr {$second + 1}]]]
foreach group [list $pair $followers] {
  lassign $group one other
  set one_net [scan_input $one]
  set other_net [scan_input $other]
  connect_scan_input $one $other_net
  connect_scan_input $other $one_net
}

write_netlist $output
puts "swap_registers: chain $chain positions $first and $second swapped, [lindex $pair 0] and [lindex $pair 1]"
