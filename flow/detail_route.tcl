source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

load_corner_stage 11_global_route

set reports [stage_dir 12_detail_route]
file mkdir $reports

# DETAILED ROUTE
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route \
    -output_drc $reports/drc.rpt \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer \
    -droute_end_iter $drc_iterations \
    -verbose 1

# Violations left by the router, one "violation type" entry each in its report.
set violations 0
if {[file exists $reports/drc.rpt]} {
    set channel [open $reports/drc.rpt]
    foreach line [split [read $channel] "\n"] {
        if {[string match -nocase "*violation type*" $line]} {
            incr violations
        }
    }
    close $channel
}
puts "router violations: $violations"
connect_supplies

# The database and DEF are written before extraction, which drops the router's patches.
finish_stage 12_detail_route

# REPORTS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
read_constraints
report_stage 12_detail_route
set channel [open $reports/summary.txt a]
puts $channel "router_violations $violations"
close $channel
check_constrained
