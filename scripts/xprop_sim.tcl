#!/usr/bin/env tclsh

set repo [file dirname [file dirname [file normalize [info script]]]]
source [file join $repo scripts icarus_setup.tcl]

set work build/xprop_sim
set idle_modes {x 0}
set seeds {1 2 3}
set cycles 400
set jobs 2
set limit 1800
set design {}
while {[llength $argv]} {
  set argv [lassign $argv option]
  switch -- $option {
    -work { set argv [lassign $argv work] }
    -idle { set argv [lassign $argv mode]; set idle_modes [expr {$mode eq "both" ? {x 0} : $mode}] }
    -seeds { set argv [lassign $argv list]; set seeds [regexp -all -inline {[^, ]+} $list] }
    -cycles { set argv [lassign $argv cycles] }
    -jobs { set argv [lassign $argv jobs] }
    -timeout { set argv [lassign $argv limit] }
    default { lappend design $option }
  }
}

set usage "usage: xprop_sim.tcl ?-work folder? ?-idle x|0|both? ?-seeds 1,2,3? ?-cycles n? ?-jobs n? ?-timeout seconds? design_file..."
if {$design eq {} || [lsearch -exact {x 0 {x 0}} $idle_modes] < 0} {
  puts stderr $usage
  exit 2
}
foreach number [list {*}$seeds $cycles $jobs $limit] {
  if {![string is digit -strict $number]} {
    puts stderr "xprop_sim: $number is not a number\n$usage"
    exit 2
  }
}
if {$seeds eq {} || $cycles < 50 || $jobs < 1 || $limit < 1} {
  puts stderr "xprop_sim: at least one seed, 50 cycles, one job and one second are needed"
  exit 2
}
set library [icarus_setup xprop_sim $work $design]

# compile
set image [file join $work xprop_sim.vvp]
set start [clock seconds]
icarus_compile xprop_sim $limit $image xprop_sim $library $design [file join $repo scripts xprop_sim.sv]
puts "xprop_sim: compiled [llength $design] design file(s) in [expr {[clock seconds] - $start}] s"

# one run for each seed and idle value of the data inputs, up to jobs at a time
proc launch {seed mode} {
  global image limit cycles work running
  set log [file join $work xprop_seed${seed}_idle_$mode.log]
  set channel [open "|timeout $limit vvp -n $image +seed=$seed +idle=$mode +cycles=$cycles 2>@1" r]
  fconfigure $channel -blocking 0
  set running($channel) [dict create seed $seed mode $mode log $log start [clock seconds] text ""]
  fileevent $channel readable [list finish $channel]
}

proc finish {channel} {
  global running failed passed done
  dict append running($channel) text [read $channel]
  if {![eof $channel]} {
    return
  }
  set run $running($channel)
  unset running($channel)
  fconfigure $channel -blocking 1
  set status 0
  if {[catch {close $channel} message options]} {
    set code [dict get $options -errorcode]
    set status [expr {[lindex $code 0] eq "CHILDSTATUS" ? [lindex $code 2] : $message}]
  }

  set log [open [dict get $run log] w]
  puts -nonewline $log [dict get $run text]
  close $log
  set seed [dict get $run seed]
  set mode [dict get $run mode]
  set verdicts [lsearch -all -inline -regexp [split [dict get $run text] \n] {^(PASS|FAIL) xprop}]
  foreach line $verdicts {
    puts $line
  }
  set ok [expr {$status == 0 && [llength [lsearch -all -regexp $verdicts {^FAIL}]] == 0
                && [llength [lsearch -all -regexp $verdicts {^PASS}]] == 1}]
  if {$ok} {
    incr passed
  } else {
    if {$verdicts eq {}} {
      puts "FAIL xprop: seed $seed with idle data $mode gave no verdict (exit status $status), see [dict get $run log]"
    }
    set failed 1
  }
  puts "xprop_sim: seed $seed idle data $mode [expr {$ok ? "passed" : "FAILED"}] in [expr {[clock seconds] - [dict get $run start]}] s"
  set done 1
}

set queue {}
foreach seed $seeds {
  foreach mode $idle_modes {
    lappend queue [list $seed $mode]
  }
}
set total [llength $queue]
set failed 0
set passed 0
array set running {}
while {[llength $queue] || [array size running]} {
  while {[llength $queue] && [array size running] < $jobs} {
    set queue [lassign $queue next]
    launch {*}$next
  }
  vwait done
}
puts "xprop_sim: $passed of $total runs passed, $cycles cycles each"

exit $failed
