source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

# START
# Release 2.2's routed database, timed at the fast grade's period with its own parasitics, so that
# the edit can see which inputs of the output register's logic have slack to spare.
read_corner_libraries
read_db $::env(ECO2_START_DB)
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
set_wire_values
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing

set db [ord::get_db]
set block [ord::get_db_block]

# QUERIES
proc flop {pattern} {
    set found [get_cells $pattern]
    if {[llength $found] != 1} {
        error "[llength $found] flip-flops match $pattern"
    }
    return [sta::sta_to_db_inst $found]
}

proc iterm_of {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "[$inst getName] has no pin $pin"
    }
    return $iterm
}

proc net_of {inst pin} {
    set net [[iterm_of $inst $pin] getNet]
    if {$net eq "NULL"} {
        error "[$inst getName]/$pin is not connected"
    }
    return $net
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "net [$net getName] has no cell driver"
}

proc input_iterms {inst} {
    set iterms {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend iterms $iterm
        }
    }
    return $iterms
}

# The gate that forms a flip-flop's D, through an inverter if there is one.
proc data_gate {inst} {
    set gate [driver_of [net_of $inst D]]
    if {[string match INV* [[$gate getMaster] getName]]} {
        set gate [driver_of [net_of $gate A]]
    }
    return $gate
}

proc cell_of {inst} {
    return [[$inst getMaster] getName]
}

proc pin_slack {iterm} {
    return [get_property [get_pins [$iterm getName]] slack_max]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# REGISTERS THE CHANGE READS
# Every flip-flop gives QN only, so a zero test of U is an AND of the QN nets.
set window_sum {}
for {set bit 0} {$bit < 11} {incr bit} {
    lappend window_sum [net_of [flop "sequencer.window_sum\\\[$bit\\\]*"] QN]
}
set converged_n [net_of [flop "output_unit.converged*"] QN]
set limit_reached_n [net_of [flop "output_unit.limit_reached*"] QN]

set status_copy {}
foreach bit {0 1 21 22 23 24 25 26 27 28 29 30 31} {
    dict set status_copy $bit [net_of [flop "crossings.status_register\\\[$bit\\\]*"] QN]
}

# STATUS BEAT CONDITION
# The failures register loads on the status beat. Its D logic shares two enables: an OR2 of the
# inverted load condition and the inverted core reset, and a NAND2 of that condition and the
# reset. The first gives next_status inverted (through the condition's AO21) and the second the
# reset, both from registers only.
set failures [get_cells "output_unit.failures*"]
set shared {}
foreach cell $failures {
    set inputs [lsort -unique [lmap iterm [input_iterms [data_gate [sta::sta_to_db_inst $cell]]] {[$iterm getNet] getName}]]
    if {$cell eq [lindex $failures 0]} {
        set shared $inputs
    } else {
        set shared [lmap name $shared {expr {$name in $inputs ? $name : [continue]}}]
    }
}
set load_or {}
set load_nand {}
foreach name $shared {
    set driver [driver_of [$block findNet $name]]
    if {[string match OR2x* [cell_of $driver]]} {
        lappend load_or $driver
    } elseif {[string match NAND2x* [cell_of $driver]]} {
        lappend load_nand $driver
    }
}
if {[llength $load_or] != 1 || [llength $load_nand] != 1} {
    error "the failures register's enables are not one OR2 and one NAND2: $shared"
}
set condition [net_of $load_or A]
if {![string match AO21x* [cell_of [driver_of $condition]]]} {
    set condition [net_of $load_or B]
}
set next_status_n [net_of [driver_of $condition] B]
set core_reset [expr {[net_of $load_nand A] eq $condition ? [net_of $load_nand B] : [net_of $load_nand A]}]
puts "next_status inverted: [$next_status_n getName], core reset: [$core_reset getName]"

# CORE SIDE ENTRY
# The output register's D is a NAND of product-of-sums gates, one sum for each source of the beat,
# each a select and its data. The entry is the sum whose pins have the most setup slack. Its select
# is an OR2 of a register term and the stall term, stream_valid and not dec_tready, which only an
# OAI21 of those two and the sum's own condition adds. The select pin moves to the stall net
# itself, and the data pin takes the rest of the select and the clean term from registers alone, so
# the dec_tready paths of the entry lose a gate and gain none:
#   sum = stall | clean_pending_n & (register_term | condition_n | data)
set output_flop [flop "output_unit.dec_tdata\\\[3\\\]*"]
set output_gate [driver_of [net_of $output_flop D]]
set best_slack -1e9
foreach iterm [input_iterms $output_gate] {
    set product [driver_of [$iterm getNet]]
    set sums [dict create]
    foreach input [input_iterms $product] {
        dict lappend sums [string index [[$input getMTerm] getName] 0] $input
    }
    dict for {sum inputs} $sums {
        set worst [tcl::mathfunc::min {*}[lmap input $inputs {pin_slack $input}]]
        if {$worst > $best_slack} {
            set best_slack $worst
            set entry_pins $inputs
        }
    }
}
puts "clean term enters [join [lmap pin $entry_pins {$pin getName}]] (worst slack [format %.1f $best_slack] ps)"
if {[llength $entry_pins] != 2} {
    error "the entry sum has [llength $entry_pins] pins, not a select and a data pin"
}
set select_pin {}
set data_pin {}
foreach pin $entry_pins {
    if {[string match SDFH* [cell_of [driver_of [$pin getNet]]]]} {
        set data_pin $pin
    } else {
        set select_pin $pin
    }
}
set select_gate [driver_of [$select_pin getNet]]
if {$data_pin eq {} || ![string match OR2x* [cell_of $select_gate]]} {
    error "the entry sum's select is not an OR2 beside a register's data"
}
set stall_gate {}
foreach pin {A B} {
    set net [net_of $select_gate $pin]
    if {[string match OAI21x* [cell_of [driver_of $net]]]} {
        set stall_gate [driver_of $net]
    } else {
        set register_term $net
    }
}
if {$stall_gate eq {}} {
    error "the entry sum's select has no OAI21 stall term"
}
set stream_valid_n [net_of $stall_gate A1]
set entry_condition [net_of $stall_gate B]
if {![string match SDFH* [cell_of [driver_of $stream_valid_n]]]} {
    error "the stall term's A1 is not a register"
}

# The stall net: an inverted OR2 of stream_valid's QN and the dec_tready port buffer.
set stall {}
foreach iterm [$stream_valid_n getITerms] {
    set gate [$iterm getInst]
    if {![string match OR2x* [cell_of $gate]]} {
        continue
    }
    set other [expr {[net_of $gate A] eq $stream_valid_n ? [net_of $gate B] : [net_of $gate A]}]
    if {[[driver_of $other] getName] ne "port_buffer_dec_tready"} {
        continue
    }
    foreach load [[net_of $gate Y] getITerms] {
        if {[$load isInputSignal] && [string match INVx* [cell_of [$load getInst]]]} {
            set stall [net_of [$load getInst] Y]
        }
    }
}
if {$stall eq {}} {
    error "no stall net (stream_valid and not dec_tready)"
}
puts "select [$select_pin getName] moves to the stall net [$stall getName]"

# REGISTER SIDE ENTRY
# The STATUS read of bit 3 is a sum of the STATUS decode and the copy's bit 3. Those pins move to
# the inverse of the clean term, so the copy's constant bit 3 is no longer read.
set read_flop [flop "registers.reg_rdata\\\[3\\\]*"]
set read_gate [data_gate $read_flop]
set status_bit3 [net_of [flop "crossings.status_register\\\[3\\\]*"] QN]
set read_pins [lmap iterm [input_iterms $read_gate] {expr {[$iterm getNet] eq $status_bit3 ? $iterm : [continue]}}]
if {[llength $read_pins] == 0} {
    error "no pin of [$read_gate getName] reads status_register\[3\]"
}

# NEW LOGIC
# Each gate as {name cell {pin source ...}}. A source is an existing net, the name of an earlier
# gate's output, or tie to leave the pin on its module's tie net. Gates are taken in this order.
proc zero_detect {prefix bits} {
    set gates {}
    foreach {low high} [lrange $bits 0 9] index {0 1 2 3 4} {
        lappend gates [list ${prefix}_pair$index NAND2 [list A $low B $high]]
    }
    lappend gates [list ${prefix}_quad0 NOR2 [list A ${prefix}_pair0 B ${prefix}_pair1]]
    lappend gates [list ${prefix}_quad1 NOR2 [list A ${prefix}_pair2 B ${prefix}_pair3]]
    lappend gates [list ${prefix}_top INV [list A [lindex $bits 10]]]
    lappend gates [list ${prefix}_high NOR2 [list A ${prefix}_pair4 B ${prefix}_top]]
    lappend gates [list ${prefix}_octet NAND2 [list A ${prefix}_quad0 B ${prefix}_quad1]]
    return $gates
}

# clean = converged OR (limit reached AND U = 0), from the sequencer's U on the core side and from
# the register copy's bits on the register side.
set core_gates [zero_detect core_zero $window_sum]
lappend core_gates [list core_limit NOR2 [list A core_zero_octet B $limit_reached_n]]
lappend core_gates [list core_converged INV [list A $converged_n]]
lappend core_gates [list core_unclean AOI22 [list A1 core_limit A2 core_zero_high B1 core_converged B2 tie]]
lappend core_gates [list core_clean_pending NOR2 [list A core_unclean B $next_status_n]]
lappend core_gates [list core_hold NOR2 [list A $register_term B [$data_pin getNet]]]
lappend core_gates [list core_entry AOI22 [list A1 core_clean_pending A2 $core_reset B1 core_hold B2 $entry_condition]]

set register_bits [lmap bit {21 22 23 24 25 26 27 28 29 30 31} {dict get $status_copy $bit}]
set register_gates [zero_detect register_zero $register_bits]
lappend register_gates [list register_limit NOR2 [list A register_zero_octet B [dict get $status_copy 1]]]
lappend register_gates [list register_converged INV [list A [dict get $status_copy 0]]]
lappend register_gates [list register_unclean AOI22 [list A1 register_limit A2 register_zero_high B1 register_converged B2 tie]]

# SPARE CHOICE
# Each gate takes the nearest free spare of its cell to the cells it connects to: the drivers of
# its existing inputs, the cells already chosen for its other inputs, and the pins it will drive.
# A spare whose pins the router could not reach in an earlier attempt without moving held wiring
# is refused (see flow/eco2_route.tcl).
set refused {}
set refused_file [stage_dir 02_route]/refused_spares.txt
if {[file exists $refused_file]} {
    set channel [open $refused_file]
    set refused [split [string trim [read $channel]] "\n"]
    close $channel
}
set free [dict create]
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [$inst getName] ni $refused} {
        dict lappend free [[$inst getMaster] getName] $inst
    }
}
puts "refused spares: [llength $refused]"
set chosen [dict create]
set eco_prefix eco2_

proc spare_for {gate cell sources sinks} {
    set points {}
    foreach {pin source} $sources {
        if {$source eq "tie"} {
            continue
        }
        if {[dict exists $::chosen $source]} {
            lappend points [centre [dict get $::chosen $source]]
        } else {
            lappend points [centre [driver_of $source]]
        }
    }
    foreach sink $sinks {
        lappend points [centre [$sink getInst]]
    }
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    set master ${cell}x1_ASAP7_75t_$::spare_flavour
    set best {}
    foreach inst [dict get $::free $master] {
        lassign [centre $inst] spare_x spare_y
        set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        if {$best eq {} || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq {}} {
        error "no free spare $master for $gate"
    }
    dict set ::free $master [lsearch -all -inline -not -exact [dict get $::free $master] $best]
    dict set ::chosen $gate $best
    return $best
}

# Pins of existing cells that each gate's output will drive, and the entry's select, which moves to
# an existing net.
set sinks [dict create core_entry [list $data_pin] register_unclean $read_pins]
set moves [list $select_pin $stall]

# TABLE
# Every pin of each used spare and every moved pin of an existing cell, with its net before and after.
file mkdir [stage_dir 01_edit]
set table [open [stage_dir 01_edit]/eco2_spares.tsv w]
puts $table "# Generated by flow/eco2_edit.tcl from release 2.2's routed database; do not edit."
puts $table [join {instance cell module pin net previous_net} \t]
set changed_nets [dict create]

proc record {inst pin net previous} {
    set name [$inst getName]
    set module [expr {[string match spare_* $name] ? [string range $name 0 7] : "-"}]
    puts $::table [join [list $name [[$inst getMaster] getName] $module $pin $net $previous] \t]
    foreach changed [list $net $previous] {
        if {$changed ne "-"} {
            dict set ::changed_nets $changed 1
        }
    }
}

# EDIT
# Inputs leave their tie net one by one, outputs get a net of their own, and the existing pins move
# last, once every new net exists. The spare stage set the spares and their tie nets dont_touch,
# which a used spare and a tie net that loses a branch give up.
set new_nets [dict create]
foreach gate [concat $core_gates $register_gates] {
    lassign $gate name cell sources
    set gate_sinks [expr {[dict exists $sinks $name] ? [dict get $sinks $name] : {}}]
    set inst [spare_for $name $cell $sources $gate_sinks]
    $inst setDoNotTouch 0
    foreach {pin source} $sources {
        set iterm [iterm_of $inst $pin]
        set tie [[$iterm getNet] getName]
        [$iterm getNet] setDoNotTouch 0
        if {$source eq "tie"} {
            record $inst $pin $tie $tie
            continue
        }
        set net [expr {[dict exists $new_nets $source] ? [dict get $new_nets $source] : $source}]
        $iterm disconnect
        $iterm connect $net
        record $inst $pin [$net getName] $tie
    }
    set output [odb::dbNet_create $block $eco_prefix$name]
    [iterm_of $inst Y] connect $output
    dict set new_nets $name $output
    record $inst Y [$output getName] -
    puts "$name: [$inst getName] ([[$inst getMaster] getName])"
}

foreach name [dict keys $sinks] {
    foreach iterm [dict get $sinks $name] {
        lappend moves $iterm [dict get $new_nets $name]
    }
}
foreach {iterm net} $moves {
    set previous [[$iterm getNet] getName]
    $iterm disconnect
    $iterm connect $net
    record [$iterm getInst] [[$iterm getMTerm] getName] [$net getName] $previous
}
close $table

# Every net that gained or lost a pin loses its wiring, for the routing stage to route again.
foreach name [dict keys $changed_nets] {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    $net setWireOrdered 0
}
puts "changed nets: [dict size $changed_nets]"
set changed_list [open [stage_dir 01_edit]/changed_nets.txt w]
puts $changed_list [join [lsort [dict keys $changed_nets]] \n]
close $changed_list

finish_stage 01_edit
write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] [stage_dir 01_edit]/$top_module.v
