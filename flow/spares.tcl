source [file join [file dirname [info script]] common.tcl]

load_stage 06_scan_swap

set db [ord::get_db]
set block [ord::get_db_block]
set geometry [block_geometry]
lassign [dict get $geometry die] die_x0 die_y0 die_x1 die_y1
set site_width [database_units [dict get $geometry site_width]]
set row_height [database_units [dict get $geometry row_height]]
set gap [expr {$spare_cell_gap * $site_width}]

# MODULE SHAPE
# Cells of each group as {name master tie offset}, with offsets from the group's left edge.
proc group_cells {group tie} {
    set cells {}
    set offset 0
    foreach {name cell} $group {
        set master [$::db findMaster ${cell}_ASAP7_75t_$::spare_flavour]
        if {$master eq "NULL"} {
            error "no master for spare cell $cell"
        }
        lappend cells [list $name $master $tie $offset]
        set offset [expr {$offset + [$master getWidth] + $::gap}]
    }
    return [list $cells [expr {$offset - $::gap}]]
}
lassign [group_cells $spare_lo_group lo] lo_cells lo_width
lassign [group_cells $spare_hi_group hi] hi_cells hi_width
set one_row_width [expr {$lo_width + $gap + $hi_width}]
set two_row_width [expr {max($lo_width, $hi_width)}]

# FREE ROWS
# Rows are already cut around the halos and the notch. Taps and end caps are taken out, and so is
# a band around each edge's pins, where the port buffers will stand.
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
}
set rows [lsort -integer -index 0 $rows]

set occupied [dict create]
foreach inst [$block getInsts] {
    if {[$inst isBlock] || [$inst getPlacementStatus] in {NONE UNPLACED}} {
        continue
    }
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
        dict lappend occupied $y [list [$box xMin] [$box xMax]]
    }
}

set edges [dict create]
set margin [database_units 1.0]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set box [$bterm getBBox]
    if {[$box xMin] <= [database_units $die_x0] + $margin} {
        set edge west
    } elseif {[$box yMin] <= [database_units $die_y0] + $margin} {
        set edge south
    } elseif {[$box yMax] >= [database_units $die_y1] - $margin} {
        set edge north
    } else {
        set edge notch_wall
    }
    set bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[dict exists $edges $edge]} {
        lassign [dict get $edges $edge] x0 y0 x1 y1
        set bounds [list [expr {min($x0, [lindex $bounds 0])}] [expr {min($y0, [lindex $bounds 1])}] \
            [expr {max($x1, [lindex $bounds 2])}] [expr {max($y1, [lindex $bounds 3])}]]
    }
    dict set edges $edge $bounds
}
set keep_out {}
set band [database_units $spare_pin_keep_out]
dict for {edge bounds} $edges {
    lassign $bounds x0 y0 x1 y1
    lappend keep_out [list [expr {$x0 - $band}] [expr {$y0 - $band}] [expr {$x1 + $band}] [expr {$y1 + $band}]]
    puts [format "spares: pin keep-out on the %s edge, %.2f %.2f %.2f %.2f um" $edge \
        [microns [expr {$x0 - $band}]] [microns [expr {$y0 - $band}]] [microns [expr {$x1 + $band}]] [microns [expr {$y1 + $band}]]]
}

proc free {y x0 x1} {
    set inside 0
    foreach row $::rows_at($y) {
        lassign $row row_x0 row_x1
        if {$x0 >= $row_x0 && $x1 <= $row_x1} {
            set inside 1
        }
    }
    if {!$inside} {
        return 0
    }
    if {[dict exists $::occupied $y]} {
        foreach span [dict get $::occupied $y] {
            if {[lindex $span 0] < $x1 && [lindex $span 1] > $x0} {
                return 0
            }
        }
    }
    set y1 [expr {$y + $::row_height}]
    foreach box $::keep_out {
        lassign $box kx0 ky0 kx1 ky1
        if {$kx0 < $x1 && $kx1 > $x0 && $ky0 < $y1 && $ky1 > $y} {
            return 0
        }
    }
    return 1
}

array set rows_at {}
array set row_orient {}
foreach row $rows {
    lassign $row y x0 x1 orient
    lappend rows_at($y) [list $x0 $x1]
    set row_orient($y) $orient
}
set row_origin [lindex [lindex $rows 0] 1]

# PLACE SEARCH
# The free place nearest to a target within reach, as {distance y x0 rows}, one row preferred by a
# micron.
proc nearest_place {target_x target_y reach} {
    set best {}
    set step [expr {4 * $::site_width}]
    foreach y [lsort -integer [array names ::rows_at]] {
        if {abs($y + $::row_height / 2 - $target_y) > $reach} {
            continue
        }
        foreach rows_used {1 2} {
            if {$rows_used == 1} {
                set width $::one_row_width
                set centre_y [expr {$y + $::row_height / 2}]
                set penalty 0
            } else {
                if {![info exists ::rows_at([expr {$y + $::row_height}])]} {
                    continue
                }
                set width $::two_row_width
                set centre_y [expr {$y + $::row_height}]
                set penalty [database_units 1.0]
            }
            set start [expr {$target_x - $width / 2 - $reach}]
            set start [expr {$::row_origin + (($start - $::row_origin) / $step) * $step}]
            for {set x0 $start} {$x0 <= $target_x + $reach} {incr x0 $step} {
                if {$rows_used == 1} {
                    set fits [free $y $x0 [expr {$x0 + $width}]]
                } else {
                    set fits [expr {[free $y $x0 [expr {$x0 + $::lo_width}]]
                        && [free [expr {$y + $::row_height}] $x0 [expr {$x0 + $::hi_width}]]}]
                }
                if {!$fits} {
                    continue
                }
                set distance [expr {hypot($x0 + $width / 2.0 - $target_x, $centre_y - $target_y) + $penalty}]
                if {$best eq {} || $distance < [lindex $best 0]} {
                    set best [list $distance $y $x0 $rows_used]
                }
            }
        }
    }
    return $best
}

# MODULES
set modules {}
proc place_module {target_x target_y} {
    # A target in a pin keep-out or a narrow gap may need a wider search.
    foreach factor {1 2 3 4} {
        set place [nearest_place $target_x $target_y [database_units [expr {$factor * $::spare_search}]]]
        if {$place ne {}} {
            break
        }
    }
    if {$place eq {}} {
        error [format "no free place for a spare module within %.1f um of %.2f %.2f" \
            [expr {4 * $::spare_search}] [microns $target_x] [microns $target_y]]
    }
    lassign $place distance y x0 rows_used
    set module [format "spare_%02d" [llength $::modules]]
    set hi_y [expr {$rows_used == 1 ? $y : $y + $::row_height}]
    set hi_x [expr {$rows_used == 1 ? $x0 + $::lo_width + $::gap : $x0}]
    foreach {cells group_x group_y} [list $::lo_cells $x0 $y $::hi_cells $hi_x $hi_y] {
        foreach cell $cells {
            lassign $cell name master tie offset
            set inst [odb::dbInst_create $::block $master ${module}_$name]
            $inst setOrient $::row_orient($group_y)
            $inst setLocation [expr {$group_x + $offset}] $group_y
            $inst setPlacementStatus FIRM
            set box [$inst getBBox]
            dict lappend ::occupied $group_y [list [$box xMin] [$box xMax]]
        }
    }
    set width [expr {$rows_used == 1 ? $::one_row_width : $::two_row_width}]
    set centre [list [expr {$x0 + $width / 2}] [expr {$rows_used == 1 ? $y + $::row_height / 2 : $y + $::row_height}]]
    lappend ::modules [list $module {*}$centre $rows_used]
    return $centre
}

# Sample points along every fourth row, each with its distance to the nearest module.
set samples {}
set sample_step [database_units 1.08]
foreach row $rows {
    lassign $row y x0 x1
    if {(($y - [lindex [lindex $rows 0] 0]) / $row_height) % 4 != 0} {
        continue
    }
    for {set x [expr {$x0 + $sample_step / 2}]} {$x < $x1} {incr x $sample_step} {
        lappend samples [list $x [expr {$y + $row_height / 2}]]
    }
}
set distances [lrepeat [llength $samples] 1e12]

proc update_distances {centre} {
    lassign $centre centre_x centre_y
    set index 0
    foreach sample $::samples {
        set distance [expr {hypot([lindex $sample 0] - $centre_x, [lindex $sample 1] - $centre_y)}]
        if {$distance < [lindex $::distances $index]} {
            lset ::distances $index $distance
        }
        incr index
    }
}

# The register file's modules come first. Where the settings give no anchors, they stand as the L's
# stand to its register pins: 9 um in from the west edge, 1.5 um below the lowest register pin and
# 6.5 um above it, where the register file's control flip-flops sit.
if {[llength $spare_register_anchors] == 0} {
    set lowest {}
    foreach bterm [$block getBTerms] {
        if {[string match reg_* [$bterm getName]]} {
            set y [microns [expr {([[$bterm getBBox] yMin] + [[$bterm getBBox] yMax]) / 2}]]
            if {$lowest eq {} || $y < $lowest} {
                set lowest $y
            }
        }
    }
    if {$lowest eq {}} {
        error "no register pin for the spare anchors"
    }
    set spare_register_anchors [list [list [expr {$die_x0 + 9.0}] [expr {$lowest - 1.5}]] \
        [list [expr {$die_x0 + 9.0}] [expr {$lowest + 6.5}]]]
    puts [format "spares: register anchors %s" $spare_register_anchors]
}
# Each further module goes to the free place nearest to the sample point farthest from every module
# placed so far, which spreads them over the free rows.
foreach anchor $spare_register_anchors {
    lassign $anchor x y
    update_distances [place_module [database_units $x] [database_units $y]]
}
while {[llength $modules] < $spare_modules} {
    set farthest 0
    set index 0
    foreach distance $distances {
        if {$distance > [lindex $distances $farthest]} {
            set farthest $index
        }
        incr index
    }
    update_distances [place_module {*}[lindex $samples $farthest]]
}
set worst [microns [tcl::mathfunc::max {*}$distances]]

# TIES
# Every input goes to its module's tie net, each on a pin of its own, so that a metal change can cut
# one input alone. Outputs stay open. Gates and tie nets are held from repair; the flops are not,
# since the clock tree builder stops on a held flop.
foreach module $modules {
    set name [lindex $module 0]
    foreach tie {lo hi} pin {L H} {
        set net [odb::dbNet_create $block ${name}_$tie]
        [[$block findInst ${name}_tie$tie] findITerm $pin] connect $net
    }
    foreach cell [concat $lo_cells $hi_cells] {
        lassign $cell cell_name master tie
        set inst [$block findInst ${name}_$cell_name]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect [$block findNet ${name}_$tie]
            }
        }
        if {![string match SDF* [$master getName]]} {
            $inst setDoNotTouch 1
        }
    }
    foreach tie {lo hi} {
        [$block findNet ${name}_$tie] setDoNotTouch 1
    }
}
connect_supplies

# SPARE MAP
file mkdir [stage_dir 06_spares]
set map [open [file join [stage_dir 06_spares] spare_map.tsv] w]
puts $map "# Generated by flow/spares.tcl at the spare stage of the layout; do not edit. Origins in um."
puts $map "instance\tcell\tmodule\tx_um\ty_um\torientation\ttie_net"
set orientation_names {R0 N MX FS}
set cells 0
set area 0.0
foreach module $modules {
    set name [lindex $module 0]
    foreach cell [concat $lo_cells $hi_cells] {
        lassign $cell cell_name master tie
        set inst [$block findInst ${name}_$cell_name]
        lassign [$inst getLocation] x y
        puts $map [format "%s\t%s\t%s\t%.3f\t%.3f\t%s\t%s" [$inst getName] [$master getName] $name \
            [microns $x] [microns $y] [dict get $orientation_names [$inst getOrient]] ${name}_$tie]
        incr cells
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}
close $map

set two_row 0
foreach module $modules {
    if {[lindex $module 3] == 2} {
        incr two_row
    }
}
puts [format "spares: %d modules (%d in two rows), %d cells, %.1f um2, farthest sampled row point %.1f um from a module" \
    [llength $modules] $two_row $cells $area $worst]

finish_stage 06_spares
