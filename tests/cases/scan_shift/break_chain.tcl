#!/usr/bin/env tclsh
# One register of chain 3 is bypassed in a copy of the netlist, so the chain
# becomes one register shorter and its inversion changes.
if {$argc != 3} {
  puts stderr "usage: break_chain.tcl netlist chain_list output_netlist"
  exit 2
}
lassign $argv netlist chains output
source [file join [file dirname [info script]] netlist_edit.tcl]
set chain 3
set position 10

set order [chain_order $chains $chain]
if {[llength $order] <= $position} {
  puts stderr "break_chain: chain $chain has only [llength $order] registers"
  exit 2
}

read_netlist $netlist

set source [lindex $order [expr {$position - 2}]]
set bypassed [lindex $order [expr {$position - 1}]]
set target [lindex $order $position]

set span [instance_span $source]
if {![regexp {\.QN\(([^()]+)\)} [string range $text {*}$span] -> source_net]} {
  puts stderr "break_chain: $source has no QN net"
  exit 2
}

set span [instance_span $target]
set connections [string range $text {*}$span]
if {[regsub {\.SI\([^()]+\)} $connections ".SI($source_net)" connections] != 1} {
  puts stderr "break_chain: $target has no SI connection"
  exit 2
}
set text [string replace $text {*}$span $connections]

write_netlist $output
puts "break_chain: chain $chain bypasses $bypassed, $target now reads [string trim $source_net]"
