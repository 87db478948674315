#!/usr/bin/env tclsh

set repo [file dirname [file dirname [file normalize [info script]]]]
source [file join $repo scripts icarus_setup.tcl]

set work build/scan_shift_sim
set limit 3600
set paths {}
while {[llength $argv]} {
  set argv [lassign $argv option]
  switch -- $option {
    -work { set argv [lassign $argv work] }
    -timeout { set argv [lassign $argv limit] }
    default { lappend paths $option }
  }
}
lassign $paths netlist chains
if {$netlist eq ""} { set netlist build/flagfish_ckpt/7_final.v }
if {$chains eq ""} { set chains build/flagfish_ckpt/scan_chains.txt }

set library [icarus_setup scan_shift_sim $work [list $netlist $chains]]

# chain list: a header per chain, then its registers from scan_in on
set channel [open $chains r]
set chain -1
set number 0
set errors {}
while {[gets $channel line] >= 0} {
  incr number
  if {[regexp {^chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] (\d+)$} $line -> chain in out count]} {
    if {$in != $chain || $out != $chain || [info exists length($chain)]} {
      lappend errors "line $number: unexpected header \"$line\""
    }
    set length($chain) $count
    set members($chain) {}
  } elseif {$chain >= 0 && [regexp {^\S+$} $line]} {
    lappend members($chain) $line
  } else {
    lappend errors "line $number: cannot parse \"$line\""
  }
}
close $channel

for {set chain 0} {$chain < 8} {incr chain} {
  if {![info exists length($chain)]} {
    lappend errors "chain $chain is missing"
  } elseif {[llength $members($chain)] != $length($chain)} {
    lappend errors "chain $chain lists [llength $members($chain)] registers under a header of $length($chain)"
  }
}
if {[llength [array names length]] != 8} {
  lappend errors "[llength [array names length]] chains listed, 8 expected"
}

# every scan register of the netlist on exactly one chain
set channel [open $netlist r]
set text [read $channel]
close $channel
set registers {}
foreach {match name} [regexp -all -inline {\n\s*SDFHx\d_ASAP7_75t_S?[RL]\s+\\?(\S+)\s*\(} $text] {
  dict set registers $name 0
}
unset text
foreach chain [lsort -integer [array names members]] {
  foreach name $members($chain) {
    if {![dict exists $registers $name]} {
      lappend errors "chain $chain lists $name, which is no scan register of the netlist"
    } elseif {[dict get $registers $name]} {
      lappend errors "$name is listed twice"
    } else {
      dict set registers $name 1
    }
  }
}
set unlisted [dict keys [dict filter $registers value 0]]
if {$unlisted ne {}} {
  lappend errors "[llength $unlisted] scan registers on no chain, first [lindex $unlisted 0]"
}
puts "scan_shift_sim: [dict size $registers] scan registers in $netlist"

if {$errors ne {}} {
  foreach error [lrange $errors 0 9] {
    puts "FAIL scan: $error"
  }
  exit 1
}

# taps on every scan register, in chain list order
set channel [open [file join $work scan_taps.svh] w]
puts $channel "localparam int REGISTERS = [dict size $registers];"
puts $channel "wire \[REGISTERS-1:0\] taps;"
puts $channel "string names \[REGISTERS\];"
set index 0
foreach chain [lsort -integer [array names members]] {
  foreach name $members($chain) {
    puts $channel "assign taps\[$index\] = dut.\\$name .QN;"
    puts $channel "initial names\[$index\] = \"[string map {\\ \\\\ \" \\\"} $name]\";"
    incr index
  }
}
close $channel

# compile
set image [file join $work scan_shift_sim.vvp]
set start [clock seconds]
icarus_compile scan_shift_sim $limit $image scan_shift_sim $library [list $netlist] \
  [file join $repo scripts scan_shift_sim.sv] [list -I $work]
puts "scan_shift_sim: compiled in [expr {[clock seconds] - $start}] s"

# shift
set plusargs {}
for {set chain 0} {$chain < 8} {incr chain} {
  lappend plusargs +length$chain=$length($chain)
}
set start [clock seconds]
set log [file join $work scan_shift_sim.log]
set status [catch {exec timeout $limit vvp -n $image {*}$plusargs > $log 2>@1}]
set channel [open $log r]
set lines [split [read $channel] \n]
close $channel

set results [lsearch -all -inline -regexp $lines {^(chain \d|PASS scan|FAIL scan)}]
foreach line $results {
  puts $line
}

# the order figures must cover every scan register
set ordered 0
foreach line $results {
  if {[regexp {^chain \d+ .* in order (\d+) of \d+ PASS$} $line -> count]} {
    incr ordered $count
  }
}
set passed [expr {!$status
                  && [llength [lsearch -all -regexp $results {^chain \d.* PASS$}]] == 8
                  && [llength [lsearch -all -regexp $results {FAIL}]] == 0
                  && [llength [lsearch -all -regexp $results {^PASS scan}]] == 1
                  && $ordered == [dict size $registers]}]
if {!$passed && [lsearch -regexp $results {^FAIL scan}] < 0} {
  if {!$status && $ordered != [dict size $registers]} {
    puts "FAIL scan: order shown for $ordered of [dict size $registers] scan registers"
  } else {
    puts "FAIL scan: the shift run gave no verdict (exit status $status), see $log"
  }
}
puts "scan_shift_sim: shift [expr {$passed ? "passed" : "FAILED"}] in [expr {[clock seconds] - $start}] s"
exit [expr {!$passed}]
