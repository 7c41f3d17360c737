source [file join [file dirname [info script]] common.tcl]

load_stage 05_power

# SWAP
# Each plain flop becomes the scan flop of the same drive and threshold, under the same name. Both
# have only QN, so the function is unchanged and the chains invert. SE goes to the scan enable now,
# SI stays open until the chains are stitched after global placement.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block $scan_enable_port]
    [$block findBTerm $scan_enable_port] connect $scan_enable
}

set swapped 0
set kept {}
foreach candidate [scan_candidates] {
    lassign $candidate inst scan_master
    set name [$inst getName]
    set connections {}
    foreach pin {D CLK QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL"} {
            error "flop $name has no net on $pin"
        }
        lappend connections $pin $net
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}

# Flops left plain: the synchronisers and any flop of another kind.
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[$inst isBlock] || ![string match *DFF* $master]} {
        continue
    }
    lappend kept [list [$inst getName] $master]
}
connect_supplies

file mkdir [stage_dir 06_scan_swap]
set channel [open [file join [stage_dir 06_scan_swap] plain_flops.tsv] w]
puts $channel "instance\tmaster"
foreach flop [lsort -index 0 $kept] {
    puts $channel [join $flop "\t"]
}
close $channel
puts "scan swap: $swapped flops swapped, [llength $kept] left plain"

finish_stage 06_scan_swap
