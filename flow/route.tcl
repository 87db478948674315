source $::env(REPO)/flow/common.tcl

read_libraries
read_db $build_dir/6_grt.odb
set_wire_estimates

detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
  -output_drc $build_dir/6_route_drc.rpt -droute_end_iter 64 -verbose 1

# the technology has no antenna rules, so this reports and repairs nothing
check_antennas -report_file $build_dir/6_route_antenna.rpt

write_db $build_dir/6_route.odb
