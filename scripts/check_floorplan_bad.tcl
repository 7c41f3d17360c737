proc environment {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc give_up {message} {
    puts "FAIL  $message"
    puts "planted floorplan faults: could not run"
    exit 2
}

# INPUTS
set layout_dir [environment LAYOUT_DIR build/layout]
set platform_dir [environment LAYOUT_PLATFORM build/platform/asap7]
set settings_file [environment CHECK_SETTINGS flow/settings.tcl]
set placed_def [environment CHECK_PLACED_DEF $layout_dir/09_detail_place/citadelle_ldpc.def]
set output_dir [environment CHECK_BAD_DIR $layout_dir/check_bad]
set viewer [environment LAYOUT_VIEWER openroad]
set check_script [file join [file dirname [info script]] check_floorplan.tcl]
foreach path [list $settings_file $placed_def $check_script] {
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
file mkdir $output_dir

# FAULTS
# Each fault goes into a copy of its own: one SRAM that stands MY and one that stands R0 turned in
# place, and one LLR pin moved off its edge onto the west edge. Each copy names the item of the
# floorplan check that must refuse it and the text that the item's line must hold.
set llr_side [dict get $pin_sides llr]
set faults [list \
    turn layer_fifo.halves\[0\].ping.macro R90 "SRAMs upright (" "layer_fifo.halves\[0\].ping.macro turned R90" \
    turn check_records.halves\[1\].odd_record.macro R270 "SRAMs upright (" "check_records.halves\[1\].odd_record.macro turned R270" \
    move llr_tvalid west "pin sides per interface" "llr_tvalid off the $llr_side side"]
set upright {R0 R180 MX MY}

proc find_macro {plain_name} {
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $::macro_master && [string map {\\ {}} [$inst getName]] eq $plain_name} {
            return $inst
        }
    }
    return "NULL"
}

proc inside {rect x y} {
    return [expr {$x >= [$rect xMin] && $x < [$rect xMax] && $y >= [$rect yMin] && $y < [$rect yMax]}]
}

proc um {value} {
    return [expr {double($value) / $::units}]
}

proc pin_box {bterm} {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            return [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return ""
}

proc write_copy {def} {
    if {[catch {write_def $def} message]} {
        give_up "writing $def: $message"
    }
}

set core [$block getCoreArea]
set die [$block getDieArea]
set copies {}
foreach {kind target value item text} $faults {
    if {$kind eq "turn"} {
        set inst [find_macro $target]
        if {$inst eq "NULL"} {
            give_up "no $macro_master named $target in $placed_def"
        }
        set orient [$inst getOrient]
        set status [$inst getPlacementStatus]
        set location [$inst getLocation]
        if {$orient ni $upright} {
            give_up "$target already stands $orient in $placed_def"
        }

        # The database refuses to turn a fixed instance. It is released for the turn and fixed again,
        # and its lower-left corner is put back because turning pivots on the cell origin.
        $inst setPlacementStatus PLACED
        $inst setOrient $value
        $inst setLocation {*}$location
        $inst setPlacementStatus $status
        lassign [$inst getLocation] x y
        if {[$inst getOrient] ne $value || ![inside $core $x $y]} {
            give_up "$target did not turn in place: [$inst getOrient] at $x $y"
        }
        set def [file join $output_dir turned_$value.def]
        write_copy $def
        puts [format "turned %s from %s to %s at (%.3f, %.3f) into %s" $target $orient $value [um $x] [um $y] $def]

        $inst setPlacementStatus PLACED
        $inst setOrient $orient
        $inst setLocation {*}$location
        $inst setPlacementStatus $status
        if {[$inst getOrient] ne $orient || [$inst getLocation] ne $location} {
            give_up "$target could not be set back"
        }
    } else {
        set bterm [$block findBTerm $target]
        if {$bterm eq "NULL" || [pin_box $bterm] eq ""} {
            give_up "no placed port $target in $placed_def"
        }
        set original [pin_box $bterm]
        lassign $original layer x0 y0 x1 y1
        set length [um [expr {max($x1 - $x0, $y1 - $y0)}]]

        # West-edge pins stand on M4, centred on a track, three quarters of the way up the edge.
        set m4 [[ord::get_db_tech] findLayer M4]
        set width [um [$m4 getWidth]]
        set wanted [expr {[$die yMin] + 3 * ([$die yMax] - [$die yMin]) / 4}]
        set track [lindex [[$block findTrackGrid $m4] getGridY] 0]
        foreach candidate [[$block findTrackGrid $m4] getGridY] {
            if {abs($candidate - $wanted) < abs($track - $wanted)} {
                set track $candidate
            }
        }
        set location [list [expr {[um [$die xMin]] + $length / 2.0}] [um $track]]
        place_pin -pin_name $target -layer M4 -location $location -pin_size [list $length $width]
        lassign [pin_box $bterm] moved_layer moved_x0 moved_y0
        if {$moved_layer ne "M4" || $moved_x0 != [$die xMin]} {
            give_up "$target did not move onto the west edge: [pin_box $bterm]"
        }
        set def [file join $output_dir moved_$target.def]
        write_copy $def
        puts [format "moved %s from %s (%.3f, %.3f) to M4 (%.3f, %.3f) on the west edge into %s" $target $layer \
            [um [expr {($x0 + $x1) / 2}]] [um [expr {($y0 + $y1) / 2}]] {*}$location $def]

        place_pin -pin_name $target -layer $layer \
            -location [list [um [expr {($x0 + $x1) / 2.0}]] [um [expr {($y0 + $y1) / 2.0}]]] \
            -pin_size [list [um [expr {$x1 - $x0}]] [um [expr {$y1 - $y0}]]]
        if {[pin_box $bterm] ne $original} {
            give_up "$target could not be set back: [pin_box $bterm], not $original"
        }
    }
    lappend copies "$target $value" $item $text $def
}

# FLOORPLAN CHECK ON EACH COPY
# The check must run to its summary, fail, and fail on the fault's own item.
set failures 0
foreach {fault item text def} $copies {
    set log [file rootname $def].log
    set ::env(CHECK_PLACED_DEF) $def
    set code 0
    if {[catch {exec timeout 900 $viewer -no_splash -exit -threads 4 $check_script >& $log} message options]} {
        lassign [dict get $options -errorcode] kind pid code
        if {$kind ne "CHILDSTATUS"} {
            give_up "running the floorplan check on $def: $message"
        }
    }
    set channel [open $log r]
    set lines [split [read $channel] \n]
    close $channel

    set failed {}
    set named 0
    foreach line $lines {
        if {[regexp {^FAIL  (.*\S)\s*$} $line -> rest]} {
            lappend failed $rest
            if {[string first $item $rest] == 0 && [string first $text [string map {\\ {}} $rest]] >= 0} {
                set named 1
            }
        }
    }
    set summary [lsearch -inline -regexp $lines {^floorplan check: [0-9]+ checks}]

    if {$code == 1 && $summary ne "" && $named} {
        puts "PASS  $fault refused: $summary"
    } else {
        incr failures
        if {$code == 0} {
            puts "FAIL  $fault passed the floorplan check"
        } elseif {$code != 1 || $summary eq ""} {
            puts "FAIL  $fault: the floorplan check could not run (exit $code)"
        } else {
            puts "FAIL  $fault failed, but not on $item"
        }
    }
    foreach line $failed {
        puts "      $line"
    }
}

puts "planted floorplan faults: [expr {[llength $copies] / 4}] copies, $failures not refused on their own item"
exit [expr {$failures > 0}]
