source [file join [file dirname [info script]] eco1_common.tcl]

read_corner_libraries
read_db [database_of 03_scan]
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
set_wire_values
set block [ord::get_db_block]
set start [read_start_cells]
set dir [stage_dir 04_clock]
file mkdir $dir

proc is_flop {inst} {
    return [regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# LEAVES
# Each leaf keeps its branch, its driver and the places of its driver and of its flops' clock pins,
# since the router extends a leaf's wire to a new flop from the nearest of those.
set leaves [dict create]
foreach inst [$block getInsts] {
    if {![is_flop $inst]} {
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
        continue
    }
    set name [$net getName]
    if {![dict exists $leaves $name]} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            set box [[lindex [$net getBTerms] 0] getBBox]
            set point [list [$box xCenter] [$box yCenter]]
            set cell [[lindex [$net getBTerms] 0] getName]
        } else {
            set point [point_of $driver]
            set cell [[$driver getInst] getName]
        }
        dict set leaves $name [dict create branch [branch_of $net] cell $cell point $point pins [list $point]]
    }
    dict set leaves $name pins [linsert [dict get $leaves $name pins] end [point_of [$inst findITerm CLK]]]
}
puts "clock leaves: [dict size $leaves]"

set taken [dict create]
set report {}
set touched {}
set ungated {}

proc nearest_pin {point pins} {
    set best ""
    foreach pin $pins {
        set distance [manhattan $point $pin]
        if {$best eq "" || $distance < $best} {
            set best $distance
        }
    }
    return $best
}

# GATED FLOPS
# A flop behind a clock gate hangs on the leaf of its own gate with the nearest release clock pin,
# four new flops a leaf at most. A lower limit sends the last flops of a group to leaves 40 to 65 um
# away, which slows those leaves far more than the extra pins on the nearest one.
set leaf_room 4
foreach entry [read_new_registers] {
    lassign $entry name master branch
    set flop [$block findInst $name]
    if {$branch in {clk reg_clk}} {
        lappend ungated $entry
        continue
    }
    set wanted [database_name $branch]
    set point [point_of [$flop findITerm CLK]]
    set best ""
    dict for {net leaf} $leaves {
        if {[dict get $leaf branch] ni [list $wanted $branch]
            || ([dict exists $taken $net] && [dict get $taken $net] >= $leaf_room)} {
            continue
        }
        set distance [nearest_pin $point [dict get $leaf pins]]
        if {$best eq "" || $distance < [lindex $best 1]} {
            set best [list $net $distance]
        }
    }
    if {$best eq ""} {
        error "no clock leaf on the branch $branch of $name"
    }
    lassign $best net distance
    dict incr taken $net
    set clock_net [$block findNet $net]
    set mates [llength [$clock_net getITerms]]
    [$flop findITerm CLK] connect $clock_net
    if {[branch_of $clock_net] ni [list $wanted $branch]} {
        error "$name would hang on [branch_of $clock_net], not on $branch"
    }
    lappend touched $net
    lappend report [list $name $branch [dict get $leaves $net cell] $net [format %.1f [microns $distance]] [expr {$mates - 1}]]
}

# NEW LEAVES
# The ungated new flops sit in one cluster of the sequencer, too many for the leaves around it. Each
# group of at most leaf_size of them gets a new leaf buffer of the tree's leaf master. The new leaves
# hang on one new buffer one level up, fed from the net above the release leaves' own parents, so
# that a release net gains a single pin load.
# The middle buffer is a BUFx8, as some release buffers at that level are. As a BUFx4f it put the
# routed new flops 9 ps after the tree's mean, although the placement estimate had them 1 ps after
# it. As a BUFx6f they came 2 ps before the mean, which cost setup on the paths into them from the
# groups' failure counts.
set leaf_size 24
set leaf_master BUFx6f_ASAP7_75t_L
set middle_master BUFx8_ASAP7_75t_L
set pair_margin 150                                ;# ps

proc centre {points} {
    set x 0
    set y 0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    return [list [expr {round($x / double([llength $points]))}] [expr {round($y / double([llength $points]))}]]
}

proc place_at {inst point} {
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    $inst setLocation [expr {[lindex $point 0] - $width / 2}] [expr {[lindex $point 1] - $height / 2}]
    $inst setPlacementStatus PLACED
}

proc plain {name} {
    return [string map {\\ {}} $name]
}

# An item is a list of flops that must share a leaf, with its centre and size. Items are split by
# place, halving the longer side of their box by size, until a part fits on one leaf.
proc split_items {items size} {
    set total 0
    set xs {}
    set ys {}
    foreach item $items {
        lassign $item flops x y
        incr total [llength $flops]
        lappend xs $x
        lappend ys $y
    }
    if {$total <= $size} {
        set flops {}
        foreach item $items {
            lappend flops {*}[lindex $item 0]
        }
        return [list $flops]
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
    set first {}
    set count 0
    while {$count < $total / 2 && [llength $sorted] > 1} {
        set item [lindex $sorted 0]
        set sorted [lrange $sorted 1 end]
        lappend first $item
        incr count [llength [lindex $item 0]]
    }
    return [concat [split_items $first $size] [split_items $sorted $size]]
}

set_wire_rc -clock -layer $clock_wire_layer
set new_cells {}
set by_clock [dict create]
foreach entry $ungated {
    lassign $entry name master branch
    set flop [$block findInst $name]
    dict lappend by_clock $branch [list $name {*}[point_of [$flop findITerm CLK]]]
}
set count 0
dict for {clock flops} $by_clock {
    set points {}
    set place [dict create]
    foreach flop $flops {
        lappend points [lrange $flop 1 2]
        dict set place [plain [lindex $flop 0]] $flop
    }
    set middle [centre $points]

    # The release leaf nearest the cluster, its parent net and the net above that.
    set nearest ""
    dict for {net leaf} $leaves {
        if {[dict get $leaf branch] ne $clock} {
            continue
        }
        set distance [manhattan $middle [dict get $leaf point]]
        if {$nearest eq "" || $distance < [lindex $nearest 1]} {
            set nearest [list $net $distance]
        }
    }
    if {$nearest eq ""} {
        error "no release leaf on $clock"
    }
    set leaf_driver [driver_of [$block findNet [lindex $nearest 0]]]
    set parent_net [[[$leaf_driver getInst] findITerm A] getNet]
    set parent_driver [driver_of $parent_net]
    if {$parent_driver eq "NULL" || ![regexp {^BUF} [[[$parent_driver getInst] getMaster] getName]]} {
        error "the leaf [[$leaf_driver getInst] getName] has no buffer above it"
    }
    set feed_net [[[$parent_driver getInst] findITerm A] getNet]
    puts "$clock: [llength $flops] new flops around [microns [lindex $middle 0]] [microns [lindex $middle 1]] um,\
        release leaf [[$leaf_driver getInst] getName] under [$parent_net getName], fed from [$feed_net getName]"

    set mid_name eco1_clkbuf_$count
    set mid_net_name eco1_clknet_$count
    incr count
    set mid [odb::dbInst_create $block [odb::dbDatabase_findMaster [ord::get_db] $middle_master] $mid_name]
    set mid_net [odb::dbNet_create $block $mid_net_name]
    $mid_net setSigType CLOCK
    assign_ndr -ndr $clock_trunk_rule -net $mid_net_name
    [$mid findITerm A] connect $feed_net
    [$mid findITerm Y] connect $mid_net
    place_at $mid $middle
    lappend touched [$feed_net getName] $mid_net_name
    lappend new_cells $mid

    # TIMING PAIRS
    # With every flop of the cluster on the middle net for a moment, the estimate gives the data
    # paths among them without skew. Launch and capture of the worst paths are kept on one leaf, so
    # that the leaf buffer is common to both and no skew between new leaves reaches those paths.
    # The margin is wide because the one heavily loaded net slows every launch: the worst path comes
    # out near -125 ps here and a few ps positive once routed.
    foreach flop $flops {
        [[$block findInst [lindex $flop 0]] findITerm CLK] connect $mid_net
    }
    estimate_parasitics -placement
    set pairs {}
    foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 2000 -endpoint_path_count 4] {
        set launch [plain [get_name [get_property [get_property $path startpoint] instance]]]
        set capture [plain [get_name [get_property [get_property $path endpoint] instance]]]
        if {$launch ne $capture && [dict exists $place $launch] && [dict exists $place $capture]} {
            lappend pairs [list [get_property $path slack] $launch $capture]
        }
    }
    set pairs [lsort -real -index 0 $pairs]
    set group_of [dict create]
    set members [dict create]
    dict for {name flop} $place {
        dict set group_of $name $name
        dict set members $name [list $name]
    }
    set merged 0
    foreach pair $pairs {
        lassign $pair slack launch capture
        if {$slack > [lindex $pairs 0 0] + $pair_margin} {
            break
        }
        set first [dict get $group_of $launch]
        set second [dict get $group_of $capture]
        if {$first eq $second
            || [llength [dict get $members $first]] + [llength [dict get $members $second]] > $leaf_size} {
            continue
        }
        foreach name [dict get $members $second] {
            dict set group_of $name $first
        }
        dict set members $first [concat [dict get $members $first] [dict get $members $second]]
        dict unset members $second
        incr merged
    }
    puts [format "%s: %d paths among the new flops, worst %.1f ps; %d pairs joined within %g ps of it" \
        $clock [llength $pairs] [lindex $pairs 0 0] $merged $pair_margin]
    set items {}
    dict for {key names} $members {
        set group_points {}
        set group_flops {}
        foreach name $names {
            lappend group_flops [dict get $place $name]
            lappend group_points [lrange [dict get $place $name] 1 2]
        }
        lappend items [list $group_flops {*}[centre $group_points]]
    }

    set leaf_points {}
    foreach group [split_items $items $leaf_size] {
        set leaf_name eco1_clkbuf_$count
        set net_name eco1_clknet_$count
        incr count
        set leaf [odb::dbInst_create $block [odb::dbDatabase_findMaster [ord::get_db] $leaf_master] $leaf_name]
        set net [odb::dbNet_create $block $net_name]
        $net setSigType CLOCK
        [$leaf findITerm A] connect $mid_net
        [$leaf findITerm Y] connect $net
        set group_points {}
        foreach flop $group {
            set iterm [[$block findInst [lindex $flop 0]] findITerm CLK]
            $iterm disconnect
            $iterm connect $net
            lappend group_points [lrange $flop 1 2]
        }
        set point [centre $group_points]
        place_at $leaf $point
        lappend leaf_points $point
        lappend new_cells $leaf
        lappend touched $net_name
        foreach flop $group {
            set distance [manhattan [lrange $flop 1 2] $point]
            lappend report [list [lindex $flop 0] $clock $leaf_name $net_name [format %.1f [microns $distance]] 0]
        }
    }
    place_at $mid [centre $leaf_points]
}

# ARRIVAL ESTIMATE
# Placement parasitics, clock wires on the tree's layer. The routed clock report gives the figures
# that count.
estimate_parasitics -placement

proc latency {pin} {
    with_output_to_variable text {report_arrival -scene slow -digits 3 $pin}
    if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        error "no clock arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2.0}]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# LEGALISATION
# Only the new clock buffers move. Every other cell is locked for the legaliser and gets its own
# status back.
set statuses [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $new_cells} {
        dict set statuses [$inst getName] PLACED
        $inst setPlacementStatus LOCKED
    }
}
set seeds [dict create]
foreach inst $new_cells {
    dict set seeds [$inst getName] [$inst getLocation]
}
detailed_placement
check_placement -verbose
dict for {name status} $statuses {
    [$block findInst $name] setPlacementStatus $status
}
check_start_cells $start
estimate_parasitics -placement

set channel [open $dir/clock_cells.tsv w]
puts $channel "instance\tmaster\tx_um\ty_um\tmoved_um\tinput_net\toutput_net\tloads"
foreach inst $new_cells {
    lassign [point_of [$inst findITerm Y]] x y
    set moved [microns [manhattan [$inst getLocation] [dict get $seeds [$inst getName]]]]
    set output [[$inst findITerm Y] getNet]
    puts $channel [join [list [$inst getName] [[$inst getMaster] getName] [format %.2f [microns $x]] \
        [format %.2f [microns $y]] [format %.2f $moved] [[[$inst findITerm A] getNet] getName] [$output getName] \
        [expr {[llength [$output getITerms]] - 1}]] \t]
}
close $channel

set channel [open $dir/clock_branches.tsv w]
puts $channel "instance\tbranch\tleaf\tleaf_net\tdistance_um\trelease_leaf_sinks\tss_ps\tleaf_mean_ss_ps"
foreach row $report {
    lassign $row name branch cell net
    set flop_pin [sta::db_to_sta_pin [[$block findInst $name] findITerm CLK]]
    set own [latency $flop_pin]
    set others {}
    foreach iterm [[$block findNet $net] getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [$inst getName] ne $name && [is_flop $inst]} {
            lappend others [latency [sta::db_to_sta_pin $iterm]]
        }
    }
    set leaf_mean [expr {[llength $others] ? [mean $others] : $own}]
    puts $channel [join [concat $row [format %.1f $own] [format %.1f $leaf_mean]] \t]
    puts [format "%s on %s at %s: %.1f ps, leaf mean %.1f ps" $name $branch $cell $own $leaf_mean]
}
close $channel

write_touched_nets 04_clock $touched
connect_supplies
finish_stage 04_clock
