# RECTANGLE
# The rectangular outline of the same netlist, a database of its own in build/rectangle/, signed off
# under its own locked limits, which hold the top's slot of at most 36,504 um2.
include = "signoff/citadelle_ldpc_rectangle.limits.toml"
name = "citadelle_ldpc_rectangle"
design = "design.json"

[files]
synth = "build/synth/citadelle_ldpc.synth.v"
def = "build/rectangle/layout/final/citadelle_ldpc.def"
gds = "build/rectangle/layout/final/citadelle_ldpc.gds"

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
reason = "core reset pin, captured by the two asynchronously cleared stages of a reset synchroniser on clk, and of another on reg_clk that tells the crossing unit when both resets act and, in test mode, gives the register side's view of a short core reset, and retimed by two more stages so that assertion and release both take effect on a clock edge"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
modes = ["func"]
reason = "register-port reset pin, captured by the two asynchronously cleared stages of a reset synchroniser on reg_clk and retimed by two more stages so that assertion and release both take effect on a clock edge"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronisers, so both pins act on the flip-flops directly and are held inactive while the chains shift"

# HANDSHAKES
[[crossing]]
scheme = "synchroniser"
from = ["crossings.control_request", "crossings.control_acknowledge", "crossings.status_request", "crossings.status_acknowledge", "crossings.restart_toggle", "crossings.restart_echo", "crossings.register_epoch", "crossings.core_epoch"]
reason = "request and acknowledge of the CONTROL and STATUS handshakes, the core restart's toggle and echo, and the register restart's two-bit Gray count and echo, each bit through a two-stage citadelle_sync; the request synchronisers are cleared synchronously while their end restarts, which the toggle against its synchronised echo and the Gray count against its synchronised echo decide"
gated_by = ["crossings.restart_toggle", "crossings.restart_echo", "crossings.restart_toggle_sync.second_stage", "crossings.restart_echo_sync.second_stage", "crossings.register_epoch", "crossings.epoch_to_register_sync.second_stage", "crossings.core_reset_sync.fourth_stage"]

[[crossing]]
scheme = "qualified"
from = ["crossings.control_sent", "crossings.status_sent", "crossings.count_sent"]
reason = "changed only on a send, which needs the request and the synchronised acknowledge low and the sending end out of its resets and restarts, so they are stable whenever the other side may load them; loaded only in the first cycle of the synchronised request"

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
# The rectangle's pin order, SRAM map and spare map in doc/rectangle/ are copies of the tables that
# its pin, macro and spare stages write, and must equal those of every build.
[[rebuilt]]
committed = "doc/rectangle/pin_order.tsv"
built = "build/rectangle/layout/03_pins/pin_order.tsv"

[[rebuilt]]
committed = "doc/rectangle/sram_map.tsv"
built = "build/rectangle/layout/04_macros/sram_map.tsv"

[[rebuilt]]
committed = "doc/rectangle/spare_map.tsv"
built = "build/rectangle/layout/06_spares/spare_map.tsv"

# The fast grade's design file is design.json with clk at 0.833 ns, written by scripts/design_grade.py.
[[rebuilt]]
committed = "design_1200.json"
built = "build/design_1200.json"

# OWN CHECKS ON BAD INPUTS
# Each planted on the rectangle's database. Sign-off also runs each command in a clean copy, where
# nothing is planted, so the commands fall back to the built file when build/faults/ holds no planted
# copy. The -o stops make from remaking the final netlist through the layout and synthesis stages,
# which a check must never start.
[[fault]]
name = "scan_input_tied"
build = "python3 tests/cases/faults/tie_scan_input.py build/rectangle/layout/final/citadelle_ldpc.v build/rectangle/layout/08_scan_stitch/scan_chains.tsv build/faults/scan_input_tied/citadelle_ldpc.v"
command = "make OUTLINE=rectangle scan-shift -o build/rectangle/layout/final/citadelle_ldpc.v SCAN_NETLIST=$(ls build/faults/scan_input_tied/citadelle_ldpc.v 2>/dev/null || echo build/rectangle/layout/final/citadelle_ldpc.v)"
says = "SCAN FAIL"
needs = ["build/rectangle/layout/final/citadelle_ldpc.v", "build/rectangle/layout/08_scan_stitch/scan_chains.tsv"]

[[fault]]
name = "loader_ready_reset"
patch = "tests/cases/faults/loader_ready_reset.patch"
command = "make reset-x RESET_X_NETLIST="
says = "RESET X FAIL"

[[fault]]
name = "withdrawn_sram"
build = "python3 tests/cases/faults/rename_sram.py build/rectangle/layout/final/citadelle_ldpc.def build/faults/withdrawn_sram/citadelle_ldpc.def"
command = "make OUTLINE=rectangle check-withdrawn WITHDRAWN_FILES=$(ls build/faults/withdrawn_sram/citadelle_ldpc.def 2>/dev/null || echo build/rectangle/layout/final/citadelle_ldpc.def)"
says = "withdrawn shape"
needs = ["build/rectangle/layout/final/citadelle_ldpc.def"]

[[fault]]
name = "slvt_share"
build = "python3 tests/cases/faults/swap_to_slvt.py build/rectangle/layout/final/citadelle_ldpc.def build/faults/slvt_share/citadelle_ldpc.def"
command = "make OUTLINE=rectangle check-slvt SLVT_INPUT=$(ls build/faults/slvt_share/citadelle_ldpc.def 2>/dev/null || echo build/rectangle/layout/final/citadelle_ldpc.def)"
says = "over the limit of 32%"
needs = ["build/rectangle/layout/final/citadelle_ldpc.def"]

[[fault]]
name = "abstract_strip_open"
build = "python3 tests/cases/faults/open_abstract.py build/rectangle/views/citadelle_ldpc.lef build/faults/abstract_strip_open/citadelle_ldpc.lef"
command = "make OUTLINE=rectangle check-abstract ABSTRACT_LEF=$(ls build/faults/abstract_strip_open/citadelle_ldpc.lef 2>/dev/null || echo build/rectangle/views/citadelle_ldpc.lef) ABSTRACT_DEF=build/rectangle/layout/final/citadelle_ldpc.def ABSTRACT_PIN_ORDER=build/rectangle/layout/03_pins/pin_order.tsv"
says = "layer M5 is uncovered at"
needs = ["build/rectangle/views/citadelle_ldpc.lef", "build/rectangle/layout/final/citadelle_ldpc.def", "build/rectangle/layout/03_pins/pin_order.tsv"]

[[fault]]
name = "spare_input_floating"
build = "python3 tests/cases/faults/float_spare_input.py build/rectangle/layout/final/citadelle_ldpc.def build/faults/spare_input_floating/citadelle_ldpc.def"
command = "make OUTLINE=rectangle check-spares SPARES_DEF=$(ls build/faults/spare_input_floating/citadelle_ldpc.def 2>/dev/null || echo build/rectangle/layout/final/citadelle_ldpc.def)"
says = "floating input spare_00_nand0 A"
needs = ["build/rectangle/layout/final/citadelle_ldpc.def", "build/rectangle/layout/08_scan_stitch/scan_chains.tsv"]
