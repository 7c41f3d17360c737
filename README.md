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

<img src="runs/citadelle_ldpc_2.3.png" alt="Routed layout of release 2.3 with the spare cells that ECO 2 uses marked" width="360">

The routed layout of release 2.3: the L-shaped block (222.4 x 185.5 um bounding box, north-east
notch left to the hard-decision decoder), the twelve SRAMs in pale green, the notch in purple, and
a red ring round each of the 8 spare modules whose cells ECO 2 wired in metal, all in the
south-west quarter between the register file, the sequencer and the output unit.
runs/citadelle_ldpc_2.2.png shows release 2.2 with all 60 spare modules, runs/citadelle_ldpc_2.1.png
release 2.1, runs/citadelle_ldpc_2.0.png release 2.0, runs/citadelle_ldpc.png release 1.0, and
runs/citadelle_ldpc_eco1.png release 1.1's ECO.

**Release 2.3 is commit 0de41ae**, a metal spin of release 2.2 (ECO 2). Status bit 3, 0 until
release 2.2, becomes `clean`: converged, or limit reached with U = 0, in the status beat and in
`STATUS` (doc/interface.rst). It is built from 29 of release 2.2's spare cells and new wires on M2
to M7, with every cell, place, fill cell and base layer of release 2.2 unchanged, and signed off in
both grades under sign-off's `[frozen]` table (specification, "ECO 2"; run record "ECO 2"). The
change to the RTL, model, testbench and vectors is eco/eco2.patch, which make applies to a copy;
the RTL, model, testbench and vectors on main stay those of release 2.2. `make release` on a clean
checkout of 0de41ae, with an empty build folder and an empty HOME, rebuilt release 2.2 and then
ECO 2 on its database and gave **SIGNOFF PASS** for citadelle_ldpc, citadelle_ldpc_1200,
citadelle_ldpc_eco2 and citadelle_ldpc_1200_eco2 under the release bars, with every own check
passing on both databases, in 126 minutes on 8 threads (run record "ECO 2"). Later commits change
documents only; the RTL, patch, constraints, flow and sign-off configurations are those of
0de41ae. Release 2.2's synthesised netlist and final DEF from this run equal those of its own
release run byte for byte.

The same checkout rebuilds release 2.2 (commit a3bff20, the tape-out database): `make signoff`
and `make release` build and sign off its database before the ECO, and build/layout and build/views
hold it. Release 2.2 carries 60 modules of spare cells in its base layers (run record "Spare
cells"); release 2.1 (commit 4cd744f) cut the workload's power with clock gates on the SRAMs and in
the lane groups (run record "Power recovery"); release 2.0 (commit edf8aea) carried release 1.1's
function with U merged into the RTL, built afresh and signed off as both grades.

Releases 2.1, 2.0, 1.1 and 1.0 are rebuilt from a fresh clone of their own commit, as their release
runs were, because later commits change the flow, the RTL or the lock's files:

    git clone <this repository> r2.1 && cd r2.1 && git checkout 4cd744f && make release        # release 2.1
    git clone <this repository> r2.0 && cd r2.0 && git checkout edf8aea && make release        # release 2.0
    git clone <this repository> r1.1 && cd r1.1 && git checkout f3b5dac && make eco1-release   # release 1.1
    git clone <this repository> r1.0 && cd r1.0 && git checkout 82fb932 && make release        # release 1.0

Release 2.2's run gave SIGNOFF PASS in 65 minutes (run record "Spare cells"), release 2.1's in 58
(run record "Power recovery"), release 2.0's in 61 (run record "Release 2.0: one database, two
grades"), release 1.1's in 42 (run record "ECO 1") and release 1.0's in 29 (run record "Release
1.0").

Hand-off
--------

`make eco2-views` builds the views of release 2.3 into build/eco2/views, and `make layout-views`
those of release 2.2 into build/views, each from a clean checkout with their checksums in
SHA256SUMS; `make signoff` and `make release` build both. doc/integration.rst ("Citadelle-LDPC
integration notes") says which grade each file serves and what changed for the top in release 2.3:
bit 3 of the status word, the masks to re-cut (M2 to M7 and V1 to V6), the abstract byte-equal to
release 2.2's, Liberty arcs that move by up to 7.5 ps and SDC views that name other reference
registers, through the coupling of the new wires, and the 871 spare cells left. Every view serves
both grades but the SDC.

| View | File under build/eco2/views (release 2.3) and build/views (release 2.2) |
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
| the spares that ECO 2 uses and every pin it moved, with their nets, held equal to the ECO stage's table by sign-off | doc/eco2_spares.tsv (in the repository) |

Targets and results
-------------------

Every figure of release 2.3 comes from the release run of commit 0de41ae (`make release` on a
clean checkout): from the sign-off report of the grade's ECO configuration where the source says
"sign-off", and from the project's own checks and reports in the same run otherwise. Release
2.2's figure, from its release run of commit a3bff20, follows in brackets where it differs. The
own checks run once on each database. Bench figures are those of sign-off's bench check on the
sustained workload run (`+test=workload`), which each grade runs at its own clock on the patched
RTL. Timing that involves the SRAMs rests on their typical-only view (derated by 10%) and is an
estimate. Run record "ECO 2" compares the figures in detail.

| Target | Base grade (citadelle_ldpc_eco2) | Fast grade (citadelle_ldpc_1200_eco2) | Source |
|---|---|---|---|
| core clock, `func` | 940 ps | 833 ps | limits |
| a change in metal alone: every base layer, cell, place, pin and the clock tree of release 2.2 kept; M8, M9, V7, V8 untouched | 0 changes; 0 cells added, removed, resized or moved | the same | sign-off, frozen and goals |
| nets rerouted, at most those that doc/eco2_spares.tsv lists | 77 of 77 (29 spare outputs, 34 existing nets, 14 tie nets) | the same | sign-off, frozen and goals |
| masks re-cut (a report) | M2 to M7 and V1 to V6; the other 35 layers unchanged | the same GDS | make eco2-mask-list |
| status bit 3 `clean` in every status beat and `STATUS` read equals the model's | 12 of 12 runs | 12 of 12 runs | sign-off, bench |
| spares used as listed, the rest tied and unloaded | 29 cells in 8 modules; 871 of 900 free | the same cells | make eco2-check-spares |
| power at TT on the workload, activity at the grade's clock | 84.8 mW (at most 98.5; 2.2: 84.8): 36.0 fixed for the SRAMs, 21.4 SRAM view, 5.4 clock network, 22.0 the rest; at 0.94 ns | 95.6 mW (at most 111.0; 2.2: 95.6): 40.8 fixed for the SRAMs, 23.9 SRAM view, 6.1 clock network, 24.8 the rest; at 0.834 ns | sign-off, power and goals; power table |
| layer | 168 cycles (at most 180) | 168 cycles (at most 168) | sign-off, bench and goals |
| iteration | 1,344 cycles (at most 1,440) | 1,344 cycles (at most 1,344) | sign-off, bench and goals |
| codeword at four iterations, load and unload included | 6,271 cycles (at most 6,500) | 6,271 cycles (at most 6,271) | sign-off, bench and goals |
| U in every status beat and `STATUS` read equals the model's | 12 of 12 runs | 12 of 12 runs | sign-off, bench |
| setup at SS 0.63 V 100 C, 5% OCV, 28 ps, at least 0 | +131.7 ps (`dec_tready`; 2.2: +131.1) | +24.7 ps (`dec_tready`; 2.2: +24.1) | sign-off, slack |
| hold at every corner, 8 ps | +13.2 ps (FF) | +13.2 ps (FF) | sign-off, slack |
| register-port clock 200 MHz | met | met | sign-off, slack |
| shift mode 100 MHz, setup / hold / removal | +689.7 (2.2: +690.9) / +13.2 / +14.8 ps | +582.7 (2.2: +583.9) / +13.2 / +14.8 ps | sign-off, slack |
| port registers against the mean arrival, func (5% of the period) and shift | 3.8 ps (at most 47; 2.2: 4.5), 8.6 ps (2.2: 8.5) | 3.8 ps (at most 41.7; 2.2: 4.5), 8.6 ps (2.2: 8.5) | sign-off, clocks |
| clock slew at TT, at most 60 ps | 48.4 ps | 48.4 ps | sign-off, clocks |
| clock tree skew target | 20 ps at SS: 17.8 ps flip-flop spread (11.2 ps at FF; 2.2: 11.6) | the same tree | make eco2-clock-report |
| SRAM clock pins after the flip-flops' mean; hold into the SRAMs at FF | 2.4 ps at SS (2.2: 2.5); 19.0 ps or more | the same tree | make eco2-clock-report |
| port budgets (330, 470, 2,500 ps; 3.0 ns in shift) | held | held | sign-off, sdc and slack |
| SLVT share | 0.08% (at most 32%) | the same cells | scripts/check_slvt.py |
| signal layers | M2 to M7 (M1 to M7 allowed) | the same | sign-off, routing |
| static IR drop per rail, at most 3% | 1.33% VDD, 0.86% VSS at 3.0 mW per SRAM | 1.50% VDD, 0.96% VSS at 3.4 mW per SRAM | sign-off, ir |
| no 256x128 in netlist, DEF, GDS or abstract | none | the same files | scripts/check_withdrawn.py |
| router and DRC violations | 0, 0 | 0, 0 | sign-off, routing and drc |
| LVS | clean | clean | sign-off, lvs |
| equivalence of the final netlist with the patched RTL's synthesis and with the patched RTL | 18,887 registers' next states, 18,871 clocks and resets, 100 outputs | the same | sign-off, equiv and rtl; make eco2-equiv |
| line and branch coverage, at least 90% | 100%, 98.7% | 100%, 98.7% | sign-off, coverage |
| mutants caught (all, control; bars 85%, 70%) | 90%, 90% | 90%, 90% | sign-off, mutants |
| cells (locked limit 100,000) | 73,105 synthesised from the patched RTL (2.2: 72,960), 85,298 placed (900 of them spares) | the same | sign-off, size |
| die area, at most 41,248 um2 (frozen outline) | 41,248 um2 bounding box (the L is 35,470 um2) | the same | sign-off, goals |
| scan chains shift end to end, spare flip-flops on none | 17 chains, longest 1,173 | the same | scan-shift simulation |
| four-state reset, patched RTL and final netlist | no unknown | the same | reset simulation |
| abstract leaves the notch free, pins as laid out | 249 pins as in the pin order; byte-equal to release 2.2's | the same | scripts/check_abstract.py |
| pin order, SRAM map, spare map and the ECO's spare table equal to the build | 4 of 4 | 4 of 4 | sign-off, rebuilt |

Release 2.2's own configurations pass in the same run with release 2.2's figures (its record
compared with those recorded at c14dc92), with the starting utilisation of 51.3% and every flip-flop
outside the lanes within 17.3 um of a spare (limit 25).

What is closed and what is open
-------------------------------

Closed for release 2.3: every check of the sign-off command under the release bars in all four
configurations, `frozen` on ports, pins, pin order, outline, placement, clock tree, base layers and
M8, M9, V7 and V8 in both ECO grades with 0 cells added, removed, resized or moved and 77 nets
rerouted against 77 listed, the power goals of both grades, the project's own checks on both
databases (scan shift through all 17 chains, four-state reset on the RTL and on the final netlist,
SLVT share, withdrawn shape, abstract against the final DEF and pin order, spare check, with the
ECO's table on the ECO database, and the equivalence job on the ECO netlist), each of which
sign-off also sees fail on a planted fault in every grade, the release 2.3 review's findings C1 to
C5 (design review, "Review of release 2.3"), and the findings of the reviews of releases 2.2, 2.1
and 2.0 and of ECO 1, whose tests stay in the bench. The pending list is empty.

The review's E1 test runs at limit 3, not at limit 1 as the review wrote it: in the first
iteration a row that reads even sends every edge a message of the edge's own sign, so no sign can
flip, and the case cannot occur at limit 1 (design review, "Review of ECO 1").

Open, or judged only in part:

- ECO 2 uses no spare flip-flop, so a metal change that clocks one from the tree, and reads its skew
  and hold there, is still untried. A change inside every one of the 128 lanes cannot be made with
  spares.
- The spares were chosen gate by gate, nearest first, so ECO 2's logic spreads over 8 modules with
  wires of up to about 40 um; every new path keeps a wide margin (+114.0 ps at 0.833 ns), and no
  better assignment was tried. The router could not reach one spare's output beside held wiring;
  the ECO stage refuses such a spare and chooses again, as it did once.
- Release 2.3's hand-off views other than the abstract are not byte-equal to release 2.2's: the
  extraction counts the new wires' coupling, so 3,074 unchanged nets' capacitance moves by small
  amounts, Liberty arcs move by up to 7.5 ps and the SDC views name other reference registers.
- Hold into `dec_tdata[3]` fell from +35.6 to +21.6 ps at FF in the flow's timer, because its
  shortest path from `dec_tready` now skips release 2.2's hold buffer; sign-off's worst hold stays
  +13.2 ps elsewhere.
- The fast grade's setup margin is +24.7 ps on `dec_tready`, and shift removal +14.8 ps, from
  release 2.2's placement. Both pass. The run record "Spare cells" traces `dec_tready`, the
  sequencer strobes and the lane datapath to the repair steps' sizing and buffering choices, which
  the flow leaves alone while a path meets its setup margin of 0; a positive margin was not tried.
- The worst clock slew is 48.4 ps at TT (limit 60). Its cause is the tree builder's slew target;
  the two smaller-leaf trees tried in release 2.2 broke the tree's 20 ps target and were not kept.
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
- The DRC deck ran on 88 of 437 windows drawn at random in each grade's run, and 50,305 markers in
  15 rules that stock ASAP7 blocks also break were not judged in release 2.3's (50,295 in release
  2.2's).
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
  error, and release 2.3's Liberty views were compared with release 2.2's arc by arc.
- The mask list's own cases (tests/cases/mask_list/run.sh, a changed layer listed, an unchanged one
  not, unreadable files refused) are run by hand, not by `make eco2-mask-list`.
- The flow, which leaves `test_mode` free, times the reset pins through the test-mode bypass at the
  core period, and bounds their paths to output ports by the 10 ns shift period; no functional
  sign-off mode has these paths.
- Four further mutants survive (two of 30 overall, two of 20 in control logic), the same four as
  in release 1.0 and within the bars. We argue in the run record "Mutant survivors" that they
  cannot change an output, but that is reasoning, not a proof.

Building and testing
--------------------

The test command, which CI runs on every landing (`.ci/run` took 17.8 minutes on a clean clone of
commit 0de41ae with an empty HOME, beside the release run of that commit):

    make ci

It runs the schedule check of the code table (and shows it failing on two broken tables), the
model's self-test, the sign-off groups lock, design, bench, coverage and mutants, the ECO 2 patch
applied to a copy with the copy's model check and the lock, design and bench groups of both ECO
configurations on it, the bench's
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

rebuilds every result from a clean checkout: release 2.2's synthesis, layout, GDS and views, then
the ECO 2 copy and its synthesis, the ECO stage on release 2.2's routed database (the edit, routing
of the changed nets alone, the final database, GDS and views), and runs the whole sign-off of
citadelle_ldpc, citadelle_ldpc_1200, citadelle_ldpc_eco2 and citadelle_ldpc_1200_eco2, one after
another, and then the project's own checks on each database: the scan shift simulation through all
17 chains, the four-state reset simulation on the RTL and on the final netlist, the SLVT share, the
search for the withdrawn 256x128 shape, the abstract against the final DEF and the pin order, the
spare check (module mix, every spare fixed at its place in the map, inputs on their module's tie
nets, outputs open, spare flip-flops tied and off the chains, every flip-flop outside the lanes
within 25 um of a spare, and on the ECO database the used spares connected as doc/eco2_spares.tsv
lists), the equivalence job on the ECO netlist and the mask list. Inside each sign-off run, each
of the first six checks is also run on a copy with a planted fault (a tied scan input, a loader
flag off the reset, a 256x128 SRAM, a 40% SLVT share, an abstract whose obstructions cover the
notch, a spare input taken off its tie net, on spare_59_nand0 in the ECO configurations) and must
fail there (tests/cases/faults). It passes only if all four configurations give SIGNOFF PASS and
every own check passes. `make release` is the same with sign-off's release bars, under which nothing may be
open. `make clock-report` breaks the routed tree's insertion delay down by region, clock gate, port
interface, SRAM clock pin (with its latency after the flip-flops' mean and the worst hold into it
at FF) and leaf. `make power-table` sums each grade's sign-off power by unit from sign-off's
per-instance table, with the fixed SRAM figure and the spare cells on lines of their own
(`POWER_BEFORE=<folder of earlier sign-off folders>` prints before and after), after running its
script's cases in tests/cases/power_table. `make spare-picture` draws the final layout with the
spare cells highlighted and ringed. `make path-classes PATH_CLASS_STAGE=11_global_route` sorts the
worst path of every endpoint into the plan's closure classes at a stage (with
`LAYOUT_SDC=constraints/flow.sdc` at the base grade's period).

ECO 2's own targets: `make eco2-src` (the patched copy and its design files), `make eco2-synth`,
`make eco2-edit` (edit and routing), `make eco2-gds`, `make eco2-views`, `make eco2-clock-report`,
`make eco2-picture`, `make eco2-equiv`, `make eco2-check-spares`, `make eco2-mask-list` and
`make eco2-spares` (copies the ECO stage's table into doc/ after a change to that stage).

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
| eco/ | ECO 2's patch to the RTL, model, testbench and vectors, and the make fragment that applies it to a copy |
| tests/cases/ | generated test vectors, the broken code tables that the schedule check must reject, the planted faults of sign-off (faults/), and the hand-written cases of the power table (power_table/), of the spare check (spares/) and of the mask list (mask_list/) |
| tb/ | top-level testbench, the SRAM and clock-gate models, scan shift and four-state reset benches, the clock-gate activity check, and the pending list (empty) |
| constraints/ | SDC by mode (func, shift) for each grade (the fast grade's files end in _1200), and the flow's own |
| flow/ | layout stages, one Tcl script each, the ECO 2 stages (eco2_*.tcl, eco2.mk), the path-class report, and their make fragments |
| scripts/ | floorplan, SLVT, withdrawn-shape, abstract and spare checks, clock report, path classes, power table, GDS merge, pictures, the ECO's DEF rewriting and mask list, design_grade.py and eco_design_json.py |
| signoff/ | sign-off configurations of both grades, release 2.2's and ECO 2's, and their locked limits |
| design.json, design_1200.json | the design for sign-off; the second is generated from the first by scripts/design_grade.py, with clk at 0.833 ns |
| tools/ | everything that names the team's tools |
| doc/ | specification, interface, design review, integration notes, pin order, SRAM map, spare map and ECO 2's table of used spares |
| runs/ | table of runs, run records, the recorded sign-off figures, release 1.0's checksums and the layout pictures |
