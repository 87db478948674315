source $::env(REPO)/flow/common.tcl

read_libraries
read_db $build_dir/6_slew.odb
set block [ord::get_db_block]

# every row filled, taps kept
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L \
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect

write_db $build_dir/7_final.odb
write_def $build_dir/7_final.def
write_verilog $build_dir/7_final.v

set ::env(QT_QPA_PLATFORM) offscreen
save_image -width 2400 -display_option {Nets/Power false} -display_option {Nets/Ground false} $build_dir/7_final.png
