#!/usr/bin/env tclsh
# Renaming is held for extra cycles after every restore, as if the restore
# path had more pipeline registers.
set repo [file dirname [file dirname [file dirname [file dirname [file normalize [info script]]]]]]
lassign $argv stages folder
if {$folder eq "" || ![string is digit -strict $stages] || $stages < 1} {
  puts stderr "usage: late_restore.tcl stages folder"
  exit 2
}

set channel [open [file join $repo rtl abort_sequencer.sv] r]
set text [read $channel]
close $channel

set hold "assign abort_hold = command_abort | restore_slot | restore_exception;"
set top [expr {$stages - 1}]
set late "logic \[$top:0\] restore_late;

  always_ff @(posedge clk) begin
    if (reset)
      restore_late <= '0;
    else
      restore_late <= {restore_late, restore_slot | restore_exception};
  end

  assign abort_hold = command_abort | restore_slot | restore_exception | (|restore_late);"
set count [regsub -all -- [string map {| \\|} $hold] $text [string map {& \\& \\ \\\\} $late] text]
if {$count != 1} {
  puts stderr "late_restore: expected one assignment of abort_hold in rtl/abort_sequencer.sv, found $count"
  exit 2
}

file mkdir $folder
set channel [open [file join $folder abort_sequencer.sv] w]
puts -nonewline $channel $text
close $channel
puts "late_restore: wrote [file join $folder abort_sequencer.sv] with renaming held $stages more cycle(s) after a restore"
