source [file join [file dirname [info script]] eco1_common.tcl]

read_libraries
read_db [database_of 01_netlist]
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
set_wire_values
set block [ord::get_db_block]
set start [read_start_cells]
file mkdir [stage_dir 02_place]

# FILLERS
# Release 1.0 fills every free site, so the fillers go before anything new can be placed. The final
# stage fills again.
set fillers 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
        odb::dbInst_destroy $inst
        incr fillers
    }
}
puts "fillers removed: $fillers"

# SEED PLACES
# Each new cell starts at the mean of the pins it connects to: the driver of each of its nets and,
# on nets of up to 16 pins, the other loads too. Cells whose neighbours are all new take their places
# in later passes.
set own [own_instances $start]
set placed [dict create]
foreach inst [$block getInsts] {
    if {[dict exists $start [$inst getName]]} {
        dict set placed [$inst getName] 1
    }
}
set positions [dict create]

proc neighbour_points {inst} {
    global placed positions
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        set others [$net getITerms]
        set small [expr {[llength $others] <= 16}]
        foreach other $others {
            set neighbour [$other getInst]
            if {$neighbour eq $inst || !($small || [$other isOutputSignal])} {
                continue
            }
            set name [$neighbour getName]
            if {[dict exists $placed $name]} {
                lappend points [point_of $other]
            } elseif {[dict exists $positions $name]} {
                lappend points [dict get $positions $name]
            }
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend points [list [$box xCenter] [$box yCenter]]
        }
    }
    return $points
}

for {set pass 0} {$pass < 8} {incr pass} {
    set changed 0
    foreach inst $own {
        set points [neighbour_points $inst]
        if {[llength $points] == 0} {
            continue
        }
        set x 0
        set y 0
        foreach point $points {
            set x [expr {$x + [lindex $point 0]}]
            set y [expr {$y + [lindex $point 1]}]
        }
        set point [list [expr {round($x / [llength $points])}] [expr {round($y / [llength $points])}]]
        if {![dict exists $positions [$inst getName]] || [dict get $positions [$inst getName]] ne $point} {
            incr changed
        }
        dict set positions [$inst getName] $point
    }
    if {$changed == 0} {
        break
    }
}

set core [$block getCoreArea]
set unplaced {}
foreach inst $own {
    set name [$inst getName]
    if {![dict exists $positions $name]} {
        lappend unplaced $name
        continue
    }
    lassign [dict get $positions $name] x y
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set x [expr {max([$core xMin], min([$core xMax] - $width, $x - $width / 2))}]
    set y [expr {max([$core yMin], min([$core yMax] - $height, $y - $height / 2))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
if {[llength $unplaced] > 0} {
    error "[llength $unplaced] new cells with no placed neighbour, such as [lrange $unplaced 0 4]"
}

# NEW FLOPS
# A new flop stays within the box of the release flops on its own clock branch, so that a leaf of
# that branch is near it. Gated branches cover a group's lanes, the ungated tree the whole die.
set boxes [branch_boxes $start]
set flops {}
foreach entry [read_new_registers] {
    lassign $entry name master branch
    set inst [$block findInst $name]
    set key [database_name $branch]
    if {![dict exists $boxes $key]} {
        set key $branch
    }
    if {![dict exists $boxes $key]} {
        error "no release flop on the branch $branch of $name"
    }
    lassign [dict get $boxes $key] x0 y0 x1 y1
    lassign [$inst getLocation] x y
    $inst setLocation [expr {max($x0, min($x1, $x))}] [expr {max($y0, min($y1, $y))}]
    lappend flops $inst
}

# LEGALISATION
# Release cells are locked and dont_touch. With the new flops held at their seeds, the timing-driven
# placer places the new logic among the locked cells, without changing the netlist, and the
# legaliser gives every new cell a site.
set locked [lock_start_cells $start]
set seeds [dict create]
foreach inst $own {
    dict set seeds [$inst getName] [$inst getLocation]
}
foreach inst [$block getInsts] {
    if {[dict exists $start [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
foreach inst $flops {
    $inst setPlacementStatus LOCKED
}
global_placement -incremental -timing_driven -keep_resize_below_overflow 0 -density $place_density
foreach inst $flops {
    $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
    if {[dict exists $start [$inst getName]]} {
        $inst setDoNotTouch 0
    }
}
detailed_placement
check_placement -verbose
unlock_cells $locked
check_start_cells $start

set channel [open [file join [stage_dir 02_place] displacement.tsv] w]
puts $channel "instance\tmaster\tx_um\ty_um\tdisplacement_um"
set largest 0
foreach inst $own {
    lassign [$inst getLocation] x y
    set moved [microns [manhattan [list $x $y] [dict get $seeds [$inst getName]]]]
    set largest [expr {max($largest, $moved)}]
    puts $channel [join [list [$inst getName] [[$inst getMaster] getName] [microns $x] [microns $y] [format %.2f $moved]] \t]
}
close $channel
puts [format "new cells placed: %d, largest move from a seed %.2f um" [llength $own] $largest]

set touched {}
foreach inst $own {
    lappend touched {*}[signal_nets_of $inst]
}
write_touched_nets 02_place $touched
connect_supplies
finish_stage 02_place
