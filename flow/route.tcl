source $::env(REPO)/flow/common.tcl

read_libraries
read_db $build_dir/6_grt.odb
set_wire_estimates

# layers M2 to M7, as set with the wire estimates
detailed_route -output_drc $build_dir/6_route_drc.rpt -droute_end_iter 64 -verbose 1

# the technology has no antenna rules, so this reports and repairs nothing
check_antennas -report_file $build_dir/6_route_antenna.rpt

write_db $build_dir/6_route.odb
