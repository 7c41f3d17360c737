set constraints_dir [file dirname [file normalize [info script]]]

# CLOCKS
# The base grade runs clk at 940 ps. The fast grade's file sets core_period to 833 ps and then
# sources this one.
if {![info exists core_period]} { set core_period 940 }
create_clock -name clk -period $core_period [get_ports clk]
if {![info exists register_period]} { set register_period 5000 }
create_clock -name reg_clk -period $register_period [get_ports reg_clk]

source $constraints_dir/common.sdc

# RESET RELEASE
# In shift mode test_mode bypasses the register side's reset synchroniser, and reg_rst_n releases
# it straight through RESETN, 0 ps after the mean reg_clk arrival. The flow times that release
# 10 ps earlier, so that hold repair lifts the removal slack to about 20 ps. At the bare 10 ps
# repair margin, whether the ECO round adds a third hold buffer decided between +24.2 ps (release
# 2.1) and +14.8 ps (release 2.2).
set reset_release_reserve 10
source $constraints_dir/ports.sdc
unset reset_release_reserve

# TEST PORTS
# scan_en and test_mode are left free, so that the shift paths behind the clock gates and the scan
# inputs of the flops are timed at the core clock and get their hold repaired. The test ports keep
# their shift budgets.
set core_test_inputs [concat [get_ports {scan_en test_mode}] $core_scan_in]
set_input_delay {*}$core_arrival -max 3000 $core_test_inputs
set_input_delay {*}$core_arrival -min 0 $core_test_inputs
set_input_delay {*}$register_arrival -max 3000 $register_scan_in
set_input_delay {*}$register_arrival -min 0 $register_scan_in
set_output_delay {*}$core_arrival -max 3000 $core_scan_out
set_output_delay {*}$core_arrival -min 0 $core_scan_out
set_output_delay {*}$register_arrival -max 3000 $register_scan_out
set_output_delay {*}$register_arrival -min 0 $register_scan_out

# The test ports change only with the 10 ns shift clock, so their paths are bounded by one shift
# period, which leaves them the 7 ns of shift mode in either domain. Hold is still checked.
set shift_period 10000
set_max_delay $shift_period -from [concat $core_test_inputs $register_scan_in]
set_max_delay $shift_period -to [concat $core_scan_out $register_scan_out]

# A reset pin reaches an output port only through the test-mode bypass of the reset synchronisers
# (dec_tvalid and llr_tready are gated by the logic reset). In functional mode test_mode is 0 and
# the path does not exist; shift mode times it with the 3 ns port budgets at 10 ns.
set_max_delay $shift_period -from [get_ports {rst_n reg_rst_n}] -to [all_outputs]
