source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

load_corner_stage 09_detail_place 0

set db [ord::get_db]
set block [ord::get_db_block]

# CLOCK WIRES
# The platform prices clock wires at 51 ohm/um; the trunks run on M5 and M6, near 19.
set_wire_rc -clock -layer $clock_wire_layer

# PORT BUFFERS
# Every port that switches meets a buffer of its own at its pin, so that its drive and load do not
# depend on the logic behind. The port net is then held, because timing repair would otherwise
# move loads from behind a buffer onto it again.
set core [$block getCoreArea]
set clock_ports [list $core_clock_port $register_clock_port]
set buffered 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getName] in $clock_ports || [$bterm getSigType] ne "SIGNAL"} {
        continue
    }
    if {[llength [$net getITerms]] == 0} {
        continue
    }
    set input [expr {[$bterm getIoType] eq "INPUT"}]

    # The port keeps its net, which carries the port's name in the netlist. The logic moves to a
    # new net behind the buffer, so that no inner net shares a name with a port.
    set name [string map {[ _ ] _} [$bterm getName]]
    set buffer [odb::dbInst_create $block [$db findMaster $port_buffer] port_buffer_$name]
    set logic_net [odb::dbNet_create $block port_logic_$name]
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $logic_net
    }
    if {$input} {
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $logic_net
    } else {
        [$buffer findITerm A] connect $logic_net
        [$buffer findITerm Y] connect $net
    }
    set pin [$bterm getBBox]
    set x [expr {min(max([$pin xCenter], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
    set y [expr {min(max([$pin yCenter], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set_dont_touch [get_cells [$buffer getName]]
    $net setDoNotTouch 1
    incr buffered
}
puts "port buffers added: $buffered"
detailed_placement
connect_supplies

# SRAM CLOCK GATES
# Each macro's clock gate stands beside its clock pin, so that the tree builder takes it as a sink
# of the upper levels, with the macro behind it, and the wire from gate to pin stays short.
foreach inst [find_macros] {
    set pin [$inst findITerm clk]
    set gate ""
    foreach iterm [[$pin getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set gate [$iterm getInst]
        }
    }
    if {$gate eq "" || ![regexp {^ICG} [[$gate getMaster] getName]]} {
        error "the clock pin of [$inst getName] is not driven by a clock gate"
    }
    lassign [$pin getAvgXY] found pin_x pin_y
    $gate setLocation $pin_x $pin_y
    $gate setPlacementStatus PLACED
}
detailed_placement

# TREE
# Sink clusters span at most clock_cluster_diameter. Left free, the builder hung four lane-group
# clock gates on one 157 um net, whose RC its own estimate missed by 13 ps.
clock_tree_synthesis \
    -root_buf $clock_root_buffer \
    -buf_list $clock_buffers \
    -max_skew $clock_max_skew \
    -max_slew $clock_max_slew \
    -sink_clustering_max_diameter $clock_cluster_diameter \
    -apply_ndr none

# Clock nets that feed only tree cells and gates form the trunk.
proc is_sink {iterm} {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
        return [$iterm isInputSignal]
    }
    return [expr {[[$iterm getMTerm] getName] eq "CLK" && ![regexp {^(ICG|BUF)} [$master getName]]}]
}

proc clock_nets {} {
    set nets {}
    foreach net [$::block getNets] {
        if {[$net getSigType] eq "CLOCK"} {
            lappend nets $net
        }
    }
    return $nets
}

# TRUNK RULE
# The width tables of M4 to M7 go from 24 nm straight to 120 nm, so a double width is not legal
# there and the router would drop the whole rule. The trunk keeps the least width at double spacing.
create_ndr -name $clock_trunk_rule -spacing *2
set trunks 0
foreach net [clock_nets] {
    set feeds_sinks 0
    foreach iterm [$net getITerms] {
        if {[is_sink $iterm]} {
            set feeds_sinks 1
        }
    }
    if {!$feeds_sinks} {
        assign_ndr -ndr $clock_trunk_rule -net [$net getName]
        incr trunks
    }
}
puts "clock trunk nets with $clock_trunk_rule: $trunks"

# TIMING BEHIND THE TREE
# The SDC is read again on the estimated wires, so that port budgets count from the tree's mean
# arrival.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
read_constraints
report_clock_skew -setup
report_clock_latency

# REPAIR
repair_design
repair_timing -setup -setup_margin $tree_setup_margin

# Placement estimates read setup on the dec_tready input up to 29 ps better than the routed design,
# so hold repair keeps a reserve of setup here. It then pads the short branches behind that input
# and not the stretch shared with the 64 data enables.
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_reserve
detailed_placement
check_placement -verbose
connect_supplies

# REPORTS
estimate_parasitics -placement
read_constraints
report_stage 10_cts
report_cts -out_file [file join [stage_dir 10_cts] cts.rpt]
check_constrained

finish_stage 10_cts
