include = "signoff/citadelle_ldpc.limits.toml"
name = "citadelle_ldpc_eco1"
design = "build/eco1/design.json"

[files]
synth = "build/eco1/synth/citadelle_ldpc.synth.v"
def = "build/eco1/layout/final/citadelle_ldpc.def"
gds = "build/eco1/layout/final/citadelle_ldpc.gds"

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops are swapped to scan cells and stitched into chains after placement, so the RTL ties scan_out low and leaves scan_in unread"

# RESETS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset pin, captured by the two asynchronously cleared stages of a reset synchroniser on clk and of another on reg_clk for the register side's copy, and retimed by two more stages so that assertion and release both take effect on a clock edge"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
modes = ["func"]
reason = "register-port reset pin, captured by the two asynchronously cleared stages of a reset synchroniser on reg_clk and of another on clk for the handshakes, and retimed by two more stages so that assertion and release both take effect on a clock edge"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronisers, so both pins act on the flip-flops directly and are held inactive while the chains shift"

# HANDSHAKES
[[crossing]]
scheme = "synchroniser"
from = ["crossings.control_request", "crossings.control_acknowledge", "crossings.status_request", "crossings.status_acknowledge"]
reason = "request and acknowledge of the CONTROL and STATUS handshakes, each through a two-stage citadelle_sync"

[[crossing]]
scheme = "qualified"
from = ["crossings.control_sent", "crossings.status_sent", "crossings.count_sent"]
reason = "held stable while their request is raised, and loaded on the other side only after the synchronised request arrives"

# SCAN PORTS IN FUNCTIONAL MODE
# scan_in reaches no register while scan_en is 0, but the port still needs a budget in func. It
# takes the shift-mode budget of the specification (3.0 ns).
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 3.0]

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["reg_wdata[5]", "reg_wdata[6]", "reg_wdata[7]", "reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "CONTROL holds bits 4 to 0 and every other register is read only, so the upper write-data bits have no destination; the interface specification says that they are ignored"

# FROZEN
# ECO 1 starts from release 1.0's final database, as make rebuilds it. Ports, pins, pin order, outline,
# the placement of every cell that it keeps and the clock tree stay as release 1.0 has them.
[frozen]
start = "build/layout/final/citadelle_ldpc.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    # The new registers of U, clock sinks that release 1.0 does not have
    "groups*failed_count*", "sequencer.quarter_failures*", "sequencer.layer_failures*", "sequencer.window_*",
    "sequencer.pair_sums*", "sequencer.half_sums*", "output_unit.failures*",
    # The ECO's own clock buffers, which feed those registers
    "eco1_clk*",
    # Release cells left without a load once the changed registers took their new cones, and removed
    "_077783_", "_077784_", "_077785_", "_077786_", "_077992_", "_079173_",
    "_092958_", "_092959_", "_092960_", "_092961_", "_092962_", "_092963_",
    "_092964_", "_093008_", "_093009_", "_093010_", "_093011_", "_093012_",
    "_093013_", "_093014_", "_093015_", "_093016_", "_093017_", "_093018_",
    "_093019_", "_093020_", "_093021_", "_093022_", "_093023_", "_093024_",
    "_093025_", "_093026_", "_093027_", "_093028_", "_099575_", "_099576_",
    "_099912_", "_099913_", "_099914_", "_099916_", "_099917_", "_099918_",
    "_099920_", "_099921_", "_099922_", "_104151_", "_104152_", "_104153_",
    "_118019_", "_118798_", "_124166_", "_124184_", "_124185_", "rebuffer953",
    "rebuffer955", "rebuffer957", "rebuffer959", "rebuffer961", "rebuffer963", "rebuffer965",
    "rebuffer967", "rebuffer969", "rebuffer973", "rebuffer975",
]
reason = "ECO 1 adds the registers of U with their logic and clock buffers, and removes the 64 release cells that the new cones left driving nothing; fillers are taken out and placed again around the new cells"

# WORKLOAD
# The change adds no cycle: the workload's figures equal release 1.0's.
[[goal]]
figure = "bench_layer_cycles"
min = 168
max = 168

[[goal]]
figure = "bench_iteration_cycles"
min = 1344
max = 1344

[[goal]]
figure = "bench_codeword_cycles"
min = 6271
max = 6271

# HAND-OFF TABLES
# The ECO keeps release 1.0's pins and SRAMs, so the committed tables still equal those that the
# release 1.0 stages write.
[[rebuilt]]
committed = "doc/pin_order.tsv"
built = "build/layout/03_pins/pin_order.tsv"

[[rebuilt]]
committed = "doc/sram_map.tsv"
built = "build/layout/04_macros/sram_map.tsv"

# OWN CHECKS ON BAD INPUTS
# The same faults as release 1.0's, planted in the ECO's netlist, DEF, abstract and patched RTL.
[[fault]]
name = "scan_input_tied"
build = "python3 tests/cases/faults/tie_scan_input.py build/eco1/layout/final/citadelle_ldpc.v build/eco1/layout/scan_chains.tsv build/faults/scan_input_tied/citadelle_ldpc.v"
command = "make eco1-scan-shift -o build/eco1/layout/final/citadelle_ldpc.v ECO1_SCAN_NETLIST=$(ls build/faults/scan_input_tied/citadelle_ldpc.v 2>/dev/null || echo build/eco1/layout/final/citadelle_ldpc.v)"
says = "SCAN FAIL"
needs = ["build/eco1/layout/final/citadelle_ldpc.v", "build/eco1/layout/scan_chains.tsv"]

[[fault]]
name = "loader_ready_reset"
patch = "tests/cases/faults/loader_ready_reset.patch"
command = "make eco1-reset-x ECO1_RESET_X_NETLIST="
says = "RESET X FAIL"

[[fault]]
name = "withdrawn_sram"
build = "python3 tests/cases/faults/rename_sram.py build/eco1/layout/final/citadelle_ldpc.def build/faults/withdrawn_sram/citadelle_ldpc.def"
command = "make check-withdrawn WITHDRAWN_FILES=$(ls build/faults/withdrawn_sram/citadelle_ldpc.def 2>/dev/null || echo build/eco1/layout/final/citadelle_ldpc.def)"
says = "withdrawn shape"
needs = ["build/eco1/layout/final/citadelle_ldpc.def"]

[[fault]]
name = "slvt_share"
build = "python3 tests/cases/faults/swap_to_slvt.py build/eco1/layout/final/citadelle_ldpc.def build/faults/slvt_share/citadelle_ldpc.def"
command = "make check-slvt SLVT_INPUT=$(ls build/faults/slvt_share/citadelle_ldpc.def 2>/dev/null || echo build/eco1/layout/final/citadelle_ldpc.def)"
says = "over the limit of 32%"
needs = ["build/eco1/layout/final/citadelle_ldpc.def"]

[[fault]]
name = "abstract_notch_covered"
build = "python3 tests/cases/faults/cover_notch.py build/eco1/views/citadelle_ldpc.lef build/faults/abstract_notch/citadelle_ldpc.lef"
command = "make eco1-check-abstract ECO1_ABSTRACT_LEF=$(ls build/faults/abstract_notch/citadelle_ldpc.lef 2>/dev/null || echo build/eco1/views/citadelle_ldpc.lef)"
says = "covers part of the notch"
needs = ["build/eco1/views/citadelle_ldpc.lef", "build/eco1/layout/final/citadelle_ldpc.def", "build/layout/03_pins/pin_order.tsv"]
