source flow/common.tcl
source flow/corners.tcl

set timing_corners {slow SS fast FF}
read_corner_libraries
# The routed design by default, with its extracted parasitics. An earlier stage, for judging a
# tree before routing, is read with estimated ones.
set stage final
if {[info exists ::env(CLOCK_REPORT_STAGE)]} {
    set stage $::env(CLOCK_REPORT_STAGE)
}
read_db [database_of $stage]
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
if {$stage eq "final"} {
    foreach corner {slow fast} {
        read_spef -corner $corner [file join [stage_dir final] $top_module.spef]
    }
} else {
    set_wire_values
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -[expr {$stage eq "11_global_route" ? "global_routing" : "placement"}]
}

set block [ord::get_db_block]
set geometry [block_geometry]

# Latency of the rising edge at a clock pin, midway between early and late, in ps.
proc latency {clock pin corner} {
    set head "([get_name $clock] ^) r "
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "no arrival of [get_name $clock] at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2.0}]
}

# REGIONS
# In the L, the upper arm lies north of the notch's floor and the lower arm is cut at the split of
# the lanes. The rectangle is cut at the split into its west and east halves. In both, the hub
# channel is the strip between the posterior SRAMs on either side of the split.
if {[llength [dict get $geometry notch]] > 0} {
    lassign [dict get $geometry notch] notch_x notch_y
} else {
    set notch_y {}
}
lassign [dict get $geometry macro_size] macro_width macro_height
set split [dict get $geometry split]
set slots [dict get $geometry slots]
set channel_west [expr {[lindex [dict get $slots hub_south_west] 0] + $macro_width}]
set channel_east [lindex [dict get $slots hub_south_east] 0]
set channel_south [lindex [dict get $slots hub_south_west] 1]
set channel_north [expr {[lindex [dict get $slots hub_north_west] 1] + $macro_height}]

proc region {x y} {
    if {$x > $::channel_west && $x < $::channel_east && $y > $::channel_south && $y < $::channel_north} {
        return hub_channel
    }
    if {$::notch_y eq {}} {
        return [expr {$x < $::split ? "west_half" : "east_half"}]
    }
    if {$y >= $::notch_y} {
        return upper_arm
    }
    if {$x < $::split} {
        return lower_west
    }
    return lower_east
}

# PORT REGISTERS
# The registers that launch to or capture from each interface's ports, through the port buffers,
# found as the ends of their worst paths.
set interfaces {
    llr_in   {in  {llr_tdata[*] llr_tvalid llr_tlast}}
    llr_out  {out {llr_tready}}
    dec_in   {in  {dec_tready}}
    dec_out  {out {dec_tdata[*] dec_tvalid dec_tlast}}
    reg_in   {in  {reg_req reg_write reg_addr[*] reg_wdata[*]}}
    reg_out  {out {reg_ack reg_rdata[*]}}
}
set port_group [dict create]
dict for {interface entry} $interfaces {
    lassign $entry direction patterns
    set ports [get_ports $patterns]
    if {$direction eq "in"} {
        set ends [find_timing_paths -from $ports -path_delay max -group_path_count 100000 -endpoint_path_count 1]
        set side endpoint
    } else {
        set ends [find_timing_paths -to $ports -path_delay max -group_path_count 100000 -endpoint_path_count 100]
        set side startpoint
    }
    foreach end $ends {
        set pin [get_property $end $side]
        if {[get_property $pin is_port]} {
            continue
        }
        set name [[[sta::sta_to_db_pin $pin] getInst] getName]
        if {$interface ni [dict get [dict merge [dict create $name {}] $port_group] $name]} {
            dict lappend port_group $name $interface
        }
    }
}

# The clock gate that a clock net hangs behind, through tree buffers, or "ungated".
proc clock_gate_above {net} {
    set name [$net getName]
    if {[dict exists $::gate_of_net $name]} {
        return [dict get $::gate_of_net $name]
    }
    set gate ungated
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set gate [$inst getName]
        } elseif {[string match BUF* $master] || [string match INV* $master]} {
            set gate [clock_gate_above [[$inst findITerm A] getNet]]
        }
    }
    dict set ::gate_of_net $name $gate
    return $gate
}
set gate_of_net [dict create]

# Most tree buffers between a net and the sinks below it.
proc buffer_levels {net} {
    set most 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            set most [expr {max($most, 1 + [buffer_levels [[$inst findITerm Y] getNet]])}]
        }
    }
    return $most
}

# SINKS
# Every register clock pin and SRAM clock pin, with its place, its region, the tree cell that
# drives it and its latency. Clock gates count as tree cells and are left out.
set sinks {}
foreach clock [all_clocks] {
    set pins {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {![[[sta::sta_to_db_pin $pin] getInst] isBlock]} {
            lappend pins $pin
        }
    }
    foreach inst [find_macros] {
        set pin [get_pins -quiet [$inst getName]/clk]
        if {[llength $pin] == 1 && $clock in [get_property $pin clocks]} {
            lappend pins $pin
        }
    }
    foreach pin $pins {
        set iterm [sta::sta_to_db_pin $pin]
        set inst [$iterm getInst]
        set cell_name [$inst getName]
        set box [$inst getBBox]
        set x [microns [$box xCenter]]
        set y [microns [$box yCenter]]
        set kind [expr {[[$inst getMaster] isBlock] ? "sram" : "flop"}]
        set driver NULL
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal]} {
                set driver [[$other getInst] getName]
            }
        }
        set gate [clock_gate_above [$iterm getNet]]
        set ports -
        if {[dict exists $port_group $cell_name]} {
            set ports [join [lsort -unique [dict get $port_group $cell_name]] ,]
        }
        lappend sinks [list [get_name $clock] $kind $cell_name $x $y [region $x $y] $driver $gate $ports \
            [latency $clock $pin slow] [latency $clock $pin fast]]
    }
}
if {[llength $sinks] == 0} {
    error "no clock reaches a register"
}

set sink_table [open [file join [stage_dir $stage] clock_sinks.tsv] w]
puts $sink_table "clock\tkind\tinstance\tx_um\ty_um\tregion\tdriver\tgate\tports\tss_ps\tff_ps"
foreach sink $sinks {
    puts $sink_table [join [lreplace $sink 3 4 [format %.2f [lindex $sink 3]] [format %.2f [lindex $sink 4]]] \t]
}
close $sink_table

# GROUPS
# Count, least, mean, most and spread at SS, then mean and spread at FF.
proc statistics {values} {
    set minimum [tcl::mathfunc::min {*}$values]
    set maximum [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    return [list $minimum $mean $maximum [expr {$maximum - $minimum}]]
}

proc group_rows {sinks key_of} {
    set slow [dict create]
    set fast [dict create]
    foreach sink $sinks {
        set key [uplevel 1 [list apply [list sink $key_of] $sink]]
        if {$key ne ""} {
            dict lappend slow $key [lindex $sink end-1]
            dict lappend fast $key [lindex $sink end]
        }
    }
    set rows {}
    foreach key [lsort [dict keys $slow]] {
        lassign [statistics [dict get $slow $key]] minimum mean maximum spread
        lassign [statistics [dict get $fast $key]] - fast_mean - fast_spread
        lappend rows [format "%-40s %6d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" [string map {\\ {}} $key] \
            [llength [dict get $slow $key]] $minimum $mean $maximum $spread $fast_mean $fast_spread]
    }
    return $rows
}

set heading [format "%-40s %6s %8s %8s %8s %8s %8s %8s" group count min mean max spread mean_ff spread_ff]
set lines [list "clock insertion delay at stage $stage (ps), SS unless marked FF" ""]

lappend lines "by clock and sink kind" $heading
lappend lines {*}[group_rows $sinks {format %s/%s [lindex $sink 0] [lindex $sink 1]}]

lappend lines "" "clk flops by region" $heading
lappend lines {*}[group_rows $sinks {
    if {[lindex $sink 0] eq "clk" && [lindex $sink 1] eq "flop"} { lindex $sink 5 }
}]

lappend lines "" "clk flops by clock gate" $heading
lappend lines {*}[group_rows $sinks {
    if {[lindex $sink 0] eq "clk" && [lindex $sink 1] eq "flop"} { lindex $sink 7 }
}]

lappend lines "" "clk gates: place, latency at the gate's clock pin, and buffer levels below it" \
    [format "%-40s %8s %8s %8s %8s %6s" gate x_um y_um latency ff levels]
foreach gate [lsort [dict values $gate_of_net]] {
    if {$gate eq "ungated" || [info exists listed($gate)]} {
        continue
    }
    set listed($gate) 1
    set inst [$block findInst $gate]
    set box [$inst getBBox]
    set pin [get_pins -of_objects [get_cells [string map {\\ {}} $gate]] -filter "name == CLK"]
    lappend lines [format "%-40s %8.1f %8.1f %8.1f %8.1f %6d" [string map {\\ {}} $gate] \
        [microns [$box xCenter]] [microns [$box yCenter]] [latency [get_clocks clk] $pin slow] [latency [get_clocks clk] $pin fast] \
        [buffer_levels [[$inst findITerm GCLK] getNet]]]
}

lappend lines "" "clk port registers by interface" $heading
foreach interface {llr_in llr_out dec_in dec_out} {
    lappend lines {*}[group_rows $sinks [format {
        if {"%s" in [split [lindex $sink 8] ,]} { return %s }
    } $interface $interface]]
}
lappend lines "" "reg_clk port registers by interface" $heading
foreach interface {reg_in reg_out} {
    lappend lines {*}[group_rows $sinks [format {
        if {"%s" in [split [lindex $sink 8] ,]} { return %s }
    } $interface $interface]]
}

# SRAM SINKS
# Each SRAM clock pin with the cell that drives it, its latency after the clk flops' mean, and the
# worst hold slack at FF on its inputs.
set flop_slow {}
set flop_fast {}
foreach sink $sinks {
    if {[lindex $sink 0] eq "clk" && [lindex $sink 1] eq "flop"} {
        lappend flop_slow [lindex $sink end-1]
        lappend flop_fast [lindex $sink end]
    }
}
set flop_slow_mean [lindex [statistics $flop_slow] 1]
set flop_fast_mean [lindex [statistics $flop_fast] 1]
lappend lines "" "SRAM clock pins: driver, latency, latency after the clk flops' mean, worst input hold at FF" \
    [format "%-44s %-44s %-12s %8s %8s %8s %8s %8s" sram driver region latency ff after after_ff hold_ff]
foreach sink $sinks {
    if {[lindex $sink 1] ne "sram"} {
        continue
    }
    set name [string map {\\ {}} [lindex $sink 2]]
    set inputs [get_pins -of_objects [get_cells [lindex $sink 2]] -filter "direction == input"]
    set paths [find_timing_paths -corner fast -path_delay min -to $inputs -group_path_count 1]
    if {[llength $paths] == 0} {
        error "no hold path into the inputs of $name"
    }
    lappend lines [format "%-44s %-44s %-12s %8.1f %8.1f %8.1f %8.1f %8.1f" $name \
        [string map {\\ {}} [lindex $sink 6]] [lindex $sink 5] [lindex $sink end-1] [lindex $sink end] \
        [expr {[lindex $sink end-1] - $flop_slow_mean}] [expr {[lindex $sink end] - $flop_fast_mean}] \
        [expr {[[lindex $paths 0] slack] * 1e12}]]
}

# LEAF BUFFERS
# Each tree cell that drives clk flops, with the spread of its own sinks and its mean against the
# whole tree's. The ten earliest and ten latest leaves are listed.
set leaves [group_rows $sinks {
    if {[lindex $sink 0] eq "clk" && [lindex $sink 1] eq "flop"} { lindex $sink 6 }
}]
set by_mean [lsort -real -index 3 $leaves]
lappend lines "" "clk leaf cells: [llength $leaves], the ten earliest and the ten latest by mean" $heading
lappend lines {*}[lrange $by_mean 0 9] "..." {*}[lrange $by_mean end-9 end]

# CLOCK POWER
# The tree's own cells and nets at SS, which the data activity does not change.
with_output_to_variable text {report_power -corner slow}
if {![regexp -line {^Clock\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> clock_power]} {
    error "no clock group in the power report"
}
lappend lines "" [format "clock tree power at SS: %.2f mW" [expr {$clock_power * 1e3}]]

set report [open [file join [stage_dir $stage] clock_report.txt] w]
foreach line $lines {
    puts $line
    puts $report $line
}
close $report
