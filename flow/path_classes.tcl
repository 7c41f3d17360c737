source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

# WORST PATH PER ENDPOINT
# Placement stages are timed with ideal clocks on placement wires, the global route with the tree on
# its routes, and routed stages on extracted wires. Every endpoint within the window gets its worst path: slack, start and end pin.
set stage $::env(PATH_CLASS_STAGE)
set window $::env(PATH_CLASS_WINDOW_PS)
# The final folder holds a routed database too.
if {[scan [string range $stage 0 1] %d number] != 1} {
    set number 99
}
set placed [expr {$number < 10}]

load_corner_stage $stage [expr {!$placed}]
if {$placed} {
    estimate_parasitics -placement
} elseif {$number < 12} {
    read_guides [file join [stage_dir 11_global_route] $top_module.guide]
    estimate_parasitics -global_routing
    read_constraints
} else {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
    read_constraints
}

set paths [find_timing_paths -corner slow -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $window -sort_by_slack]
set channel [open $::env(PATH_CLASS_OUT) w]
puts $channel "slack_ps\tstart\tend"
foreach path $paths {
    puts $channel [format "%.1f\t%s\t%s" [expr {[$path slack] * 1e12}] \
        [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
}
close $channel
puts "[llength $paths] endpoints within $window ps"
