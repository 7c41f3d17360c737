# UNITS
set_units -time ps -capacitance fF

# CLOCK MARGINS
# The mode's own file creates the clocks, after setting core_period, before it sources this one.
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macro has a typical view only, so its delays get 10% both ways instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# SCAN CHAINS
# Chains 0 to 15 shift on clk, chain 16 on reg_clk.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set register_scan_in [get_ports {scan_in[16]}]
set register_scan_out [get_ports {scan_out[16]}]

# CLOCK CROSSINGS
# clk and reg_clk are asynchronous. Every crossing is bounded by one core period of the grade,
# measured between the registers themselves, so that a held word and its request never drift a cycle apart. Hold is
# not checked on crossings, because a first synchroniser stage samples an asynchronous input and a
# held word is loaded two cycles after its request has settled.
set crossing_bound $core_period

# CONTROL handshake from reg_clk to clk. control_sent changes only on a send, which needs
# control_request and the synchronised acknowledge low and the register side out of reset and out
# of its view of a core reset. The core loads its copy only in the first cycle of the synchronised
# request, with its end out of the restart that follows a core reset.
set control_sources [get_cells {crossings.control_request$* crossings.control_sent*}]
set control_targets [get_pins {crossings.control_request_sync.first_stage*/D crossings.limit_setting*/D crossings.stop_enable_setting*/D}]
set_max_delay $crossing_bound -ignore_clock_latency -from $control_sources -to $control_targets
set_false_path -hold -from $control_sources -to $control_targets

# CONTROL acknowledge from clk back to the register side's synchroniser.
set control_acknowledge [get_cells {crossings.control_acknowledge$*}]
set control_acknowledge_target [get_pins {crossings.control_acknowledge_sync.first_stage*/D}]
set_max_delay $crossing_bound -ignore_clock_latency -from $control_acknowledge -to $control_acknowledge_target
set_false_path -hold -from $control_acknowledge -to $control_acknowledge_target

# STATUS handshake from clk to reg_clk. status_sent and count_sent change only on a send, which
# needs status_request and the synchronised acknowledge low, a status beat pending, and the core
# out of its reset and of its view of a register reset. The register side loads them only in the
# first cycle of the synchronised request.
set status_sources [get_cells {crossings.status_request$* crossings.status_sent* crossings.count_sent*}]
set status_targets [get_pins {crossings.status_request_sync.first_stage*/D crossings.status_register*/D crossings.count_register*/D}]
set_max_delay $crossing_bound -ignore_clock_latency -from $status_sources -to $status_targets
set_false_path -hold -from $status_sources -to $status_targets

# STATUS acknowledge from reg_clk back to the core side's synchroniser.
set status_acknowledge [get_cells {crossings.status_acknowledge$*}]
set status_acknowledge_target [get_pins {crossings.status_acknowledge_sync.first_stage*/D}]
set_max_delay $crossing_bound -ignore_clock_latency -from $status_acknowledge -to $status_acknowledge_target
set_false_path -hold -from $status_acknowledge -to $status_acknowledge_target

# RESTART after a core reset: the toggle from clk to reg_clk and its echo back, each into a
# two-stage synchroniser.
set restart_toggle [get_cells {crossings.restart_toggle$*}]
set restart_toggle_target [get_pins {crossings.restart_toggle_sync.first_stage*/D}]
set_max_delay $crossing_bound -ignore_clock_latency -from $restart_toggle -to $restart_toggle_target
set_false_path -hold -from $restart_toggle -to $restart_toggle_target
set restart_echo [get_cells {crossings.restart_echo$*}]
set restart_echo_target [get_pins {crossings.restart_echo_sync.first_stage*/D}]
set_max_delay $crossing_bound -ignore_clock_latency -from $restart_echo -to $restart_echo_target
set_false_path -hold -from $restart_echo -to $restart_echo_target

# RESTART after a register reset: the two-bit Gray count from reg_clk to clk and its echo back,
# each bit into a two-stage synchroniser.
set register_epoch [get_cells {crossings.register_epoch*}]
set register_epoch_target [get_pins {crossings.epoch_to_core_sync.first_stage*/D}]
set_max_delay $crossing_bound -ignore_clock_latency -from $register_epoch -to $register_epoch_target
set_false_path -hold -from $register_epoch -to $register_epoch_target
set core_epoch [get_cells {crossings.core_epoch*}]
set core_epoch_target [get_pins {crossings.epoch_to_register_sync.first_stage*/D}]
set_max_delay $crossing_bound -ignore_clock_latency -from $core_epoch -to $core_epoch_target
set_false_path -hold -from $core_epoch -to $core_epoch_target
