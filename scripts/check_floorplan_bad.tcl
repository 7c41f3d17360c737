proc environment {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc give_up {message} {
    puts "FAIL  $message"
    puts "turned SRAM check: could not run"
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
file mkdir $output_dir

# TURNED COPIES
# One SRAM that stands MY and one that stands R0, each turned in place into its own copy.
set cases {
    layer_fifo.halves[0].ping.macro R90
    check_records.halves[1].odd_record.macro R270
}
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

set core [$block getCoreArea]
set copies {}
foreach {plain_name turn} $cases {
    set inst [find_macro $plain_name]
    if {$inst eq "NULL"} {
        give_up "no $macro_master named $plain_name in $placed_def"
    }
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    set location [$inst getLocation]
    if {$orient ni $upright} {
        give_up "$plain_name already stands $orient in $placed_def"
    }

    # The database refuses to turn a fixed instance. It is released for the turn and fixed again, and
    # its lower-left corner is put back because turning pivots on the cell origin.
    $inst setPlacementStatus PLACED
    $inst setOrient $turn
    $inst setLocation {*}$location
    $inst setPlacementStatus $status
    lassign [$inst getLocation] x y
    if {[$inst getOrient] ne $turn || ![inside $core $x $y]} {
        give_up "$plain_name did not turn in place: [$inst getOrient] at $x $y"
    }
    set def [file join $output_dir turned_$turn.def]
    if {[catch {write_def $def} message]} {
        give_up "writing $def: $message"
    }
    puts [format "turned %s from %s to %s at (%.3f, %.3f) into %s" $plain_name $orient $turn \
        [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}] $def]
    lappend copies $plain_name $turn $def

    $inst setPlacementStatus PLACED
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus $status
    if {[$inst getOrient] ne $orient || [$inst getLocation] ne $location} {
        give_up "$plain_name could not be set back"
    }
}

# FLOORPLAN CHECK ON EACH COPY
# The check must fail on every copy, and the upright verdict must name the turned SRAM.
set failures 0
foreach {plain_name turn def} $copies {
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
    set upright_line ""
    foreach line $lines {
        if {[regexp {^FAIL  (.*\S)\s*$} $line -> rest]} {
            lappend failed $rest
        }
        if {[string match "FAIL  SRAMs upright (R0, R180, MX, MY)*" $line]} {
            set upright_line [string map {\\ {}} $line]
        }
    }
    set summary [lsearch -inline -regexp $lines {^floorplan check: }]
    set named [expr {[string first "$plain_name turned $turn" $upright_line] >= 0}]

    if {$code == 1 && $named} {
        puts "PASS  $plain_name $turn refused: $summary"
    } else {
        incr failures
        if {$code == 0} {
            puts "FAIL  $plain_name $turn passed the floorplan check"
        } elseif {$code != 1} {
            puts "FAIL  $plain_name $turn: the floorplan check could not run (exit $code)"
        } else {
            puts "FAIL  $plain_name $turn failed for another reason"
        }
    }
    foreach line $failed {
        puts "      $line"
    }
}

puts "turned SRAM check: [expr {[llength $copies] / 3}] copies, $failures not refused for their orientation"
exit [expr {$failures > 0}]
