source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

# One corner a session: with both loaded, the fast view would take the slow clock-to-output.
set suffix $::env(LAYOUT_VIEW_CORNER)
set views $::env(LAYOUT_VIEWS)
set constraints $::env(LAYOUT_VIEW_SDC)
file mkdir $views

set corner ""
dict for {name corner_suffix} $timing_corners {
    if {$corner_suffix eq $suffix} {
        set corner $name
    }
}
if {$corner eq ""} {
    error "no timing corner has the libraries $suffix"
}
set timing_corners [dict create $corner $suffix]
read_corner_libraries
read_db [database_of final]

# The constraints are a run-time copy without set_driving_cell, which the model would otherwise
# count into every input arc.
set ::clock_tree_built 1
read_spef [file join [stage_dir final] $top_module.spef]
read_sdc $constraints
set_propagated_clock [all_clocks]

write_timing_model -library_name ${top_module}_$suffix -cell_name $top_module \
    $views/${top_module}_$suffix.lib
