# Highlighting needs the GUI, which an error would leave waiting, so every error ends the run.
if {[catch {
    set platform_dir $::env(LAYOUT_PLATFORM)
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach flavour {R L SL} {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    read_lef $platform_dir/lef/fakeram_256x64.lef
    read_def $::env(LAYOUT_IMAGE_DEF)
    set block [ord::get_db_block]
    set microns [$block getDbUnitsPerMicron]

    # NEW CELLS
    set channel [open [file join $::env(LAYOUT_DIR) final eco1_cells.tsv]]
    gets $channel
    set count 0
    set box {}
    while {[gets $channel line] >= 0} {
        set name [lindex [split $line \t] 0]
        gui::highlight_inst $name 1
        set bounds [[$block findInst $name] getBBox]
        set corners [list [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]]
        if {$box eq ""} {
            set box $corners
        }
        lassign $box x0 y0 x1 y1
        set box [list [expr {min($x0, [$bounds xMin])}] [expr {min($y0, [$bounds yMin])}] \
            [expr {max($x1, [$bounds xMax])}] [expr {max($y1, [$bounds yMax])}]]
        incr count
    }
    close $channel
    if {$count == 0} {
        error "no ECO cell to mark"
    }
    puts "cells marked: $count"

    # VIEWS
    # The whole die with the release's cells left out, so that the marks stand out against the
    # SRAMs, then the box round the new cells with every cell shown.
    set common {}
    foreach {control visible} {
        "Nets/Signal" false
        "Nets/Clock" false
        "Nets/Power" false
        "Nets/Ground" false
        "Rows/*" false
        "Tracks/*" false
        "Instances/Physical/*" false
        "Misc/Instances/names" false
        "Misc/Instances/Pins" false
        "Blockages/*" true} {
        lappend common -display_option [list $control $visible]
    }
    set die [$block getDieArea]
    set area {}
    foreach value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
        lappend area [expr {double($value) / $microns}]
    }
    save_image {*}$common -display_option {"Instances/StdCells/*" false} -area $area -width 1600 $::env(LAYOUT_IMAGE)

    lassign $box x0 y0 x1 y1
    set margin [expr {5.0 * $microns}]
    set zoom [list [expr {max([$die xMin], $x0 - $margin) / double($microns)}] [expr {max([$die yMin], $y0 - $margin) / double($microns)}] \
        [expr {min([$die xMax], $x1 + $margin) / double($microns)}] [expr {min([$die yMax], $y1 + $margin) / double($microns)}]]
    save_image {*}$common -display_option {"Instances/StdCells/*" true} -area $zoom -width 1600 [file rootname $::env(LAYOUT_IMAGE)]_zoom.png
} message]} {
    puts stderr $message
    exit 1
}
exit
