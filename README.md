Citadelle-LDPC
==============

Citadelle-LDPC is the soft-decision LDPC decoder engine of an SSD controller: a bit-serial layered
offset min-sum decoder with 128 check lanes for our own quasi-cyclic code (9,216 bits, rate 8/9,
eight layers of 128-bit circulants), with a syndrome-based early stop. It is one flat block,
`citadelle_ldpc`, on ASAP7 with twelve fakeram_256x64 SRAMs, built from one synthesised netlist in
two outlines, each a database of its own and each signed off in two speed grades: the base grade
at 1.064 GHz (940 ps) and the fast grade at 1.2 GHz (833 ps).

- The L (`citadelle_ldpc`, `citadelle_ldpc_1200`): a 222.4 x 185.5 um bounding box with the
  north-east corner notched for the hard-decision decoder, the controller's own outline since
  release 1.0.
- The rectangle (`citadelle_ldpc_rectangle`, `citadelle_ldpc_rectangle_1200`): 234.0 x 155.8 um,
  for a derivative top that places four engines side by side with each engine's LLR buffer
  abutting its north edge.

The specification is doc/specification.rst, the ports and registers are in doc/interface.rst, the
design review is doc/design_review.rst, and the integration notes for both tops are
doc/integration.rst.

<img src="runs/citadelle_ldpc_rectangle.png" alt="Routed layout of the rectangular outline with its spare modules ringed" width="360">

The routed rectangle of the recorded sign-off: the hub of 2 x 2 SRAMs on the centre line, each
half's four SRAMs in pairs on its north and south edges with pins towards the hub, and a red ring
round each of the 60 spare modules. runs/citadelle_ldpc_3.0.png shows the L of the same netlist;
runs/citadelle_ldpc_2.3.png, _2.2, _2.1, _2.0 and runs/citadelle_ldpc.png show the L of earlier
releases.

Status
------

**Release 3.0 (commit 0c800eb) is the latest release.** It holds ECO 2's status bit 3 `clean`
merged into the RTL, the crossing unit's restart after a reset of either domain, both outlines
laid out from that netlist, and the rectangular derivative. `make release` on a clean clone of
0c800eb with an empty HOME rebuilt synthesis, both layouts, views, clock reports and floorplan
checks and gave **SIGNOFF PASS** under `--release` for citadelle_ldpc, citadelle_ldpc_1200,
citadelle_ldpc_rectangle and citadelle_ldpc_rectangle_1200 (31 checks each, the record compared
18 of 18), with every own check passing on both databases, in 165 minutes on 8
threads (run record "Crossing restart"). The record it compared with was made with `--record` on
the sources of commit dd04214 in two clean clones; 0c800eb adds the record and changes no source.
Every figure below comes from the release run, and equals the recorded one. Later commits on main
change documents, run records and one comment in the crossing unit's RTL, and no logic.

The testbench and the vectors are the locked files. The testbench's `reset_core` run pulses the
core reset for two `clk` cycles at each of the twelve cycles after back-to-back `CONTROL` writes
and gives two short core resets in a row twelve times, and its `reset_reg` run resets the
register port after two codewords and reads `STATUS` and `COUNT` from the first cycle after; both
fail on the crossing unit of the first recorded release 3.0 (commit 0318d1f) and pass on this
one at both grades (run record "Crossing restart"). The L keeps release 2.2's outline, pins, pin
order, SRAM slots and spare plan, and doc/pin_order.tsv, doc/sram_map.tsv and doc/spare_map.tsv
equal release 2.2's; its chains, tree and placement are new, and every spare cell is free again.
The rectangle has its own pin order, SRAM map and spare map in doc/rectangle/.

Older releases
--------------

The lock now holds release 2.3's patched testbench and vectors and the rectangle's limits, which
no earlier commit carries as files. An older release is therefore rebuilt from a fresh clone of
its own commit in a work area without the current lock beside it, where sign-off
reports the lock item not applicable and the release's files are fixed by its commit; beside the
current lock, a clone of 0de41ae fails `lock` on the ten locked files that eco/eco2.patch changes and the
two limits files it lacks (run record "Release 3.0: ECO 2 merged"):

    git clone <this repository> r2.3 && cd r2.3 && git checkout 0de41ae && make release        # releases 2.3 and 2.2
    git clone <this repository> r2.1 && cd r2.1 && git checkout 4cd744f && make release        # release 2.1
    git clone <this repository> r2.0 && cd r2.0 && git checkout edf8aea && make release        # release 2.0
    git clone <this repository> r1.1 && cd r1.1 && git checkout f3b5dac && make eco1-release   # release 1.1
    git clone <this repository> r1.0 && cd r1.0 && git checkout 82fb932 && make release        # release 1.0

Release 2.3 is a metal spin of release 2.2 (commit a3bff20, the tape-out database), whose ECO
build that commit's `make release` runs after rebuilding release 2.2; its run gave SIGNOFF PASS
for all four of its configurations in 126 minutes (run record "ECO 2"). Release 2.2's run took 65
minutes, release 2.1's 58, release 2.0's 61, release 1.1's 42 and release 1.0's 29.

Hand-off
--------

`make layout-views` builds the L's views into build/views, and `make OUTLINE=rectangle
layout-views` the rectangle's into build/rectangle/views, each from a clean checkout with their
checksums in SHA256SUMS; `make signoff` and `make release` build both. A top takes the views of
one outline. doc/integration.rst ("Citadelle-LDPC integration notes") says which grade each file
serves, how the L's notch and the rectangle's edges are meant to be used, and what the top must
give the block at its pins. Every view serves both grades but the SDC.

| View | File under build/views (the L) and build/rectangle/views (the rectangle) |
|---|---|
| routed database (OpenDB) and DEF, die area the notched L or the rectangle | `citadelle_ldpc.odb`, `citadelle_ldpc.def` |
| GDS, cell layouts merged (the SRAMs stay empty cells) | `citadelle_ldpc.gds` |
| final netlist | `citadelle_ldpc.v` |
| LEF abstract: the L's SIZE is its bounding box with obstructions over the L only and the notch free; the rectangle's SIZE is the rectangle, covered whole | `citadelle_ldpc.lef` |
| Liberty at SS and FF, each written with only its corner loaded, for both grades | `citadelle_ldpc_SS.lib`, `citadelle_ldpc_FF.lib` |
| SPEF at both extraction corners (the kit has one RC corner, so they are equal), for both grades | `citadelle_ldpc_SS.spef`, `citadelle_ldpc_FF.spef` |
| SDC of each mode, base grade | `citadelle_ldpc_func.sdc`, `citadelle_ldpc_shift.sdc` |
| SDC of each mode, fast grade | `citadelle_ldpc_func_1200.sdc`, `citadelle_ldpc_shift_1200.sdc` |
| pin order, SRAM map and spare map, held equal to every build by sign-off | doc/ for the L (equal to release 2.2's), doc/rectangle/ for the rectangle (in the repository) |

Targets and results
-------------------

Every figure of release 3.0 comes from the release run above: from the sign-off report of the
configuration where the source says "sign-off", and from the project's own checks and reports in
the same run otherwise. Release 2.3's figure (the L, from its release run of 0de41ae) follows in
brackets beside the L's where it differs. Bench figures are those of sign-off's bench check on the
sustained workload run (`+test=workload`), which each grade runs at its own clock. Timing that
involves the SRAMs rests on their typical-only view (derated by 10%) and is an estimate.

| Target | L, base grade (citadelle_ldpc) | L, fast grade (citadelle_ldpc_1200) | Rectangle, base grade (citadelle_ldpc_rectangle) | Rectangle, fast grade (citadelle_ldpc_rectangle_1200) | Source |
|---|---|---|---|---|---|
| core clock, `func` | 940 ps | 833 ps | 940 ps | 833 ps | limits |
| die area, at most 41,248 um2 (the L) and 36,504 um2 (the rectangle) | 41,248 um2 bounding box, 222.37 x 185.49 um (the L itself 35,470 um2) | the same database | 36,452 um2, 233.98 x 155.79 um | the same database | sign-off, goals |
| starting utilisation, 50 +/- 2% of the free area | 51.3% (2.3: 51.3%) | the same | 49.3% | the same | floorplan check |
| status bit 3 `clean` and U in every status beat and `STATUS` read equal the model's | 12 of 12 runs | 12 of 12 runs | 12 of 12 runs | 12 of 12 runs | sign-off, bench |
| first codeword after a core reset on the register file's `CONTROL`, no `STATUS`/`COUNT` pair from before a register reset (at most three register resets while `clk` is stopped) | `reset_core`, `reset_reg` pass | pass | pass | pass | sign-off, bench; make cdc-probe |
| power at TT on the workload, activity at the grade's clock | 85.33 mW (at most 98.5; 2.3: 84.84): 36.0 fixed for the SRAMs, clock network 5.8 | 96.17 mW (at most 111.0; 2.3: 95.63) | 84.92 mW (at most 98.5) | 95.71 mW (at most 111.0) | sign-off, power and goals |
| layer | 168 cycles (at most 180) | 168 (at most 168) | 168 (at most 180) | 168 (at most 168) | sign-off, bench and goals |
| iteration | 1,344 cycles (at most 1,440) | 1,344 (at most 1,344) | 1,344 (at most 1,440) | 1,344 (at most 1,344) | sign-off, bench and goals |
| codeword at four iterations, load and unload included | 6,271 cycles (at most 6,500) | 6,271 (at most 6,271) | 6,271 (at most 6,500) | 6,271 (at most 6,271) | sign-off, bench and goals |
| setup at SS 0.63 V 100 C, 5% OCV, 28 ps, at least 0 | +152.6 ps (`dec_tready`; 2.3: +131.7) | +45.6 ps (`dec_tready`; 2.3: +24.7) | +150.8 ps (`dec_tready`) | +43.8 ps (`dec_tready`) | sign-off, slack |
| hold at every corner, 8 ps | +13.3 ps (FF; 2.3: +13.2) | +13.3 ps | +13.2 ps | +13.2 ps | sign-off, slack |
| register-port clock 200 MHz | met | met | met | met | sign-off, slack |
| shift mode 100 MHz, setup / removal at FF | +681.5 / +22.3 ps (2.3: +689.7 / +14.8) | +574.5 / +22.3 ps (2.3: +582.7 / +14.8) | +703.9 / +26.2 ps | +596.9 / +26.2 ps | sign-off, slack |
| port registers against the mean arrival, func (5% of the period) and shift | 6.7 ps (at most 47; 2.3: 3.8), 7.9 ps (2.3: 8.6) | 6.7 ps (at most 41.7), 7.9 ps | 3.4 ps (at most 47), 7.4 ps | 3.4 ps (at most 41.7), 7.4 ps | sign-off, clocks |
| clock slew at TT, at most 60 ps | 40.7 ps (2.3: 48.4) | 40.7 ps | 44.1 ps | 44.1 ps | sign-off, clocks |
| clock tree skew target, 20 ps at SS over the flip-flops | **21.7 ps, missed** (2.3: 17.8); 17.0 ps at FF | the same tree | 14.4 ps; 14.5 ps at FF | the same tree | make clock-report |
| SRAM clock pins against the flip-flops' mean at SS; hold into the SRAMs at FF | +8.4 ps (2.3: +2.4); 19.5 ps or more | the same tree | -1.4 ps; 18.8 ps or more | the same tree | make clock-report |
| port budgets (330, 470, 2,500 ps; 3.0 ns in shift) | held | held | held | held | sign-off, sdc and slack |
| SLVT share, at most 32% | 0.04% | the same cells | 0.06% | the same cells | scripts/check_slvt.py |
| signal layers | M2 to M7 (M1 to M7 allowed) | the same | M2 to M7 | the same | sign-off, routing |
| static IR drop per rail, at most 3% | 1.34% VDD, 0.87% VSS at 3.0 mW per SRAM | 1.51% VDD, 0.98% VSS at 3.4 mW per SRAM | 1.35% VDD, 0.86% VSS | 1.52% VDD, 0.97% VSS at 3.4 mW per SRAM | sign-off, ir |
| no 256x128 in netlist, DEF, GDS or abstract | none | the same files | none | the same files | scripts/check_withdrawn.py |
| router and DRC violations | 0, 0 | 0, 0 | 0, 0 | 0, 0 | sign-off, routing and drc |
| LVS | clean | clean | clean | clean | sign-off, lvs |
| equivalence of the final netlist with the synthesis and with the RTL | 18,899 registers' next states, 18,886 clocks and resets, 100 outputs | the same | the same counts | the same | sign-off, equiv and rtl |
| line and branch coverage, at least 90% | 100%, 98.8% | 100%, 98.8% | 100%, 98.8% | 100%, 98.8% | sign-off, coverage |
| mutants caught (all, control; bars 85%, 70%) | 90%, 90% | 90%, 90% | 90%, 90% | 90%, 90% | sign-off, mutants |
| cells (locked limit 100,000) | 72,719 synthesised (2.3: 73,105), 85,125 placed (900 of them spares) | the same | 72,719 synthesised, 85,285 placed | the same | sign-off, size |
| scan chains shift end to end, spare flip-flops on none | 17 chains, longest 1,173 | the same | 17 chains, longest 1,173 | the same | scan-shift simulation |
| four-state reset, RTL and final netlist | no unknown | the same | no unknown | the same | reset simulation |
| spares tied, unloaded, in their map; every flip-flop outside the lanes within 25 um of one | 900 of 900 free; 17.7 um at most | the same | 900 of 900 free; 18.6 um at most | the same | scripts/check_spares.py |
| abstract against the DEF and the pin order | the notch free, 249 pins | the same | the rectangle covered whole, 249 pins on their edges | the same | scripts/check_abstract.py |
| pin order, SRAM map, spare map and design_1200.json equal to the build | 4 of 4 (the L's tables equal release 2.2's) | 4 of 4 | 4 of 4 | 4 of 4 | sign-off, rebuilt |

What is closed and what is open
-------------------------------

Closed in release 3.0, in its release run: the crossing unit's restart after a reset of either domain
(the locked `reset_core` and `reset_reg` runs at both grades, and the crossing probe with its three
planted faults), every check of the sign-off command in all four configurations, the power goals of both grades and the die-area goal of each outline, the
project's own checks on both databases (scan shift through all 17 chains, four-state reset on the
RTL and on each final netlist, SLVT share, withdrawn shape, abstract against the final DEF and pin
order, spare check), each of which sign-off also sees fail on a planted fault in every
configuration, the floorplan check of each outline with its planted faults, the release 3.0
review's findings R1 to R4 (design review, "Review of release 3.0"), and the findings of the
earlier reviews, whose tests stay in the bench. The pending list is empty.

Open, or judged only in part:

- The record that the release run compared with was made in two clean clones side by side (the
  L's grades with the own checks in one, the rectangle's grades in the other), not in one
  `make signoff`, because the sign-off command refuses `--record` together with `--release`.
- The crossing probe is a random test of the crossing unit alone, with its checks written from
  the interface; it proves nothing. Its bound check judges lone status beats only, and beats near
  a register reset during which `clk` stood are not judged against the bound (run record
  "Crossing restart").
- With `clk` stopped, the register restart's two-bit count tells at most three register resets
  apart. From a fourth, `STATUS` and `COUNT` may show a pair from before the first of them until
  the next status beat. The interface states this limit (section Resets), and the crossing probe
  stops `clk` through one register reset at a time, so no test of the project runs the case.
- With `clk` stopped through a register reset, a status beat taken on the first two `clk` edges
  after `clk` runs again can be dropped, as the core sees the reset only on the second edge. The
  interface's bound for beats after a register reset holds with `clk` running, and counts the
  window of possible loss in `clk` edges otherwise.
- The clock tree's own target of 20 ps at SS is missed on the L: 21.7 ps (release 2.2: 17.8 ps);
  the rectangle's tree meets it at 14.4 ps. On the first recorded netlist of release 3.0 three
  attempts failed on the L: a builder target of 14 ps and level balancing of the gated branches
  gave the same tree cell for cell, and a buffer ahead of each of the 50 earliest leaves delayed
  them three times as much as meant, to a spread of 74.3 ps (run record "The L from the merged
  RTL"). Hold, clock slew and port skew, which sign-off judges, all pass.
- The fast grade's setup margin is +45.6 ps on the L and +43.8 ps on the rectangle, both on
  `dec_tready`, whose path is mostly logic after the port buffer (run record "The L from the
  merged RTL").
- The rectangle's floorplan is the first proposal. Its first placement showed no cause to move a
  slot or a pin (run record "Rectangular outline"), but no second floorplan was tried against it.
- The rectangle's starting utilisation is 49.3%, inside the band, under the plan's 49.9% to 50.6%,
  because the outer SRAMs' halos lie partly outside the core.
- A fifth mutant survives sign-off in every configuration: the enable of group 9's record gate
  stuck at 1, which adds clock edges to registers whose load enable is the same strobe. It changes
  no output and about 0.2 mW of power, which the locked bench and the goals cannot see. The
  project's clock-gate activity check (`make gate-check`, in CI) fails on that fault. Sign-off's
  draw put no mutant on the clean bit's two lines; four deliberate breaks of them each fail the
  bench (run record "Release 3.0: ECO 2 merged").
- Branch coverage is 98.8%: the hold branches of the four lane register groups behind the lane
  gates are only reachable with the gates forced on in shift mode, which the bench does not run.
- The fast grade's power was taken with the bench's clock at 0.834 ns, because the bench's half
  period is a whole number of picoseconds. Its SRAM power for IR drop is the specification's
  3.4 mW, scaled with the clock, not a measured figure.
- Two parts of U's logic cannot be seen at the ports: a missing clear of the window on reset, and
  the output unit's forcing of U to 0 on a length error (design review, "Review of ECO 1").
- The DRC deck ran on 88 of the L's 437 windows and 77 of the rectangle's 384, drawn at random in
  each run, and the markers in the 15 rules that stock ASAP7 blocks also break (51,675 on the L,
  46,101 on the rectangle) were not judged.
- ASAP7 has no LVS deck, so LVS traced metal and vias to cell pins and extracted no devices. The
  kit has no layout for fakeram_256x64, so the SRAMs are black boxes in the GDS.
- SRAM timing, power and IR drop rest on the SRAM's typical-only view and are estimates. Power
  leaves out glitch power.
- The kit's extraction rules hold one RC corner, so the slow and fast corners are timed with the
  same parasitics, in sign-off and in the views; no RC spread is modelled.
- The L's abstract cannot state the L, because the kit's technology LEF has no OVERLAP layer: a
  top that checks placement against SIZE sees the neighbour in the notch as an overlap, and must
  use the DEF's die area (integration notes, "Outline and the notch").
- The views of neither outline have been tried at a top. OpenSTA and OpenROAD only read them back
  without an error.
- The mask list has no pair of layouts to compare in release 3.0, which is a new database in both
  outlines; only its own cases run.
- The flow, which leaves `test_mode` free, times the reset pins through the test-mode bypass at
  the core period, bounds their paths to output ports by the 10 ns shift period, and times
  `reg_rst_n`'s release 10 ps before its budget; no functional sign-off mode has these paths.
- Four further mutants survive (two of 30 overall, two of 20 in control logic), the same four as
  in release 1.0 and within the bars. We argue in the run record "Mutant survivors" that they
  cannot change an output, but that is reasoning, not a proof.

Building and testing
--------------------

The test command, which CI runs on every landing (`.ci/run` took 16.3 minutes on a clean clone
of commit 43f3845 with an empty HOME and the machine idle, and 30.2 minutes on commit dd04214
beside a sign-off run on the same machine):

    make ci

It runs the schedule check of the code table (and shows it failing on two broken tables), the
model's self-test and the vector check, the sign-off groups lock, design, bench, coverage and
mutants, the bench's workload and both reset runs again at the fast grade's 0.833 ns, the
clock-gate activity check (the workload with a check bound into every lane group and SRAM wrapper
that fails on a gated edge without its load condition, and must fail on a copy of the RTL whose
record gates are always on), the crossing probe (tb/cdc_probe.sv: 48 random runs of the crossing
unit with its reset synchronisers against the interface's rules for resets and the register port,
which must fail on each of three planted faults of the unit), the own cases of the spare check,
the mask list and the abstract check, and synthesis at the fast grade's constraints with a constraint check of every mode of both
grades. Then both outlines run side by side at 4 threads each through detailed placement, each
with its floorplan check (and that check refusing copies with an SRAM turned R90, another R270 and
an LLR pin moved off its edge), the spare check on the placed DEF, equivalence of the placed
netlist, spares included, with the RTL, and the early sign-off of its two grades. Last come the
rebuilt tables of all four configurations (pin order, SRAM map and spare map of each outline, and
design_1200.json).

    make signoff

rebuilds every result from a clean checkout: one synthesis, the L's layout, GDS and views and the
rectangle's, and runs the whole sign-off of citadelle_ldpc, citadelle_ldpc_1200,
citadelle_ldpc_rectangle and citadelle_ldpc_rectangle_1200, one after another, and then the
project's own checks: the own cases of the spare check, the mask list and the abstract check, the
crossing probe, the four-state reset simulation on the RTL, and on each outline's database the scan shift simulation
through all 17 chains, the four-state reset simulation on the final netlist, the SLVT share, the
search for the withdrawn 256x128 shape, the abstract against the final DEF and the pin order, and
the spare check (module mix, every spare fixed at its place in the map, inputs on their module's
tie nets, outputs open, spare flip-flops tied and off the chains, every flip-flop outside the
lanes within 25 um of a spare). Inside each sign-off run, each of the six own checks is also run
on a copy with a planted fault (a tied scan input, a loader flag off the reset, a 256x128 SRAM, a
40% SLVT share, for the L an abstract whose obstructions cover the notch and for the rectangle one
that leaves a strip of M5 open, a spare input taken off its tie net) and must fail there
(tests/cases/faults). It passes only if all four configurations give SIGNOFF PASS and every own
check passes. `make release` is the same with sign-off's release bars, under which nothing may be
open.

Every layout target works on the L, or on the rectangle with `OUTLINE=rectangle`: `make
layout-place`, `make layout-gds`, `make layout-views`, `make check` (the floorplan check and its
planted faults), `make check-spares`, `make check-abstract`, `make equiv`, `make early`, `make
clock-report` (the routed tree's insertion delay by region, clock gate, port interface, SRAM clock
pin and leaf), `make spare-picture`, `make path-classes PATH_CLASS_STAGE=11_global_route` (the worst
path of every endpoint sorted into the closure classes, with `LAYOUT_SDC=constraints/flow.sdc` at
the base grade's period), `make own-checks`, and `make hand-off-tables` and `make spare-map`, which
copy the build's tables into the outline's doc folder after a change to the pin, macro or spare
stage. `make power-table` sums each configuration's sign-off power by unit, and `make cdc-probe` runs the crossing probe. `make bench` runs every
bench run at 0.94 ns and `make bench-fast` the workload and reset runs at 0.833 ns. Results go to
build/, which is never committed.

Tools needed: the `signoff` command (the project's sign-off), OpenROAD and OpenSTA, Yosys,
Verilator, KLayout with its Python module, Python 3 with NumPy, and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`. The Python that has the KLayout module is taken from
`$PYTHON_EXE`, which .ci/run does not set: with it unset, CI fails at the mask list's own cases. Synthesis, place and route, simulation and equivalence
use the team's tools; tools/README.rst names them, their versions and the step each one runs.

Layout of the repository
------------------------

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; citadelle_code_pkg.sv is generated by model/construct_code.py |
| model/ | code construction and schedule check, bit-exact reference model, vector generator |
| tests/cases/ | generated test vectors, the broken code tables that the schedule check must reject, the planted faults of sign-off (faults/), and the hand-written cases of the power table (power_table/), the spare check (spares/), the mask list (mask_list/) and the abstract check (abstract/) |
| tb/ | top-level testbench (the locked copy), the SRAM and clock-gate models, scan shift and four-state reset benches, the clock-gate activity check, the crossing probe, and the pending list (empty) |
| constraints/ | SDC by mode (func, shift) for each grade (the fast grade's files end in _1200), and the flow's own |
| flow/ | layout stages, one Tcl script each, read by both outlines, with the outline's settings in flow/settings.tcl; the path-class report; their make fragment |
| scripts/ | floorplan, SLVT, withdrawn-shape, abstract and spare checks, the crossing probe's runner, clock report, path classes, power table, GDS merge, pictures, the mask list and design_grade.py |
| signoff/ | sign-off configurations of both outlines and both grades, and their locked limits |
| design.json, design_1200.json | the design for sign-off; the second is generated from the first by scripts/design_grade.py, with clk at 0.833 ns |
| tools/ | everything that names the team's tools |
| doc/ | specification, interface, design review, integration notes, and the L's pin order, SRAM map and spare map; doc/rectangle/ the rectangle's |
| runs/ | table of runs, run records, the recorded sign-off figures, release 1.0's checksums and the layout pictures |
