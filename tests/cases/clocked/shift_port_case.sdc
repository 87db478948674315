# scan shift clock
set period 10000
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan_en held at 1 at its port, which stops the clock at every gate
set_case_analysis 1 [get_ports scan_en]

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the snapshot macro has a typical view only, so its delays take twice the margin
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_64x28]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_64x28]

# every port takes half the period, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max [expr {$period / 2.0}] [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max [expr {$period / 2.0}] [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
