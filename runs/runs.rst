Runs
====

Every run that decided something, with its record. Timing is at SS for setup and FF for hold, in
ps. Flow figures come from the flow's own timer with both corners loaded, sign-off figures from
the sign-off command. A flow figure leaves out the path from ``rst_n`` to the handshake outputs,
which only the flow times. Area is standard-cell area without fill and taps. Rows of releases 2.0,
2.1, 2.2, 2.3 and 3.0 give the fast grade's timing at 0.833 ns unless they name 0.940 ns.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - trial synthesis
     - abc4804
     - synthesis
     - +1 (estimate)
     - 0
     - not timed
     - n/a
     - n/a
     - 10,499
     - 01-trial-synthesis.rst
   * - first placement
     - 78d0bde
     - detailed placement
     - +119.5 (ideal clocks)
     - 0
     - not timed
     - 0 (trial global route)
     - n/a
     - 11,854
     - 02-first-placement.rst
   * - first route
     - f7d5e04 (without the upright SRAMs)
     - GDS, sign-off timing only
     - +67.8 (sign-off)
     - 0
     - +8.6 (sign-off)
     - 0
     - 1,210 router markers
     - 12,731 (flow, taps included)
     - 03-first-route.rst
   * - first full sign-off
     - 130a15b
     - full sign-off
     - +41.6 (sign-off)
     - 0
     - +7.8 (sign-off)
     - 0
     - 0
     - 12,617
     - 04-first-full-signoff.rst
   * - second full sign-off
     - 894b775
     - full sign-off
     - +58.2 (sign-off)
     - 0
     - +5.6 (sign-off)
     - 0
     - 0
     - 12,547
     - 06-second-full-signoff.rst
   * - sign-off pass
     - 2324f37
     - full sign-off, SIGNOFF PASS
     - +73.1 (sign-off)
     - 0
     - +10.1 (sign-off)
     - 0
     - 0
     - 12,557
     - 07-signoff-pass.rst
   * - sign-off from a clean checkout
     - ec7d81f
     - full sign-off, SIGNOFF PASS
     - +73.1 (sign-off)
     - 0
     - +10.1 (sign-off)
     - 0
     - 0
     - 12,557
     - 07-signoff-pass.rst
   * - second review: retimed resets, settings flag
     - 26c8f37
     - full sign-off, record figures moved
     - +17.2 (sign-off)
     - 0
     - +10.1 (sign-off)
     - 0
     - 0
     - 12,529
     - 08-second-review.rst
   * - second review, clean checkout
     - 63a3ba7
     - full sign-off, SIGNOFF PASS
     - +17.2 (sign-off)
     - 0
     - +10.1 (sign-off)
     - 0
     - 0
     - 12,529
     - 08-second-review.rst
   * - closure margins: clock report on the signed-off layout
     - 63a3ba7
     - routed, sign-off timing and clocks
     - +17.2 (sign-off)
     - 0
     - +10.1 (sign-off)
     - 0
     - not run
     - 12,529
     - 09-closure-margins.rst
   * - trial: tree buffers at most 50 um apart
     - d625235 with the trial setting
     - routed, flow only
     - −5.9 (flow)
     - not read
     - +13.0 (flow)
     - not read
     - not run
     - not measured
     - 09-closure-margins.rst
   * - trial: port reference on the wires, 20 ps tree target
     - f528aa6 with a 20 ps target
     - routed, sign-off timing and clocks
     - +31.9 (sign-off)
     - 0
     - +5.5 (sign-off)
     - 0
     - not run
     - not measured
     - 09-closure-margins.rst
   * - closure margins, clean checkout
     - f27994c
     - full sign-off, SIGNOFF PASS
     - +53.2 (sign-off)
     - 0
     - +13.4 (sign-off)
     - 0
     - 0
     - 12,664
     - 09-closure-margins.rst
   * - trial: root buffer at a centroid, 40 ps target
     - 1be991e with the trial script
     - routed, flow only
     - +24.4 (flow)
     - not read
     - +13.1 (flow)
     - not read
     - not run
     - not measured
     - 09-closure-margins.rst
   * - trial: root buffer at a centroid, 20 ps target
     - 1be991e with the trial script
     - routed, sign-off timing
     - +25.1 (sign-off)
     - 0
     - +12.9 (sign-off)
     - 0
     - not run
     - not measured
     - 09-closure-margins.rst
   * - trial: sink clusters at most 50 um, 40 ps target
     - 1be991e with the trial settings
     - routed, flow only
     - +24.0 (flow)
     - not read
     - +12.8 (flow)
     - not read
     - not run
     - not measured
     - 09-closure-margins.rst
   * - trial: sink clusters at most 50 um, 20 ps target
     - 1be991e with the trial settings
     - routed, flow only
     - +5.3 (flow)
     - not read
     - +12.4 (flow)
     - not read
     - not run
     - not measured
     - 09-closure-margins.rst
   * - trial: the same, with a 30 ps setup reserve in all repair at the clock tree stage
     - 1be991e with the trial settings
     - routed, flow only
     - +55.1 (flow)
     - not read
     - +12.8 (flow)
     - not read
     - not run
     - not measured
     - 09-closure-margins.rst
   * - closure margins, clean checkout
     - 35728dc
     - full sign-off, SIGNOFF PASS
     - +80.5 (sign-off)
     - 0
     - +12.8 (sign-off)
     - 0
     - 0
     - 12,733
     - 09-closure-margins.rst
   * - closure margins, clean checkout with the record compared
     - e06785d
     - full sign-off, SIGNOFF PASS
     - +80.5 (sign-off)
     - 0
     - +12.8 (sign-off)
     - 0
     - 0
     - 12,733
     - 09-closure-margins.rst
   * - trial: the L-shaped outline set at the floorplan, clean checkout
     - 9df3f25
     - full sign-off, SIGNOFF PASS (record written, not kept)
     - +36.0 (sign-off)
     - 0
     - +10.1 (sign-off)
     - 0
     - 0
     - 12,652
     - 10-release.rst
   * - the outline set at the final stage
     - c1c203f
     - routed, sign-off timing and clocks
     - +80.5 (sign-off)
     - 0
     - +12.8 (sign-off)
     - 0
     - not run
     - 12,733 (final DEF equal to 35728dc's but for its die area)
     - 10-release.rst
   * - release 1.0, clean checkout, release bars
     - 82fb932
     - full sign-off, SIGNOFF PASS
     - +80.5 (sign-off)
     - 0
     - +12.8 (sign-off)
     - 0
     - 0
     - 12,733
     - 10-release.rst
   * - DRC, four more draws of 88 windows (seeds 2 to 5)
     - c1c203f (the release layout)
     - sign-off DRC only
     - not timed
     - not timed
     - not timed
     - n/a
     - 0 in each draw
     - 12,733
     - 10-release.rst
   * - ECO 1 trial, one-cycle adders for U
     - 87c90b1
     - ECO layout, flow timing
     - -125.5 (flow)
     - -869.5 (flow)
     - +12.6 (flow)
     - 0
     - 0 (router)
     - not taken
     - 11-eco1.rst
   * - ECO 1 trial, pipelined adders, new flip-flops on release leaves
     - 0e1e915
     - full ECO sign-off, SIGNOFF FAIL (frozen, electrical, record)
     - +22.3 (sign-off)
     - 0
     - +12.8 (sign-off)
     - 0
     - 0
     - 12,934
     - 11-eco1.rst
   * - ECO 1 with its own clock leaves and the limit margin, recorded
     - a34e1e3
     - full ECO sign-off, SIGNOFF PASS (record replaced below)
     - +21.5 (sign-off)
     - 0
     - +12.8 (sign-off)
     - 0
     - 0
     - 12,934
     - 11-eco1.rst
   * - ECO 1 with port-path taps and no scan gap behind port flip-flops
     - 4cfaf85
     - ECO sign-off, FAIL (electrical, a scan enable net at 373 ps), stopped
     - not kept
     - 0
     - not kept
     - 0
     - not run
     - 12,938
     - 11-eco1.rst
   * - ECO 1 with scan enable buffers, recorded
     - f3b5dac
     - full ECO sign-off, SIGNOFF PASS
     - +32.2 (sign-off)
     - 0
     - +12.8 (sign-off)
     - 0
     - 0
     - 12,938
     - 11-eco1.rst
   * - release 1.1, clean checkout, release bars
     - f3b5dac
     - release 1.0 rebuilt, ECO, full ECO sign-off, SIGNOFF PASS (32 checks)
     - +32.2 (sign-off)
     - 0
     - +12.8 (sign-off)
     - 0
     - 0
     - 12,938
     - 11-eco1.rst
   * - release 1.0 sign-off on the main of release 1.1 (build of the ECO's run)
     - f3b5dac
     - full sign-off of release 1.0, SIGNOFF PASS
     - +80.5 (sign-off)
     - 0
     - +12.8 (sign-off)
     - 0
     - 0
     - 12,733
     - 11-eco1.rst
   * - DRC of release 1.1, two more draws of 88 windows (seeds 2 and 3)
     - f3b5dac (the release layout)
     - sign-off DRC only
     - not timed
     - not timed
     - not timed
     - n/a
     - 0 in each draw
     - 12,938
     - 11-eco1.rst
   * - fast grade, first layout of the merged RTL at 0.833 ns
     - f7b26f1, with the fast grade's constraints then uncommitted
     - layout, sign-off slack, electrical and clocks of citadelle_ldpc_1200 only
     - +25.5 (sign-off, 0.833 ns)
     - 0
     - +13.0 (sign-off)
     - not read
     - not run
     - not read
     - 12-fast-grade-first-layout.rst
   * - fast grade, U's third step and the output unit's next beat
     - 9ba772a (RTL), constraints of 030edbe
     - layout and path classes, flow only
     - +29.7 (flow, routed, 0.833 ns)
     - 0
     - +13.5 (flow, FF)
     - not read
     - not run
     - not read
     - 13-fast-grade-fixes.rst
   * - both grades, first sign-off
     - a56912d
     - full sign-off of both configurations, SIGNOFF FAIL (crossings, test-mode reset copies)
     - +42.9 (sign-off, 0.833 ns)
     - 0
     - +11.0 (sign-off)
     - 0
     - 0
     - 12,842
     - 13-fast-grade-fixes.rst
   * - both grades, recorded
     - 660906d
     - full sign-off of both configurations, SIGNOFF PASS (30 checks each)
     - +29.1 (sign-off, 0.833 ns); +136.1 (0.940 ns)
     - 0
     - +10.3 (sign-off)
     - 0
     - 0
     - 12,896
     - 13-fast-grade-fixes.rst
   * - release 2.0, clean checkout, release bars, both grades
     - edf8aea
     - full sign-off of both configurations, SIGNOFF PASS (31 checks each, record compared)
     - +29.1 (sign-off, 0.833 ns); +136.1 (0.940 ns)
     - 0
     - +10.3 (sign-off)
     - 0
     - 0
     - 12,896
     - 14-release-2.0.rst
   * - release 2.1 layout 3, SRAM gates in the tree, lane gates below the group's gate, clean checkout
     - b23e8f7
     - full sign-off of the base grade, SIGNOFF PASS, 85.1 mW; fast grade stopped
     - +146.0 (sign-off, 0.940 ns)
     - 0
     - +12.9 (sign-off)
     - 0
     - 0
     - 13,063
     - 15-power-recovery.rst
   * - release 2.1 layout 4, lane gates beside the group's gate, clean checkout
     - f704547
     - abstract stage: metal of ``llr_tdata[62]`` in a pin corridor
     - +48.9 (flow)
     - 0
     - +12.9 (flow)
     - 0
     - 0
     - 13,122
     - 15-power-recovery.rst
   * - release 2.1 recorded sign-off, clean checkout, both grades
     - 428af21
     - full sign-off of both configurations with ``--record``, SIGNOFF PASS (30 checks each), 84.7 and 95.5 mW
     - +47.9 (sign-off, 0.833 ns); +154.9 (0.940 ns)
     - 0
     - +12.8 (sign-off)
     - 0
     - 0
     - 13,122
     - 15-power-recovery.rst
   * - release 2.1, clean checkout, release bars, both grades
     - 4cd744f
     - full sign-off of both configurations, SIGNOFF PASS (31 checks each, record compared); a first run failed the faults check on a full disk
     - +47.9 (sign-off, 0.833 ns); +154.9 (0.940 ns)
     - 0
     - +12.8 (sign-off)
     - 0
     - 0
     - 13,122
     - 15-power-recovery.rst
   * - release 2.2 trial at placement: spares on the release 2.1 RTL, sign-off logic and constraint checks, equivalence
     - bbc3939
     - detailed placement; structure, equiv, rtl, crossings, gatesim, size, early sdc, constrained and exceptions all PASS with no allowance
     - +66.3 (flow, ideal clocks)
     - 0
     - not timed
     - 0 (trial global route)
     - n/a
     - 12,514 (placed, spares included)
     - 16-spare-cells.rst
   * - release 2.2 clock tree trials on a copy: slew target 45 ps, then clusters of 30 sinks
     - c14dc92 with the setting changed
     - final stage and clock report; flip-flop spread 20.8 ps at SS in both, over the 20 ps target, not kept
     - +28.2 and +27.7 (flow)
     - 0
     - +14.3 (flow, first)
     - n/a
     - n/a
     - n/a
     - 16-spare-cells.rst
   * - release 2.2 recorded sign-off, clean checkout, both grades
     - c14dc92
     - full sign-off of both configurations with ``--record``, SIGNOFF PASS (30 checks each), 84.8 and 95.6 mW, spare check PASS
     - +24.1 (sign-off, 0.833 ns); +131.1 (0.940 ns)
     - 0
     - +13.2 (sign-off)
     - 0
     - 0
     - 13,262
     - 16-spare-cells.rst
   * - release 2.2, clean checkout, release bars, both grades
     - a3bff20
     - full sign-off of both configurations, SIGNOFF PASS (31 checks each, record compared), spare check PASS
     - +24.1 (sign-off, 0.833 ns); +131.1 (0.940 ns)
     - 0
     - +13.2 (sign-off)
     - 0
     - 0
     - 13,262
     - 16-spare-cells.rst
   * - release 2.3 (ECO 2) first edit: AO22 spares on both pins of the entry's sum, with the status beat's load condition
     - uncommitted, before 4cf9cd0
     - edit, ECO routing (0 violations after one refused spare) and final timing; dropped
     - -41.3 (flow, 0.833 ns, ``dec_tready`` to ``dec_tdata[3]``)
     - -41.3
     - +13.3 (flow)
     - n/a
     - 0
     - 13,262
     - 17-eco2.rst
   * - release 2.3 (ECO 2) trial before routing: the edit's database against the patched RTL
     - bc74fd7
     - edit; sign-off structure, equiv and rtl PASS (7, 6 and 6 items), the equivalence job EQUIVALENT
     - not timed
     - n/a
     - not timed
     - n/a
     - n/a
     - 13,262
     - 17-eco2.rst
   * - release 2.3 (ECO 2) layout: 77 changed nets routed in a scratch design, others held as special wiring
     - bc74fd7
     - final, GDS and views; frozen 11 of 11 on a trial run; abstract byte-equal to release 2.2's
     - +22.5 (flow, 0.833 ns); +129.5 (0.940 ns)
     - 0
     - +13.3 (flow)
     - 0 (changed nets only)
     - 0
     - 13,262
     - 17-eco2.rst
   * - release 2.3 (ECO 2) recorded sign-off, both grades
     - 8231576
     - full sign-off of both ECO configurations with ``--record``, SIGNOFF PASS (31 checks each), frozen with 0 cells added, removed, resized or moved and 77 nets rerouted, 84.842 and 95.626 mW, every own check PASS
     - +24.7 (sign-off, 0.833 ns); +131.7 (0.940 ns)
     - 0
     - +13.2 (sign-off)
     - 0
     - 0
     - 13,262
     - 17-eco2.rst
   * - release 2.3, clean checkout, release bars, four configurations (release 2.2 and ECO 2, both grades)
     - 0de41ae
     - full sign-off of all four configurations, SIGNOFF PASS (31 checks each for release 2.2, 32 for the ECO with frozen, record compared), every own check PASS on both databases
     - +24.7 (sign-off, 0.833 ns); +131.7 (0.940 ns)
     - 0
     - +13.2 (sign-off)
     - 0
     - 0
     - 13,262
     - 17-eco2.rst

   * - release 3.0 merge: function checks on the merged RTL
     - 4d353a9
     - lock, design, bench, coverage and mutants PASS; the same five survivors; four breaks of the clean bit each fail the bench
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 18-merge-3.0.rst
   * - the L from the merged netlist, release 2.2's flow
     - 4d353a9
     - final, GDS and views; sign-off slack and clocks only; hand-off tables equal to release 2.2's
     - +30.3 (sign-off, 0.833 ns); +30.1 (flow)
     - 0
     - +13.5 (sign-off)
     - 0
     - 0
     - not measured
     - 19-l-merged-rtl.rst
   * - the L with the tree stage's setup margin of 24 ps
     - 7a5a43b
     - full sign-off of the fast grade, all but the record PASS; shift removal +14.5
     - +35.4 (sign-off, 0.833 ns); +33.4 (flow)
     - 0
     - +13.6 (sign-off)
     - 0
     - 0
     - 13,283
     - 19-l-merged-rtl.rst
   * - rectangle, first placement
     - 868fcfe
     - detailed placement, path classes at both clocks, trial global route, wire lengths; no redesign
     - +58.7 (ideal clocks, 0.833 ns); +165.7 (0.940 ns)
     - 0
     - not timed
     - 0 (trial global route, 728 tracks on the first routes)
     - n/a
     - not measured
     - 20-rectangular-outline.rst
   * - rectangle, first route
     - 868fcfe
     - final and GDS
     - +31.9 (flow, 0.833 ns)
     - 0
     - +13.0 (flow)
     - 0
     - 0
     - not measured
     - 20-rectangular-outline.rst
   * - rectangle, fast grade, first full sign-off (tree margin 24 ps, LLR pins centred)
     - 22c6866
     - full sign-off; FAIL on faults only, since the abstract check's own cases printed the planted fault's message in the clean run
     - +44.8 (sign-off, 0.833 ns)
     - 0
     - +13.8 (sign-off)
     - 0
     - 0
     - 13,322
     - 20-rectangular-outline.rst
   * - release 3.0 recorded sign-off, both outlines, both grades (reset release reserve in the flow)
     - 0318d1f
     - ``make signoff SIGNOFF_FLAGS=--record``: SIGNOFF PASS in all four configurations (30 checks each), every own check PASS on both databases; shift removal +25.6 (L) and +27.3 (rectangle)
     - L +35.7, rectangle +41.0 (sign-off, 0.833 ns); +142.7 and +148.0 (0.940 ns)
     - 0
     - +13.6 (L), +13.7 (rectangle)
     - 0
     - 0
     - 13,270 (L), 13,321 (rectangle)
     - 19-l-merged-rtl.rst, 20-rectangular-outline.rst
   * - crossing restart, first layouts of both outlines (not kept: the Gray count's bound matched nothing in the placed design)
     - 51ddaf3
     - final and GDS; CI's early sign-off FAIL on sdc and exceptions; the record run started on them stopped
     - +37.2 (L), +38.1 (rectangle) (flow, 0.833 ns)
     - 0
     - +13.3 (L), +14.3 (rectangle) (flow)
     - 0
     - 0
     - not measured
     - 21-crossing-restart.rst
   * - crossing restart, both outlines
     - dd04214
     - final and GDS; early sign-off of the L PASS (sdc 21 of 21); crossings 7 of 7
     - +47.6 (L), +43.8 (rectangle) (flow, 0.833 ns)
     - 0
     - +13.4 (L), +13.3 (rectangle) (flow)
     - 0
     - 0
     - not measured
     - 21-crossing-restart.rst
   * - release 3.0 recorded sign-off with the crossing restart, both outlines, both grades
     - dd04214
     - ``signoff run --record`` of the four configurations in two clean clones: SIGNOFF PASS in all four (30 checks each), every own check PASS on both databases; shift removal +22.3 (L) and +26.2 (rectangle)
     - L +45.6, rectangle +43.8 (sign-off, 0.833 ns); +152.6 and +150.8 (0.940 ns)
     - 0
     - +13.3 (L), +13.2 (rectangle)
     - 0
     - 0
     - 13,295 (L), 13,259 (rectangle)
     - 21-crossing-restart.rst
   * - release 3.0 release run, both outlines, both grades
     - 0c800eb
     - ``make release`` on a clean clone: SIGNOFF PASS in all four under ``--release`` (31 checks each, record 18 of 18), every own check PASS, 165 minutes
     - L +45.6, rectangle +43.8 (sign-off, 0.833 ns); +152.6 and +150.8 (0.940 ns)
     - 0
     - +13.3 (L), +13.2 (rectangle)
     - 0
     - 0
     - 13,295 (L), 13,259 (rectangle)
     - 21-crossing-restart.rst

   * - the L, trial: a buffer ahead of the 50 earliest clock leaves (not kept)
     - c4ff5f4 with the trial's tree stage
     - final and clock report; the tree spread 74.3 ps at SS, since each buffer delayed its leaf 35 to 45 ps
     - +33.1 (flow, 0.833 ns)
     - 0
     - +14.8 (flow)
     - 0
     - 0
     - not measured
     - 19-l-merged-rtl.rst

The mutant survivors and the tests added for them are in 05-mutant-survivors.rst.

The picture citadelle_ldpc.png is the final layout of the release run of commit 82fb932, drawn by
scripts/layout_image.tcl and scaled down to 600 pixels. citadelle_ldpc_eco1.png and
citadelle_ldpc_eco1_cells.png are the pictures of ECO 1's final layout at commit f3b5dac, drawn by
flow/eco1_image.tcl with the ECO's cells highlighted (the whole die, and the box of the new cells)
and scaled down to 600 pixels. signoff.csv holds the figures that the sign-off command recorded
with ``--record``: under citadelle_ldpc, citadelle_ldpc_1200, citadelle_ldpc_rectangle and
citadelle_ldpc_rectangle_1200 in ``signoff run --record`` of each configuration on clean clones of
commit dd04214, for release 3.0 with the crossing restart. The first record of release 3.0, made
by ``make signoff SIGNOFF_FLAGS=--record`` on the sources of commit 0318d1f, is kept by commit
54c0033. Earlier releases' records are kept by their own commits: under
citadelle_ldpc and citadelle_ldpc_1200 in ``make signoff`` on a clean clone of commit c14dc92,
which the release 2.2 run compared with (release 2.1's run compared with
those recorded at commit 428af21, which commit 4cd744f keeps), and under citadelle_ldpc_eco1 in
``make eco1-signoff`` at commit f3b5dac, which the release 1.1 run compared with. Release 2.0's run
compared with the figures recorded at commit 660906d, which commit edf8aea keeps, and release
1.0's with those recorded at commit 35728dc, which commit 82fb932 keeps. citadelle_ldpc_2.0.png
and citadelle_ldpc_2.1.png are the final layouts of releases 2.0 and 2.1, drawn the same way as
release 1.0's. citadelle_ldpc_2.2.png is the final layout of release 2.2's recorded run with the
spare cells highlighted and a ring round each module (``make spare-picture``), scaled down to 600
pixels. citadelle_ldpc_2.3.png is the final layout of release 2.3's recorded run with the 29
spares that ECO 2 uses highlighted and a ring round each module that gave one (``make
eco2-picture``), scaled down to 600 pixels. The figures recorded under
citadelle_ldpc_eco2 and citadelle_ldpc_1200_eco2 on the sources of commit 8231576, which the
release 2.3 run of 0de41ae compared with, are kept by that commit. citadelle_ldpc_3.0.png and
citadelle_ldpc_rectangle.png are the final layouts of release 3.0's recorded run of each outline
with the spare modules ringed (``make spare-picture``, ``make OUTLINE=rectangle spare-picture``),
scaled down to 600 pixels. release-1.0.sha256 holds the checksums of release 1.0's synthesised netlist, final
DEF and final netlist from its release run.
