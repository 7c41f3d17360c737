source [file join [file dirname [info script]] common.tcl]

load_stage 08_scan_stitch

# REPAIR AND LEGALISATION
# The stitched chains add long nets to and from the scan ports, so design rules are repaired again.
estimate_parasitics -placement
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
optimize_mirroring
check_placement -verbose
connect_supplies

# REPORTS
set reports [stage_dir 09_detail_place]
file mkdir $reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.rpt
report_design_area
report_tns
report_wns
report_worst_slack -max
if {![check_setup -verbose -unconstrained_endpoints]} {
    error "unconstrained endpoints after placement"
}

finish_stage 09_detail_place
write_verilog -remove_cells [list $tap_cell] [file join [stage_dir 09_detail_place] $top_module.v]

# ROUTABILITY
# A global route of the placed design, not kept, tells how crowded the wires will be.
if {[catch {global_route -allow_congestion -verbose -congestion_report_file $reports/congestion.rpt} message]} {
    file delete [database_of 09_detail_place]
    error $message
}
