source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

load_corner_stage 13_eco

set final [stage_dir final]
file mkdir $final

# OUTLINE
# The L's die becomes the L: its outline runs round the notch, so that the top reads the block's own
# boundary from the DEF, while the abstract can only give the bounding box. The notch has carried
# placement and routing blockages on every layer since the floorplan, so the outline changes
# nothing inside the L and is set here, on the routed design, which then stays as the closure runs
# left it. Set at the floorplan, it moved the placer's arithmetic and with it the whole layout. The
# outline is read from a DEF that holds nothing else, which leaves rows, tracks and wires as they are.
# The rectangle's die is already its outline.
set geometry [block_geometry]
if {[llength [dict get $geometry notch]] > 0} {
    lassign [dict get $geometry die] die_x0 die_y0 die_x1 die_y1
    lassign [dict get $geometry notch] notch_x notch_y
    set outline_def [file join $final outline.def]
    set outline_channel [open $outline_def w]
    puts $outline_channel "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN $top_module ;"
    puts $outline_channel "UNITS DISTANCE MICRONS [[ord::get_db_tech] getDbUnitsPerMicron] ;"
    set corners {}
    foreach {x y} [list $die_x0 $die_y0 $die_x1 $die_y0 $die_x1 $notch_y $notch_x $notch_y $notch_x $die_y1 $die_x0 $die_y1] {
        append corners " ( [database_units $x] [database_units $y] )"
    }
    puts $outline_channel "DIEAREA$corners ;\nEND DESIGN"
    close $outline_channel
    read_def -floorplan_initialize $outline_def
}

# FILL
# Plain fillers only: decap cells placed after routing can break spacing to the wires.
filler_placement $fill_cells
check_placement -verbose
connect_supplies

# FINAL VIEWS
finish_stage final
write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] $final/$top_module.v

# PARASITICS
# Shorts that the router left would stop a full extraction; they are counted in the route's own
# report, so the SPEF is kept regardless.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -allow_connection_faults
write_spef $final/$top_module.spef
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
read_constraints
write_sdc $final/$top_module.sdc
report_stage final
check_constrained
