set failures 0
set checks 0

proc verdict {name ok {detail ""}} {
    incr ::checks
    if {$ok} {
        puts [format "PASS  %-34s %s" $name $detail]
    } else {
        incr ::failures
        puts [format "FAIL  %-34s %s" $name $detail]
    }
}

proc give_up {message} {
    puts "FAIL  $message"
    puts "floorplan check: could not run"
    exit 2
}

proc environment {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# INPUTS
set layout_dir [environment LAYOUT_DIR build/layout]
set platform_dir [environment LAYOUT_PLATFORM build/platform/asap7]
set settings_file [environment CHECK_SETTINGS flow/settings.tcl]
set placed_def [environment CHECK_PLACED_DEF $layout_dir/09_detail_place/citadelle_ldpc.def]
set start_def [environment CHECK_START_DEF $layout_dir/06_spares/citadelle_ldpc.def]
foreach path [list $settings_file $placed_def $start_def] {
    if {![file readable $path]} {
        give_up "cannot read $path"
    }
}
if {[catch {source $settings_file} message]} {
    give_up "settings $settings_file: $message"
}
if {[catch {
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach flavour $cell_flavours {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    read_lef $platform_dir/lef/$macro_master.lef
    read_def $placed_def
} message]} {
    give_up "reading the layout: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    give_up "no design in $placed_def"
}
set units [$block getDbUnitsPerMicron]

proc um {value} {
    return [expr {double($value) / $::units}]
}

# Gap between two boxes {x0 y0 x1 y1} in microns; 0 when they touch or overlap.
proc gap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set dx [expr {max(0.0, max($bx0 - $ax1, $ax0 - $bx1))}]
    set dy [expr {max(0.0, max($by0 - $ay1, $ay0 - $by1))}]
    return [expr {hypot($dx, $dy)}]
}

proc overlap_area {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set dx [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set dy [expr {min($ay1, $by1) - max($ay0, $by0)}]
    if {$dx <= 0 || $dy <= 0} {
        return 0.0
    }
    return [expr {$dx * $dy}]
}

proc box_of {rect} {
    return [list [um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]]]
}

proc covers {outer inner} {
    lassign $outer ox0 oy0 ox1 oy1
    lassign $inner ix0 iy0 ix1 iy1
    set slack 0.001
    return [expr {$ox0 <= $ix0 + $slack && $oy0 <= $iy0 + $slack && $ox1 >= $ix1 - $slack && $oy1 >= $iy1 - $slack}]
}

set die [box_of [$block getDieArea]]
set core [box_of [$block getCoreArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
lassign $core core_x0 core_y0 core_x1 core_y1

if {$outline_name eq "l"} {
    # NOTCH
    # The notch is the north-east corner of the die box, cut at the settings' shares and rounded onto
    # the row and site grid within one row.
    set notch_x [expr {$die_x0 + (1.0 - $notch_width_share) * ($die_x1 - $die_x0)}]
    set notch_y [expr {$die_y0 + (1.0 - $notch_height_share) * ($die_y1 - $die_y0)}]
    set notch [list $notch_x $notch_y $die_x1 $die_y1]
    set notch_inner [list [expr {$notch_x + 0.3}] [expr {$notch_y + 0.3}] $die_x1 $die_y1]

    set placement_blocked 0
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft] && [covers [box_of [$blockage getBBox]] $notch_inner]} {
            set placement_blocked 1
        }
    }
    verdict "notch placement blockage" $placement_blocked

    set layers_blocked {}
    set layers_open {}
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] ne "ROUTING"} {
            continue
        }
        set covered 0
        foreach obstruction [$block getObstructions] {
            set box [$obstruction getBBox]
            if {[$box getTechLayer] eq $layer && [covers [box_of $box] $notch_inner]} {
                set covered 1
            }
        }
        if {$covered} {
            lappend layers_blocked [$layer getName]
        } else {
            lappend layers_open [$layer getName]
        }
    }
    verdict "notch routing blockages" [expr {[llength $layers_open] == 0}] \
        "blocked: $layers_blocked[expr {[llength $layers_open] ? " open: $layers_open" : ""}]"

    set intruders {}
    foreach inst [$block getInsts] {
        if {[overlap_area [box_of [$inst getBBox]] $notch_inner] > 0} {
            lappend intruders [$inst getName]
        }
    }
    foreach row [$block getRows] {
        if {[overlap_area [box_of [$row getBBox]] $notch_inner] > 0} {
            lappend intruders "row [$row getName]"
        }
    }
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[overlap_area [box_of $box] $notch_inner] > 0} {
                    lappend intruders "[$net getName] wire"
                    break
                }
            }
        }
    }
    verdict "notch empty" [expr {[llength $intruders] == 0}] [lrange $intruders 0 4]
} else {
    # The slots and the split come from the flow's own geometry. Its common script needs LAYOUT_PLATFORM
    # and LAYOUT_DIR and sources the flow's settings again, so the settings under check are read once
    # more afterwards.
    foreach {name value} [list LAYOUT_PLATFORM $platform_dir LAYOUT_DIR $layout_dir] {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            set ::env($name) $value
        }
    }
    if {[catch {
        source [file join [file dirname [info script]] .. flow common.tcl]
        source $settings_file
        set geometry [rectangle_geometry $die $core]
        lassign [site_size] site_width row_height
    } message]} {
        give_up "rectangle geometry: $message"
    }
    set split [dict get $geometry split]
    set centre_x [expr {($die_x0 + $die_x1) / 2.0}]

    # No notch, so an empty box at the north-east corner stands in for it in the shared tests.
    set notch [list $die_x1 $die_y1 $die_x1 $die_y1]

    # DIE
    # The die is the top's slot snapped down onto the site and row grid inside the core margins.
    set corners {}
    set header [open $placed_def r]
    while {[gets $header line] >= 0} {
        if {[regexp {^\s*DIEAREA\s+(.*);} $line -> points]} {
            set corners [regexp -all -inline {\(\s*-?[0-9]+\s+-?[0-9]+\s*\)} $points]
            break
        }
        if {[regexp {^\s*(COMPONENTS|ROW)\s} $line]} {
            break
        }
    }
    close $header
    set corner_count [expr {[llength $corners] == 2 ? 4 : [llength $corners]}]

    # A notch would show as a hard blockage or an obstruction over a corner of the core.
    set cut {}
    set corner_boxes {}
    foreach x [list $core_x0 $core_x1] {
        foreach y [list $core_y0 $core_y1] {
            lappend corner_boxes [list $x $y [expr {$x + 0.001}] [expr {$y + 0.001}]]
        }
    }
    set cutters {}
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} {
            lappend cutters "placement blockage" [box_of [$blockage getBBox]]
        }
    }
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        lappend cutters "[[$box getTechLayer] getName] obstruction" [box_of $box]
    }
    foreach {kind box} $cutters {
        foreach corner $corner_boxes {
            if {[covers $box $corner]} {
                lappend cut "$kind at ([lindex $corner 0], [lindex $corner 1])"
            }
        }
    }
    verdict "die a plain rectangle" [expr {$corner_count == 4 && [llength $cut] == 0}] \
        "$corner_count corners[expr {[llength $cut] ? ", [lrange $cut 0 2]" : ""}]"

    lassign $die_size slot_width slot_height
    set die_width [expr {$die_x1 - $die_x0}]
    set die_height [expr {$die_y1 - $die_y0}]
    set wanted_width [expr {2 * $core_margin + [snap [expr {$slot_width - 2 * $core_margin}] 0 $site_width down]}]
    set wanted_height [expr {2 * $core_margin + [snap [expr {$slot_height - 2 * $core_margin}] 0 $row_height down]}]
    set die_problems {}
    if {abs($die_width - $wanted_width) > 0.001 || abs($die_height - $wanted_height) > 0.001} {
        lappend die_problems [format "not %.3f x %.3f um" $wanted_width $wanted_height]
    }
    if {$die_width > $slot_width + 0.001 || $die_height > $slot_height + 0.001} {
        lappend die_problems "larger than the slot"
    }
    foreach {edge offset} [list west [expr {$core_x0 - $die_x0}] south [expr {$core_y0 - $die_y0}] \
            east [expr {$die_x1 - $core_x1}] north [expr {$die_y1 - $core_y1}]] {
        if {abs($offset - $core_margin) > 0.001} {
            lappend die_problems [format "%s margin %.3f um" $edge $offset]
        }
    }
    verdict "die snapped down into the slot" [expr {[llength $die_problems] == 0}] \
        [format "%.3f x %.3f um in %.1f x %.1f um, %d sites by %d rows%s" $die_width $die_height $slot_width $slot_height \
            [expr {round(($die_width - 2 * $core_margin) / $site_width)}] [expr {round(($die_height - 2 * $core_margin) / $row_height)}] \
            [expr {[llength $die_problems] ? ", [join $die_problems {, }]" : ""}]]

    set die_area [expr {$die_width * $die_height}]
    set slot_area [expr {$slot_width * $slot_height}]
    verdict "die area within the slot" [expr {$die_area <= $slot_area + 0.001}] \
        [format "%.1f um2 of %.1f um2" $die_area $slot_area]
}

# MACROS
proc macro_role {name} {
    set name [string map {\\ {}} [string tolower $name]]
    if {[string match *posterior* $name]} {
        if {![regexp {bank[s]?\W*([01])} $name -> bank]} {
            return ""
        }
        set role posterior_bank$bank
    } elseif {[string match *fifo* $name] || [regexp {ping|pong} $name]} {
        set role [expr {[string match *ping* $name] ? "fifo_ping" : "fifo_pong"}]
    } elseif {[string match *record* $name]} {
        if {[string match *even* $name]} {
            set role records_even
        } elseif {[string match *odd* $name]} {
            set role records_odd
        } else {
            return ""
        }
    } else {
        return ""
    }
    if {[regexp {halves\W*([01])} $name -> half]} {
        set half [lindex {lo hi} $half]
    } elseif {![regexp {(?:^|[^a-z])(lo|hi)(?:[^a-z]|$)} $name -> half]} {
        return ""
    }
    return ${role}_$half
}

# Side of the macro that holds its signal pins: the nearest edge of nine pins in ten or more.
proc pin_side {inst} {
    lassign [box_of [$inst getBBox]] x0 y0 x1 y1
    set sides [dict create]
    set pins 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} {
            continue
        }
        lassign [box_of [$iterm getBBox]] px0 py0 px1 py1
        set distances [list [expr {$px0 - $x0}] west [expr {$x1 - $px1}] east [expr {$py0 - $y0}] south [expr {$y1 - $py1}] north]
        set nearest [lindex [lsort -real -stride 2 -index 0 $distances] 1]
        dict incr sides $nearest
        incr pins
    }
    dict for {side count} $sides {
        if {$count >= 0.9 * $pins} {
            return $side
        }
    }
    return "mixed"
}

# Strip of depth in front of a box's side.
proc front_of {box side depth} {
    lassign $box x0 y0 x1 y1
    switch $side {
        west { return [list [expr {$x0 - $depth}] $y0 $x0 $y1] }
        east { return [list $x1 $y0 [expr {$x1 + $depth}] $y1] }
        south { return [list $x0 [expr {$y0 - $depth}] $x1 $y0] }
        north { return [list $x0 $y1 $x1 [expr {$y1 + $depth}]] }
    }
    return $box
}

# Expected orientation, core edge that the macro lines (hub: none) and the side its pins face.
if {$outline_name eq "l"} {
    set expected {
        posterior_bank0_lo {MY hub east}
        posterior_bank1_lo {MY hub east}
        posterior_bank0_hi {R0 hub west}
        posterior_bank1_hi {R0 hub west}
        fifo_ping_lo {MY north east}
        fifo_pong_lo {MY north east}
        records_even_lo {MY west east}
        records_odd_lo {MY west east}
        fifo_ping_hi {R0 east west}
        fifo_pong_hi {R0 east west}
        records_even_hi {R0 south west}
        records_odd_hi {R0 south west}
    }
    set upright {R0 R180 MX MY}
} else {
    set expected {
        posterior_bank0_lo {MY hub east}
        posterior_bank1_lo {MY hub east}
        posterior_bank0_hi {R0 hub west}
        posterior_bank1_hi {R0 hub west}
        fifo_ping_lo {MY north east}
        fifo_pong_lo {MY north east}
        records_even_lo {MY south east}
        records_odd_lo {MY south east}
        fifo_ping_hi {R0 north west}
        fifo_pong_hi {R0 north west}
        records_even_hi {R0 south west}
        records_odd_hi {R0 south west}
    }
    set upright {R0 MY}
}

set macros {}
set roles [dict create]
set withdrawn {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $withdrawn_macro} {
        lappend withdrawn [$inst getName]
    }
    if {$master eq $macro_master} {
        lappend macros $inst
        dict lappend roles [macro_role [$inst getName]] [$inst getName]
    }
}
verdict "no withdrawn macro" [expr {[llength $withdrawn] == 0}] $withdrawn
set role_problems {}
dict for {role names} $roles {
    if {![dict exists $expected $role] || [llength $names] != 1} {
        lappend role_problems "$role: $names"
    }
}
verdict "twelve macros, one a role" [expr {[llength $macros] == 12 && [llength $role_problems] == 0 && [dict size $roles] == 12}] \
    "[llength $macros] macros [lrange $role_problems 0 3]"

set grid [[ord::get_db_tech] getManufacturingGrid]
set macro_boxes [dict create]
set turned {}
set orientation_problems {}
set placement_problems {}
set halo_problems {}
set pin_problems {}
foreach inst $macros {
    set name [$inst getName]
    set role [macro_role $name]
    set box [box_of [$inst getBBox]]
    dict set macro_boxes $name $box
    lassign $box x0 y0 x1 y1
    set orient [$inst getOrient]
    set side [pin_side $inst]

    # Every macro is checked, whatever its expected orientation, because a FinFET SRAM turned by
    # 90 degrees cannot be made.
    if {$orient ni $upright} {
        lappend turned "$name turned $orient"
    }
    if {![dict exists $expected $role]} {
        continue
    }
    lassign [dict get $expected $role] orients edges faces

    # Pins face logic: the strip in front of them, one spacing deep, stays in the core and out of the notch.
    set front [front_of $box $side $macro_spacing]
    if {$side ni {north south east west} || ![covers $core $front] || [overlap_area $front $notch] > 0} {
        lappend pin_problems "$name faces the die edge or the notch"
    }

    set choice [lsearch -exact $orients $orient]
    if {$choice < 0} {
        lappend orientation_problems "$name $orient"
        continue
    }
    set edge [lindex $edges $choice]
    set face [lindex $faces $choice]
    if {$side ne $face} {
        lappend orientation_problems "$name pins $side, not $face"
    }
    set on_edge [switch $edge {
        north { expr {abs($y1 - $core_y1) < 0.5} }
        south { expr {abs($y0 - $core_y0) < 0.5} }
        west { expr {abs($x0 - $core_x0) < 0.5} }
        east { expr {abs($x1 - $core_x1) < 0.5} }
        default { expr {1} }
    }]
    if {!$on_edge} {
        lappend orientation_problems "$name not on the $edge edge"
    }

    lassign [$inst getLocation] location_x location_y
    if {$location_x % $grid || $location_y % $grid} {
        lappend placement_problems "$name off grid"
    }
    if {![covers $core $box] || [overlap_area $box $notch] > 0} {
        lappend placement_problems "$name outside the [expr {$outline_name eq "l" ? "L" : "core"}]"
    }
    if {![string match *FIRM* [$inst getPlacementStatus]] && ![string match *LOCKED* [$inst getPlacementStatus]] && ![string match *FIXED* [$inst getPlacementStatus]]} {
        lappend placement_problems "$name is [$inst getPlacementStatus]"
    }

    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
        lappend halo_problems "$name none"
    } else {
        foreach value [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]] {
            if {[um $value] + 0.001 < $macro_halo} {
                lappend halo_problems "$name [um $value]"
                break
            }
        }
    }

}
verdict "SRAMs upright ([join $upright {, }])" [expr {[llength $turned] == 0}] [lrange $turned 0 3]
verdict "macro orientations and edges" [expr {[llength $orientation_problems] == 0}] [lrange $orientation_problems 0 3]

if {$outline_name eq "rectangle"} {
    # SLOTS
    # The macro stage may move a macro along y by up to one M4 track, so that its pins meet the tracks.
    set m4_pitch [um [[[ord::get_db_tech] findLayer M4] getPitch]]
    set slot_problems {}
    dict for {role names} $roles {
        if {![dict exists $macro_slots $role]} {
            continue
        }
        set slot [dict get $macro_slots $role]
        lassign [dict get $geometry slots $slot] slot_x slot_y slot_orient
        foreach name $names {
            lassign [dict get $macro_boxes $name] x0 y0
            set orient [[$block findInst $name] getOrient]
            if {abs($x0 - $slot_x) > 0.001 || abs($y0 - $slot_y) > $m4_pitch + 0.001 || $orient ne $slot_orient} {
                lappend slot_problems [format "%s at (%.3f, %.3f) %s, not %s (%.3f, %.3f) %s" \
                    $name $x0 $y0 $orient $slot $slot_x $slot_y $slot_orient]
            }
        }
    }
    verdict "SRAMs in their slots" [expr {[llength $slot_problems] == 0}] [lrange $slot_problems 0 1]

    # HALVES
    # Mirrored about the centre line, each half's SRAMs have their pins towards the hub.
    set half_problems {}
    set west_count 0
    set east_count 0
    dict for {name box} $macro_boxes {
        lassign $box x0 y0 x1 y1
        set inst [$block findInst $name]
        set orient [$inst getOrient]
        set side [pin_side $inst]
        if {$x1 <= $centre_x + 0.001} {
            incr west_count
            if {$orient ne "MY" || $side ne "east"} {
                lappend half_problems "$name in the west half stands $orient with pins $side"
            }
        } elseif {$x0 >= $centre_x - 0.001} {
            incr east_count
            if {$orient ne "R0" || $side ne "west"} {
                lappend half_problems "$name in the east half stands $orient with pins $side"
            }
        } else {
            lappend half_problems "$name straddles the centre line"
        }
    }
    verdict "west half MY, east half R0" [expr {[llength $half_problems] == 0 && $west_count == $east_count}] \
        "$west_count west, $east_count east[expr {[llength $half_problems] ? " [lrange $half_problems 0 2]" : ""}]"
}
verdict "macros on grid, placed, inside" [expr {[llength $placement_problems] == 0}] [lrange $placement_problems 0 3]
verdict "macro halos of $macro_halo um" [expr {[llength $halo_problems] == 0}] [lrange $halo_problems 0 3]
verdict "macro pins face the logic" [expr {[llength $pin_problems] == 0}] [lrange $pin_problems 0 3]

# SPACING
# Halos never meet, and a macro in front of another's pins stands at least the spacing away.
set spacing_problems {}
set least_facing 1e9
set names [dict keys $macro_boxes]
for {set i 0} {$i < [llength $names]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $names]} {incr j} {
        set first [lindex $names $i]
        set second [lindex $names $j]
        set a [dict get $macro_boxes $first]
        set b [dict get $macro_boxes $second]
        set distance [gap $a $b]
        if {$distance + 0.001 < 2 * $macro_halo} {
            lappend spacing_problems [format "%s %s %.2f um" $first $second $distance]
        }
        foreach {one other box} [list $first $second $b $second $first $a] {
            set front [front_of [dict get $macro_boxes $one] [pin_side [$block findInst $one]] $macro_spacing]
            if {[overlap_area $front $box] > 0} {
                set least_facing [expr {min($least_facing, $distance)}]
                if {$distance + 0.001 < $macro_spacing} {
                    lappend spacing_problems [format "%s faces %s at %.2f um" $one $other $distance]
                }
            }
        }
    }
}
verdict "macro spacing" [expr {[llength $spacing_problems] == 0}] [lrange $spacing_problems 0 3]

set hub {}
foreach role {posterior_bank0_lo posterior_bank1_lo posterior_bank0_hi posterior_bank1_hi} {
    if {[dict exists $roles $role]} {
        lappend hub [dict get $macro_boxes [lindex [dict get $roles $role] 0]]
    }
}
set channel 0.0
if {[llength $hub] == 4} {
    set channel [expr {min([lindex $hub 2 0], [lindex $hub 3 0]) - max([lindex $hub 0 2], [lindex $hub 1 2])}]
}
if {$outline_name eq "l"} {
    verdict "hub channel of $hub_channel um" [expr {$channel + 0.001 >= $hub_channel}] [format "%.2f um" $channel]
} else {
    set channel_floor 22.0                   ;# column select, bypass, rotators, write register
    set channel_needed [expr {max($hub_channel, $channel_floor)}]
    verdict "hub channel of $channel_needed um" [expr {$channel + 0.001 >= $channel_needed}] [format "%.2f um" $channel]

    # The hub is two columns of two, the lo column west of the centre line and the hi one east of it,
    # the banks side by side, and the channel between the columns centred on the line.
    set hub_problems {}
    if {[llength $hub] != 4} {
        lappend hub_problems "[llength $hub] hub macros"
    } else {
        lassign $hub bank0_lo bank1_lo bank0_hi bank1_hi
        if {abs([lindex $bank0_lo 0] - [lindex $bank1_lo 0]) > 0.001 || abs([lindex $bank0_hi 0] - [lindex $bank1_hi 0]) > 0.001} {
            lappend hub_problems "columns not aligned"
        }
        if {abs([lindex $bank0_lo 1] - [lindex $bank0_hi 1]) > 0.001 || abs([lindex $bank1_lo 1] - [lindex $bank1_hi 1]) > 0.001} {
            lappend hub_problems "banks not side by side"
        }
        if {[lindex $bank0_lo 1] <= [lindex $bank1_lo 3]} {
            lappend hub_problems "bank 0 not above bank 1"
        }
        set channel_low [expr {max([lindex $bank0_lo 2], [lindex $bank1_lo 2])}]
        set channel_high [expr {min([lindex $bank0_hi 0], [lindex $bank1_hi 0])}]
        set channel_middle [expr {($channel_low + $channel_high) / 2.0}]
        if {$channel_low > $centre_x || $channel_high < $centre_x} {
            lappend hub_problems "a column crosses the centre line"
        }
        if {abs($channel_middle - $centre_x) > 2 * $site_width + 0.001} {
            lappend hub_problems [format "channel centred %.3f um off the line" [expr {$channel_middle - $centre_x}]]
        }
    }
    set hub_detail [format "centre line %.3f um" $centre_x]
    if {[info exists channel_middle]} {
        append hub_detail [format ", channel %.3f to %.3f um" $channel_low $channel_high]
    }
    if {[llength $hub_problems] > 0} {
        append hub_detail ", [join $hub_problems {, }]"
    }
    verdict "hub 2 x 2 on the centre line" [expr {[llength $hub_problems] == 0}] $hub_detail
}

# PINS
# Each interface on the edge that the settings give it, every signal pin on M4 to M7.
set interfaces {
    llr {llr_*}
    decoded {dec_*}
    clock {clk rst_n}
    register {reg_*}
    test {scan_en test_mode scan_in* scan_out*}
}
set groups [dict create]
set group_pins [dict create]
set side_problems {}
set layer_problems {}
set unplaced {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set group ""
    foreach {interface patterns} $interfaces {
        foreach pattern $patterns {
            if {[string match $pattern $name] && $group eq ""} {
                set group $interface
                set wanted [dict get $pin_sides $interface]
            }
        }
    }
    set boxes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend boxes [list [box_of $box] [[$box getTechLayer] getName]]
        }
    }
    if {[llength $boxes] == 0} {
        lappend unplaced $name
        continue
    }
    lassign [lindex $boxes 0] box layer
    lassign $box x0 y0 x1 y1
    if {$layer ni {M4 M5 M6 M7}} {
        lappend layer_problems "$name $layer"
    }
    if {$group eq ""} {
        lappend side_problems "$name has no interface"
        continue
    }
    dict lappend groups $group $box
    dict lappend group_pins $group [list $name $layer $box]
    set ok [switch $wanted {
        south { expr {abs($y0 - $die_y0) < 0.001} }
        north { expr {abs($y1 - $die_y1) < 0.001} }
        west { expr {abs($x0 - $die_x0) < 0.001} }
        wall { expr {$x1 <= $notch_x + 0.001 && $x1 >= $notch_x - 1.0 && $y0 >= $notch_y && $y1 <= $die_y1} }
    }]
    if {!$ok} {
        lappend side_problems "$name off the $wanted side"
    }
}
verdict "every port placed" [expr {[llength $unplaced] == 0}] [lrange $unplaced 0 4]
verdict "signal pins on M4 to M7" [expr {[llength $layer_problems] == 0}] [lrange $layer_problems 0 4]

proc extent {boxes axis} {
    set low 1e9
    set high -1e9
    foreach box $boxes {
        set low [expr {min($low, [lindex $box [expr {$axis}]])}]
        set high [expr {max($high, [lindex $box [expr {$axis + 2}]])}]
    }
    return [list $low $high]
}
if {[dict exists $groups test] && [dict exists $groups register]} {
    lassign [extent [dict get $groups test] 1] test_low test_high
    lassign [extent [dict get $groups register] 1] register_low register_high
    if {$test_high >= $register_low} {
        lappend side_problems "test pins reach above the register port"
    }
}
if {[dict exists $groups clock] && [llength $hub] == 4} {
    lassign [extent [dict get $groups clock] 0] clock_low clock_high
    set channel_low [expr {max([lindex $hub 0 2], [lindex $hub 1 2])}]
    set channel_high [expr {min([lindex $hub 2 0], [lindex $hub 3 0])}]
    if {$clock_low < $channel_low || $clock_high > $channel_high} {
        lappend side_problems "clk and rst_n are not under the hub channel"
    }
}
verdict "pin sides per interface" [expr {[llength $side_problems] == 0}] [lrange $side_problems 0 3]

if {$outline_name eq "rectangle"} {
    # LAYERS AND PITCH
    # Pins on the north and south edges stand on vertical layers, those on the west edge on horizontal
    # ones. Each pin is moved onto the nearest track of its layer, so two neighbours may stand up to
    # half a track pitch of each layer off the pin pitch.
    set edge_layer_problems {}
    set pitch_problems {}
    set worst_pitch 0.0
    dict for {group pins} $group_pins {
        set side [dict get $pin_sides $group]
        set axis [expr {$side in {south north} ? 0 : 1}]
        set allowed [expr {$side in {south north} ? $vertical_pin_layers : $horizontal_pin_layers}]
        set along {}
        foreach pin $pins {
            lassign $pin name layer box
            if {$layer ni $allowed} {
                lappend edge_layer_problems "$name on $layer at the $side edge"
            }
            set centre [expr {([lindex $box $axis] + [lindex $box [expr {$axis + 2}]]) / 2.0}]
            set track_pitch [um [[[ord::get_db_tech] findLayer $layer] getPitch]]
            lappend along [list $centre $track_pitch $name]
        }
        set along [lsort -real -index 0 $along]
        for {set index 1} {$index < [llength $along]} {incr index} {
            lassign [lindex $along [expr {$index - 1}]] previous previous_pitch previous_name
            lassign [lindex $along $index] centre track_pitch name
            set deviation [expr {abs($centre - $previous - $pin_pitch)}]
            set worst_pitch [expr {max($worst_pitch, $deviation)}]
            if {$deviation > ($previous_pitch + $track_pitch) / 2.0 + 0.001} {
                lappend pitch_problems [format "%s %.3f um from %s" $name [expr {$centre - $previous}] $previous_name]
            }
        }
        if {[llength $along] > 1} {
            lassign [lindex $along 0] first first_pitch
            lassign [lindex $along end] last last_pitch
            set span [expr {$last - $first}]
            set wanted_span [expr {([llength $along] - 1) * $pin_pitch}]
            if {abs($span - $wanted_span) > ($first_pitch + $last_pitch) / 2.0 + 0.001} {
                lappend pitch_problems [format "%s spans %.3f um, not %.3f um" $group $span $wanted_span]
            }
        }
    }
    verdict "pin layers by edge" [expr {[llength $edge_layer_problems] == 0}] \
        "north and south [join $vertical_pin_layers /], west [join $horizontal_pin_layers /][expr {[llength $edge_layer_problems] ? ", [lrange $edge_layer_problems 0 2]" : ""}]"
    verdict "pin pitch of $pin_pitch um" [expr {[llength $pitch_problems] == 0}] \
        [format "worst %.3f um off%s" $worst_pitch [expr {[llength $pitch_problems] ? ", [lrange $pitch_problems 0 2]" : ""}]]

    # CENTRED GROUPS
    # The LLR group abuts the top's LLR buffer over the centre line, and the clock enters under the hub.
    # Each group's outer pins must lie about the line to within two sites.
    foreach {group label} {llr "LLR group on the centre line" clock "clk and rst_n at the south centre"} {
        set offset ""
        if {[dict exists $groups $group]} {
            set centres {}
            foreach box [dict get $groups $group] {
                lappend centres [expr {([lindex $box 0] + [lindex $box 2]) / 2.0}]
            }
            set offset [expr {([tcl::mathfunc::min {*}$centres] + [tcl::mathfunc::max {*}$centres]) / 2.0 - $centre_x}]
        }
        set centred [expr {$offset ne "" && abs($offset) <= 2 * $site_width + 0.001}]
        verdict $label $centred [expr {$offset eq "" ? "no pins" : [format "%+.3f um from the centre line, %.1f sites" $offset [expr {$offset / $site_width}]]}]
    }
}

set keepout_problems {}
dict for {group boxes} $groups {
    foreach name $names {
        set macro_box [dict get $macro_boxes $name]
        foreach box $boxes {
            if {[gap $macro_box $box] + 0.001 < $port_keepout} {
                lappend keepout_problems [format "%s %.2f um from %s pins" $name [gap $macro_box $box] $group]
                break
            }
        }
    }
}
verdict "macros $port_keepout um from ports" [expr {[llength $keepout_problems] == 0}] [lrange $keepout_problems 0 3]

if {$outline_name eq "rectangle"} {
    # HALVES
    # Rows are cut around the halos at the macro stage. Any row left under a halo is taken off as well.
    set haloed {}
    dict for {name box} $macro_boxes {
        lassign $box x0 y0 x1 y1
        lappend haloed [list [expr {$x0 - $macro_halo}] [expr {$y0 - $macro_halo}] [expr {$x1 + $macro_halo}] [expr {$y1 + $macro_halo}]]
    }
    set half_area(west) 0.0
    set half_area(east) 0.0
    foreach row [$block getRows] {
        lassign [box_of [$row getBBox]] x0 y0 x1 y1
        foreach {half part} [list west [list $x0 $y0 [expr {min($x1, $split)}] $y1] east [list [expr {max($x0, $split)}] $y0 $x1 $y1]] {
            set area [overlap_area $part $part]
            foreach box $haloed {
                set area [expr {$area - [overlap_area $part $box]}]
            }
            set half_area($half) [expr {$half_area($half) + $area}]
        }
    }
    set west_area $half_area(west)
    set east_area $half_area(east)
    set halves_mean [expr {($west_area + $east_area) / 2.0}]
    set halves_difference [expr {$halves_mean > 0 ? abs($west_area - $east_area) / $halves_mean : 1.0}]
    verdict "halves of equal placeable area" [expr {$halves_difference <= 0.01}] \
        [format "west %.1f um2, east %.1f um2 of the split at %.3f um, %.2f %% apart (at most 1 %%)" \
            $west_area $east_area $split [expr {100 * $halves_difference}]]
}

# UTILISATION
# Cells of the netlist as placement starts (after the scan swap and the spare cells, before any
# repair), taps and end caps left out, over the core less the notch and the macros with their halos.
proc cell_area_of {masters} {
    set area 0.0
    foreach {master count} $masters {
        set found [[ord::get_db] findMaster $master]
        if {$found eq "NULL"} {
            error "unknown master $master"
        }
        if {[$found isBlock] || [$found getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
            continue
        }
        set area [expr {$area + $count * [um [$found getWidth]] * [um [$found getHeight]]}]
    }
    return $area
}

proc def_masters {path} {
    set channel [open $path r]
    set inside 0
    set masters [dict create]
    while {[gets $channel line] >= 0} {
        if {[regexp {^COMPONENTS } $line]} {
            set inside 1
        } elseif {[regexp {^END COMPONENTS} $line]} {
            break
        } elseif {$inside && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master]} {
            dict incr masters $master
        }
    }
    close $channel
    if {[dict size $masters] == 0} {
        error "no components in $path"
    }
    return $masters
}

set free [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0) - [overlap_area $core $notch]}]
foreach name $names {
    lassign [dict get $macro_boxes $name] x0 y0 x1 y1
    set haloed [list [expr {$x0 - $macro_halo}] [expr {$y0 - $macro_halo}] [expr {$x1 + $macro_halo}] [expr {$y1 + $macro_halo}]]
    set free [expr {$free - [overlap_area $haloed $core]}]
}
if {[catch {set start_area [cell_area_of [def_masters $start_def]]} message]} {
    give_up "starting netlist in $start_def: $message"
}
set placed_masters [dict create]
foreach inst [$block getInsts] {
    dict incr placed_masters [[$inst getMaster] getName]
}
set placed_area [cell_area_of $placed_masters]
set starting [expr {$start_area / $free}]
verdict "starting utilisation" [expr {abs($starting - $starting_utilisation) <= $utilisation_tolerance}] \
    [format "%.1f %% of %.0f um2 free (target %.0f +/- %.0f %%), %.1f %% once placed" \
        [expr {100 * $starting}] $free [expr {100 * $starting_utilisation}] [expr {100 * $utilisation_tolerance}] \
        [expr {100 * $placed_area / $free}]]

# SCAN CHAINS
# From each scan_in port the chain runs through SI pins, buffers and inverters allowed between
# flops, to its scan_out port. Every scan flop must be on exactly one chain.
proc net_sinks {net {pin SI}} {
    set pending [list $net]
    set flops {}
    set ports {}
    set seen [dict create]
    while {[llength $pending] > 0} {
        set pending [lassign $pending current]
        if {[dict exists $seen [$current getName]]} {
            continue
        }
        dict set seen [$current getName] 1
        foreach bterm [$current getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend ports [$bterm getName]
            }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq $pin} {
                lappend flops $inst
            } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    return [list $flops $ports]
}

proc clock_port {net} {
    set key [$net getName]
    if {[info exists ::clock_of($key)]} {
        return $::clock_of($key)
    }
    set ::clock_of($key) [trace_clock $net]
    return $::clock_of($key)
}

proc trace_clock {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set next ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match ICG* $master]} {
                    set next [[$inst findITerm CLK] getNet]
                } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
                    set next [[$inst findITerm A] getNet]
                }
            }
        }
        if {$next eq "" || $next eq "NULL"} {
            return ""
        }
        set net $next
    }
    return ""
}

# Spare flops have their inputs tied and stay off the chains.
set scan_flops [dict create]
set spare_flops [dict create]
set excluded_scan {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [string match $spare_instances [$inst getName]]} {
        dict set spare_flops [$inst getName] 1
    } elseif {[string match SDFH* [[$inst getMaster] getName]]} {
        dict set scan_flops [$inst getName] 0
        foreach pattern $scan_excluded_flops {
            if {[string match $pattern [$inst getName]]} {
                lappend excluded_scan [$inst getName]
            }
        }
    }
}
verdict "synchronisers kept out of scan" [expr {[llength $excluded_scan] == 0}] [lrange $excluded_scan 0 3]

set chain_count [expr {$core_chains + $register_chains}]
set chain_problems {}
set lengths [dict create]
for {set index 0} {$index < $chain_count} {incr index} {
    set wanted_clock [expr {$index < $core_chains ? $core_clock_port : $register_clock_port}]
    set port [$block findBTerm "$scan_in_port\[$index\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        lappend chain_problems "chain $index has no $scan_in_port"
        continue
    }
    set net [$port getNet]
    set length 0
    while 1 {
        lassign [net_sinks $net] flops ports
        if {[llength $flops] == 0} {
            if {"$scan_out_port\[$index\]" ni $ports} {
                lappend chain_problems "chain $index ends at '$ports'"
            }
            break
        }
        if {[llength $flops] > 1} {
            lappend chain_problems "chain $index forks after $length flops"
            break
        }
        set flop [lindex $flops 0]
        set name [$flop getName]
        if {[dict exists $spare_flops $name]} {
            lappend chain_problems "chain $index meets spare $name"
            break
        }
        if {[dict get $scan_flops $name]} {
            lappend chain_problems "chain $index meets $name again"
            break
        }
        dict set scan_flops $name 1
        if {[clock_port [[$flop findITerm CLK] getNet]] ne $wanted_clock} {
            lappend chain_problems "$name in chain $index is not on $wanted_clock"
        }
        incr length
        set net [[$flop findITerm QN] getNet]
    }
    dict lappend lengths $wanted_clock $length
}
set enabled [dict create]
set enable_port [$block findBTerm $scan_enable_port]
if {$enable_port ne "NULL" && [$enable_port getNet] ne "NULL"} {
    foreach flop [lindex [net_sinks [$enable_port getNet] SE] 0] {
        dict set enabled [$flop getName] 1
    }
}
set unenabled {}
foreach name [dict keys $scan_flops] {
    if {![dict exists $enabled $name]} {
        lappend unenabled $name
    }
}
verdict "scan enable reaches every flop" [expr {[llength $unenabled] == 0}] \
    "[dict size $enabled] SE pins[expr {[llength $unenabled] ? ", missing [lrange $unenabled 0 2]" : ""}]"

set stray {}
dict for {name visited} $scan_flops {
    if {!$visited} {
        lappend stray $name
    }
}
verdict "$chain_count scan chains" [expr {[llength $chain_problems] == 0}] [lrange $chain_problems 0 3]
verdict "every scan flop on a chain" [expr {[llength $stray] == 0}] \
    "[dict size $scan_flops] scan flops, [llength $stray] off chain [lrange $stray 0 2]"
set enabled_spares {}
foreach name [dict keys $spare_flops] {
    if {[dict exists $enabled $name]} {
        lappend enabled_spares $name
    }
}
verdict "spare flops off scan" [expr {[llength $enabled_spares] == 0}] \
    "[dict size $spare_flops] spare flops[expr {[llength $enabled_spares] ? ", on scan enable [lrange $enabled_spares 0 2]" : ""}]"
set balanced 1
set summary {}
dict for {clock values} $lengths {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    if {$high - $low > 1} {
        set balanced 0
    }
    lappend summary "$clock [llength $values] x $low..$high"
}
verdict "chains balanced" $balanced [join $summary ", "]

# ROUTING LAYERS
set layer_settings {}
foreach {label range} [list signal $signal_layers clock $clock_layers] {
    if {![regexp {^M([0-9]+)-M([0-9]+)$} $range -> low high] || $low < 1 || $high > 7 || $low > $high} {
        lappend layer_settings "$label $range"
    }
}
verdict "routing layers within M1 to M7" [expr {[llength $layer_settings] == 0}] "signal $signal_layers, clock $clock_layers"

puts "floorplan check: $checks checks, $failures failed"
exit [expr {$failures > 0}]
