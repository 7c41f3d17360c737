source [file join [file dirname [info script]] common.tcl]

load_stage 06_spares

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design
connect_supplies

report_design_area
report_tns
report_wns

finish_stage 07_global_place
