#!/usr/bin/env tclsh
# The free count in the final netlist loses its reset. The gate pins that take
# the reset next to each free_count flop are tied to the inactive level, so the
# flops load their next-state logic in reset as well and stay unknown, as in the
# RTL case for the same register.
lassign $argv source target
if {$target eq "" || ![file readable $source]} {
  puts stderr "usage: cut_netlist_reset.tcl final_netlist.v copy.v"
  exit 2
}

set channel [open $source r]
set text [read $channel]
close $channel

# instances and their pin connections, fill and tap cells have none
set driver [dict create]
set loads [dict create]
set pins [dict create]
foreach statement [split $text ";"] {
  if {[string first "." $statement] < 0} {
    continue
  }
  if {![regexp {^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$} $statement -> cell name body]} {
    continue
  }
  if {$body eq "" || $cell in {module input output wire assign}} {
    continue
  }
  set connections [dict create]
  foreach {-> pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $body] {
    dict set connections $pin [string trim $net]
  }
  dict set pins $name [list $cell $connections]
  dict for {pin net} $connections {
    if {$pin in {Y QN Q GCLK CON SN}} {
      dict set driver $net [list $name $pin]
    } else {
      dict lappend loads $net [list $name $pin]
    }
  }
}

# reset tree from the flop that registers rst_n, its QN being the active-high reset
if {![dict exists $pins rst_n_registered_reg]} {
  puts stderr "cut_netlist_reset: no rst_n_registered_reg in $source"
  exit 2
}
set root [dict get [lindex [dict get $pins rst_n_registered_reg] 1] QN]
set polarity [dict create $root 1]
set todo [list $root]
while {[llength $todo]} {
  set todo [lassign $todo net]
  if {![dict exists $loads $net]} {
    continue
  }
  foreach load [dict get $loads $net] {
    lassign $load name pin
    lassign [dict get $pins $name] cell connections
    if {![regexp {^(BUF|INV|HB)} $cell kind] || ![dict exists $connections Y]} {
      continue
    }
    set output [dict get $connections Y]
    if {![dict exists $polarity $output]} {
      dict set polarity $output [expr {$kind eq "INV" ? !([dict get $polarity $net]) : [dict get $polarity $net]}]
      lappend todo $output
    }
  }
}

# nearest reset pins in the cone in front of each free_count flop
set cuts [dict create]
set flops [lsort [lsearch -all -inline -glob [dict keys $pins] {\\u_free_list.free_count\[*\]_reg}]]
if {[llength $flops] != 8} {
  puts stderr "cut_netlist_reset: expected 8 free_count flops in $source, found [llength $flops]"
  exit 2
}
foreach flop $flops {
  set level [list [dict get [lindex [dict get $pins $flop] 1] D]]
  set found 0
  for {set depth 1} {$depth <= 4 && !$found && [llength $level]} {incr depth} {
    set next {}
    foreach net $level {
      if {![dict exists $driver $net]} {
        continue
      }
      lassign [dict get $driver $net] name output
      lassign [dict get $pins $name] cell connections
      if {$output ne "Y" || [regexp {^(BUF|INV|HB)} $cell]} {
        if {$output eq "Y"} {
          lappend next [dict get $connections A]
        }
        continue
      }
      dict for {pin input} $connections {
        if {$pin eq "Y"} {
          continue
        }
        if {[dict exists $polarity $input]} {
          dict set cuts "$name $pin" [list $input [expr {[dict get $polarity $input] ? "1'b0" : "1'b1"}]]
          set found 1
        } else {
          lappend next $input
        }
      }
    }
    set level $next
  }
  if {!$found} {
    puts stderr "cut_netlist_reset: no reset pin within four gates of $flop"
    exit 2
  }
}

# tie the pins in the copy
dict for {key cut} $cuts {
  lassign $key name pin
  lassign $cut net level
  set start [string first " $name (" $text]
  set end [string first ";" $text $start]
  set statement [string range $text $start $end]
  set edited [string map [list ".$pin\($net\)" ".$pin\($level\)"] $statement]
  if {$start < 0 || $edited eq $statement} {
    puts stderr "cut_netlist_reset: cannot edit pin $pin of $name"
    exit 2
  }
  set text [string replace $text $start $end $edited]
  puts "cut_netlist_reset: $name pin $pin tied to $level instead of $net"
}

file mkdir [file dirname $target]
set channel [open $target w]
puts -nonewline $channel $text
close $channel
puts "cut_netlist_reset: wrote $target with [dict size $cuts] reset pin(s) of free_count cut"
