source [file join [file dirname [info script]] common.tcl]

load_stage 02_floorplan

set block [ord::get_db_block]
set geometry [block_geometry]
lassign [dict get $geometry die] die_x0 die_y0 die_x1 die_y1
lassign [dict get $geometry core] core_x0 core_y0 core_x1 core_y1
lassign [dict get $geometry notch] notch_x notch_y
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
    if {$side eq "south"} {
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
        set axis [expr {$side eq "south" ? "x" : "y"}]
        set along [microns [nearest_track [$layer getName] $axis [database_units $position]]]
        switch $side {
            south {
                set location [list $along [expr {$::die_y0 + $length / 2.0}]]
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
# The decoded stream sits west of them, under the output unit, clear of the south macros.
set decoded [ports_of {dec_tdata dec_tvalid dec_tlast dec_tready}]
set decoded_start [expr {$split - $pin_group_gap - [llength $decoded] * $pin_pitch}]
place_pin_group decoded south $decoded $decoded_start
place_pin_group clock south [ports_of {clk rst_n}] [expr {$split - $pin_pitch / 2.0}]

# WEST EDGE
# Test pins from the bottom, the register port above them.
set next [place_pin_group test west [ports_of {scan_en test_mode scan_in scan_out}] [expr {$core_y0 + $pin_edge_margin}]]
set register [ports_of {reg_clk reg_rst_n reg_req reg_write reg_addr reg_wdata reg_ack reg_rdata}]
place_pin_group register west $register [expr {$next + $pin_group_gap}]

# NOTCH WALL
# The LLR stream faces the neighbouring block across the notch's east-facing wall.
set llr [ports_of {llr_tdata llr_tvalid llr_tlast llr_tready}]
set llr_span [expr {[llength $llr] * $pin_pitch}]
place_pin_group llr wall $llr [expr {($notch_y + $die_y1 - $llr_span) / 2.0}]

# ORDER
set placed [llength $pin_order]
set ports [llength [$block getBTerms]]
if {$placed != $ports} {
    error "$placed pins placed for $ports ports"
}
file mkdir [stage_dir 03_pins]
set channel [open [file join [stage_dir 03_pins] pin_order.tsv] w]
puts $channel "group\tside\tlayer\tx_um\ty_um\tport"
foreach pin $pin_order {
    lassign $pin group side layer x y name
    puts $channel [format "%s\t%s\t%s\t%.3f\t%.3f\t%s" $group $side $layer $x $y $name]
}
close $channel

finish_stage 03_pins
