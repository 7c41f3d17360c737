# From the clock tree on, every stage times the slow corner for setup and the fast one for hold
# in one session. The SRAM has a typical view only, which serves both corners.
proc read_corner_libraries {} {
    define_corners {*}[dict keys $::timing_corners]
    dict for {corner suffix} $::timing_corners {
        # The kit ships a second, later RVT FF view of the simple cells; the first issue of each
        # library matches the SS views.
        foreach flavour $::timing_libraries {
            set families [dict create]
            foreach path [lsort [glob $::platform_dir/lib/NLDM/asap7sc7p5t_*_${flavour}_${suffix}_nldm_2*.lib*]] {
                regexp {asap7sc7p5t_([A-Z]+)_} [file tail $path] -> family
                if {![dict exists $families $family]} {
                    dict set families $family $path
                    read_liberty -corner $corner $path
                }
            }
        }
        read_liberty -corner $corner $::platform_dir/lib/NLDM/$::macro_master.lib
    }
}

# Behind the tree the SDC is read with ::clock_tree_built set, so that port budgets follow the tree.
proc load_corner_stage {previous {tree_built 1}} {
    read_corner_libraries
    read_db [database_of $previous]
    set ::clock_tree_built $tree_built
    read_sdc $::env(LAYOUT_SDC)
    if {$tree_built} {
        set_propagated_clock [all_clocks]
    }
    set_wire_values
    set_dont_use [concat $::dont_use_cells $::repair_dont_use]
}

# PORT BUDGETS ON WIRES
# Port budgets count from the register whose clock arrival lies nearest the mean when the SDC is
# read. Read before any wire was estimated, that register was clocked 13 ps early at SS and 8 ps
# early at FF, so a stage reads the SDC again once its parasitics are in place.
proc read_constraints {} {
    read_sdc $::env(LAYOUT_SDC)
    set_propagated_clock [all_clocks]
}

# STAGE SUMMARY
# Setup at the slow corner, hold at the fast one, cells, SLVT share and utilisation, in the log and in
# summary.txt beside the stage's database.
proc report_stage {name} {
    set dir [stage_dir $name]
    file mkdir $dir
    report_checks -corner slow -path_delay max -group_path_count 5 -format full_clock_expanded > $dir/setup.rpt
    report_checks -corner fast -path_delay min -group_path_count 5 -format full_clock_expanded > $dir/hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/limits.rpt
    report_clock_skew -setup > $dir/clock_skew.rpt
    report_clock_skew -hold >> $dir/clock_skew.rpt

    set cells 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller] || [$master getType] in {CORE_WELLTAP ENDCAP} || [$master isBlock]} {
            continue
        }
        incr cells
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt
        }
    }
    set slow [sta::find_scene slow]
    set fast [sta::find_scene fast]
    set summary [list \
        "stage $name" \
        "setup_wns_slow [sta::format_time [sta::worst_slack_scene $slow max] 1]" \
        "setup_tns_slow [sta::format_time [sta::total_negative_slack_scene_cmd $slow max] 1]" \
        "hold_wns_fast [sta::format_time [sta::worst_slack_scene $fast min] 1]" \
        "hold_tns_fast [sta::format_time [sta::total_negative_slack_scene_cmd $fast min] 1]" \
        "hold_wns_slow [sta::format_time [sta::worst_slack_scene $slow min] 1]" \
        "cells $cells" \
        "slvt_cells $slvt ([format %.1f [expr {100.0 * $slvt / $cells}]]%)" \
        "limit_violations [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance, [sta::max_fanout_violation_count] fanout"]
    set channel [open $dir/summary.txt w]
    foreach line $summary {
        puts $line
        puts $channel $line
    }
    close $channel
    report_design_area
    report_design_area >> $dir/summary.txt
}

# Behind the tree the timer lists input ports that drive nothing (the unused bits of reg_wdata) as
# unconstrained endpoints. Those are let pass, every other endpoint must be timed.
proc check_constrained {} {
    with_output_to_variable text {check_setup -verbose -unconstrained_endpoints}
    set open {}
    foreach line [split $text "\n"] {
        if {![regexp {^\s+(\S+)$} $line -> name]} {
            continue
        }
        set bterm [[ord::get_db_block] findBTerm $name]
        if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT"
            && ([$bterm getNet] eq "NULL" || [llength [[$bterm getNet] getITerms]] == 0)} {
            continue
        }
        lappend open $name
    }
    if {[llength $open] > 0} {
        error "[llength $open] unconstrained endpoints, such as [lrange $open 0 4]"
    }
}
