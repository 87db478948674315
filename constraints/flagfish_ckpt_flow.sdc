# core clock
set period 1111
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the snapshot macro has a typical view only, so its delays take twice the margin
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_64x28]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_64x28]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# decode
set decode_in [get_ports {dec_valid dec_uop*}]
set decode_out [get_ports dec_ready]
set_input_delay {*}$outside -max 500 $decode_in
set_input_delay {*}$outside -min 0 $decode_in
set_output_delay {*}$outside -max 500 $decode_out
set_output_delay {*}$outside -min 0 $decode_out

# dispatch
set dispatch_in [get_ports disp_ready]
set dispatch_out [get_ports {disp_valid disp_uop* disp_lane_valid* disp_ckpt_valid disp_ckpt_slot*}]
set_input_delay {*}$outside -max 445 $dispatch_in
set_input_delay {*}$outside -min 0 $dispatch_in
set_output_delay {*}$outside -max 445 $dispatch_out
set_output_delay {*}$outside -min 0 $dispatch_out

# retire
set retire_in [get_ports {ret_valid ret_uop*}]
set retire_out [get_ports ret_ready]
set_input_delay {*}$outside -max 610 $retire_in
set_input_delay {*}$outside -min 0 $retire_in
set_output_delay {*}$outside -max 610 $retire_out
set_output_delay {*}$outside -min 0 $retire_out

# commands
set command_in [get_ports {cmd_valid cmd_data*}]
set_input_delay {*}$outside -max 555 $command_in
set_input_delay {*}$outside -min 0 $command_in

# reset, scan and error flags
set other_in [get_ports {rst_n scan_en scan_in*}]
set other_out [get_ports {err_* scan_out*}]
set_input_delay {*}$outside -max [expr {$period / 2.0}] $other_in
set_input_delay {*}$outside -min 0 $other_in
set_output_delay {*}$outside -max [expr {$period / 2.0}] $other_out
set_output_delay {*}$outside -min 0 $other_out
