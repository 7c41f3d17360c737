source [file join [file dirname [info script]] eco1_common.tcl]

load_corner_stage 04_clock
set block [ord::get_db_block]
set start [read_start_cells]
set dir [stage_dir 05_route]
file mkdir $dir

# TOUCHED NETS
set names {}
foreach stage {01_netlist 02_place 03_scan 04_clock} {
    set channel [open [file join [stage_dir $stage] touched_nets.txt]]
    lappend names {*}[split [string trim [read $channel]] \n]
    close $channel
}
foreach inst [own_instances $start] {
    lappend names {*}[signal_nets_of $inst]
}
set nets {}
foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend nets $net
    }
}

# INCREMENTAL ROUTE
# The edits were made in earlier sessions, so each touched net has one pin joined again inside the
# incremental session, which marks it for the global router. Nets keep the wires they have, so that
# a clock leaf keeps its own wiring and only gains the branch to a new flop. ECO1_REWIRE=1 takes the
# wires off every touched net instead.
set rewire [expr {[info exists ::env(ECO1_REWIRE)] && $::env(ECO1_REWIRE) eq "1"}]
global_route -start_incremental
set wired 0
foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        incr wired
        if {$rewire} {
            odb::dbWire_destroy $wire
        }
    }
    set iterms [$net getITerms]
    if {[llength $iterms] == 0} {
        continue
    }
    # Port buffers and their nets are dont_touch, which stops a reconnection for a moment only.
    set iterm [lindex $iterms end]
    set inst [$iterm getInst]
    set keep_inst [$inst isDoNotTouch]
    set keep_net [$net isDoNotTouch]
    $inst setDoNotTouch 0
    $net setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $keep_inst
    $net setDoNotTouch $keep_net
}
puts "nets to route again: [llength $nets], $wired of them with wires"
global_route -end_incremental
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route \
    -output_drc $dir/drc.rpt \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer \
    -droute_end_iter $drc_iterations \
    -verbose 1
connect_supplies

# CHECKS
if {[file size $dir/drc.rpt] > 0} {
    error "the router left violations, see $dir/drc.rpt"
}
set faults [check_wiring]
puts "wiring faults: $faults"
if {$faults > 0} {
    error "$faults wiring faults after the route"
}

set channel [open $dir/routed_nets.txt w]
foreach net $nets {
    puts $channel [$net getName]
}
close $channel
write_touched_nets 05_route {}
finish_stage 05_route
