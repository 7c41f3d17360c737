set platform_dir $::env(LAYOUT_PLATFORM)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x64.lef
read_def $::env(LAYOUT_IMAGE_DEF)

# VIEW
# Cells, macros, pins and blockages. Signal wires are left out, and the supply grid too unless
# LAYOUT_IMAGE_SUPPLY is 1, since its rails cover every cell.
set supply [expr {[info exists ::env(LAYOUT_IMAGE_SUPPLY)] && $::env(LAYOUT_IMAGE_SUPPLY) == 1}]
set options {}
foreach {control visible} [list \
    "Nets/Signal" false \
    "Nets/Clock" false \
    "Nets/Power" $supply \
    "Nets/Ground" $supply \
    "Rows/*" false \
    "Tracks/*" false \
    "Misc/Instances/names" false \
    "Misc/Instances/Pins" false \
    "Blockages/*" true] {
    lappend options -display_option [list $control $visible]
}
# Instances whose names match a pattern of LAYOUT_IMAGE_HIGHLIGHT stand out in the first highlight
# colour.
if {[info exists ::env(LAYOUT_IMAGE_HIGHLIGHT)]} {
    foreach pattern $::env(LAYOUT_IMAGE_HIGHLIGHT) {
        select -type Inst -name $pattern -highlight 0
    }
}
set block [ord::get_db_block]
set die [$block getDieArea]
set microns [$block getDbUnitsPerMicron]
set area {}
foreach value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
    lappend area [expr {double($value) / $microns}]
}
save_image {*}$options -area $area -width 1400 $::env(LAYOUT_IMAGE)
