Citadelle-LDPC
==============

Citadelle-LDPC is the soft-decision LDPC decoder engine of an SSD controller: a bit-serial layered
offset min-sum decoder with 128 check lanes for our own quasi-cyclic code (9,216 bits, rate 8/9,
eight layers of 128-bit circulants), with a syndrome-based early stop. It is one flat block,
`citadelle_ldpc`, on ASAP7 at 1.064 GHz (940 ps) with twelve fakeram_256x64 SRAMs. The
specification is doc/specification.rst, the ports and registers are in doc/interface.rst, the
design review is doc/design_review.rst, and the integration notes for the top are
doc/integration.rst.

<img src="runs/citadelle_ldpc.png" alt="routed layout" width="360">

The L-shaped block of release 1.0 after routing (222.4 x 185.5 um bounding box, north-east notch
left to the hard-decision decoder). The posterior SRAM hub sits west of centre, the FIFO and
record SRAMs line the edges.

**Release 1.0 is commit 82fb932.** `make release` on a clean checkout of that commit, with an empty
build folder and an empty HOME, rebuilt every result from the RTL to GDS and the hand-off views, and
`signoff run signoff/citadelle_ldpc.toml --release` gave **SIGNOFF PASS** (the whole target took 29
minutes on 8 cores), with every own check passing (run record "Release 1.0"). The RTL is frozen at
a8c785a and changed since only for the second design review's reset cases. The routed design is that
of the closure work (commit 35728dc); release 1.0 changes only the die's outline, which is now the L
itself, and adds the views. The sign-off command's notes on what it could not judge (sampled DRC
windows, no device-level LVS, SRAMs as typical-only black boxes) are listed under open items below.

Hand-off
--------

`make layout-views` builds these from a clean checkout into build/views, with their checksums;
doc/integration.rst ("Citadelle-LDPC integration notes") says how to use them.

| View | File under build/views |
|---|---|
| routed database (OpenDB) and DEF, die area the notched L | `citadelle_ldpc.odb`, `citadelle_ldpc.def` |
| GDS, cell layouts merged (the SRAMs stay empty cells) | `citadelle_ldpc.gds` |
| final netlist | `citadelle_ldpc.v` |
| LEF abstract: SIZE the bounding box, obstructions over the L only, the notch free | `citadelle_ldpc.lef` |
| Liberty at SS and FF, each written with only its corner loaded | `citadelle_ldpc_SS.lib`, `citadelle_ldpc_FF.lib` |
| SPEF at both extraction corners (the kit has one RC corner, so they are equal) | `citadelle_ldpc_SS.spef`, `citadelle_ldpc_FF.spef` |
| SDC of each mode | `citadelle_ldpc_func.sdc`, `citadelle_ldpc_shift.sdc` |
| pin order and SRAM map, held equal to every build by sign-off | doc/pin_order.tsv, doc/sram_map.tsv (in the repository) |

Targets and results
-------------------

Every figure comes from the release run of commit 82fb932 (`make release` on a clean checkout)
unless its row says otherwise: the sign-off report for rows marked "sign-off", and the project's
own checks run by the same target. Bench figures are those of sign-off's bench check on the
sustained workload run (`+test=workload`). Timing involving the SRAMs rests on their
typical-only view (derated by 10%) and is therefore an estimate.

| Target | Limit | Measured | Source |
|---|---|---|---|
| layer | at most 180 cycles | 168 | sign-off, bench |
| iteration | at most 1,440 cycles | 1,344 | sign-off, bench |
| codeword at four iterations, load and unload included | at most 6,500 cycles | 6,271 | sign-off, bench |
| per-codeword cycles equal the model's | every codeword | 34 of 34 unstalled codewords | bench, all runs (commit 35728dc) |
| core clock, setup at SS 0.63 V 100 C, 5% OCV, 28 ps | slack at least 0 | +80.5 ps | sign-off, slack |
| hold at every corner, 8 ps | slack at least 0 | +12.8 ps (FF) | sign-off, slack |
| register-port clock 200 MHz | met | met | sign-off, slack |
| shift mode 100 MHz, setup / hold / removal | met | +701.6 ps / +12.8 ps / +27.1 ps | sign-off, slack |
| clock skew, port skew | port registers within 47 ps (5% of the period) of the mean | 12.8 ps, 6.3 ps | sign-off, clocks |
| clock tree skew target | 20 ps at SS | 12.3 ps flip-flop spread at SS, 11.6 ps at FF | scripts/clock_report.tcl, release build |
| port budgets (330, 470, 2,500 ps; 3.0 ns in shift) | held | held | sign-off, sdc and slack |
| SLVT share | at most 32% of cells | 0.01% | scripts/check_slvt.py |
| starting utilisation | 50% of the free area | 50.0% | scripts/check_floorplan.tcl, release build |
| signal layers | M1 to M7 | M2 to M7 | sign-off, routing |
| static IR drop, 3 mW per SRAM | at most 3% per rail | 1.52% VDD, 0.91% VSS (estimate) | sign-off, ir |
| no 256x128 in netlist, DEF or GDS | none | none | scripts/check_withdrawn.py |
| router and DRC violations | 0 | 0, 0 | sign-off, routing and drc |
| LVS | clean | clean | sign-off, lvs |
| line and branch coverage | at least 90% | 100%, 100% | sign-off, coverage |
| mutants caught (all, control) | 85%, 70% | 93%, 90% | sign-off, mutants |
| cells | planned 72,000 (locked limit 100,000) | 71,645 synthesised, 79,904 placed | sign-off, size |
| die area | at most 41,248 um2 (frozen outline) | 41,248 um2 bounding box (the L is 35,470 um2) | sign-off, goals |
| abstract leaves the notch free, pins as laid out | always | 20 layers covered over the L only, 249 pins as in the pin order | scripts/check_abstract.py |
| pin order and SRAM map equal to the build | always | 2 of 2 equal | sign-off, rebuilt |
| first codeword after a core reset uses the register file's settings | always | `llr_tready` 27 to 28 cycles after `rst_n`, bound 38 | bench, reset_core (commit 35728dc) |
| handshake outputs change only on their clock's edge | always | no change between edges in any run | bench, all runs (commit 35728dc) |

What is closed and what is open
-------------------------------

Closed: every check of the sign-off command under the release bars (31 passed; frozen, antenna and
levels not applicable), the project's own checks (scan shift through all 17 chains, four-state reset
on RTL and netlist, SLVT share, withdrawn shape, abstract against the layout, floorplan), each of
which sign-off also sees fail on a planted fault, every throughput target, every design review
finding of both reviews with its named test (design review, both tables), and the hand-off: views,
abstract with the notch free, pin order and SRAM map. There is no pending row.

The margins of the closure work are traced in the run record "Closure margins". The clock skew
had risen to 31.5 ps because the tree builder hung four lane-group clock gates on one 157 um net,
whose RC its own estimate missed; its sink clusters are now capped at 50 um and its target is
20 ps, both derived in the specification's section on clock trees, and the skew reads 12.8 ps.
The hold buffers on `dec_tready` came from port budgets referenced to a register picked before
any wire existed and from hold repair on the stretch shared with the 64 data enables; both are
mended, and setup on that input is +80.5 ps. Release 1.0 keeps that routed design: set at the
floorplan, the L-shaped outline moved the placement by chance and cost 44 ps of that setup, so
the final stage sets it on the routed design (run record "Release 1.0").

Open, or judged only in part:

- The DRC deck ran on 88 of 437 windows drawn at random, and 49,882 markers in 14 rules that
  stock ASAP7 blocks also break were not judged. Four more draws of 88 windows (seeds 2 to 5, run
  record "Release 1.0") found no violation either; how far the draws overlap is not known.
- ASAP7 has no LVS deck, so LVS traced metal and vias to cell pins and extracted no devices. The kit
  has no layout for fakeram_256x64, so the SRAMs are black boxes in the GDS.
- SRAM timing, power and IR drop rest on the SRAM's typical-only view and are estimates. Power
  (108.7 mW at TT on the workload) leaves out glitch power.
- The kit's extraction rules hold one RC corner, so the slow and fast corners are timed with the
  same parasitics, in sign-off and in the views; no RC spread is modelled.
- The abstract cannot state the L, because the kit's technology LEF has no OVERLAP layer: a top
  that checks placement against SIZE sees the neighbour in the notch as an overlap, and must use
  the DEF's die area (integration notes, "Outline and the notch").
- The views have not been tried at a top: no placement of the block with a neighbour in the
  notch, and no top-level timing with the Liberty views, SPEF or mode SDCs. OpenSTA and OpenROAD
  only read them back without an error.
- The balanced tree costs 29 ps of insertion delay (250 ps mean at the flip-flops at SS) and
  1.3 mW of clock power, and the ECO stage's hold round adds 805 hold buffers. Removal of the
  reset pins in shift mode (+27.1 ps) and the thinnest hold (+12.8 ps) are set by the hold repair
  margin, by design.
- The flow, which leaves `test_mode` free, times `rst_n` to the handshake outputs, a path that no
  sign-off mode has. It reads -5.6 ps at the clock tree stage and +26.8 ps once routed.
- Four mutants of the current draw survive (two of 30 overall, two of 20 in control logic),
  within the bars. We argue in the run record "Mutant survivors" that they cannot change an
  output, but that is reasoning, not a proof.

Building and testing
--------------------

The test command, which CI runs on every landing (`.ci/run` took 8.7 minutes on a clean clone of
commit f055196 with an empty HOME):

    make ci

It runs the schedule check of the code table (and shows it failing on two broken tables), the
model's self-test, the sign-off groups lock, design, bench, coverage and mutants, synthesis with a
constraint check of every mode, the layout through detailed placement with the floorplan check
(and shows it refusing copies with an SRAM turned R90 or R270), equivalence of the placed netlist
with the RTL, and the early sign-off of the placed DEF.

    make signoff

rebuilds every result from a clean checkout to GDS (ECO stage included) and the hand-off views, runs
the whole sign-off and then the project's own checks: the scan shift simulation through all 17
chains, the four-state reset simulation on the RTL and on the final netlist, the SLVT share, the
search for the withdrawn 256x128 shape, and the abstract against the final DEF and the pin order.
Inside the sign-off run, each of these five checks is also run on a copy with a planted fault (a
tied scan input, a loader flag off the reset, a 256x128 SRAM, a 40% SLVT share, an abstract whose
obstructions cover the notch) and must fail there (tests/cases/faults). `make release` is the same
with sign-off's release bars, under which nothing may be open; from a clean checkout it took 29
minutes on 8 cores. `make clock-report` breaks the routed tree's insertion delay down by region,
clock gate, port interface, SRAM buffer and leaf.

Other targets: `make synth`, `make place`, `make layout-gds`, `make layout-views` (the hand-off
views above), `make check-abstract`, `make hand-off-tables` (copies the pin order and SRAM map of
the build into doc/ after a change to the pin or macro stage), `make bench`, `make equiv`,
`make early`, `make check`. Results go to build/, which is never committed.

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
| tests/cases/ | generated test vectors, the broken code tables that the schedule check must reject, and the planted faults of sign-off (faults/) |
| tb/ | top-level testbench, the SRAM and clock-gate models, scan shift and four-state reset benches |
| constraints/ | SDC by mode (func, shift) and the flow's own |
| flow/ | layout stages, one Tcl script each, and their make fragment |
| scripts/ | floorplan, SLVT, withdrawn-shape and abstract checks, clock report, GDS merge, pictures |
| signoff/ | sign-off configuration and the locked limits |
| tools/ | everything that names the team's tools |
| doc/ | specification, interface, design review, integration notes, pin order and SRAM map |
| runs/ | table of runs, run records and the recorded sign-off figures |
