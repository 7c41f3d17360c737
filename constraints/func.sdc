set constraints_dir [file dirname [file normalize [info script]]]

# CLOCKS
# The base grade runs clk at 940 ps. The fast grade's file sets core_period to 833 ps and then
# sources this one.
if {![info exists core_period]} { set core_period 940 }
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name reg_clk -period 5000 [get_ports reg_clk]

source $constraints_dir/common.sdc
source $constraints_dir/ports.sdc

# RESET RELEASE
# A release near the clock edge is resolved by the synchroniser's first stage, so removal and hold
# are not checked from the reset pins. The flow keeps these checks, because shift mode times the
# same pins as plain inputs.
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# TEST PORTS
# Functional mode holds scan shift and the reset bypass off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# The test ports keep their shift budgets.
set_input_delay {*}$core_arrival -max 3000 [get_ports {scan_en test_mode}]
set_input_delay {*}$core_arrival -min 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core_arrival -max 3000 $core_scan_in
set_input_delay {*}$core_arrival -min 0 $core_scan_in
set_input_delay {*}$register_arrival -max 3000 $register_scan_in
set_input_delay {*}$register_arrival -min 0 $register_scan_in
set_output_delay {*}$core_arrival -max 3000 $core_scan_out
set_output_delay {*}$core_arrival -min 0 $core_scan_out
set_output_delay {*}$register_arrival -max 3000 $register_scan_out
set_output_delay {*}$register_arrival -min 0 $register_scan_out

# The last flop of each chain drives its scan_out in every mode, but outside shift the pin carries
# no data that anything samples.
set_false_path -to [get_ports {scan_out[*]}]

# scan_in reaches only the scan input of the first flop of each chain, which that flop selects only
# while scan_en is 1. The timer still checks setup at the scan input, so these paths are cut here.
# The testbench drives scan_in at random in every functional run, and no output may change.
set_false_path -from [concat $core_scan_in $register_scan_in]
