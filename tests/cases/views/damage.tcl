#!/usr/bin/env tclsh
# A copy of the views with the pin disp_valid cut from the abstract, an
# obstruction over the notch, the slow func model standing in for the fast
# one, a func SDC with a port that does not exist and a call of the sign-off
# procedure, a shift SDC without the output delays of scan_out[3], and a GDS with
# its top cell renamed, the label ret_valid removed and a label spare_out added.
if {$argc != 3} {
  puts stderr "usage: damage.tcl views_dir top output_dir"
  exit 2
}
lassign $argv views top output
file mkdir $output

set channel [open $views/$top.lef r]
set text [read $channel]
close $channel
if {[regsub {\n  PIN disp_valid\n.*?\n  END disp_valid\n} $text "\n" text] != 1} {
  puts stderr "damage: no pin disp_valid in $views/$top.lef"
  exit 2
}
if {[regsub {\n  OBS\n} $text "\n  OBS\n    LAYER M4 ;\n     RECT  200 100 210 110 ;\n" text] != 1} {
  puts stderr "damage: no obstructions in $views/$top.lef"
  exit 2
}
set channel [open $output/$top.lef w]
puts -nonewline $channel $text
close $channel

foreach model {func_ss shift_ss shift_ff} {
  file copy -force $views/${top}_$model.lib $output/${top}_$model.lib
}
set channel [open $views/${top}_func_ss.lib r]
set text [read $channel]
close $channel
if {[regsub "^library \\(${top}_func_ss\\)" $text "library (${top}_func_ff)" text] != 1} {
  puts stderr "damage: no library ${top}_func_ss in $views/${top}_func_ss.lib"
  exit 2
}
set channel [open $output/${top}_func_ff.lib w]
puts -nonewline $channel $text
close $channel

set channel [open $views/${top}_func.sdc r]
set text [read $channel]
close $channel
append text "set_load -pin_load 5.0000 \[get_ports {dec_spare}\]\n"
append text "set_input_delay 500 {*}\[at_mean_arrival clk\] \[get_ports {dec_valid}\]\n"
set channel [open $output/${top}_func.sdc w]
puts -nonewline $channel $text
close $channel

set channel [open $views/${top}_shift.sdc r]
set text [read $channel]
close $channel
if {[regsub -all -line {^set_output_delay .*\[get_ports \{scan_out\[3\]\}\]\n} $text {} text] != 2} {
  puts stderr "damage: no two output delays of scan_out\[3\] in $views/${top}_shift.sdc"
  exit 2
}
set channel [open $output/${top}_shift.sdc w]
puts -nonewline $channel $text
close $channel

exec klayout -b -r [file join [file dirname [info script]] damage_gds.py] -rd source=$views/$top.gds \
  -rd target=$output/$top.gds 2>@1

# netlist and parasitics as they are
foreach name [list $top.v $top.spef] {
  file delete $output/$name
  file link -symbolic $output/$name [file normalize $views/$name]
}
