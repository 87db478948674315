#!/usr/bin/env tclsh

set repo [file dirname [file dirname [file normalize [info script]]]]
source [file join $repo scripts icarus_setup.tcl]

set work build/abort_latency
set limit 300
set design {}
while {[llength $argv]} {
  set argv [lassign $argv option]
  switch -- $option {
    -work { set argv [lassign $argv work] }
    -timeout { set argv [lassign $argv limit] }
    default { lappend design $option }
  }
}

if {$design eq {} || ![string is digit -strict $limit] || $limit < 1} {
  puts stderr "usage: abort_latency.tcl ?-work folder? ?-timeout seconds? design_file..."
  exit 2
}
set library [icarus_setup abort_latency $work $design]

# compile
set image [file join $work abort_latency.vvp]
icarus_compile abort_latency $limit $image abort_latency_tb $library $design [file join $repo tb abort_latency_tb.sv]

# run; a crash, a time-out or a missing verdict fails
set status 0
if {[catch {exec timeout $limit vvp -n $image 2>@1} output options]} {
  set code [dict get $options -errorcode]
  set status [expr {[lindex $code 0] eq "CHILDSTATUS" ? [lindex $code 2] : 1}]
}
set log [open [file join $work abort_latency.log] w]
puts $log $output
close $log

set lines [split $output \n]
set table [lsearch -all -inline -regexp $lines {^(abort |branch abort|tx abort|runahead exit|exception|PASS latency|FAIL latency|FIGURE)}]
foreach line $table {
  puts $line
}
set passes [llength [lsearch -all -regexp $lines {^PASS latency}]]
set fails [llength [lsearch -all -regexp $lines {^FAIL}]]
set rows [llength [lsearch -all -regexp $lines { (PASS|FAIL)( \(.*\))?$}]]
if {$status != 0 || $passes != 1 || $fails != 0 || $rows != 8} {
  if {$passes + $fails == 0} {
    puts "FAIL latency: no verdict (exit status $status, $rows of 8 cases), see [file join $work abort_latency.log]"
  }
  exit 1
}
exit 0
