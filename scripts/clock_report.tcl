source flow/common.tcl
source flow/corners.tcl

set timing_corners {slow SS}
read_corner_libraries
read_db [database_of final]
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
read_spef [file join [stage_dir final] $top_module.spef]

# Latency of the rising edge at a clock pin, midway between early and late, in ps.
proc latency {clock pin} {
    set head "([get_name $clock] ^) r "
    with_output_to_variable text {report_arrival -digits 3 $pin}
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "no arrival of [get_name $clock] at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2.0}]
}

# TABLE
# Flops and SRAMs are counted apart, since the SRAMs hang on the leaves of the flops' tree.
set rows {}
foreach clock [all_clocks] {
    set groups [dict create flops {} srams {}]
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        dict lappend groups flops [latency $clock $pin]
    }
    foreach inst [find_macros] {
        set pin [get_pins -quiet [$inst getName]/clk]
        if {[llength $pin] == 1 && $clock in [get_property $pin clocks]} {
            dict lappend groups srams [latency $clock $pin]
        }
    }
    dict for {group values} $groups {
        if {[llength $values] == 0} {
            continue
        }
        set minimum [tcl::mathfunc::min {*}$values]
        set maximum [tcl::mathfunc::max {*}$values]
        set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
        lappend rows [format "%-8s %-6s %6d %8.1f %8.1f %8.1f %8.1f" [get_name $clock] $group \
            [llength $values] $minimum $mean $maximum [expr {$maximum - $minimum}]]
    }
}
if {[llength $rows] == 0} {
    error "no clock reaches a register"
}

set report [file join [stage_dir final] clock_report.txt]
set channel [open $report w]
foreach line [concat \
        [list "insertion delay at SS on the routed design (ps), extracted parasitics" \
            [format "%-8s %-6s %6s %8s %8s %8s %8s" clock sinks count min mean max skew]] $rows] {
    puts $line
    puts $channel $line
}
close $channel
