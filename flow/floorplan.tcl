source [file join [file dirname [info script]] common.tcl]

read_physical_libraries
read_libraries
read_verilog $::env(LAYOUT_NETLIST)
link_design $top_module
read_sdc $::env(LAYOUT_SDC)

# CELL AREA
# Cells are counted as they will stand after the scan swap, so the swap does not raise the
# starting utilisation above the target.
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
set macro_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        incr macro_count
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set scan_growth 0.0
foreach candidate [scan_candidates] {
    lassign $candidate inst scan_master
    set master [$inst getMaster]
    set scan_growth [expr {$scan_growth + ([microns [$scan_master getWidth]] - [microns [$master getWidth]]) * [microns [$master getHeight]]}]
}
set cells [expr {$cell_area + $scan_growth}]

# DIE SIZE
# The die is die_size, snapped up (the L) or down (the rectangle, whose size is the top's slot) to
# the site and row grid. Without a die_size, for the L, the box is aspect_ratio wide for its height. For each height the macros go into their slots,
# and the free area is the L-shaped core less the macros with their halos, as far as these lie in
# the core. The least height whose free area holds the cells at the starting utilisation is taken.
lassign [site_size] site_width row_height
proc die_of {width height} {
    lassign [site_size] site_width row_height
    set margin $::core_margin
    set width [expr {2 * $margin + [snap [expr {$width - 2 * $margin}] 0 $site_width $::die_snap]}]
    set height [expr {2 * $margin + [snap [expr {$height - 2 * $margin}] 0 $row_height $::die_snap]}]
    return [list [list 0 0 $width $height] [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]]
}

if {[info exists ::env(LAYOUT_DIE_SIZE)] && [string trim $::env(LAYOUT_DIE_SIZE)] ne ""} {
    set die_size $::env(LAYOUT_DIE_SIZE)
}
if {[llength $die_size] == 2} {
    lassign [die_of {*}$die_size] die core
} else {
    set needed_free [expr {$cells / $starting_utilisation}]
    set low 20.0
    set high 2000.0
    while {$high - $low > $row_height / 4.0} {
        set middle [expr {($low + $high) / 2.0}]
        set free [free_area [floorplan_geometry {*}[die_of [expr {$aspect_ratio * $middle}] $middle]]]
        if {$free < $needed_free} {
            set low $middle
        } else {
            set high $middle
        }
    }
    lassign [die_of [expr {$aspect_ratio * $high}] $high] die core
}
set geometry [floorplan_geometry $die $core]
set free [free_area $geometry]
lassign $die - - die_width die_height
lassign $core core_x0 core_y0 core_x1 core_y1
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set notched [expr {[llength [dict get $geometry notch]] > 0}]
if {$notched} {
    lassign [dict get $geometry notch] notch_x notch_y notch_x1 notch_y1
    set core_area [expr {$core_area - ($core_x1 - $notch_x) * ($core_y1 - $notch_y)}]
}

file mkdir [stage_dir 02_floorplan]
set report [open [file join [stage_dir 02_floorplan] floorplan.txt] w]
foreach {label value} [list \
    "cells in the netlist (um2)" $cell_area \
    "scan swap growth (um2)" $scan_growth \
    "cells after the swap (um2)" $cells \
    "macros ($macro_count, um2)" $macro_area \
    "die width (um)" $die_width \
    "die height (um)" $die_height \
    [expr {$notched ? "core, L-shaped (um2)" : "core (um2)"}] $core_area \
    "macros with halos in core (um2)" [expr {$core_area - $free}] \
    "free area (um2)" $free \
    "starting utilisation (%)" [expr {100.0 * $cells / $free}]] {
    puts $report [format "%-32s %10.2f" $label $value]
    puts [format "floorplan: %-32s %10.2f" $label $value]
}
close $report

initialize_floorplan -die_area $die -core_area $core -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

# NOTCH
# The L's notch is kept for the neighbouring block: no cells, no rows and no wires of any layer. The
# row just under the notch is cut back too, since its upper rail would lie on the notch's edge.
if {$notched} {
    create_blockage -region [list $notch_x $notch_y $notch_x1 $notch_y1]
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] eq "ROUTING"} {
            create_obstruction -region [list $notch_x $notch_y $notch_x1 $notch_y1] -layer [$layer getName]
        }
    }

    set notch_left [database_units $notch_x]
    set notch_bottom [database_units $notch_y]
    foreach row [$block getRows] {
        set bounds [$row getBBox]
        if {[$bounds yMax] < $notch_bottom || [$bounds xMax] <= $notch_left} {
            continue
        }
        lassign [$row getOrigin] row_x row_y
        set site [$row getSite]
        set sites [expr {($notch_left - $row_x) / [$site getWidth]}]
        set name [$row getName]
        set orient [$row getOrient]
        set spacing [$row getSpacing]
        odb::dbRow_destroy $row
        odb::dbRow_create $block $name $site $row_x $row_y $orient HORIZONTAL $sites $spacing
    }
}

finish_stage 02_floorplan
