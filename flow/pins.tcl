source [file join [file dirname [info script]] common.tcl]

load_stage 02_floorplan

set block [ord::get_db_block]
set geometry [block_geometry]
lassign [dict get $geometry die] die_x0 die_y0 die_x1 die_y1
lassign [dict get $geometry core] core_x0 core_y0 core_x1 core_y1
if {$outline_name eq "l"} {
    lassign [dict get $geometry notch] notch_x notch_y
}
set split [dict get $geometry split]

# Port bits in index order, or the port itself.
proc port_bits {base} {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {$name eq $base} {
            return [list $name]
        }
        if {[string first "$base\[" $name] == 0 && [regexp {\[([0-9]+)\]$} $name -> index]} {
            lappend bits [list $index $name]
        }
    }
    if {[llength $bits] == 0} {
        error "no port $base"
    }
    set names {}
    foreach bit [lsort -integer -index 0 $bits] {
        lappend names [lindex $bit 1]
    }
    return $names
}

proc ports_of {bases} {
    set names {}
    foreach base $bases {
        lappend names {*}[port_bits $base]
    }
    return $names
}

# Pins stand one pitch apart along an edge, alternating between two layers, each centred on a
# track of its layer. The pin's length is the least that the layer's minimum area allows. Pins on
# the notch wall stand two tracks back from the notch's obstructions, since the pin placer flags
# nearer ones.
set pin_order {}

proc place_pin_group {group side names start} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set units [$block getDbUnitsPerMicron]
    if {$side ne [dict get $::pin_sides $group]} {
        error "pin group $group is placed on the $side edge, and the settings give [dict get $::pin_sides $group]"
    }
    if {$side in {south north}} {
        set layers $::vertical_pin_layers
    } else {
        set layers $::horizontal_pin_layers
    }
    set position $start
    set index 0
    foreach name $names {
        set layer [$tech findLayer [lindex $layers [expr {$index % [llength $layers]}]]]
        set width [microns [$layer getWidth]]
        set area [expr {double([$layer getArea]) / ($units * $units)}]
        set length [expr {2 * ceil($area / $width / 2.0 / 0.001) * 0.001}]
        set axis [expr {$side in {south north} ? "x" : "y"}]
        set along [microns [nearest_track [$layer getName] $axis [database_units $position]]]
        switch $side {
            south {
                set location [list $along [expr {$::die_y0 + $length / 2.0}]]
                set size [list $width $length]
            }
            north {
                set location [list $along [expr {$::die_y1 - $length / 2.0}]]
                set size [list $width $length]
            }
            west {
                set location [list [expr {$::die_x0 + $length / 2.0}] $along]
                set size [list $length $width]
            }
            wall {
                set clearance [expr {2 * [microns [$layer getPitch]]}]
                set location [list [expr {$::notch_x - $clearance - $length / 2.0}] $along]
                set size [list $length $width]
            }
        }
        place_pin -pin_name $name -layer [$layer getName] -location $location -pin_size $size
        lappend ::pin_order [list $group $side [$layer getName] {*}$location $name]
        set position [expr {$position + $::pin_pitch}]
        incr index
    }
    return $position
}

# SOUTH EDGE
# The clock and core reset enter on the line that splits the lane halves, under the hub channel.
# The decoded stream sits west of them, under the output unit, clear of the south macros. Both
# outlines place them so.
set decoded [ports_of {dec_tdata dec_tvalid dec_tlast dec_tready}]
set decoded_start [expr {$split - $pin_group_gap - [llength $decoded] * $pin_pitch}]
place_pin_group decoded south $decoded $decoded_start
place_pin_group clock south [ports_of {clk rst_n}] [expr {$split - $pin_pitch / 2.0}]

set test [ports_of {scan_en test_mode scan_in scan_out}]
set register [ports_of {reg_clk reg_rst_n reg_req reg_write reg_addr reg_wdata reg_ack reg_rdata}]
set llr [ports_of {llr_tdata llr_tvalid llr_tlast llr_tready}]
set llr_span [expr {[llength $llr] * $pin_pitch}]

if {$outline_name eq "rectangle"} {
    # WEST EDGE
    # Test pins, then the register port above them, centred on the edge between the west half's
    # north and south SRAMs.
    set west_span [expr {([llength $test] + [llength $register]) * $pin_pitch + $pin_group_gap}]
    set next [place_pin_group test west $test [expr {($die_y0 + $die_y1 - $west_span) / 2.0}]]
    place_pin_group register west $register [expr {$next + $pin_group_gap}]

    # NORTH EDGE
    # The LLR stream, centred over the loader on the centre line, abuts the top's LLR buffer.
    place_pin_group llr north $llr [expr {$split - ($llr_span - $pin_pitch) / 2.0}]
} else {
    # WEST EDGE
    # Test pins from the bottom, the register port above them.
    set next [place_pin_group test west $test [expr {$core_y0 + $pin_edge_margin}]]
    place_pin_group register west $register [expr {$next + $pin_group_gap}]

    # NOTCH WALL
    # The LLR stream faces the neighbouring block across the notch's east-facing wall.
    place_pin_group llr wall $llr [expr {($notch_y + $die_y1 - $llr_span) / 2.0}]

    # The top reaches these pins from the notch, so the abstract leaves each a corridor from the pin to
    # the wall on its layer, which no other net's metal may enter. Obstructions on the pin's layer take
    # the track either side of the pin, so that the router's spacing rules keep other metal out of the
    # corridor beside it. They stop short of the pin's end-of-line keep-out (0.048 um on M4 and M6),
    # which already bars other metal there, and which an obstruction would break. Between the pin's end
    # and the wall, two tracks, the spacing to the notch's obstruction leaves no room for other metal.
    # Without them the router once dropped a via beside a neighbour's pin.
    set keep_out [database_units $pin_end_keep_out]
    foreach name [ports_of {llr_tdata llr_tvalid llr_tlast llr_tready}] {
        foreach bpin [[$block findBTerm $name] getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [$box getTechLayer]
                set spacing [$layer getSpacing]
                set width [$layer getWidth]
                set west [expr {[$box xMin] - [$layer getPitch]}]
                set above [expr {[$box yMax] + $spacing}]
                set below [expr {[$box yMin] - $spacing}]
                odb::dbObstruction_create $block $layer $west $above [expr {[$box xMax] - $keep_out}] [expr {$above + $width}]
                odb::dbObstruction_create $block $layer $west [expr {$below - $width}] [expr {[$box xMax] - $keep_out}] $below
            }
        }
    }
}

# ORDER
set placed [llength $pin_order]
set ports [llength [$block getBTerms]]
if {$placed != $ports} {
    error "$placed pins placed for $ports ports"
}
# The pin order is a hand-off table: doc/pin_order.tsv is a copy of it, and sign-off holds the two
# equal. Coordinates are the pin's centre in um from the die's south-west corner.
set edge_names {south south north north west west wall notch_wall}
file mkdir [stage_dir 03_pins]
set channel [open [file join [stage_dir 03_pins] pin_order.tsv] w]
puts $channel "# Generated by flow/pins.tcl at the pin stage of the layout; do not edit. Pin centres in um."
puts $channel "port\tgroup\tedge\tlayer\tx_um\ty_um"
foreach pin $pin_order {
    lassign $pin group side layer x y name
    puts $channel [format "%s\t%s\t%s\t%s\t%.3f\t%.3f" $name $group [dict get $edge_names $side] $layer $x $y]
}
close $channel

finish_stage 03_pins
