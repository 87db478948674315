#!/usr/bin/env tclsh
# The free count holds its own value, so without its reset it stays unknown
# until the first group asks for tags, and the stall logic then drives X to
# the ports.
set repo [file dirname [file dirname [file dirname [file dirname [file normalize [info script]]]]]]
set folder [lindex $argv 0]
if {$folder eq ""} {
  puts stderr "usage: drop_reset.tcl folder"
  exit 2
}

set channel [open [file join $repo rtl free_list.sv] r]
set text [read $channel]
close $channel

set count [regsub -all {\n\s*free_count <= 8'd224;} $text {} text]
if {$count != 1} {
  puts stderr "drop_reset: expected one reset of free_count in rtl/free_list.sv, found $count"
  exit 2
}

file mkdir $folder
set channel [open [file join $folder free_list.sv] w]
puts -nonewline $channel $text
close $channel
puts "drop_reset: wrote [file join $folder free_list.sv] without the reset of free_count"
