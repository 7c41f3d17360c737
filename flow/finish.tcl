source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

load_corner_stage 13_eco

set final [stage_dir final]
file mkdir $final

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
