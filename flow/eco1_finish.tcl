source [file join [file dirname [info script]] eco1_common.tcl]

load_corner_stage 06_timing
set block [ord::get_db_block]
set start [read_start_cells]
set final [stage_dir final]
file mkdir $final

# FILL
filler_placement $fill_cells
check_placement -verbose
connect_supplies
check_start_cells $start

# PINS
# Every pin keeps the layer, shape and status that release 1.0 gave it.
set channel [open [file join [stage_dir 01_netlist] pins.tsv]]
set release_pins [split [string trim [read $channel]] \n]
close $channel
set pins {}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            lappend pins [join [list [$bterm getName] [[$box getTechLayer] getName] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$pin getPlacementStatus]] \t]
        }
    }
}
if {[lsort $pins] ne [lsort $release_pins]} {
    error "the pins differ from release 1.0's"
}
puts "pins as in release 1.0: [llength $pins] shapes"

# OWN CELLS
set channel [open $final/eco1_cells.tsv w]
puts $channel "instance\tmaster\tx_um\ty_um"
foreach inst [own_instances $start] {
    lassign [$inst getLocation] x y
    puts $channel [join [list [$inst getName] [[$inst getMaster] getName] [microns $x] [microns $y]] \t]
}
close $channel

# FINAL VIEWS
finish_stage final
write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] $final/$top_module.v

# The outline stays the L of release 1.0, as the DEF's die area shows.
proc die_area {path} {
    set channel [open $path]
    while {[gets $channel line] >= 0} {
        if {[string match DIEAREA* $line]} {
            close $channel
            return $line
        }
    }
    close $channel
    error "no DIEAREA in $path"
}
set release_die [die_area [file rootname $start_database].def]
if {[die_area $final/$top_module.def] ne $release_die} {
    error "the die area differs from release 1.0's: $release_die"
}
puts "die area as in release 1.0: $release_die"

# PARASITICS
# As in the release's final stage: the SPEF is kept even where the router left a short, which its
# own report counts.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -allow_connection_faults
write_spef $final/$top_module.spef
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
read_constraints
write_sdc $final/$top_module.sdc
report_stage final
check_constrained
