source [file join [file dirname [info script]] eco1_common.tcl]

read_libraries
read_db [database_of 02_place]
set block [ord::get_db_block]
set db [ord::get_db]
set start [read_start_cells]
set dir [stage_dir 03_scan]
file mkdir $dir
set touched {}

# RELEASE SCAN ENABLE
set enables {}
foreach inst [$block getInsts] {
    if {[dict exists $start [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
        lappend enables [list {*}[point_of [$inst findITerm SE]] [[$inst findITerm SE] getNet]]
    }
}

proc nearest_enable {point} {
    lassign $point x y
    set best ""
    set distance ""
    foreach entry $::enables {
        set here [expr {abs([lindex $entry 0] - $x) + abs([lindex $entry 1] - $y)}]
        if {$distance eq "" || $here < $distance} {
            set best [lindex $entry 2]
            set distance $here
        }
    }
    return $best
}

# SWAP
# Each new plain flop becomes the scan flop of the same drive and threshold under the same name, as
# the release's scan swap did. SE joins the scan enable leaf of the nearest release scan flop, since
# the release's scan enable has a buffer tree by now.
set new_flops {}
set plain {}
foreach entry [read_new_registers] {
    lassign $entry name master branch
    set inst [$block findInst $name]
    set excluded 0
    foreach pattern $scan_excluded_flops {
        if {[string match $pattern $name]} {
            set excluded 1
        }
    }
    if {$excluded || ![regexp $scan_flop_pattern $master -> drive flavour]} {
        lappend plain $name
        continue
    }
    set scan_master [$db findMaster [format $scan_master_format $drive $flavour]]
    if {$scan_master eq "NULL"} {
        error "no scan flop for $master"
    }
    set connections {}
    foreach pin {D CLK QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            lappend connections $pin $net
        }
    }
    set location [$inst getLocation]
    set orientation [$inst getOrient]
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    $scan_flop setOrient $orientation
    $scan_flop setLocation {*}$location
    $scan_flop setPlacementStatus PLACED
    [$scan_flop findITerm SE] connect [nearest_enable [point_of [$scan_flop findITerm SE]]]
    if {[[$scan_flop findITerm QN] getNet] eq "NULL"} {
        [$scan_flop findITerm QN] connect [odb::dbNet_create $block "eco1_scan_[$scan_flop getId]"]
    }
    lappend new_flops [list $scan_flop $branch]
}

# SCAN ENABLE BUFFERS
# Release scan enable nets are held against repair, and up to 24 new flops near the sequencer share
# the nearest one, which took the net's slew to 373 ps against the 320 ps limit in sign-off. Where
# more than two new flops share a release net, they take it through a new buffer of their own.
set enable_groups [dict create]
foreach entry $new_flops {
    set iterm [[lindex $entry 0] findITerm SE]
    dict lappend enable_groups [[$iterm getNet] getName] $iterm
}
set enable_buffers 0
dict for {net_name iterms} $enable_groups {
    if {[llength $iterms] <= 2} {
        continue
    }
    incr enable_buffers
    set x 0
    set y 0
    foreach iterm $iterms {
        lassign [point_of $iterm] pin_x pin_y
        set x [expr {$x + $pin_x}]
        set y [expr {$y + $pin_y}]
    }
    set name eco1_se_$enable_buffers
    set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_R] $name]
    $buffer setLocation [expr {int($x / [llength $iterms])}] [expr {int($y / [llength $iterms])}]
    $buffer setPlacementStatus PLACED
    set release_net [$block findNet $net_name]
    set keep [$release_net isDoNotTouch]
    $release_net setDoNotTouch 0
    [$buffer findITerm A] connect $release_net
    set buffer_net [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm Y] connect $buffer_net
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $buffer_net
    }
    $release_net setDoNotTouch $keep
    lappend touched $net_name ${name}_net
}
connect_supplies
puts "scan swap: [llength $new_flops] new flops swapped, [llength $plain] left plain, $enable_buffers scan enable buffers"

# The scan flop is wider, so the new cells are legalised again with the release locked.
set locked [lock_start_cells $start]
detailed_placement
check_placement -verbose
unlock_cells $locked
check_start_cells $start

# RELEASE CHAINS
# The release's chain report must still describe the database: each member's SI traces back through
# buffers and pairs of inverters, which repairs put in, to the previous member's QN or to the chain's
# scan input.
proc root_net {net} {
    set inverted 0
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName] -> kind]} {
            break
        }
        if {$kind eq "INV"} {
            set inverted [expr {!$inverted}]
        }
        set net [[$driver findITerm A] getNet]
    }
    return [expr {$inverted ? "NULL" : $net}]
}

set chains [dict create]
set clock_of_chain [dict create]
set channel [open $::env(ECO1_RELEASE_CHAINS)]
gets $channel
while {[gets $channel line] >= 0} {
    lassign [split $line \t] chain position clock name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "chain $chain member $name is not in the database"
    }
    dict lappend chains $chain $inst
    dict set clock_of_chain $chain $clock
}
close $channel
dict for {chain members} $chains {
    set previous [[$block findBTerm "$scan_in_port\[$chain\]"] getNet]
    foreach member $members {
        set net [[$member findITerm SI] getNet]
        if {$net eq "NULL" || [root_net $net] ne $previous} {
            error "chain $chain: [$member getName] is not fed by the member before it"
        }
        set previous [[$member findITerm QN] getNet]
    }
    set out [[$block findBTerm "$scan_out_port\[$chain\]"] getNet]
    if {[root_net $out] ne $previous} {
        error "chain $chain: the scan output is not driven by [[lindex $members end] getName]"
    }
}

# CLOCK OF EACH NEW FLOP
# The branch is a clock port or a clock gate, whose own clock leads back to a port.
proc clock_port_of {branch} {
    set block [ord::get_db_block]
    if {[$block findBTerm $branch] ne "NULL"} {
        return $branch
    }
    set gate [find_instance $branch]
    if {$gate eq "NULL"} {
        error "no clock gate $branch"
    }
    set net [[$gate findITerm CLK] getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        set net [[$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]] getNet]
    }
    error "clock gate $branch leads back to no clock port"
}

# INSERTION COST
# Extra scan wire for putting a flop between two neighbours of a chain; never behind the last member,
# which stays the chain's end.
proc chain_points {chain} {
    if {![dict exists $::chain_points $chain]} {
        set points [list [point_of_bterm "$::scan_in_port\[$chain\]"]]
        foreach member [dict get $::chains $chain] {
            lappend points [point_of [$member findITerm QN]]
        }
        dict set ::chain_points $chain $points
    }
    return [dict get $::chain_points $chain]
}
set chain_points [dict create]

proc point_of_bterm {name} {
    set box [[[ord::get_db_block] findBTerm $name] getBBox]
    return [list [$box xCenter] [$box yCenter]]
}

# A flop whose output reaches an output port within four cells keeps its output net as release 1.0
# has it: a new flop behind it would hang scan wire on a port path. In a first trial such gaps slowed
# the clock-to-output of dec_tvalid, llr_tready and dec_tdata by up to 38 ps at SS.
set port_flops [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
        continue
    }
    set frontier [list [$bterm getNet]]
    for {set depth 0} {$depth < 4} {incr depth} {
        set next_frontier {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} {
                    dict set port_flops [$inst getName] 1
                    continue
                }
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                        lappend next_frontier [$input getNet]
                    }
                }
            }
        }
        set frontier $next_frontier
    }
}
puts "flops on output port paths, kept out of the gaps: [dict size $port_flops]"

proc best_gap {chain point} {
    set points [chain_points $chain]
    set members [dict get $::chains $chain]
    set best_cost ""
    set best_gap 0
    for {set gap 0} {$gap < [llength $points] - 1} {incr gap} {
        if {$gap > 0 && [dict exists $::port_flops [[lindex $members [expr {$gap - 1}]] getName]]} {
            continue
        }
        set before [lindex $points $gap]
        set after [lindex $points [expr {$gap + 1}]]
        set cost [expr {[manhattan $before $point] + [manhattan $point $after] - [manhattan $before $after]}]
        if {$best_cost eq "" || $cost < $best_cost} {
            set best_cost $cost
            set best_gap $gap
        }
    }
    return [list $best_cost $best_gap]
}

# QUOTAS
# Each chain of a clock takes new flops until the chains' lengths are as even as they can be, the
# shortest first.
set assignment [dict create]
foreach clock [list $core_clock_port $register_clock_port] {
    set flops {}
    foreach entry $new_flops {
        lassign $entry flop branch
        if {[clock_port_of $branch] eq $clock} {
            lappend flops $flop
        }
    }
    set clock_chains {}
    set quota [dict create]
    dict for {chain members} $chains {
        if {[dict get $clock_of_chain $chain] eq $clock} {
            lappend clock_chains $chain
            dict set quota $chain 0
        }
    }
    if {[llength $flops] > 0 && [llength $clock_chains] == 0} {
        error "new flops on $clock but no chain of that clock"
    }
    for {set count 0} {$count < [llength $flops]} {incr count} {
        set shortest ""
        foreach chain $clock_chains {
            set length [expr {[llength [dict get $chains $chain]] + [dict get $quota $chain]}]
            if {$shortest eq "" || $length < $shortest_length} {
                set shortest $chain
                set shortest_length $length
            }
        }
        dict incr quota $shortest
    }

    # The cheapest pair of flop and chain with room left goes first.
    set costs [dict create]
    foreach flop $flops {
        foreach chain $clock_chains {
            dict set costs [$flop getName] $chain [lindex [best_gap $chain [point_of [$flop findITerm SI]]] 0]
        }
    }
    set left $flops
    while {[llength $left] > 0} {
        set best ""
        foreach flop $left {
            foreach chain $clock_chains {
                if {[dict get $quota $chain] == 0} {
                    continue
                }
                set cost [dict get $costs [$flop getName] $chain]
                if {$best eq "" || $cost < [lindex $best 2]} {
                    set best [list $flop $chain $cost]
                }
            }
        }
        lassign $best flop chain
        dict lappend assignment $chain $flop
        dict incr quota $chain -1
        set left [lsearch -all -inline -not -exact $left $flop]
    }
}

# STITCH
# A flop goes in front of a member, or of the first member after the scan input: it takes over the
# net that fed that member's SI, and its QN feeds the member.
set inserted {}
dict for {chain flops} $assignment {
    foreach flop $flops {
        lassign [best_gap $chain [point_of [$flop findITerm SI]]] cost gap
        set members [dict get $chains $chain]
        set next [lindex $members $gap]
        set next_si [$next findITerm SI]
        set feed [$next_si getNet]
        [$flop findITerm SI] connect $feed
        $next_si disconnect
        $next_si connect [[$flop findITerm QN] getNet]
        dict set chains $chain [linsert $members $gap $flop]
        dict set chain_points $chain [linsert [chain_points $chain] [expr {$gap + 1}] [point_of [$flop findITerm QN]]]
        lappend touched [$feed getName] [[[$flop findITerm QN] getNet] getName]
        lappend inserted [list $chain [$flop getName] [$next getName] [format %.1f [microns $cost]]]
    }
}

# REPORT
# The same format as the release's report, which the scan shift simulation reads.
set table [open $dir/scan_chains.tsv w]
puts $table "chain\tposition\tclock\tinstance"
set lengths [dict create]
dict for {chain members} $chains {
    set position 0
    foreach member $members {
        puts $table "$chain\t$position\t[dict get $clock_of_chain $chain]\t[$member getName]"
        incr position
    }
    dict lappend lengths [dict get $clock_of_chain $chain] [llength $members]
    puts "scan chain $chain on [dict get $clock_of_chain $chain]: [llength $members] flops"
}
close $table

set table [open $dir/inserted_flops.tsv w]
puts $table "chain\tinstance\tbefore\textra_wire_um"
foreach entry $inserted {
    puts $table [join $entry \t]
}
close $table

dict for {clock values} $lengths {
    set spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
    puts "chains on $clock: lengths [tcl::mathfunc::min {*}$values] to [tcl::mathfunc::max {*}$values]"
    if {$spread > 2} {
        error "chains on $clock differ by $spread flops"
    }
}

foreach entry $new_flops {
    lappend touched {*}[signal_nets_of [lindex $entry 0]]
}
set existing {}
foreach name $touched {
    if {[$block findNet $name] ne "NULL"} {
        lappend existing $name
    }
}
write_touched_nets 03_scan $existing
finish_stage 03_scan
