source [file join [file dirname [info script]] eco1_common.tcl]

read_libraries
read_db $start_database
set block [ord::get_db_block]
set db [ord::get_db]
set dir [stage_dir 01_netlist]
file mkdir $dir

# START RECORD
write_start_cells $dir/start_cells.tsv
set channel [open $dir/pins.tsv w]
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            puts $channel [join [list [$bterm getName] [[$box getTechLayer] getName] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$pin getPlacementStatus]] \t]
        }
    }
}
close $channel

# NET REFERENCES
# new:NAME is a net that the edit creates, pin:INSTANCE/PIN the net on that pin of the database,
# net:NAME a database net, port:NAME the net behind an input port and its port buffer, tie:0 and
# tie:1 a new tie cell.
set created_nets [dict create]
set touched {}
set tie_count 0

proc net_of_reference {reference} {
    global block created_nets touched tie_count
    lassign [split $reference :] kind name
    set name [string range $reference [expr {[string length $kind] + 1}] end]
    switch $kind {
        new {
            if {![dict exists $created_nets $name]} {
                dict set created_nets $name [odb::dbNet_create $block $name]
            }
            return [dict get $created_nets $name]
        }
        pin {
            set slash [string last / $name]
            set inst [find_instance [string range $name 0 [expr {$slash - 1}]]]
            set pin [string range $name [expr {$slash + 1}] end]
            if {$inst eq "NULL"} {
                error "no instance for $reference"
            }
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} {
                error "no pin $pin on [$inst getName]"
            }
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "eco1_net_[$inst getId]_$pin"]
                $iterm connect $net
            }
            lappend touched [$net getName]
            return $net
        }
        net {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [$block findNet [database_name $name]]
            }
            if {$net eq "NULL"} {
                error "no net $name in the database"
            }
            lappend touched [$net getName]
            return $net
        }
        port {
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
                error "no net on port $name"
            }
            set net [$bterm getNet]
            # The port's own net feeds only its port buffer, whose output the logic reads.
            set loads [$net getITerms]
            if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
                set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
            }
            lappend touched [$net getName]
            return $net
        }
        tie {
            incr tie_count
            set master [expr {$name eq "1" ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
            set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] eco1_tie_$tie_count]
            set net [odb::dbNet_create $block eco1_tie_net_$tie_count]
            [$cell findITerm [expr {$name eq "1" ? "H" : "L"}]] connect $net
            lappend ::added [list eco1_tie_$tie_count $master tie]
            return $net
        }
    }
    error "reference not understood: $reference"
}

# Port nets and port buffers are dont_touch against repairs, which also refuses an ECO's connection,
# so the flag is lifted for the connection only.
proc join_pin {iterm net} {
    set inst [$iterm getInst]
    set keep_net [$net isDoNotTouch]
    set keep_inst [$inst isDoNotTouch]
    $net setDoNotTouch 0
    $inst setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $keep_net
    $inst setDoNotTouch $keep_inst
}

# EDITS
set added {}
set new_registers {}
set reconnected {}
set old_nets {}
set channel [open $dir/changes.tsv]
while {[gets $channel line] >= 0} {
    if {[string match #* $line] || $line eq ""} {
        continue
    }
    set fields [split $line \t]
    switch [lindex $fields 0] {
        cell - register {
            lassign $fields kind name master detail
            set library_master [$db findMaster $master]
            if {$library_master eq "NULL"} {
                error "no master $master for $name"
            }
            set database_name [expr {$kind eq "register" ? [database_name $name] : $name}]
            if {[$block findInst $database_name] ne "NULL"} {
                error "instance $database_name is in the database already"
            }
            odb::dbInst_create $block $library_master $database_name
            lappend added [list $database_name $master $detail]
            if {$kind eq "register"} {
                lappend new_registers [list $database_name $master $detail]
            }
        }
        pin {
            lassign $fields - name pin reference
            set inst [find_instance $name]
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} {
                error "no pin $pin on $name"
            }
            join_pin $iterm [net_of_reference $reference]
        }
        reconnect {
            lassign $fields - name pin reference
            set inst [find_instance $name]
            if {$inst eq "NULL"} {
                error "no register $name in the database"
            }
            set iterm [$inst findITerm $pin]
            set old [$iterm getNet]
            if {$old ne "NULL"} {
                if {[$old isDoNotTouch] || [$inst isDoNotTouch]} {
                    error "$name or its D net is dont_touch"
                }
                $iterm disconnect
                lappend old_nets $old
                lappend touched [$old getName]
            }
            join_pin $iterm [net_of_reference $reference]
            lappend reconnected [list [$inst getName] $pin [expr {$old eq "NULL" ? "-" : [$old getName]}]]
        }
        default {
            error "line not understood: $line"
        }
    }
}
close $channel
puts "ECO 1 netlist: [llength $added] cells added, [llength $new_registers] of them registers, [llength $reconnected] D pins reconnected"

# PORT PATH TAPS
# A release net that reaches an output port within six cells takes the new loads through one new
# buffer, so that the port path sees a single added pin. Hung on such nets directly, the new cones
# slowed the clock-to-output of dec_tvalid and llr_tready by 35 ps at SS through the core reset.
proc reaches_output {net depth} {
    set frontier [list $net]
    set seen [dict create]
    for {set level 0} {$level < $depth} {incr level} {
        set next {}
        foreach current $frontier {
            if {[dict exists $seen [$current getName]]} {
                continue
            }
            dict set seen [$current getName] 1
            foreach bterm [$current getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT"} {
                    return 1
                }
            }
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set master [[$iterm getInst] getMaster]
                if {[$master isBlock] || [regexp {^(DFF|SDF|ICG)} [$master getName]]} {
                    continue
                }
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set frontier $next
    }
    return 0
}

set new_cells [dict create]
foreach entry $added {
    dict set new_cells [lindex $entry 0] 1
}
set taps {}
foreach net [$block getNets] {
    if {[dict exists $created_nets [$net getName]] || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
    }
    set new_loads {}
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[dict exists $new_cells [[$iterm getInst] getName]]} {
            lappend new_loads $iterm
        }
    }
    if {[llength $new_loads] == 0 || ($driver ne "NULL" && [dict exists $new_cells [$driver getName]])} {
        continue
    }
    if {![reaches_output $net 6]} {
        continue
    }

    # The port's own net stays as it is: the tap reads the port buffer's input, the same signal.
    set source $net
    if {[llength [$net getBTerms]] > 0 && $driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]]} {
        set source [[$driver findITerm A] getNet]
    }
    set tap_name eco1_tap_[expr {[llength $taps] + 1}]
    set tap [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] $tap_name]
    set tap_net [odb::dbNet_create $block ${tap_name}_net]
    dict set created_nets ${tap_name}_net $tap_net
    join_pin [$tap findITerm A] $source
    [$tap findITerm Y] connect $tap_net
    set keep [$net isDoNotTouch]
    $net setDoNotTouch 0
    foreach iterm $new_loads {
        $iterm disconnect
        $iterm connect $tap_net
    }
    $net setDoNotTouch $keep
    lappend added [list $tap_name BUFx2_ASAP7_75t_R tap]
    dict set new_cells $tap_name 1
    lappend taps [list $tap_name [$source getName] [llength $new_loads]]
    lappend touched [$net getName] [$source getName] ${tap_name}_net
}
puts "ECO 1 netlist: [llength $taps] port-path nets tapped"
set channel [open $dir/taps.tsv w]
puts $channel "tap\trelease_net\tnew_loads"
foreach entry $taps {
    puts $channel [join $entry \t]
}
close $channel

# DEAD CELLS
# A cell whose outputs drive nothing goes, and the nets that fed it are looked at again. Registers,
# SRAMs, clock gates, tree cells, taps and port drivers stay.
proc removable {inst} {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
        return 0
    }
    if {[regexp {^(DFF|SDF|ICG|CKINV)} $name] || [string match clk* [$inst getName]]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        if {[$net getSigType] eq "CLOCK" || [llength [$net getBTerms]] > 0} {
            return 0
        }
        foreach other [$net getITerms] {
            if {[$other isInputSignal]} {
                return 0
            }
        }
    }
    return 1
}

set removed {}
set queue {}
foreach net $old_nets {
    lappend queue [$net getName]
}
while {[llength $queue] > 0} {
    set net [$block findNet [lindex $queue 0]]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL"} {
        continue
    }
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "NULL" || ![removable $driver]} {
        continue
    }
    set inputs {}
    set outputs {}
    foreach iterm [$driver getITerms] {
        set pin_net [$iterm getNet]
        if {$pin_net eq "NULL" || [$pin_net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            lappend outputs $pin_net
        } else {
            lappend inputs $pin_net
        }
    }
    set box [$driver getBBox]
    lappend removed [list [$driver getName] [[$driver getMaster] getName] [microns [$box xMin]] [microns [$box yMin]]]
    odb::dbInst_destroy $driver
    set input_names {}
    foreach input $inputs {
        lappend input_names [$input getName]
    }
    foreach output $outputs {
        if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
            odb::dbNet_destroy $output
        }
    }
    set inputs {}
    foreach name [lsort -unique $input_names] {
        if {[$block findNet $name] ne "NULL"} {
            lappend inputs [$block findNet $name]
        }
    }
    foreach input $inputs {
        lappend touched [$input getName]
        lappend queue [$input getName]
    }
}
puts "ECO 1 netlist: [llength $removed] dead cells removed"
connect_supplies

# RECORDS
set channel [open $dir/cells_added.tsv w]
puts $channel "instance\tmaster\tfrom"
foreach entry $added {
    puts $channel [join $entry \t]
}
close $channel
set channel [open $dir/cells_removed.tsv w]
puts $channel "instance\tmaster\tx_um\ty_um"
foreach entry $removed {
    puts $channel [join $entry \t]
}
close $channel
set channel [open $dir/new_registers.tsv w]
puts $channel "instance\tmaster\tclock_branch"
foreach entry $new_registers {
    puts $channel [join $entry \t]
}
close $channel
set channel [open $dir/reconnected.tsv w]
puts $channel "instance\tpin\told_net"
foreach entry $reconnected {
    puts $channel [join $entry \t]
}
close $channel

foreach entry $added {
    lappend touched {*}[signal_nets_of [$block findInst [lindex $entry 0]]]
}
set existing {}
foreach name $touched {
    if {[$block findNet $name] ne "NULL"} {
        lappend existing $name
    }
}
write_touched_nets 01_netlist $existing

# Every new cell must have each signal pin joined, but a register's clock, which the clock stage adds.
set open {}
foreach entry $added {
    set inst [$block findInst [lindex $entry 0]]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] ne "NULL"} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        if {$pin ne "CLK"} {
            lappend open "[$inst getName]/$pin"
        }
    }
}
if {[llength $open] > 0} {
    error "[llength $open] pins of new cells left open, such as [lrange $open 0 4]"
}

finish_stage 01_netlist
