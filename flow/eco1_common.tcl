source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

# ECO 1 STAGES
# LAYOUT_DIR names the ECO's own build folder, so that stage_dir and database_of point into it.
# The start is release 1.0's final database, which no stage writes.
set start_database $::env(ECO1_START_DB)

# Synthesis names reach the database with their brackets escaped.
proc database_name {name} {
    return [string map {\[ \\\[ \] \\\]} [string map {\\\[ \[ \\\] \]} $name]]
}

proc find_instance {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [database_name $name]]
    }
    return $inst
}

# START CELLS
# Every cell of the release but the fillers, with master, place and orientation, as the first
# stage found them. Cells not in this list are the ECO's own.
proc write_start_cells {path} {
    set channel [open $path w]
    puts $channel "instance\tmaster\tx\ty\torientation\tstatus"
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isFiller]} {
            continue
        }
        puts $channel [join [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus]] \t]
    }
    close $channel
}

proc read_start_cells {} {
    set cells [dict create]
    set channel [open [file join [stage_dir 01_netlist] start_cells.tsv]]
    gets $channel
    while {[gets $channel line] >= 0} {
        set fields [split $line \t]
        dict set cells [lindex $fields 0] [lrange $fields 1 end]
    }
    close $channel
    return $cells
}

proc own_instances {start} {
    set own {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isFiller] && ![dict exists $start [$inst getName]]} {
            lappend own $inst
        }
    }
    return $own
}

# Release cells are locked for a stage's placement steps and get their own status back before the
# database is written, so that the final DEF keeps release 1.0's statuses.
proc lock_start_cells {start} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $start [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    return $locked
}

proc unlock_cells {locked} {
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# No release cell may move, change its master or turn.
proc check_start_cells {start} {
    set block [ord::get_db_block]
    set moved {}
    set kept 0
    dict for {name entry} $start {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            continue
        }
        incr kept
        lassign $entry master x y orientation
        if {[[$inst getMaster] getName] ne $master || [$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orientation} {
            lappend moved $name
        }
    }
    if {[llength $moved] > 0} {
        error "[llength $moved] release cells moved or changed, such as [lrange $moved 0 4]"
    }
    puts "release cells in place: $kept"
}

# TOUCHED NETS
# Each stage lists the nets whose pins it changed, and the routing stage takes them all.
proc write_touched_nets {stage nets} {
    set channel [open [file join [stage_dir $stage] touched_nets.txt] w]
    foreach name [lsort -unique $nets] {
        puts $channel $name
    }
    close $channel
}

proc signal_nets_of {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend nets [$net getName]
        }
    }
    return $nets
}

proc point_of {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [$box xCenter] [$box yCenter]]
}

proc manhattan {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# NEW REGISTERS
proc read_new_registers {} {
    set registers {}
    set channel [open [file join [stage_dir 01_netlist] new_registers.tsv]]
    gets $channel
    while {[gets $channel line] >= 0} {
        lappend registers [split $line \t]
    }
    close $channel
    return $registers
}

# BRANCHES
# The branch of a clock net is the clock gate above it, through tree buffers, or the clock port
# where no gate is.
proc branch_of {net} {
    set name [$net getName]
    if {[dict exists $::branch_of_net $name]} {
        return [dict get $::branch_of_net $name]
    }
    set branch ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set branch [$bterm getName]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set branch [$inst getName]
        } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
            set branch [branch_of [[$inst findITerm A] getNet]]
        }
    }
    dict set ::branch_of_net $name $branch
    return $branch
}
set branch_of_net [dict create]

# The box of the release flops on each branch, in database units.
proc branch_boxes {start} {
    set boxes [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $start [$inst getName]] || ![regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} {
            continue
        }
        set net [[$inst findITerm CLK] getNet]
        if {$net eq "NULL"} {
            continue
        }
        set branch [branch_of $net]
        lassign [point_of [$inst findITerm CLK]] x y
        if {[dict exists $boxes $branch]} {
            lassign [dict get $boxes $branch] x0 y0 x1 y1
            dict set boxes $branch [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
        } else {
            dict set boxes $branch [list $x $y $x $y]
        }
    }
    return $boxes
}
