source [file join [file dirname [info script]] common.tcl]

# SCRATCH DESIGN
# Every net that the edit left alone comes in as a special net, which the routers keep as they are,
# so that only the changed nets and the tie nets that lost a branch are routed.
set dir [stage_dir 02_route]
read_physical_libraries
read_def $dir/held.def
set_routing_layers -signal $signal_layers -clock $clock_layers

# ROUTING
set_global_routing_layer_adjustment $signal_layers $global_route_adjustment
global_route -verbose -congestion_report_file $dir/congestion.rpt

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route \
    -output_drc $dir/drc.rpt \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer \
    -droute_end_iter $drc_iterations \
    -verbose 1

set violations 0
if {[file exists $dir/drc.rpt]} {
    set channel [open $dir/drc.rpt]
    foreach line [split [read $channel] "\n"] {
        if {[string match -nocase "*violation type*" $line]} {
            incr violations
        }
    }
    close $channel
}
puts "router violations: $violations"

# REFUSED SPARES
# A violation that the router cannot mend lies against held wiring, which it may not move. Each spare
# on a changed net within a micron of such a violation is refused, and the edit chooses again.
if {$violations > 0} {
    set block [ord::get_db_block]
    set channel [open $dir/drc.rpt]
    set report [read $channel]
    close $channel
    set refused {}
    foreach {- sources x0 y0 x1 y1} [regexp -all -inline {srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $report] {
        set box [list [database_units [expr {$x0 - 1.0}]] [database_units [expr {$y0 - 1.0}]] \
            [database_units [expr {$x1 + 1.0}]] [database_units [expr {$y1 + 1.0}]]]
        foreach source [regexp -all -inline {net:\S+} $sources] {
            set net [$block findNet [string range $source 4 end]]
            if {$net eq "NULL" || [$net isSpecial]} {
                continue
            }
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set inst_box [$inst getBBox]
                if {[string match spare_* [$inst getName]]
                    && [$inst_box xMin] <= [lindex $box 2] && [$inst_box xMax] >= [lindex $box 0]
                    && [$inst_box yMin] <= [lindex $box 3] && [$inst_box yMax] >= [lindex $box 1]} {
                    lappend refused [$inst getName]
                }
            }
        }
    }
    set refused [lsort -unique $refused]
    if {$refused eq {}} {
        error "the changed nets left $violations router violations, none beside a spare"
    }
    set channel [open $dir/refused_spares.txt a]
    puts $channel [join $refused "\n"]
    close $channel

    error "refused spares: $refused"
}
write_def $dir/routed.def
