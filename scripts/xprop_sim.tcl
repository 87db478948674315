#!/usr/bin/env tclsh

set repo [file dirname [file dirname [file normalize [info script]]]]
source [file join $repo scripts scan_cell_models.tcl]

set work build/xprop_sim
set idle_modes {x 0}
set limit 1800
set design {}
while {[llength $argv]} {
  set argv [lassign $argv option]
  switch -- $option {
    -work { set argv [lassign $argv work] }
    -idle { set argv [lassign $argv mode]; set idle_modes [expr {$mode eq "both" ? {x 0} : $mode}] }
    -timeout { set argv [lassign $argv limit] }
    default { lappend design $option }
  }
}

if {$design eq {} || [lsearch -exact {x 0 {x 0}} $idle_modes] < 0} {
  puts stderr "usage: xprop_sim.tcl ?-work folder? ?-idle x|0|both? ?-timeout seconds? design_file..."
  exit 2
}
foreach path $design {
  if {![file readable $path]} {
    puts stderr "xprop_sim: cannot read $path"
    exit 2
  }
}
foreach tool {iverilog vvp timeout} {
  if {[auto_execok $tool] eq ""} {
    puts stderr "xprop_sim: $tool not found"
    exit 2
  }
}

if {[catch {cell_models $work} library]} {
  puts stderr "xprop_sim: $library"
  exit 2
}

# compile
set sources [list \
  [file join $repo tb fakeram_fault_pkg.sv] \
  [file join $repo sim fakeram7_64x28.sv] \
  $library {*}$design \
  [file join $repo scripts xprop_sim.sv]]
set image [file join $work xprop_sim.vvp]
set start [clock seconds]
if {[catch {exec timeout $limit iverilog -g2012 -s xprop_sim -o $image {*}$sources 2>@1} message]} {
  set errors [lsearch -all -inline -regexp [split $message \n] {error|Error|syntax}]
  puts stderr "xprop_sim: iverilog failed: [join [lrange $errors 0 9] \n]"
  exit 2
}
puts "xprop_sim: compiled [llength $design] design file(s) in [expr {[clock seconds] - $start}] s"

# one run for each idle value of the data inputs
set failed 0
foreach mode $idle_modes {
  set start [clock seconds]
  set log [file join $work xprop_idle_$mode.log]
  set status [catch {exec timeout $limit vvp -n $image +idle=$mode > $log 2>@1}]
  set channel [open $log r]
  set lines [split [read $channel] \n]
  close $channel

  set verdicts [lsearch -all -inline -regexp $lines {^(PASS|FAIL) xprop}]
  foreach line $verdicts {
    puts $line
  }
  set passed [expr {!$status && [llength [lsearch -all -regexp $verdicts {^FAIL}]] == 0
                    && [llength [lsearch -all -regexp $verdicts {^PASS}]] == 1}]
  if {!$passed} {
    if {$verdicts eq {}} {
      puts "FAIL xprop: run with idle data $mode gave no verdict (exit status $status), see $log"
    }
    set failed 1
  }
  puts "xprop_sim: idle data $mode [expr {$passed ? "passed" : "FAILED"}] in [expr {[clock seconds] - $start}] s"
}

exit $failed
