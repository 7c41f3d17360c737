# ECO 2 (base grade)
# Release 2.3: status bit 3 made in metal alone on release 2.2's routed database, signed off under
# the base grade's limits. The design is the patched copy of eco/eco2.patch, files.synth
# its synthesis, and the layout release 2.2's with spare cells connected and only the changed nets
# routed again.
include = "signoff/citadelle_ldpc.limits.toml"
name = "citadelle_ldpc_eco2"
design = "build/eco2/design.json"

[files]
synth = "build/eco2/synth/citadelle_ldpc.synth.v"
def = "build/eco2/layout/final/citadelle_ldpc.def"
gds = "build/eco2/layout/final/citadelle_ldpc.gds"

# FROZEN DESIGN
# Every base layer, cell and place of release 2.2 stays, and M8, M9 and the vias to them carry
# only the grid, which the change leaves alone.
[frozen]
start = "build/layout/final/citadelle_ldpc.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]
layers = ["M8", "M9", "V7", "V8"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The changed nets are those that doc/eco2_spares.tsv lists: the spares' nets, the existing nets
# that gained or lost a pin and the tie nets that lost a branch.
[[goal]]
figure = "nets_rerouted"
max = 77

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

# POWER
# The workload's power at TT holds the specification's fixed 36.0 mW for the twelve SRAMs. The
# goal is a cut of 15% of the rest against the 109.5 mW of release 2.0.
[[goal]]
figure = "power_mw"
max = 98.5

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["reg_wdata[5]", "reg_wdata[6]", "reg_wdata[7]", "reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "CONTROL holds bits 4 to 0 and every other register is read only, so the upper write-data bits have no destination; the interface specification says that they are ignored"

# HAND-OFF TABLES
# Release 2.2's tables still describe the database, and the ECO's own table of used spares must
# equal the one that the ECO stage writes.
[[rebuilt]]
committed = "doc/pin_order.tsv"
built = "build/layout/03_pins/pin_order.tsv"

[[rebuilt]]
committed = "doc/sram_map.tsv"
built = "build/layout/04_macros/sram_map.tsv"

[[rebuilt]]
committed = "doc/spare_map.tsv"
built = "build/layout/06_spares/spare_map.tsv"

[[rebuilt]]
committed = "doc/eco2_spares.tsv"
built = "build/eco2/layout/01_edit/eco2_spares.tsv"

# OWN CHECKS ON BAD INPUTS
# The same six checks as release 2.2's, on the ECO's netlist, DEF and views and on the patched RTL.
# The floating input is planted on a spare that the change leaves tied.
[[fault]]
name = "scan_input_tied"
build = "python3 tests/cases/faults/tie_scan_input.py build/eco2/layout/final/citadelle_ldpc.v build/layout/08_scan_stitch/scan_chains.tsv build/faults/scan_input_tied/citadelle_ldpc.v"
command = "make scan-shift -o build/eco2/layout/final/citadelle_ldpc.v SCAN_NETLIST=$(ls build/faults/scan_input_tied/citadelle_ldpc.v 2>/dev/null || echo build/eco2/layout/final/citadelle_ldpc.v)"
says = "SCAN FAIL"
needs = ["build/eco2/layout/final/citadelle_ldpc.v", "build/layout/08_scan_stitch/scan_chains.tsv"]

[[fault]]
name = "loader_ready_reset"
patch = "tests/cases/faults/loader_ready_reset.patch"
command = "make eco2-reset-x ECO2_RESET_X_NETLIST="
says = "RESET X FAIL"

[[fault]]
name = "withdrawn_sram"
build = "python3 tests/cases/faults/rename_sram.py build/eco2/layout/final/citadelle_ldpc.def build/faults/withdrawn_sram/citadelle_ldpc.def"
command = "make check-withdrawn WITHDRAWN_FILES=$(ls build/faults/withdrawn_sram/citadelle_ldpc.def 2>/dev/null || echo build/eco2/layout/final/citadelle_ldpc.def)"
says = "withdrawn shape"
needs = ["build/eco2/layout/final/citadelle_ldpc.def"]

[[fault]]
name = "slvt_share"
build = "python3 tests/cases/faults/swap_to_slvt.py build/eco2/layout/final/citadelle_ldpc.def build/faults/slvt_share/citadelle_ldpc.def"
command = "make check-slvt SLVT_INPUT=$(ls build/faults/slvt_share/citadelle_ldpc.def 2>/dev/null || echo build/eco2/layout/final/citadelle_ldpc.def)"
says = "over the limit of 32%"
needs = ["build/eco2/layout/final/citadelle_ldpc.def"]

[[fault]]
name = "abstract_notch_covered"
build = "python3 tests/cases/faults/cover_notch.py build/eco2/views/citadelle_ldpc.lef build/faults/abstract_notch/citadelle_ldpc.lef"
command = "make check-abstract ABSTRACT_LEF=$(ls build/faults/abstract_notch/citadelle_ldpc.lef 2>/dev/null || echo build/eco2/views/citadelle_ldpc.lef) ABSTRACT_DEF=build/eco2/layout/final/citadelle_ldpc.def"
says = "covers part of the notch"
needs = ["build/eco2/views/citadelle_ldpc.lef", "build/eco2/layout/final/citadelle_ldpc.def", "build/layout/03_pins/pin_order.tsv"]

[[fault]]
name = "spare_input_floating"
build = "python3 tests/cases/faults/float_spare_input.py --instance spare_59_nand0 build/eco2/layout/final/citadelle_ldpc.def build/faults/spare_input_floating/citadelle_ldpc.def"
command = "make check-spares SPARES_ECO=doc/eco2_spares.tsv SPARES_DEF=$(ls build/faults/spare_input_floating/citadelle_ldpc.def 2>/dev/null || echo build/eco2/layout/final/citadelle_ldpc.def)"
says = "floating input spare_59_nand0 A"
needs = ["build/eco2/layout/final/citadelle_ldpc.def", "build/layout/08_scan_stitch/scan_chains.tsv", "doc/eco2_spares.tsv"]
