# Study (not part of the flow): every endpoint with negative hold slack at FF
# just before the clock tree stage repairs hold, for the fourth pass's record
# (runs/pass4_f3f3adc.rst). It runs flow/cts.tcl up to its hold repair on a
# copy of the placed database and writes hold_endpoints.txt (slack in ps,
# startpoint, endpoint) to BUILD_DIR. Run with the flow's environment, BUILD_DIR
# naming a scratch folder that holds a copy of 4_place.odb:
#   BUILD_DIR=... PLATFORM_DIR=... REPO=... TOP=flagfish_ckpt openroad -no_init -exit -threads 4 runs/studies/hold_before_repair.tcl
set channel [open $::env(REPO)/flow/cts.tcl r]
set stage [read $channel]
close $channel
set cut [string first "\nrepair_timing -hold" $stage]
if {$cut < 0} {
  error "hold_before_repair: flow/cts.tcl has no hold repair to stop at"
}
eval [string range $stage 0 $cut]

set channel [open $build_dir/hold_endpoints.txt w]
set count 0
foreach path [find_timing_paths -path_delay min -group_path_count 20000 -endpoint_path_count 1 -slack_max 0 -scenes fast] {
  puts $channel "[get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]"
  incr count
}
close $channel
puts "hold_before_repair: $count endpoints with negative hold slack at FF written to $build_dir/hold_endpoints.txt"
