set constraints_dir [file dirname [file normalize [info script]]]

# CLOCKS
# The tester shifts both domains at 10 ns in either grade. core_period is the grade's functional
# period, which bounds the clock crossings in common.sdc.
if {![info exists core_period]} { set core_period 940 }
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

source $constraints_dir/common.sdc

# MODE
# In shift mode every flop takes its scan input, the clock gates are held open and the resets come
# straight from their pins.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# PORTS
# Every port gets the shift budget against the clock of the logic behind it.
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]
set register_arrival [at_mean_arrival reg_clk]

set core_inputs [concat [get_ports {rst_n llr_tdata[*] llr_tvalid llr_tlast dec_tready scan_en test_mode}] $core_scan_in]
set core_outputs [concat [get_ports {llr_tready dec_tdata[*] dec_tvalid dec_tlast}] $core_scan_out]
set register_inputs [concat [get_ports {reg_rst_n reg_req reg_write reg_addr[*] reg_wdata[*]}] $register_scan_in]
set register_outputs [concat [get_ports {reg_ack reg_rdata[*]}] $register_scan_out]

set_input_delay {*}$core_arrival -max 3000 $core_inputs
set_input_delay {*}$core_arrival -min 0 $core_inputs
set_output_delay {*}$core_arrival -max 3000 $core_outputs
set_output_delay {*}$core_arrival -min 0 $core_outputs
set_input_delay {*}$register_arrival -max 3000 $register_inputs
set_input_delay {*}$register_arrival -min 0 $register_inputs
set_output_delay {*}$register_arrival -max 3000 $register_outputs
set_output_delay {*}$register_arrival -min 0 $register_outputs
