# Run by tools/synth.mk, which passes its settings in the environment.
set out_dir $::env(SYNTH_OUT)
set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# The first library sets the units (ps, fF), so the macro's Liberty, in ns and pF, comes last.
foreach library $::env(SYNTH_LIBERTY) {
    read_liberty $library
}

# CELLS
# The kit's flow bars the weakest cells and the scan flops, which the scan swap puts in after the
# floorplan by replacing DFFHQN with SDFH. DFFHQx4 and DFFLQx4 have no scan twin, so they are barred
# too. DFFASRHQN stays free for the reset synchronisers, which are not scanned.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4*}

# REGISTERS
# Every register of the RTL keeps its name and polarity, so that the scan swap finds the flops and
# the equivalence check pairs them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n reg_rst_n}

# DESIGN
read_rtl -top citadelle_ldpc $::env(SYNTH_FILES)
link_design

# The instantiated clock gates stay even where synthesis could prove their enable constant.
# Registers are skipped, since their cells are not chosen yet.
foreach register [all_registers -cells] {
    set is_register([get_full_name $register]) 1
}
set clock_gates {}
foreach cell [get_cells -hierarchical *] {
    if {![info exists is_register([get_full_name $cell])] && [string match ICG* [get_property $cell ref_name]]} {
        lappend clock_gates $cell
    }
}
if {[llength $clock_gates] == 0} {
    error "no instantiated clock gate found"
}
set_dont_touch $clock_gates
puts "clock gates kept: [llength $clock_gates]"

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Port budgets count from the mean clock arrival at the registers, so the clock tree's depth is not
# charged to paths at the ports.
set_layout_estimate -figures {latency 0}

# Synthesis aims 5% beyond the layout's late derate, which leaves the placer and the tree some
# margin for under 1% of cell area.
set_timing_derate -late 1.10 -cell_delay

# SYNTHESIS
# No clock gates are inferred: their test enable would be tied off, so the flops behind them could
# not shift. The RTL gates the lane groups, loader, output and records itself.
file delete -force $out_dir/stages
synthesize -stages $out_dir/stages -removed $out_dir/removed.txt

# RESULTS
write_netlist $::env(SYNTH_NETLIST)
write_register_record -flat $out_dir/registers.tsv
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/checks.txt
