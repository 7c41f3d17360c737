# PORT BUDGETS
# Budgets count from the mean clock arrival at the registers, once the tree is built.
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]
set register_arrival [at_mean_arrival reg_clk]

# LLR STREAM (clk)
set llr_inputs [get_ports {llr_tdata[*] llr_tvalid llr_tlast}]
set_input_delay {*}$core_arrival -max 330 $llr_inputs
set_input_delay {*}$core_arrival -min 0 $llr_inputs
set_output_delay {*}$core_arrival -max 330 [get_ports llr_tready]
set_output_delay {*}$core_arrival -min 0 [get_ports llr_tready]

# DECODED STREAM (clk)
set decoded_outputs [get_ports {dec_tdata[*] dec_tvalid dec_tlast}]
set_output_delay {*}$core_arrival -max 470 $decoded_outputs
set_output_delay {*}$core_arrival -min 0 $decoded_outputs
set_input_delay {*}$core_arrival -max 470 [get_ports dec_tready]
set_input_delay {*}$core_arrival -min 0 [get_ports dec_tready]

# REGISTER PORT (reg_clk)
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$register_arrival -max 2500 $register_inputs
set_input_delay {*}$register_arrival -min 0 $register_inputs
set_output_delay {*}$register_arrival -max 2500 $register_outputs
set_output_delay {*}$register_arrival -min 0 $register_outputs

# RESET PINS
# Both resets are asserted asynchronously and released through the two-flop reset synchronisers of
# both domains, so each pin is only bounded, by one period of its own clock after its budget.
set_input_delay {*}$core_arrival 0 [get_ports rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]

# reg_rst_n keeps the register port's budget, and its bound counts from there. The layout flow
# times its release earlier by reset_release_reserve (flow.sdc); every sign-off mode takes 0.
if {![info exists reset_release_reserve]} { set reset_release_reserve 0 }
set_input_delay {*}$register_arrival -max 2500 [get_ports reg_rst_n]
set_input_delay {*}$register_arrival -min [expr {-$reset_release_reserve}] [get_ports reg_rst_n]
set_max_delay [expr {2500 + 5000}] -ignore_clock_latency -from [get_ports reg_rst_n]
