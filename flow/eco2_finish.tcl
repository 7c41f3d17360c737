source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

# ROUTED DESIGN
# The edited database takes the changed nets' wiring from the routed scratch design, statement by
# statement as the DEF gives it, so that everything else stays as release 2.2's database holds it.
read_corner_libraries
read_db [database_of 01_edit]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set channel [open [stage_dir 02_route]/routed_nets.def]
set text [read $channel]
close $channel

set encoder [odb::dbWireEncoder]
set wired 0
foreach net_text [regexp -all -inline {    - [^;]*;} $text] {
    set words [regexp -all -inline {\S+} $net_text]
    set net [$block findNet [lindex $words 1]]
    set routed [lsearch -exact $words ROUTED]
    if {$net eq "NULL" || [$net getWire] ne "NULL" || $routed < 0} {
        error "cannot take the wiring of [lindex $words 1]"
    }
    set words [lrange $words [expr {$routed + 1}] end-1]
    $encoder begin [odb::dbWire_create $net]
    set index 0
    set x 0
    set y 0
    while {$index < [llength $words]} {
        $encoder newPath [$tech findLayer [lindex $words $index]] ROUTED
        incr index
        if {[lindex $words $index] eq "TAPER"} {
            incr index
        }
        while {[lindex $words $index] eq "("} {
            lassign [lrange $words [expr {$index + 1}] [expr {$index + 2}]] point_x point_y
            if {$point_x ne "*"} {
                set x $point_x
            }
            if {$point_y ne "*"} {
                set y $point_y
            }
            $encoder addPoint $x $y
            incr index 4
        }
        set word [lindex $words $index]
        if {$word eq "RECT"} {
            $encoder addRect {*}[lrange $words [expr {$index + 2}] [expr {$index + 5}]]
            incr index 7
        } elseif {$word ni {NEW ""}} {
            set via [$tech findVia $word]
            if {$via ne "NULL"} {
                $encoder addTechVia $via
            } else {
                $encoder addVia [$block findVia $word]
            }
            incr index
        }
        if {[lindex $words $index] eq "NEW"} {
            incr index
        }
    }
    $encoder end
    incr wired
}
puts "wiring taken for $wired nets"

# FINAL VIEWS
set final [stage_dir final]
file mkdir $final
write_db $final/$top_module.odb
write_def $final/$top_module.def
write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] $final/$top_module.v

# PARASITICS AND TIMING
# At the fast grade's period, as the release's stages time it. Nothing is repaired.
set ::clock_tree_built 1
set_wire_values
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -allow_connection_faults
write_spef $final/$top_module.spef
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
read_constraints
write_sdc $final/$top_module.sdc
report_stage final
check_constrained
