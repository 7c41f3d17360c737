source [file join [file dirname [info script]] eco1_common.tcl]

load_corner_stage 05_route
set block [ord::get_db_block]
set start [read_start_cells]
set dir [stage_dir 06_timing]
file mkdir $dir

proc extract_routed {} {
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules -for_timing
    read_constraints
}

proc worst {scene kind} {
    return [sta::worst_slack_scene [sta::find_scene $scene] $kind]
}

proc figures {} {
    return [list [worst slow max] [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max] \
        [worst fast min] [sta::total_negative_slack_scene_cmd [sta::find_scene fast] min]]
}

# ECO ENDPOINTS
# The D pins of the new flops and of the reconnected registers, and the SI pins that the stitch
# changed, as pins of the timer.
proc eco_endpoints {start} {
    set pins {}
    foreach inst [own_instances $start] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            foreach pin {D SI} {
                lappend pins [sta::db_to_sta_pin [$inst findITerm $pin]]
            }
            set feeds [[$inst findITerm QN] getNet]
            foreach iterm [$feeds getITerms] {
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    lappend pins [sta::db_to_sta_pin $iterm]
                }
            }
        }
    }
    set channel [open [file join [stage_dir 01_netlist] reconnected.tsv]]
    gets $channel
    while {[gets $channel line] >= 0} {
        lassign [split $line \t] name pin
        lappend pins [sta::db_to_sta_pin [[[ord::get_db_block] findInst $name] findITerm $pin]]
    }
    close $channel
    return [lsort -unique $pins]
}

proc eco_startpoints {start} {
    set pins {}
    foreach inst [own_instances $start] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend pins [sta::db_to_sta_pin [$inst findITerm CLK]]
        }
    }
    return $pins
}

# Setup at SS and hold at FF of the ECO's own paths, and of the status bits at the ports.
proc write_path_reports {tag} {
    set endpoints [eco_endpoints $::start]
    set startpoints [eco_startpoints $::start]
    set file [file join $::dir paths_$tag.rpt]
    set count [llength $endpoints]
    report_checks -to $endpoints -corner slow -path_delay max -group_path_count $count -endpoint_path_count 1 \
        -format full_clock_expanded -fields {fanout cap slew} > $file
    report_checks -to $endpoints -corner fast -path_delay min -group_path_count $count -endpoint_path_count 1 \
        -format full_clock_expanded -fields {fanout cap slew} >> $file
    if {[llength $startpoints] > 0} {
        report_checks -from $startpoints -corner slow -path_delay max -group_path_count $count -endpoint_path_count 1 \
            -format end >> $file
        report_checks -from $startpoints -corner fast -path_delay min -group_path_count $count -endpoint_path_count 1 \
            -format end >> $file
    }
    set status [get_ports {dec_tdata[31] dec_tdata[30] dec_tdata[29] dec_tdata[28] dec_tdata[27] dec_tdata[26]
        dec_tdata[25] dec_tdata[24] dec_tdata[23] dec_tdata[22] dec_tdata[21]}]
    set file [file join $::dir status_ports_$tag.rpt]
    report_checks -to $status -corner slow -path_delay max -group_path_count 11 -endpoint_path_count 1 \
        -format full_clock_expanded > $file
    report_checks -to $status -corner fast -path_delay min -group_path_count 11 -endpoint_path_count 1 \
        -format full_clock_expanded >> $file

    # One line a path: corner, check, slack, start, end and logic stages.
    set summary [open [file join $::dir paths_$tag.tsv] w]
    puts $summary "corner\tcheck\tslack_ps\tstartpoint\tendpoint\tstages"
    foreach {scene kind check targets} [list slow max setup $endpoints fast min hold $endpoints \
            slow max setup $status fast min hold $status] {
        foreach path [find_timing_paths -to $targets -path_delay $kind -corner $scene \
                -group_path_count [llength $targets] -endpoint_path_count 1] {
            set stages 0
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
                    incr stages
                }
            }
            puts $summary [join [list $scene $check [format %.1f [get_property $path slack]] \
                [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
                [expr {$stages - 1}]] \t]
        }
    }
    close $summary
}

extract_routed
set before [figures]
puts [format "before repair: setup %s ps (TNS %s) at SS, hold %s ps (TNS %s) at FF" \
    {*}[lmap value $before {sta::format_time $value 1}]]
write_path_reports before

# REPAIR
# Release cells are locked and dont_touch, so that only the ECO's own logic is sized, buffered or
# moved. For setup the nets that release cells drive are dont_touch as well, so that no release load
# ends up behind a new buffer. Hold repair may then put a buffer in front of a new pin on such a net
# (the SI of a new flop fed from its chain neighbour), which leaves the release loads where they are.
# Every flag set here is taken off again.
set marked_insts {}
set release_nets {}
set shared_nets {}
foreach inst [$block getInsts] {
    if {[dict exists $start [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend marked_insts $inst
    }
}
foreach net [$block getNets] {
    if {[$net isDoNotTouch] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set own_driver 0
    set own_load 0
    foreach iterm [$net getITerms] {
        set own [expr {![dict exists $start [[$iterm getInst] getName]]}]
        if {[$iterm isOutputSignal]} {
            set own_driver [expr {$own_driver || $own}]
        } else {
            set own_load [expr {$own_load || $own}]
        }
    }
    if {!$own_driver} {
        $net setDoNotTouch 1
        lappend release_nets $net
        if {$own_load} {
            lappend shared_nets $net
        }
    }
}

proc cell_places {} {
    set places [dict create]
    foreach inst [$::block getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $places
}

# The repair judges its own cells by estimated wires, and the routed slack of the sequencer's adders
# has come out 7 to 11 ps below the repair's figure, so the repair works to a margin and not to zero.
set eco1_setup_margin 10                          ;# ps at SS
set setup_miss [expr {[worst slow max] < [sta::time_ui_sta $eco1_setup_margin]}]
set eco1_setup_rounds 4

set hold_miss [expr {[worst fast min] < [sta::time_ui_sta $hold_margin]}]

# Sign-off's extraction has read slews up to 4% above this timer's on the ECO's nets (324 ps on a
# 320 ps limit where this timer read 312), so the electrical limits are repaired to a margin.
set eco1_limit_margin 10                          ;# percent
set limit_miss [expr {[sta::max_slew_check_slack_limit] < $eco1_limit_margin / 100.0
    || [sta::max_capacitance_check_slack_limit] < $eco1_limit_margin / 100.0}]

set repaired 0
if {$setup_miss || $hold_miss || $limit_miss} {
    set repaired 1
    set places [cell_places]
    set locked [lock_start_cells $start]
    global_route -start_incremental
    repair_design -slew_margin $eco1_limit_margin -cap_margin $eco1_limit_margin

    # The repair stops where a step gains less than it costs over the whole design, which the few
    # ECO paths rarely outweigh, so it is called again while the worst slack still improves.
    set setup_rounds 0
    while {$setup_miss && $setup_rounds < $eco1_setup_rounds} {
        incr setup_rounds
        set previous [worst slow max]
        repair_timing -setup -setup_margin $eco1_setup_margin
        set setup_miss [expr {[worst slow max] < [sta::time_ui_sta $eco1_setup_margin]}]
        puts [format "setup repair %d: %s ps" $setup_rounds [sta::format_time [worst slow max] 1]]
        if {[worst slow max] <= $previous} {
            break
        }
    }
    foreach net $shared_nets {
        $net setDoNotTouch 0
    }
    repair_timing -hold -hold_margin $hold_margin
    foreach net $shared_nets {
        $net setDoNotTouch 1
    }

    detailed_placement
    check_placement -verbose
    unlock_cells $locked
    connect_supplies

    # Nets of new, resized or moved cells lose their wires and are routed again.
    set touched [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $places $name] && [dict get $places $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
            continue
        }
        foreach net_name [signal_nets_of $inst] {
            dict set touched $net_name [$block findNet $net_name]
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "repair: [dict size $touched] nets to route again"
    global_route -end_incremental
    lassign [split $signal_layers -] bottom_layer top_layer
    detailed_route \
        -output_drc $dir/drc.rpt \
        -bottom_routing_layer $bottom_layer \
        -top_routing_layer $top_layer \
        -droute_end_iter $drc_iterations \
        -verbose 1
    connect_supplies
    if {[file size $dir/drc.rpt] > 0} {
        error "the router left violations, see $dir/drc.rpt"
    }
    if {[check_wiring] > 0} {
        error "wiring faults after the repair's route"
    }
    write_touched_nets 06_timing [dict keys $touched]
} else {
    puts "repair: nothing misses at the margins, so nothing is repaired"
    write_touched_nets 06_timing {}
}

foreach inst $marked_insts {
    $inst setDoNotTouch 0
}
foreach net $release_nets {
    $net setDoNotTouch 0
}
check_start_cells $start

# The database is written before the last extraction, which drops the router's patches.
finish_stage 06_timing
extract_routed
set after [figures]
puts [format "after repair: setup %s ps (TNS %s) at SS, hold %s ps (TNS %s) at FF" \
    {*}[lmap value $after {sta::format_time $value 1}]]
write_path_reports after
report_stage 06_timing

set channel [open $dir/summary.txt a]
puts $channel "repaired $repaired"
foreach tag {before after} values [list $before $after] {
    puts $channel [format "%s setup_wns_slow %s setup_tns_slow %s hold_wns_fast %s hold_tns_fast %s" $tag \
        {*}[lmap value $values {sta::format_time $value 1}]]
}
close $channel
check_constrained

# A miss left here is not an error of this step: the final step's mode checks fail on it, once every
# view is written for the record.
if {[lindex $after 0] < 0 || [lindex $after 2] < 0} {
    puts "WARNING timing still misses after the repair"
}
