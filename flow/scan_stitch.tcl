source [file join [file dirname [info script]] common.tcl]

load_stage 07_global_place

set block [ord::get_db_block]

# CLOCK OF EACH SCAN FLOP
# The clock pin's net is followed back through clock gates and buffers to a port.
proc clock_port {net} {
    set key [$net getName]
    if {[info exists ::clock_of($key)]} {
        return $::clock_of($key)
    }
    set ::clock_of($key) [trace_clock $net]
    return $::clock_of($key)
}

proc trace_clock {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Position along a Hilbert curve over the die, so that flops near in the order are near on the die.
proc hilbert_index {x y order} {
    set side [expr {1 << $order}]
    set index 0
    for {set size [expr {$side >> 1}]} {$size > 0} {set size [expr {$size >> 1}]} {
        set rx [expr {($x & $size) > 0}]
        set ry [expr {($y & $size) > 0}]
        incr index [expr {$size * $size * ((3 * $rx) ^ $ry)}]
        if {$ry == 0} {
            if {$rx == 1} {
                set x [expr {$side - 1 - $x}]
                set y [expr {$side - 1 - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $index
}

set die [$block getDieArea]
set curve_order 10
set cell_size [expr {max([$die dx], [$die dy]) / double(1 << $curve_order) + 1}]
set flops [dict create $core_clock_port {} $register_clock_port {}]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match $spare_instances [$inst getName]]} {
        continue
    }
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $flops $clock]} {
        error "scan flop [$inst getName] is clocked from '$clock'"
    }
    set box [$inst getBBox]
    set x [expr {int(([$box xCenter] - [$die xMin]) / $cell_size)}]
    set y [expr {int(([$box yCenter] - [$die yMin]) / $cell_size)}]
    dict lappend flops $clock [list [hilbert_index $x $y $curve_order] $inst]
}

# CHAINS
# The flops of each clock are cut, in curve order, into chains whose lengths differ by one at most.
set chains {}
foreach {clock count} [list $core_clock_port $core_chains $register_clock_port $register_chains] {
    set ordered {}
    foreach entry [lsort -integer -index 0 [dict get $flops $clock]] {
        lappend ordered [lindex $entry 1]
    }
    set total [llength $ordered]
    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {($chain * $total) / $count}]
        set last [expr {(($chain + 1) * $total) / $count - 1}]
        lappend chains [list $clock [lrange $ordered $first $last]]
    }
}

# A scan output loses the constant that held it low: its driver goes, and a tie or buffer that
# then drives nothing goes too.
proc remove_dead_drivers {net} {
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            return
        }
    }
    set inputs {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![regexp {^(TIE|BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
            error "scan output held by [$inst getName], which is not a tie or a buffer"
        }
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                lappend inputs [$pin getNet]
            }
        }
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    foreach input $inputs {
        remove_dead_drivers $input
    }
}

file mkdir [stage_dir 08_scan_stitch]
set table [open [file join [stage_dir 08_scan_stitch] scan_chains.tsv] w]
puts $table "chain\tposition\tclock\tinstance"
set index 0
foreach chain $chains {
    lassign $chain clock members
    set scan_in [$block findBTerm "$scan_in_port\[$index\]"]
    set scan_out [$block findBTerm "$scan_out_port\[$index\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "no scan port pair for chain $index"
    }
    # The last flop drives the scan output, so it must be one whose output is not a port already.
    for {set last [expr {[llength $members] - 1}]} {$last >= 0} {incr last -1} {
        if {[llength [[[[lindex $members $last] findITerm QN] getNet] getBTerms]] == 0} {
            break
        }
    }
    if {$last < 0} {
        error "every flop of chain $index drives a port"
    }
    set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]

    foreach member $members {
        foreach pattern $scan_excluded_flops {
            if {[string match $pattern [$member getName]]} {
                error "synchroniser stage [$member getName] is in chain $index"
            }
        }
    }

    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "$scan_in_port\[$index\]"]
        $scan_in connect $previous
    }
    set position 0
    foreach member $members {
        [$member findITerm SI] connect $previous
        set previous [[$member findITerm QN] getNet]
        puts $table "$index\t$position\t$clock\t[$member getName]"
        incr position
    }

    set old [$scan_out getNet]
    if {$old ne "NULL"} {
        $scan_out disconnect
        remove_dead_drivers $old
    }
    $scan_out connect $previous
    puts "scan chain $index on $clock: [llength $members] flops"
    incr index
}
close $table

# CONSTRAINTS
# With every SI pin driven, each endpoint must be timed.
if {![check_setup -verbose -unconstrained_endpoints]} {
    error "unconstrained endpoints after the scan stitch"
}

finish_stage 08_scan_stitch
write_verilog -remove_cells [list $tap_cell] [file join [stage_dir 08_scan_stitch] $top_module.v]
