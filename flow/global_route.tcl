source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

load_corner_stage 10_cts

set reports [stage_dir 11_global_route]
file mkdir $reports
set block [ord::get_db_block]

# GLOBAL ROUTE
# Signals keep to M2 to M7 and clocks to M4 to M7; M8 and M9 carry the supply pins alone.
set_global_routing_layer_adjustment $signal_layers $global_route_adjustment
global_route -verbose -congestion_report_file $reports/congestion.rpt

estimate_parasitics -global_routing
read_constraints
puts "before repair on global routes:"
report_worst_slack -max
report_worst_slack -min

# REPAIR
# Repairs move and add cells, so their routes are updated incrementally.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
connect_supplies
global_route -end_incremental -congestion_report_file $reports/congestion_after_repair.rpt

# ANTENNAS
# The technology LEF of the kit carries no antenna rules, so this finds nothing today; it stays in
# case the rules come with a new release.
estimate_parasitics -global_routing
set antennas [check_antennas -report_file $reports/antennas.rpt]
if {$antennas > 0} {
    global_route -start_incremental
    repair_antennas -jumper_only -ratio_margin 30
    detailed_placement
    connect_supplies
    global_route -end_incremental
    estimate_parasitics -global_routing
}

# REPORTS
read_constraints
report_stage 11_global_route
check_constrained

finish_stage 11_global_route
write_guides $reports/$top_module.guide
