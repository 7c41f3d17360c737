Citadelle-LDPC
==============

Citadelle-LDPC is the soft-decision LDPC decoder engine of an SSD controller: a bit-serial layered
offset min-sum decoder with 128 check lanes for our own quasi-cyclic code (9,216 bits, rate 8/9,
eight layers of 128-bit circulants), with a syndrome-based early stop. It is one flat block,
`citadelle_ldpc`, on ASAP7 with twelve fakeram_256x64 SRAMs, signed off in two speed grades from
one database: the base grade at 1.064 GHz (940 ps) and the fast grade at 1.2 GHz (833 ps). The
specification is doc/specification.rst, the ports and registers are in doc/interface.rst, the
design review is doc/design_review.rst, and the integration notes for the top are
doc/integration.rst.

<img src="runs/citadelle_ldpc_2.2.png" alt="Routed layout of release 2.2 with its spare cells marked" width="360">

The routed layout of release 2.2: the L-shaped block (222.4 x 185.5 um bounding box, north-east
notch left to the hard-decision decoder), the twelve SRAMs in pale green, the notch in purple, and
the 60 spare modules highlighted, each with a red ring. runs/citadelle_ldpc_2.1.png shows release
2.1, runs/citadelle_ldpc_2.0.png release 2.0, runs/citadelle_ldpc.png release 1.0, and
runs/citadelle_ldpc_eco1.png release 1.1's ECO.

**Release 2.2 is commit a3bff20**, the tape-out database. It carries release 2.1's RTL, function,
ports, pins, pin order, outline, port budgets, chain lengths and every cycle count, in a new
database whose base layers hold 60 modules of spare cells (900 cells: per module two SDFHx1, two
each of INV, NAND2 and NOR2, one each of AOI22, OAI22, XOR2, AO22 and BUFx4, a TIEHI and a TIELO),
so that a fix found after tape-out can be made in metal alone (specification, "Spare cells"). A
spare stage places and fixes them before global placement, with every input on its module's tie
net and no output connected; the scan stitch and the scan checks leave them out, and the project's
spare check holds the database to the spare map in doc/. A trial at placement found that every
logic and constraint check of sign-off, and the project's equivalence job, takes the spares with no
allowance, so the spare flip-flops keep their clock pins tied (run record "Spare cells"). `make
release` on a clean checkout of a3bff20, with an empty build folder and an empty HOME, gave
**SIGNOFF PASS** for citadelle_ldpc and for citadelle_ldpc_1200 under the release bars (31 checks
each, the record compared with the figures recorded at c14dc92; antenna, frozen and levels not
applicable), with every own check passing, the spare check included, in 65 minutes on 8
threads. Later commits change documents only; the RTL, constraints, flow and sign-off
configurations are those of a3bff20.

Release 2.1 (commit 4cd744f) cut the workload's power with clock gates on the SRAMs and in the lane
groups (run record "Power recovery"); release 2.0 (commit edf8aea) carried release 1.1's function
with U merged into the RTL, built afresh and signed off as both grades (run record "Release 2.0:
one database, two grades").

Releases 2.1, 2.0, 1.1 and 1.0 are rebuilt from a fresh clone of their own commit, as their release
runs were, because later commits change the flow, the RTL or the lock's files:

    git clone <this repository> r2.1 && cd r2.1 && git checkout 4cd744f && make release        # release 2.1
    git clone <this repository> r2.0 && cd r2.0 && git checkout edf8aea && make release        # release 2.0
    git clone <this repository> r1.1 && cd r1.1 && git checkout f3b5dac && make eco1-release   # release 1.1
    git clone <this repository> r1.0 && cd r1.0 && git checkout 82fb932 && make release        # release 1.0

Release 2.1's run gave SIGNOFF PASS in 58 minutes (run record "Power recovery"), release 2.0's in
61 (run record "Release 2.0: one database, two grades"), release 1.1's in 42 (run record "ECO 1")
and release 1.0's in 29 (run record "Release 1.0").

Hand-off
--------

`make layout-views` builds the views of release 2.2 into build/views from a clean checkout, with
their checksums in build/views/SHA256SUMS; `make signoff` and `make release` build them too.
doc/integration.rst ("Citadelle-LDPC integration notes") says which grade each file serves, what
changed against release 2.1 (the spare cells and their leakage, cell count, clock insertion delay,
the Liberty arcs; pins, pin order, outline, abstract, chains and budgets are unchanged) and what a
later change in metal may touch (every signal layer M1 to M7 and their vias; cells, places, taps
and fill stay). Every view serves both grades but the SDC.

| View | File under build/views |
|---|---|
| routed database (OpenDB) and DEF, die area the notched L | `citadelle_ldpc.odb`, `citadelle_ldpc.def` |
| GDS, cell layouts merged (the SRAMs stay empty cells) | `citadelle_ldpc.gds` |
| final netlist | `citadelle_ldpc.v` |
| LEF abstract: SIZE the bounding box, obstructions over the L only, the notch free | `citadelle_ldpc.lef` |
| Liberty at SS and FF, each written with only its corner loaded, for both grades | `citadelle_ldpc_SS.lib`, `citadelle_ldpc_FF.lib` |
| SPEF at both extraction corners (the kit has one RC corner, so they are equal), for both grades | `citadelle_ldpc_SS.spef`, `citadelle_ldpc_FF.spef` |
| SDC of each mode, base grade | `citadelle_ldpc_func.sdc`, `citadelle_ldpc_shift.sdc` |
| SDC of each mode, fast grade | `citadelle_ldpc_func_1200.sdc`, `citadelle_ldpc_shift_1200.sdc` |
| pin order, SRAM map and spare map (each spare's cell, module, place and tie net), held equal to every build by sign-off | doc/pin_order.tsv, doc/sram_map.tsv, doc/spare_map.tsv (in the repository) |

Targets and results
-------------------

Every figure comes from the release run of commit a3bff20 (`make release` on a clean checkout):
from the sign-off report of the grade's configuration where the source says "sign-off", and from
the project's own checks and reports in the same run otherwise. The own checks run once on the
shared database. Bench figures are those of sign-off's bench check on the sustained workload run
(`+test=workload`), which each grade runs at its own clock. Timing that involves the SRAMs rests
on their typical-only view (derated by 10%) and is an estimate. Run record "Spare cells"
compares the figures with release 2.1's.

| Target | Base grade (citadelle_ldpc) | Fast grade (citadelle_ldpc_1200) | Source |
|---|---|---|---|
| core clock, `func` | 940 ps | 833 ps | limits |
| power at TT on the workload, activity at the grade's clock | 84.8 mW (at most 98.5): 36.0 fixed for the SRAMs, 21.4 SRAM view, 5.4 clock network, 22.0 the rest; at 0.94 ns | 95.6 mW (at most 111.0): 40.8 fixed for the SRAMs, 23.9 SRAM view, 6.1 clock network, 24.8 the rest; at 0.834 ns | sign-off, power and goals; make power-table |
| spare cells: 60 modules of 15, fixed, inputs tied, outputs open, off the chains | 900 cells, 117 um2, 0.1 uW leakage; every flip-flop outside the lanes within 17.3 um of a spare (at most 25) | the same cells | make check-spares; make power-table |
| layer | 168 cycles (at most 180) | 168 cycles (at most 168) | sign-off, bench and goals |
| iteration | 1,344 cycles (at most 1,440) | 1,344 cycles (at most 1,344) | sign-off, bench and goals |
| codeword at four iterations, load and unload included | 6,271 cycles (at most 6,500) | 6,271 cycles (at most 6,271) | sign-off, bench and goals |
| U in every status beat and `STATUS` read equals the model's | 12 of 12 runs | 12 of 12 runs | sign-off, bench |
| setup at SS 0.63 V 100 C, 5% OCV, 28 ps, at least 0 | +131.1 ps (`dec_tready`) | +24.1 ps (`dec_tready`) | sign-off, slack |
| hold at every corner, 8 ps | +13.2 ps (FF) | +13.2 ps (FF) | sign-off, slack |
| register-port clock 200 MHz | met | met | sign-off, slack |
| shift mode 100 MHz, setup / hold / removal | +690.9 / +13.2 / +14.8 ps | +583.9 / +13.2 / +14.8 ps | sign-off, slack |
| clock skew; port registers against the mean arrival, func (5% of the period) and shift | 16.7 ps; 4.5 ps (at most 47), 8.5 ps | 16.7 ps; 4.5 ps (at most 41.7), 8.5 ps | sign-off, clocks |
| clock slew at TT, at most 60 ps | 48.4 ps | 48.4 ps | sign-off, clocks |
| clock tree skew target | 20 ps at SS: 17.8 ps flip-flop spread (11.6 ps at FF) | the same tree | make clock-report |
| SRAM clock pins after the flip-flops' mean; hold into the SRAMs at FF | 2.5 ps at SS; 19.0 ps or more | the same tree | make clock-report |
| port budgets (330, 470, 2,500 ps; 3.0 ns in shift) | held | held | sign-off, sdc and slack |
| SLVT share | 0.08% (at most 32%) | the same cells | scripts/check_slvt.py |
| signal layers | M2 to M7 (M1 to M7 allowed) | the same | sign-off, routing |
| static IR drop per rail, at most 3% | 1.33% VDD, 0.86% VSS at 3.0 mW per SRAM | 1.50% VDD, 0.96% VSS at 3.4 mW per SRAM | sign-off, ir |
| no 256x128 in netlist, DEF, GDS or abstract | none | the same files | scripts/check_withdrawn.py |
| router and DRC violations | 0, 0 | 0, 0 | sign-off, routing and drc |
| LVS | clean | clean | sign-off, lvs |
| line and branch coverage, at least 90% | 100%, 98.7% | 100%, 98.7% | sign-off, coverage |
| mutants caught (all, control; bars 85%, 70%) | 90%, 90% | 90%, 90% | sign-off, mutants |
| cells (locked limit 100,000) | 72,960 synthesised, 85,298 placed (900 of them spares) | the same | sign-off, size |
| die area, at most 41,248 um2 (frozen outline) | 41,248 um2 bounding box (the L is 35,470 um2) | the same | sign-off, goals |
| starting utilisation in the floorplan check's band, spares counted | 51.3% (50 +/- 2%) | the same | make check-floorplan |
| scan chains shift end to end, spare flip-flops on none | 17 chains, longest 1,173 | the same | scan-shift simulation |
| four-state reset, RTL and final netlist | no unknown | the same | reset simulation |
| abstract leaves the notch free, pins as laid out | 249 pins as in the pin order | the same | scripts/check_abstract.py |
| pin order, SRAM map, spare map and design_1200.json equal to the build | 4 of 4 | 4 of 4 | sign-off, rebuilt |

What is closed and what is open
-------------------------------

Closed for release 2.2: every check of the sign-off command under the release bars in both grades,
the power goals of both grades (84.8 mW against 98.5, 95.6 mW against 111.0), the project's own
checks on the shared database (scan shift through all 17 chains, four-state reset on the RTL and
on the final netlist, SLVT share, withdrawn shape, abstract against the final DEF and pin order,
spare check, floorplan check), each of which sign-off also sees fail on a planted fault in both
grades, the release 2.2 review's findings S1 to S5 (design review, "Review of release 2.2"), the
release 2.1 review's findings P1 to P5, the release 2.0 review's findings G1 to G5, and the ECO 1
review's findings, whose tests stay in the bench. The pending list is empty.

The review's E1 test runs at limit 3, not at limit 1 as the review wrote it: in the first
iteration a row that reads even sends every edge a message of the edge's own sign, so no sign can
flip, and the case cannot occur at limit 1 (design review, "Review of ECO 1").

Open, or judged only in part:

- No metal change has been made with the spares yet. Whether every module can be reached by the
  router without touching other nets, and the timing of a fix built from spares, are first tested
  by the next change in metal, under sign-off's `[frozen]` table with `base_layers`. A change
  inside every one of the 128 lanes cannot be made with spares.
- The fast grade's setup margin fell from +47.9 to +24.1 ps on `dec_tready`, and shift removal from
  +24.2 to +14.8 ps, on the new placement. Both pass. The run record traces `dec_tready`, the
  sequencer strobes and the lane datapath to the repair steps' sizing and buffering choices, which
  the flow leaves alone while a path meets its setup margin of 0; a positive margin was not tried.
- The worst clock slew rose to 48.4 ps at TT (limit 60). Its cause is the tree builder's slew
  target; the two smaller-leaf trees tried broke the tree's 20 ps target and were not kept.
- A fifth mutant survives sign-off in both grades: the enable of group 9's record gate stuck at
  1, which adds clock edges to registers whose load enable is the same strobe. It changes no output
  and about 0.2 mW of power, which the locked bench and the goals cannot see. The project's
  clock-gate activity check (`make gate-check`, in CI) fails on that fault, but sign-off's mutant
  score does not count it. The design was not changed for it (run record "Power recovery").
- Branch coverage is 98.7%: the hold branches of the four lane register groups behind the lane
  gates are only reachable with the gates forced on in shift mode, which the bench does not run.
- The SRAM saving of release 2.1 is a saving of the timing view's clock energy. A compiled memory
  with `ce_in` low already draws less than on an access, so silicon would save less.
- The fast grade's power was taken with the bench's clock at 0.834 ns, because the bench's half
  period is a whole number of picoseconds. Its SRAM power for IR drop is the specification's
  3.4 mW, scaled with the clock, not a measured figure.
- Two parts of U's logic cannot be seen at the ports: a missing clear of the window on reset, and
  the output unit's forcing of U to 0 on a length error (design review, "Review of ECO 1").
- The DRC deck ran on 88 of 437 windows drawn at random in each grade's run, and 50,295 markers in
  15 rules that stock ASAP7 blocks also break were not judged.
- ASAP7 has no LVS deck, so LVS traced metal and vias to cell pins and extracted no devices. The kit
  has no layout for fakeram_256x64, so the SRAMs are black boxes in the GDS.
- SRAM timing, power and IR drop rest on the SRAM's typical-only view and are estimates. Power
  leaves out glitch power.
- The kit's extraction rules hold one RC corner, so the slow and fast corners are timed with the
  same parasitics, in sign-off and in the views; no RC spread is modelled.
- The abstract cannot state the L, because the kit's technology LEF has no OVERLAP layer: a top
  that checks placement against SIZE sees the neighbour in the notch as an overlap, and must use
  the DEF's die area (integration notes, "Outline and the notch").
- The views have not been tried at a top. OpenSTA and OpenROAD only read them back without an
  error, and the Liberty views were compared with release 2.1's arc by arc.
- The flow, which leaves `test_mode` free, times the reset pins through the test-mode bypass at the
  core period, and bounds their paths to output ports by the 10 ns shift period; no functional
  sign-off mode has these paths.
- Four further mutants survive (two of 30 overall, two of 20 in control logic), the same four as
  in release 1.0 and within the bars. We argue in the run record "Mutant survivors" that they
  cannot change an output, but that is reasoning, not a proof.

Building and testing
--------------------

The test command, which CI runs on every landing (`.ci/run` took 18.9 minutes on a clean clone of
commit 87ad079 with an empty HOME, the machine otherwise idle):

    make ci

It runs the schedule check of the code table (and shows it failing on two broken tables), the
model's self-test, the sign-off groups lock, design, bench, coverage and mutants, the bench's
workload and both reset runs again at the fast grade's 0.833 ns, the clock-gate activity check
(the workload with a check bound into every lane group and SRAM wrapper that fails on a gated edge
without its load condition, and must fail on a copy of the RTL whose record gates are always on),
synthesis at the fast grade's
constraints with a constraint check of every mode of both grades, the layout through detailed
placement with the floorplan check (and shows it refusing copies with an SRAM turned R90 or R270),
the spare check on the placed DEF (after its own cases in tests/cases/spares), equivalence of the
placed netlist, spares included, with the RTL, the early sign-off of the placed DEF in both grades,
and the rebuilt tables (pin order, SRAM map, spare map, design_1200.json).

    make signoff

rebuilds every result from a clean checkout to GDS and the hand-off views, runs the whole sign-off
of citadelle_ldpc and then of citadelle_ldpc_1200 on the same database, and then the project's own
checks: the scan shift simulation through all 17 chains, the four-state reset simulation on the RTL
and on the final netlist, the SLVT share, the search for the withdrawn 256x128 shape, the
abstract against the final DEF and the pin order, and the spare check (module mix, every spare
fixed at its place in the map, inputs on their module's tie nets, outputs open, spare flip-flops
tied and off the chains, and every flip-flop outside the lanes within 25 um of a spare). Inside
each sign-off run, each of these six checks is also run on a copy with a planted fault (a tied scan
input, a loader flag off the reset, a 256x128 SRAM, a 40% SLVT share, an abstract whose
obstructions cover the notch, a spare input taken off its tie net) and must fail there
(tests/cases/faults). It passes only if both configurations give SIGNOFF PASS and every own
check passes. `make release` is the same with sign-off's release bars, under which nothing may be
open. `make clock-report` breaks the routed tree's insertion delay down by region, clock gate, port
interface, SRAM clock pin (with its latency after the flip-flops' mean and the worst hold into it
at FF) and leaf. `make power-table` sums each grade's sign-off power by unit from sign-off's
per-instance table, with the fixed SRAM figure and the spare cells on lines of their own
(`POWER_BEFORE=<folder of earlier sign-off folders>` prints before and after), after running its
script's cases in tests/cases/power_table. `make spare-picture` draws the final layout with the
spare cells highlighted and ringed. `make path-classes PATH_CLASS_STAGE=11_global_route` sorts the
worst path of every endpoint into the plan's closure classes at a stage (with
`LAYOUT_SDC=constraints/flow.sdc` at the base grade's period).

Other targets: `make synth`, `make place`, `make layout-gds`, `make layout-views` (the hand-off
views above), `make check-abstract`, `make hand-off-tables` (copies the pin order and SRAM map of
the build into doc/ after a change to the pin or macro stage), `make bench` (every run at 0.94 ns),
`make bench-fast` (the workload and reset runs at 0.833 ns), `make equiv`, `make early` and
`make check`, `make check-spares` and `make spare-map` (copies the spare stage's table into doc/
after a change to that stage). Results go to build/, which is never committed.

Tools needed: the `signoff` command (the project's sign-off), OpenROAD and OpenSTA, Yosys,
Verilator, KLayout with its Python module, Python 3 with NumPy, and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`. Synthesis, place and route, simulation and equivalence
use the team's tools; tools/README.rst names them, their versions and the step each one runs.

Layout of the repository
------------------------

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; citadelle_code_pkg.sv is generated by model/construct_code.py |
| model/ | code construction and schedule check, bit-exact reference model, vector generator |
| tests/cases/ | generated test vectors, the broken code tables that the schedule check must reject, the planted faults of sign-off (faults/), and the hand-written cases of the power table (power_table/) and of the spare check (spares/) |
| tb/ | top-level testbench, the SRAM and clock-gate models, scan shift and four-state reset benches, the clock-gate activity check, and the pending list (empty) |
| constraints/ | SDC by mode (func, shift) for each grade (the fast grade's files end in _1200), and the flow's own |
| flow/ | layout stages, one Tcl script each, the path-class report, and their make fragment |
| scripts/ | floorplan, SLVT, withdrawn-shape, abstract and spare checks, clock report, path classes, power table, GDS merge, pictures, and design_grade.py |
| signoff/ | sign-off configurations of both grades and their locked limits |
| design.json, design_1200.json | the design for sign-off; the second is generated from the first by scripts/design_grade.py, with clk at 0.833 ns |
| tools/ | everything that names the team's tools |
| doc/ | specification, interface, design review, integration notes, pin order, SRAM map and spare map |
| runs/ | table of runs, run records, the recorded sign-off figures, release 1.0's checksums and the layout pictures |
