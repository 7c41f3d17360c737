source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

# Setup at SS and hold at FF of each mode on the final design with its SPEF. The sequential Liberty
# is read from copies whose clock gate keeps its clock arc with SE at 1, as in the constraint check,
# so that the gated flops stay clocked in shift mode.
set liberty_copies $::env(ECO1_MODES_LIBERTY)
set output $::env(ECO1_MODES_OUT)

define_corners {*}[dict keys $timing_corners]
dict for {corner suffix} $timing_corners {
    foreach flavour $timing_libraries {
        set families [dict create]
        foreach path [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${flavour}_${suffix}_nldm_2*.lib*]] {
            regexp {asap7sc7p5t_([A-Z]+)_} [file tail $path] -> family
            if {[dict exists $families $family]} {
                continue
            }
            dict set families $family $path
            set copy [file join $liberty_copies [file tail $path]]
            read_liberty -corner $corner [expr {$family eq "SEQ" ? $copy : $path}]
        }
    }
    read_liberty -corner $corner $platform_dir/lib/NLDM/$macro_master.lib
}
read_db [database_of final]
set ::clock_tree_built 1
foreach corner [dict keys $timing_corners] {
    read_spef -corner $corner [file join [stage_dir final] $top_module.spef]
}

# One mode a session, since constraints read later add to those read before.
set mode $::env(ECO1_MODE)
read_sdc [file join constraints $mode.sdc]
set_propagated_clock [all_clocks]
set setup [sta::worst_slack_scene [sta::find_scene slow] max]
set hold [sta::worst_slack_scene [sta::find_scene fast] min]
# The status bits at the ports, which ECO 1 gives a new source.
set status {}
for {set bit 21} {$bit <= 31} {incr bit} {
    lappend status "dec_tdata\[$bit\]"
}
set status [get_ports $status]
set status_setup [get_property [lindex [find_timing_paths -to $status -path_delay max -corner slow] 0] slack]
set status_hold [get_property [lindex [find_timing_paths -to $status -path_delay min -corner fast] 0] slack]
report_checks -to $status -corner slow -path_delay max -format full_clock_expanded > [file join [file dirname $output] modes_${mode}_status.rpt]
report_checks -to $status -corner fast -path_delay min -format full_clock_expanded >> [file join [file dirname $output] modes_${mode}_status.rpt]
set line [format "%-6s setup_ss %8s ps  hold_ff %8s ps  dec_tdata\[31:21\] setup_ss %8.1f ps  hold_ff %8.1f ps" \
    $mode [sta::format_time $setup 1] [sta::format_time $hold 1] $status_setup $status_hold]
report_checks -corner slow -path_delay max -format full_clock_expanded > [file join [file dirname $output] modes_${mode}_setup.rpt]
report_checks -corner fast -path_delay min -format full_clock_expanded > [file join [file dirname $output] modes_${mode}_hold.rpt]
set channel [open $output w]
puts $channel $line
close $channel
puts $line
if {$setup < 0 || $hold < 0} {
    error "$mode mode fails setup or hold"
}
