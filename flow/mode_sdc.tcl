source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

# The SDC of one mode for the top, written from the extracted design at both corners, so that the
# port budgets' reference pins are those that sign-off picks.
set mode $::env(LAYOUT_VIEW_MODE)
set views $::env(LAYOUT_VIEWS)
file mkdir $views

read_corner_libraries
read_db [database_of final]
set ::clock_tree_built 1
foreach corner [dict keys $timing_corners] {
    read_spef -corner $corner [file join [stage_dir final] $top_module.spef]
}
read_sdc [file join constraints $mode.sdc]
set_propagated_clock [all_clocks]
write_sdc $views/${top_module}_$mode.sdc
