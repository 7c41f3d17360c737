source [file join [file dirname [info script]] settings.tcl]

set platform_dir $::env(LAYOUT_PLATFORM)
set layout_dir $::env(LAYOUT_DIR)

proc stage_dir {name} {
    return [file join $::layout_dir $name]
}

proc database_of {name} {
    return [file join [stage_dir $name] $::top_module.odb]
}

proc read_libraries {} {
    foreach flavour $::timing_libraries {
        foreach path [lsort [glob $::platform_dir/lib/NLDM/asap7sc7p5t_*_${flavour}_$::timing_corner\_nldm_2*.lib*]] {
            read_liberty $path
        }
    }
    read_liberty $::platform_dir/lib/NLDM/$::macro_master.lib
}

proc read_physical_libraries {} {
    read_lef $::platform_dir/lef/asap7_tech_1x_201209.lef
    foreach flavour $::cell_flavours {
        read_lef $::platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    read_lef $::platform_dir/lef/$::macro_master.lef
}

# The platform gives M8 and M9 no resistance, which stops the power grid's drop analysis.
proc set_wire_values {} {
    source $::platform_dir/setRC.tcl
    set_layer_rc -layer M8 -resistance $::resistance_m8
    set_layer_rc -layer M9 -resistance $::resistance_m9
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# Every stage after the floorplan starts from the database of the one before.
proc load_stage {previous} {
    read_libraries
    read_db [database_of $previous]
    read_sdc $::env(LAYOUT_SDC)
    set_wire_values
    set_dont_use $::dont_use_cells
}

# Repairs add cells after the grid is built: their supply pins are joined, and none may stay open.
proc connect_supplies {} {
    global_connect
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open] > 0} {
        error "[llength $open] supply pins left open, such as [lrange $open 0 4]"
    }
}

# Each stage leaves a database for the next and a DEF for pictures and checks.
proc finish_stage {name} {
    set dir [stage_dir $name]
    file mkdir $dir
    write_db $dir/$::top_module.odb
    write_def $dir/$::top_module.def
}

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc database_units {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Track of a layer nearest to a coordinate in database units, along x or y.
proc nearest_track {layer axis coordinate} {
    set block [ord::get_db_block]
    set tracks [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set grid [expr {$axis eq "x" ? [$tracks getGridX] : [$tracks getGridY]}]
    set best [lindex $grid 0]
    foreach track $grid {
        if {abs($track - $coordinate) < abs($best - $coordinate)} {
            set best $track
        }
    }
    return $best
}

# Snaps a coordinate onto a grid that starts at origin, rounding down, up or to the nearest.
proc snap {value origin step {mode nearest}} {
    set steps [expr {($value - $origin) / $step}]
    switch $mode {
        down { set steps [expr {floor($steps + 1e-9)}] }
        up { set steps [expr {ceil($steps - 1e-9)}] }
        default { set steps [expr {round($steps)}] }
    }
    return [expr {$origin + $steps * $step}]
}

# MACRO ROLES
# The role comes from the instance's hierarchical name: its unit, its bank or parity, and its half
# (halves[0] or _lo for bits 0 to 63, halves[1] or _hi for bits 64 to 127).
proc macro_role {name} {
    set name [string map {\\ {}} [string tolower $name]]
    if {[string match *posterior* $name]} {
        if {![regexp {bank[s]?\W*([01])} $name -> bank]} {
            return ""
        }
        set role posterior_bank$bank
    } elseif {[string match *fifo* $name] || [regexp {ping|pong} $name]} {
        if {[string match *ping* $name]} {
            set role fifo_ping
        } elseif {[string match *pong* $name]} {
            set role fifo_pong
        } else {
            return ""
        }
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

proc find_macros {} {
    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $::macro_master} {
            lappend macros $inst
        }
    }
    return $macros
}

proc site_size {} {
    foreach library [[ord::get_db] getLibs] {
        set site [$library findSite $::site_name]
        if {$site ne "NULL"} {
            return [list [microns [$site getWidth]] [microns [$site getHeight]]]
        }
    }
    error "no site $::site_name in the libraries"
}

# GEOMETRY
# Die, core, notch (empty for the rectangle), the line that splits the lane halves, and the macro
# slots, all in microns, for a die and core given as {x0 y0 x1 y1}.
proc floorplan_geometry {die core} {
    if {$::outline_name eq "rectangle"} {
        return [rectangle_geometry $die $core]
    }
    lassign $die die_x0 die_y0 die_x1 die_y1
    lassign $core core_x0 core_y0 core_x1 core_y1
    lassign [site_size] site_width row_height

    set notch_x [snap [expr {$die_x0 + (1.0 - $::notch_width_share) * ($die_x1 - $die_x0)}] $core_x0 $site_width]
    set notch_y [snap [expr {$die_y0 + (1.0 - $::notch_height_share) * ($die_y1 - $die_y0)}] $core_y0 $row_height]

    # Lanes 0 to 63 take the upper arm and the lower arm west of the split, lanes 64 to 127 the
    # lower arm east of it; both sides hold the same macros, so equal areas give the split.
    set lower_height [expr {$notch_y - $core_y0}]
    set lower_area [expr {($core_x1 - $core_x0) * $lower_height}]
    set upper_area [expr {($notch_x - $core_x0) * ($core_y1 - $notch_y)}]
    set split [expr {$core_x0 + ($lower_area - $upper_area) / (2.0 * $lower_height)}]

    set master [[ord::get_db] findMaster $::macro_master]
    set macro_width [microns [$master getWidth]]
    set macro_height [microns [$master getHeight]]
    # Spacings get a tenth of a micron more, so that moving pins onto tracks cannot break them.
    set gap [expr {$::macro_spacing + 0.1}]

    set slots [dict create]
    set hub_west [snap [expr {$split - $::hub_channel / 2.0 - $macro_width}] $core_x0 $site_width down]
    set hub_east [snap [expr {$split + $::hub_channel / 2.0}] $core_x0 $site_width up]
    set hub_south [snap [expr {$core_y0 + $::hub_south_clearance}] $core_y0 $row_height up]
    set hub_north [snap [expr {$hub_south + $macro_height + $gap}] $core_y0 $row_height up]
    dict set slots hub_south_west [list $hub_west $hub_south MY]
    dict set slots hub_north_west [list $hub_west $hub_north MY]
    dict set slots hub_south_east [list $hub_east $hub_south R0]
    dict set slots hub_north_east [list $hub_east $hub_north R0]

    set west_upper [snap [expr {$core_y1 - $macro_height}] $core_y0 $row_height down]
    set west_lower [snap [expr {$west_upper - $gap - $macro_height}] $core_y0 $row_height down]
    dict set slots west_upper [list $core_x0 $west_upper MY]
    dict set slots west_lower [list $core_x0 $west_lower MY]

    # The router reaches the SRAM's M4 pins only from the side, so every macro stands upright. The
    # north pair lines the top of the upper arm with pins east, the south pair the foot of the lower
    # arm with pins west, each facing the lanes that it serves.
    set north_y [snap [expr {$core_y1 - $macro_height}] $core_y0 $row_height down]
    set north_west [snap [expr {$core_x0 + $macro_width + $gap}] $core_x0 $site_width up]
    set north_east [snap [expr {$north_west + $macro_width + $gap}] $core_x0 $site_width up]
    dict set slots north_west [list $north_west $north_y MY]
    dict set slots north_east [list $north_east $north_y MY]

    set east_x [snap [expr {$core_x1 - $macro_width}] $core_x0 $site_width down]
    set east_lower [snap [expr {$core_y0 + ($lower_height - 2.0 * $macro_height - $gap) / 2.0}] $core_y0 $row_height up]
    set east_upper [snap [expr {$east_lower + $macro_height + $gap}] $core_y0 $row_height up]
    dict set slots east_lower [list $east_x $east_lower R0]
    dict set slots east_upper [list $east_x $east_upper R0]

    set south_east [snap [expr {$east_x - $gap - $macro_width}] $core_x0 $site_width down]
    set south_west [snap [expr {$south_east - $gap - $macro_width}] $core_x0 $site_width down]
    dict set slots south_east [list $south_east $core_y0 R0]
    dict set slots south_west [list $south_west $core_y0 R0]

    return [dict create \
        die [list $die_x0 $die_y0 $die_x1 $die_y1] \
        core [list $core_x0 $core_y0 $core_x1 $core_y1] \
        notch [list $notch_x $notch_y $die_x1 $die_y1] \
        site_width $site_width row_height $row_height \
        split $split macro_size [list $macro_width $macro_height] \
        slots $slots]
}

# The rectangle is mirrored about its north-south centre line, which splits the lane halves. The
# posterior hub stands on that line as in the L, at the same clearance above the core's south edge
# for the output unit. Each half's four SRAMs stand upright in pairs along its north and south
# edges, outer and inner, with pins towards the hub: MY in the west half, R0 in the east half.
proc rectangle_geometry {die core} {
    lassign $die die_x0 die_y0 die_x1 die_y1
    lassign $core core_x0 core_y0 core_x1 core_y1
    lassign [site_size] site_width row_height
    set split [snap [expr {($core_x0 + $core_x1) / 2.0}] $core_x0 $site_width]

    set master [[ord::get_db] findMaster $::macro_master]
    set macro_width [microns [$master getWidth]]
    set macro_height [microns [$master getHeight]]
    set gap [expr {$::macro_spacing + 0.1}]

    set slots [dict create]
    set hub_west [snap [expr {$split - $::hub_channel / 2.0 - $macro_width}] $core_x0 $site_width down]
    set hub_east [snap [expr {$split + $::hub_channel / 2.0}] $core_x0 $site_width up]
    set hub_south [snap [expr {$core_y0 + $::hub_south_clearance}] $core_y0 $row_height up]
    set hub_north [snap [expr {$hub_south + $macro_height + $gap}] $core_y0 $row_height up]
    dict set slots hub_south_west [list $hub_west $hub_south MY]
    dict set slots hub_north_west [list $hub_west $hub_north MY]
    dict set slots hub_south_east [list $hub_east $hub_south R0]
    dict set slots hub_north_east [list $hub_east $hub_north R0]

    set north_y [snap [expr {$core_y1 - $macro_height}] $core_y0 $row_height down]
    set west_inner [snap [expr {$core_x0 + $macro_width + $gap}] $core_x0 $site_width up]
    set east_outer [snap [expr {$core_x1 - $macro_width}] $core_x0 $site_width down]
    set east_inner [snap [expr {$east_outer - $gap - $macro_width}] $core_x0 $site_width down]
    dict set slots west_north_outer [list $core_x0 $north_y MY]
    dict set slots west_north_inner [list $west_inner $north_y MY]
    dict set slots west_south_outer [list $core_x0 $core_y0 MY]
    dict set slots west_south_inner [list $west_inner $core_y0 MY]
    dict set slots east_north_outer [list $east_outer $north_y R0]
    dict set slots east_north_inner [list $east_inner $north_y R0]
    dict set slots east_south_outer [list $east_outer $core_y0 R0]
    dict set slots east_south_inner [list $east_inner $core_y0 R0]

    return [dict create \
        die [list $die_x0 $die_y0 $die_x1 $die_y1] \
        core [list $core_x0 $core_y0 $core_x1 $core_y1] \
        notch {} \
        site_width $site_width row_height $row_height \
        split $split macro_size [list $macro_width $macro_height] \
        slots $slots]
}

proc block_geometry {} {
    set block [ord::get_db_block]
    set boxes {}
    foreach rect [list [$block getDieArea] [$block getCoreArea]] {
        lappend boxes [list [microns [$rect xMin]] [microns [$rect yMin]] [microns [$rect xMax]] [microns [$rect yMax]]]
    }
    return [floorplan_geometry {*}$boxes]
}

# Core less the notch, if any, and less each slot's macro with its halo, as far as these lie in the core.
proc free_area {geometry} {
    lassign [dict get $geometry core] x0 y0 x1 y1
    lassign [dict get $geometry macro_size] width height
    set area [expr {($x1 - $x0) * ($y1 - $y0)}]
    if {[llength [dict get $geometry notch]] > 0} {
        lassign [dict get $geometry notch] notch_x notch_y
        set area [expr {$area - max(0.0, $x1 - $notch_x) * max(0.0, $y1 - $notch_y)}]
    }
    set halo $::macro_halo
    dict for {slot place} [dict get $geometry slots] {
        lassign $place x y orientation
        if {$orientation in {R90 R270}} {
            lassign [list $height $width] across up
        } else {
            lassign [list $width $height] across up
        }
        set left [expr {max($x0, $x - $halo)}]
        set right [expr {min($x1, $x + $across + $halo)}]
        set bottom [expr {max($y0, $y - $halo)}]
        set top [expr {min($y1, $y + $up + $halo)}]
        set area [expr {$area - max(0.0, $right - $left) * max(0.0, $top - $bottom)}]
    }
    return $area
}

# SCAN SELECTION
# Flops that the scan swap replaces, as {instance scan_master}. Synchroniser stages stay plain.
proc scan_candidates {} {
    set db [ord::get_db]
    set candidates {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp $::scan_flop_pattern [[$inst getMaster] getName] -> drive flavour]} {
            continue
        }
        set excluded 0
        foreach pattern $::scan_excluded_flops {
            if {[string match $pattern [$inst getName]]} {
                set excluded 1
            }
        }
        if {$excluded} {
            continue
        }
        set scan_master [$db findMaster [format $::scan_master_format $drive $flavour]]
        if {$scan_master eq "NULL"} {
            error "no scan flop for [[$inst getMaster] getName]"
        }
        lappend candidates [list $inst $scan_master]
    }
    return $candidates
}
