Citadelle-LDPC
==============

Citadelle-LDPC is the soft-decision LDPC decoder engine of an SSD controller: a bit-serial layered
offset min-sum decoder with 128 check lanes for our own quasi-cyclic code (9,216 bits, rate 8/9,
eight layers of 128-bit circulants), with a syndrome-based early stop. It is one flat block,
`citadelle_ldpc`, on ASAP7 at 1.064 GHz (940 ps) with twelve fakeram_256x64 SRAMs. The
specification is doc/specification.rst, the ports and registers are in doc/interface.rst, the
design review is doc/design_review.rst, and the integration notes for the top are
doc/integration.rst.

<img src="runs/citadelle_ldpc_eco1.png" alt="ECO 1 cells on the routed layout" width="360">

The L-shaped block (222.4 x 185.5 um bounding box, north-east notch left to the hard-decision
decoder) with the cells that ECO 1 added for release 1.1 marked in yellow over the SRAMs and the
outline: the window of U in the sequencer at the foot of the hub channel, the group counts beside
their lane groups. runs/citadelle_ldpc.png shows the routed layout of release 1.0, and
runs/citadelle_ldpc_eco1_cells.png the ECO's cells among the release's.

**Release 1.1 is commit f3b5dac.** It is release 1.0 with ECO 1, which adds U, the number of
failed row tests over the last eight layers decoded, to bits 31:21 of the status word and of
`STATUS` (interface, section on the status word; specification, section Failed row tests).
Nothing else changes at the pins, and every cycle count stays. The change is a patch
(eco/eco1.patch) that make applies to a copy of the RTL, model, testbench and vectors, and a
scripted ECO on release 1.0's routed database, with its own sign-off configuration
(signoff/citadelle_ldpc_eco1.toml, the same locked limits and a frozen table). `make eco1-release`
on a clean checkout of f3b5dac, with an empty build folder and an empty HOME, rebuilt release 1.0,
held its synthesised netlist, final DEF and final netlist to those of the release 1.0 run (all
equal), made the ECO, and `signoff run signoff/citadelle_ldpc_eco1.toml --release` gave
**SIGNOFF PASS** (32 checks passed, the record compared; antenna and levels not applicable), with every own check passing. The whole target took 42
minutes on 8 cores (run record "ECO 1").

**Release 1.0 is commit 82fb932** and stays buildable as it was: `make release` on a clean
checkout of it rebuilt every result from the RTL to GDS and the hand-off views, and `signoff run
signoff/citadelle_ldpc.toml --release` gave **SIGNOFF PASS** in 29 minutes (run record "Release
1.0"). On the current main, whose rtl/, model/, tb/ and layout stages are those of release 1.0,
`make signoff` at commit f3b5dac gave SIGNOFF PASS again (31 checks; setup +80.5 ps, hold
+12.8 ps) with every own check passing, and the release 1.1 run showed that make rebuilds release
1.0's database byte for byte. The routed design of release 1.0 is that of the closure work (commit 35728dc)
with the L as its die outline.

Hand-off
--------

`make layout-views` builds the views of release 1.0 into build/views from a clean checkout, and
`make eco1-signoff` or `make eco1-release` those of release 1.1 into build/eco1/views (`make
eco1-views` renews them once release 1.0 is built), each with their checksums;
doc/integration.rst ("Citadelle-LDPC integration notes") says how to use them and what changed
between the releases.

| View | File under build/views and build/eco1/views |
|---|---|
| routed database (OpenDB) and DEF, die area the notched L | `citadelle_ldpc.odb`, `citadelle_ldpc.def` |
| GDS, cell layouts merged (the SRAMs stay empty cells) | `citadelle_ldpc.gds` |
| final netlist | `citadelle_ldpc.v` |
| LEF abstract: SIZE the bounding box, obstructions over the L only, the notch free | `citadelle_ldpc.lef` |
| Liberty at SS and FF, each written with only its corner loaded | `citadelle_ldpc_SS.lib`, `citadelle_ldpc_FF.lib` |
| SPEF at both extraction corners (the kit has one RC corner, so they are equal) | `citadelle_ldpc_SS.spef`, `citadelle_ldpc_FF.spef` |
| SDC of each mode | `citadelle_ldpc_func.sdc`, `citadelle_ldpc_shift.sdc` |
| pin order and SRAM map, the same for both releases and held equal to every build by sign-off | doc/pin_order.tsv, doc/sram_map.tsv (in the repository) |

Targets and results
-------------------

Release 1.1 figures come from its release run (`make eco1-release` on a clean checkout of
f3b5dac), release 1.0 figures from the release run of 82fb932, each from the sign-off report
where the source says "sign-off" and from the project's own checks in the same run otherwise.
Bench figures are those of sign-off's bench check on the sustained workload run
(`+test=workload`). Timing that involves the SRAMs rests on their typical-only view (derated by
10%) and is therefore an estimate.

| Target | Limit | Release 1.1 | Release 1.0 | Source |
|---|---|---|---|---|
| layer | at most 180 cycles, and equal to release 1.0 in 1.1 | 168 | 168 | sign-off, bench and goals |
| iteration | at most 1,440 cycles, and equal in 1.1 | 1,344 | 1,344 | sign-off, bench and goals |
| codeword at four iterations, load and unload included | at most 6,500 cycles, and equal in 1.1 | 6,271 | 6,271 | sign-off, bench and goals |
| U in every status beat and `STATUS` read equals the model's | every run | 12 of 12 runs, largest U 517 | (no U) | sign-off, bench |
| core clock, setup at SS 0.63 V 100 C, 5% OCV, 28 ps | slack at least 0 | +32.2 ps (group counts) | +80.5 ps | sign-off, slack |
| hold at every corner, 8 ps | slack at least 0 | +12.8 ps (FF) | +12.8 ps (FF) | sign-off, slack |
| register-port clock 200 MHz | met | met | met | sign-off, slack |
| shift mode 100 MHz, setup / hold / removal | met | +701.5 / +12.8 / +26.7 ps | +701.6 / +12.8 / +27.1 ps | sign-off, slack |
| clock skew, port skew | port registers within 47 ps (5% of the period) of the mean | 17.3 ps, 11.4 ps | 12.8 ps, 6.3 ps | sign-off, clocks |
| clock tree skew target | 20 ps at SS | 19.6 ps flip-flop spread, new flip-flops 249.1 to 262.7 ps | 12.3 ps | make eco1-clock-report, make clock-report |
| port budgets (330, 470, 2,500 ps; 3.0 ns in shift) | held | held | held | sign-off, sdc and slack |
| SLVT share | at most 32% of cells | 0.00% | 0.01% | scripts/check_slvt.py |
| signal layers | M1 to M7 | M2 to M7 | M2 to M7 | sign-off, routing |
| static IR drop, 3 mW per SRAM | at most 3% per rail | 1.52% VDD, 0.91% VSS (estimate) | 1.52% VDD, 0.91% VSS | sign-off, ir |
| no 256x128 in netlist, DEF, GDS or abstract | none | none | none | scripts/check_withdrawn.py |
| router and DRC violations | 0 | 0, 0 | 0, 0 | sign-off, routing and drc |
| LVS | clean | clean | clean | sign-off, lvs |
| line and branch coverage | at least 90% | 100%, 100% | 100%, 100% | sign-off, coverage |
| mutants caught (all, control) | 85%, 70% | 93%, 90% | 93%, 90% | sign-off, mutants |
| cells | planned 72,000 (locked limit 100,000) | 73,081 synthesised, 81,268 placed | 71,645 synthesised, 79,904 placed | sign-off, size |
| die area | at most 41,248 um2 (frozen outline) | 41,248 um2 bounding box (the L is 35,470 um2) | the same | sign-off, goals |
| ECO kept ports, pins, pin order, outline, placement and clock tree but for its own cells | always | 0 changes but the listed cells: 1,428 added, 64 removed, 0 resized, 0 moved; 2,691 nets rerouted | (no ECO) | sign-off, frozen |
| rebuilt release 1.0 equals the release 1.0 run | synthesised netlist, final DEF and netlist | equal | (the reference) | runs/release-1.0.sha256 |
| abstract leaves the notch free, pins as laid out | always | 249 pins as in the pin order | 249 pins as in the pin order | scripts/check_abstract.py |
| pin order and SRAM map equal to the build | always | 2 of 2 equal | 2 of 2 equal | sign-off, rebuilt |
| power at TT on the workload | estimate | 109.1 mW (SRAM 70.3, clock 8.8) | 108.7 mW | sign-off, power |

What is closed and what is open
-------------------------------

Closed: for release 1.1, every check of the sign-off command under the release bars (32 checks passed, the record compared; antenna and levels not applicable),
the project's own checks on the ECO's layout and the patched RTL (scan shift through all 17
chains, four-state reset on the patched RTL and on the ECO's netlist, SLVT share, withdrawn shape,
abstract against the ECO's DEF and the release pin order), each of which sign-off also sees fail on
a planted fault, the ECO 1 review's findings E1 to E5 with their named tests (design review,
"Review of ECO 1"), and the hand-off views of both releases. For release 1.0 all that was closed
at its release stays closed. There is no pending row.

The review's E1 test runs at limit 3, not at limit 1 as the review wrote it: in the first
iteration a row that reads even sends every edge a message of the edge's own sign, so no sign can
flip, and the case cannot occur at limit 1 (design review, "Review of ECO 1").

Open, or judged only in part:

- The ECO copies the patched netlist's cones, so the path from `dec_tready` into the status bits
  runs through a fresh copy of the load enable and has 42.2 ps of setup where release 1.0's worst
  `dec_tready` path had 80.5 ps. Coupling to the ECO's wires and the clock's added load make the
  SS view's clock-to-output of the `dec_*` outputs and `llr_tready` 12 to 31 ps slower than in
  release 1.0 (integration notes, "Release 1.1"); every budget holds.
- The ECO's new clock leaves keep the clk flip-flops within 19.6 ps at SS, 0.4 ps inside the
  tree's 20 ps target, and release flip-flops moved by up to 9.9 ps. Closer would need changes to
  release clock cells, which the frozen tree forbids.
- Two parts of U's logic cannot be seen at the ports: a missing clear of the window on reset, and
  the output unit's forcing of U to 0 on a length error (design review, "Review of ECO 1").
- The DRC deck ran on 88 of 437 windows drawn at random in each release run, and about 51,000
  markers in 14 rules that stock ASAP7 blocks also break were not judged. Four more draws on the
  release 1.0 layout and two more on release 1.1's (seeds 2 and 3, run record "ECO 1") found no
  violation; how far the draws overlap is not known.
- ASAP7 has no LVS deck, so LVS traced metal and vias to cell pins and extracted no devices. The kit
  has no layout for fakeram_256x64, so the SRAMs are black boxes in the GDS.
- SRAM timing, power and IR drop rest on the SRAM's typical-only view and are estimates. Power
  leaves out glitch power.
- The kit's extraction rules hold one RC corner, so the slow and fast corners are timed with the
  same parasitics, in sign-off and in the views; no RC spread is modelled.
- The abstract cannot state the L, because the kit's technology LEF has no OVERLAP layer: a top
  that checks placement against SIZE sees the neighbour in the notch as an overlap, and must use
  the DEF's die area (integration notes, "Outline and the notch").
- The views of neither release have been tried at a top. OpenSTA and OpenROAD only read them back
  without an error.
- The balanced tree costs 29 ps of insertion delay and 1.3 mW of clock power, and the flow's
  timing-repair stage adds 805 hold buffers. Removal of the reset pins in shift mode and the
  thinnest hold (+12.8 ps) are set by the hold repair margin, by design.
- The flow, which leaves `test_mode` free, times `rst_n` to the handshake outputs, a path that no
  sign-off mode has.
- Four mutants of the current draw survive in both releases (two of 30 overall, two of 20 in
  control logic), within the bars, none in the logic of U. We argue in the run record "Mutant
  survivors" that they cannot change an output, but that is reasoning, not a proof.

Building and testing
--------------------

The test command, which CI runs on every landing (`.ci/run` took 18.2 minutes on a clean clone
of commit f3b5dac with an empty HOME, while two sign-off runs shared the machine):

    make ci

It runs the schedule check of the code table (and shows it failing on two broken tables), the
model's self-test, the sign-off groups lock, design, bench, coverage and mutants on release 1.0's
sources and again on the patched copy of ECO 1 (with the patched model's self-test and vector
check), synthesis with a constraint check of every mode, the layout through detailed placement with the floorplan check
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

Release 1.1 builds from the same checkout:

    make eco1-release

rebuilds release 1.0 as above and compares its synthesised netlist, final DEF and final netlist
with the checksums of the release 1.0 run (runs/release-1.0.sha256), applies eco/eco1.patch to a
copy under build/eco1/src and synthesises it, runs the ECO's steps on release 1.0's final database
(`make eco1-layout`, build/eco1/layout), writes the ECO's views (`make eco1-views`) and clock report
(`make eco1-clock-report`, which fails if a clk flip-flop lies outside the tree's 20 ps window), and
runs `signoff run signoff/citadelle_ldpc_eco1.toml --release` and the same own checks on the ECO's
netlist, DEF, abstract, chain report and patched RTL (`make eco1-scan-shift`, `make eco1-reset-x`,
`make eco1-check-abstract`, and the SLVT and withdrawn-shape checks). The same five faults are
planted in the ECO's files inside its sign-off run. `make eco1-signoff` is the same without the
release bars. From a clean checkout it took 42 minutes on 8 cores.

Other targets: `make synth`, `make place`, `make layout-gds`, `make layout-views` (the hand-off
views above), `make check-abstract`, `make hand-off-tables` (copies the pin order and SRAM map of
the build into doc/ after a change to the pin or macro stage), `make bench`, `make equiv`,
`make early`, `make check`, and for ECO 1 `make eco1-src` (the patched copy), `make eco1-synth`,
`make eco1-model-check` and `make eco1-function-signoff`. Results go to build/, which is never
committed.

Tools needed: the `signoff` command (the project's sign-off), OpenROAD and OpenSTA, Yosys,
Verilator, KLayout with its Python module, Python 3 with NumPy, and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`. Synthesis, place and route, simulation and equivalence
use the team's tools; tools/README.rst names them, their versions and the step each one runs.

Layout of the repository
------------------------

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog of release 1.0, one module per file (release 1.1 adds eco/eco1.patch); citadelle_code_pkg.sv is generated by model/construct_code.py |
| model/ | code construction and schedule check, bit-exact reference model, vector generator |
| tests/cases/ | generated test vectors, the broken code tables that the schedule check must reject, and the planted faults of sign-off (faults/) |
| tb/ | top-level testbench, the SRAM and clock-gate models, scan shift and four-state reset benches |
| constraints/ | SDC by mode (func, shift) and the flow's own |
| flow/ | layout stages, one Tcl script each, the steps of ECO 1 (eco1_*.tcl), and their make fragments |
| scripts/ | floorplan, SLVT, withdrawn-shape and abstract checks, clock report, GDS merge, pictures, and the ECO's netlist edit, netlist comparison, clock check and view comparison |
| signoff/ | sign-off configurations of release 1.0 and of ECO 1, and the locked limits |
| eco/ | the patch of ECO 1 (RTL, model, testbench, vectors) and the make fragment that applies it to a copy |
| tools/ | everything that names the team's tools |
| doc/ | specification, interface, design review, integration notes, pin order and SRAM map |
| runs/ | table of runs, run records, the recorded sign-off figures of both configurations and release 1.0's checksums |
