source [file join [file dirname [info script]] eco1_common.tcl]

read_corner_libraries
read_db [database_of 03_scan]
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
set_wire_values
set block [ord::get_db_block]
set dir [stage_dir 04_clock]
file mkdir $dir

# LEAVES
set leaves [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
        continue
    }
    set name [$net getName]
    if {[dict exists $leaves $name]} {
        continue
    }
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq "NULL"} {
        set box [[lindex [$net getBTerms] 0] getBBox]
        set point [list [$box xCenter] [$box yCenter]]
        set cell [[lindex [$net getBTerms] 0] getName]
    } else {
        set point [point_of $driver]
        set cell [[$driver getInst] getName]
    }
    dict set leaves $name [list [branch_of $net] $cell {*}$point]
}
puts "clock leaves: [dict size $leaves]"

# RELEASE LATENCY
# Mean clock arrival at SS of each leaf's flops in release 1.0's clock report.
set leaf_latency [dict create]
set channel [open $::env(ECO1_RELEASE_SINKS)]
gets $channel
while {[gets $channel line] >= 0} {
    lassign [split $line \t] clock kind instance - - - driver - - ss
    if {$kind eq "flop"} {
        dict lappend leaf_latency $driver $ss
    }
}
close $channel
dict for {driver values} $leaf_latency {
    dict set leaf_latency $driver [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# CONNECTION
# Each new flop hangs on a leaf of its own branch, never on another gate's or the ungated tree. A
# leaf takes a few new flops at most, since each adds to the delay of every flop on it. Of the leaves
# with room, the one nearest in wire and in time is taken: every ps that a leaf arrives after its
# branch's earliest counts as 4 um, so that the load falls on early leaves, which stay within the
# tree's skew after it.
set leaf_room 4
set micron_per_ps 4.0
set earliest [dict create]
dict for {net leaf} $leaves {
    lassign $leaf leaf_branch cell
    if {[dict exists $leaf_latency $cell]} {
        set latency [dict get $leaf_latency $cell]
        if {![dict exists $earliest $leaf_branch] || $latency < [dict get $earliest $leaf_branch]} {
            dict set earliest $leaf_branch $latency
        }
    }
}
set taken [dict create]
set report {}
set touched {}
foreach entry [read_new_registers] {
    lassign $entry name master branch
    set flop [$block findInst $name]
    set wanted [database_name $branch]
    set point [point_of [$flop findITerm CLK]]
    set best ""
    dict for {net leaf} $leaves {
        lassign $leaf leaf_branch cell x y
        if {($leaf_branch ne $wanted && $leaf_branch ne $branch)
            || ([dict exists $taken $net] && [dict get $taken $net] >= $leaf_room)} {
            continue
        }
        set distance [manhattan $point [list $x $y]]
        set cost [microns $distance]
        if {[dict exists $leaf_latency $cell]} {
            set cost [expr {$cost + $micron_per_ps * ([dict get $leaf_latency $cell] - [dict get $earliest $leaf_branch])}]
        }
        if {$best eq "" || $cost < [lindex $best 3]} {
            set best [list $net $distance $cell $cost]
        }
    }
    if {$best eq ""} {
        error "no clock leaf on the branch $branch of $name"
    }
    lassign $best net distance cell
    dict incr taken $net
    set clock_net [$block findNet $net]
    set mates [llength [$clock_net getITerms]]
    [$flop findITerm CLK] connect $clock_net
    if {[branch_of $clock_net] ni [list $wanted $branch]} {
        error "$name would hang on [branch_of $clock_net], not on $branch"
    }
    lappend touched $net
    lappend report [list $name $branch $cell $net [format %.1f [microns $distance]] [expr {$mates - 1}]]
}

# ARRIVAL ESTIMATE
# Before routing, with placement wires: each new flop's clock arrival at SS against the other flops
# of its leaf. The routed figures come from the clock report on the final design.
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

proc latency {pin} {
    with_output_to_variable text {report_arrival -scene slow -digits 3 $pin}
    if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        error "no clock arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2.0}]
}

set channel [open $dir/clock_branches.tsv w]
puts $channel "instance\tbranch\tleaf\tleaf_net\tdistance_um\trelease_leaf_sinks\tss_ps\tleaf_mean_ss_ps"
foreach row $report {
    lassign $row name branch cell net
    set flop_pin [sta::db_to_sta_pin [[$block findInst $name] findITerm CLK]]
    set own [latency $flop_pin]
    set others {}
    foreach iterm [[$block findNet $net] getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [$inst getName] ne $name && [regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} {
            lappend others [latency [sta::db_to_sta_pin $iterm]]
        }
    }
    set mean [expr {[llength $others] ? [tcl::mathop::+ {*}$others] / double([llength $others]) : $own}]
    puts $channel [join [concat $row [format %.1f $own] [format %.1f $mean]] \t]
    puts [format "%s on %s at %s: %.1f ps, leaf mean %.1f ps" $name $branch $cell $own $mean]
}
close $channel

write_touched_nets 04_clock $touched
finish_stage 04_clock
