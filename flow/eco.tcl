source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

load_corner_stage 12_detail_route

set block [ord::get_db_block]
set reports [stage_dir 13_eco]
file mkdir $reports

proc extract_routed {} {
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules -for_timing
    read_constraints
}

# Setup at SS, hold at FF and the electrical limits on extracted wires decide whether a round runs.
# Hold counts as missed below the repair margin, because routing takes up to 6 ps of it away after
# the repair at global route.
proc misses {} {
    set setup [sta::worst_slack_scene [sta::find_scene slow] max]
    set hold [sta::worst_slack_scene [sta::find_scene fast] min]
    set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]
        + [sta::max_fanout_violation_count]}]
    puts [format "extracted: setup %s ps at SS, hold %s ps at FF, %d limit violations" \
        [sta::format_time $setup 1] [sta::format_time $hold 1] $limits]
    return [expr {$setup < 0 || $hold < [sta::time_ui_sta $::hold_margin] || $limits > 0}]
}

# Cells as {master x y}, to find what a round changed.
proc cell_places {} {
    set places [dict create]
    foreach inst [$::block getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $places
}

extract_routed
set round 0
set eco_rounds 2
while {[misses] && $round < $eco_rounds} {
    incr round
    puts "ECO round $round"
    set before [cell_places]

    # Only new and resized cells may move in legalisation.
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $hold_margin
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
    check_placement -verbose
    connect_supplies

    # Nets whose pins were added, resized or moved lose their wires and are routed again.
    set touched [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] $net
            }
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "ECO round $round: [dict size $touched] nets to route again"
    global_route -end_incremental
    lassign [split $signal_layers -] bottom_layer top_layer
    detailed_route \
        -output_drc $reports/drc_round$round.rpt \
        -bottom_routing_layer $bottom_layer \
        -top_routing_layer $top_layer \
        -droute_end_iter $drc_iterations \
        -verbose 1
    connect_supplies
    extract_routed
}
puts "ECO rounds run: $round"

# The database is written before the last extraction, which drops the router's patches.
finish_stage 13_eco
extract_routed
report_stage 13_eco
set channel [open $reports/summary.txt a]
puts $channel "eco_rounds $round"
close $channel
check_constrained
