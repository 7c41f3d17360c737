source [file join [file dirname [info script]] common.tcl]

set views $::env(LAYOUT_VIEWS)
file mkdir $views

read_physical_libraries
read_db [database_of final]

# ABSTRACT
# Every routing layer in use is closed over the die; the pins stay open at the edges.
write_abstract_lef -bloat_occupied_layers $views/$top_module.lef
write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] $views/$top_module.v
