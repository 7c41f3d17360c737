source [file join [file dirname [info script]] common.tcl]

set views $::env(LAYOUT_VIEWS)
file mkdir $views

read_physical_libraries
read_db [database_of final]

set block [ord::get_db_block]
set geometry [block_geometry]
lassign [dict get $geometry die] die_x0 die_y0 die_x1 die_y1
set notch [dict get $geometry notch]

# OUTLINE
# The abstract's SIZE can only be the bounding box, so on the L its obstructions give the L: on every
# layer that the block uses they cover the lower arm and the upper arm, and leave the notch free for
# the neighbouring block. On the rectangle they cover the whole die.
set outline {}
foreach point [[$block getDieAreaPolygon] getPoints] {
    lappend outline [microns [lindex $point 0]] [microns [lindex $point 1]]
}
if {[llength $notch] > 0} {
    lassign $notch notch_x notch_y
    set expected [list $die_x0 $die_y0 $die_x1 $die_y0 $die_x1 $notch_y $notch_x $notch_y $notch_x $die_y1 $die_x0 $die_y1]
    set shape_name "the notched L"
} else {
    set expected [list $die_x0 $die_y0 $die_x1 $die_y0 $die_x1 $die_y1 $die_x0 $die_y1]
    set shape_name "the rectangle"
}
proc corner_set {coordinates} {
    set corners {}
    foreach {x y} $coordinates {
        lappend corners [format "%.3f %.3f" $x $y]
    }
    return [lsort -unique $corners]
}
if {[corner_set $outline] ne [corner_set $expected]} {
    error "the die outline ($outline) is not $shape_name ($expected)"
}

# PIN CORRIDORS
# The LLR pins stand two tracks back from the notch wall. On each of their layers the obstruction of
# the upper arm leaves a corridor from the pin's west end to the wall, as wide as the pin and the
# layer's spacing on both sides, so that the top's wire reaches the pin from the notch. No other net
# may have metal of that layer in a corridor; the cells use no layer above M2 there. The rectangle has
# no corridors.
proc overlaps {a0 b0 a1 b1 c0 d0 c1 d1} {
    return [expr {$a0 < $c1 && $c0 < $a1 && $b0 < $d1 && $d0 < $b1}]
}

# The corridors crossed by a shape of a net on one of the given layers.
proc crossed {net layers x0 y0 x1 y1} {
    set found {}
    foreach corridor $::all_corridors {
        lassign $corridor layer c0 d0 c1 d1 own_net
        if {$net ne $own_net && $layer in $layers && [overlaps $x0 $y0 $x1 $y1 $c0 $d0 $c1 $d1]} {
            lappend found "[$net getName] on [$layer getName]"
        }
    }
    return $found
}

set corridors [dict create]
if {[llength $notch] > 0} {
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [$box getTechLayer]
                if {[microns [$box xMax]] < $notch_x - 1.0 || [microns [$box yMin]] < $notch_y} {
                    continue
                }
                set spacing [$layer getSpacing]
                dict lappend corridors [$layer getName] [list [$box xMin] [expr {[$box yMin] - $spacing}] \
                    [database_units $notch_x] [expr {[$box yMax] + $spacing}] [$bterm getNet]]
            }
        }
    }
    if {[dict size $corridors] == 0} {
        error "no pin stands on the notch wall"
    }

    # Every corridor with its layer, and the box round them all, in database units.
    set all_corridors {}
    dict for {layer_name boxes} $corridors {
        foreach corridor $boxes {
            lappend all_corridors [list [[ord::get_db_tech] findLayer $layer_name] {*}$corridor]
        }
    }
    set region_x0 [tcl::mathfunc::min {*}[lmap c $all_corridors {lindex $c 1}]]
    set region_y0 [tcl::mathfunc::min {*}[lmap c $all_corridors {lindex $c 2}]]
    set region_x1 [tcl::mathfunc::max {*}[lmap c $all_corridors {lindex $c 3}]]
    set region_y1 [tcl::mathfunc::max {*}[lmap c $all_corridors {lindex $c 4}]]

    set shape [odb::dbShape]
    set iterator [odb::dbWireShapeItr]
    set crossings {}
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                lappend crossings {*}[crossed $net [list [$sbox getTechLayer]] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            }
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set bounds [$wire getBBox]
        if {![overlaps $region_x0 $region_y0 $region_x1 $region_y1 [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]]} {
            continue
        }
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set layers [list [$via getTopLayer] [$via getBottomLayer]]
            } else {
                set layers [list [$shape getTechLayer]]
            }
            lappend crossings {*}[crossed $net $layers [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    if {[llength $crossings] > 0} {
        error "metal of other nets lies in the pin corridors: [lsort -unique $crossings]"
    }
}

# EDGE PINS
# Every other signal pin, which means every pin of the rectangle, must touch the die edge. The top's
# router reaches it there from outside the block, while the obstructions close in a pin that stands
# back from the edge.
set die_area [$block getDieArea]
set pin_layers {}
set off_edge {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[llength $notch] > 0 && [microns [$box xMax]] >= $notch_x - 1.0 && [microns [$box yMin]] >= $notch_y} {
                continue
            }
            lappend pin_layers [[$box getTechLayer] getName]
            if {[$box xMin] > [$die_area xMin] && [$box yMin] > [$die_area yMin]
                && [$box xMax] < [$die_area xMax] && [$box yMax] < [$die_area yMax]} {
                lappend off_edge [$bterm getName]
            }
        }
    }
}
if {[llength $off_edge] > 0} {
    error "[llength $off_edge] pins stand off the die edge: [join [lrange [lsort $off_edge] 0 4] {, }]"
}
set pin_layers [lsort -unique $pin_layers]

# Rectangles in um that cover the L on a layer, less its corridors, or the whole rectangle.
proc obstruction_boxes {layer_name} {
    global die_x0 die_y0 die_x1 die_y1 notch notch_x notch_y corridors
    if {[llength $notch] == 0} {
        return [list [list $die_x0 $die_y0 $die_x1 $die_y1]]
    }
    set boxes [list [list $die_x0 $die_y0 $die_x1 $notch_y]]
    if {![dict exists $corridors $layer_name]} {
        return [lappend boxes [list $die_x0 $notch_y $notch_x $die_y1]]
    }
    set strips [lsort -integer -index 1 [dict get $corridors $layer_name]]
    set west [lindex [lsort -integer -index 0 $strips] 0 0]
    lappend boxes [list $die_x0 $notch_y [microns $west] $die_y1]
    set bottom [database_units $notch_y]
    foreach strip $strips {
        lassign $strip x0 y0 x1 y1
        if {$x0 != $west || $y0 < $bottom} {
            error "corridors on $layer_name do not stand in one column above the notch floor"
        }
        if {$y0 > $bottom} {
            lappend boxes [list [microns $west] [microns $bottom] $notch_x [microns $y0]]
        }
        set bottom $y1
    }
    if {$bottom > [database_units $die_y1]} {
        error "a corridor on $layer_name reaches above the die"
    }
    if {$bottom < [database_units $die_y1]} {
        lappend boxes [list [microns $west] [microns $bottom] $notch_x $die_y1]
    }
    return $boxes
}

# ABSTRACT
# The writer closes every layer in use over the bounding box; each of those obstructions is then
# replaced by the outline's rectangles on its layer. Pins stay as the writer placed them, from the
# layout.
set full_lef $views/abstract_box.lef
write_abstract_lef -bloat_occupied_layers $full_lef
set channel [open $full_lef r]
set lines [split [read $channel] "\n"]
close $channel

set box_line [format "RECT 0 0 %s %s ;" [string trimright [string trimright [format %.3f $die_x1] 0] .] \
    [string trimright [string trimright [format %.3f $die_y1] 0] .]]
set in_obstructions 0
set layer_name ""
set replaced {}
set output {}
foreach line $lines {
    set text [string trim $line]
    if {$text eq "OBS"} {
        set in_obstructions 1
    } elseif {$in_obstructions && $text eq "END"} {
        set in_obstructions 0
    } elseif {$in_obstructions && [regexp {^LAYER (\S+) ;$} $text -> layer_name]} {
        lappend replaced $layer_name
    } elseif {$in_obstructions && [string match RECT* $text]} {
        if {[regsub -all {\s+} $text " "] ne $box_line} {
            error "obstruction on $layer_name is not the bounding box: $text"
        }
        foreach box [obstruction_boxes $layer_name] {
            lappend output [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}$box]
        }
        continue
    }
    lappend output $line
}
foreach layer_name [lsort -unique [concat [dict keys $corridors] $pin_layers]] {
    if {$layer_name ni $replaced} {
        error "the abstract has no obstruction on $layer_name"
    }
}
set channel [open $views/$top_module.lef w]
puts -nonewline $channel [join $output "\n"]
close $channel
if {[llength $notch] > 0} {
    puts "abstract: obstructions on [llength $replaced] layers ($replaced), corridors on [dict keys $corridors]"
} else {
    puts "abstract: obstructions over the whole die on [llength $replaced] layers ($replaced), edge pins on $pin_layers"
}

