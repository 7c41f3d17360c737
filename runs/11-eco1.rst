ECO 1: the unsatisfied-check count, and release 1.1
===================================================

The status word gains U, the number of failed row tests over the last eight layers decoded, in
bits 31:21 (specification, section Failed row tests). Release 1.0 stays as it is: its RTL, model,
bench and layout stages are unchanged, and make rebuilds its database. The change is a patch applied to
a copy of the sources, synthesised with the release's script, and a scripted ECO on release 1.0's
routed database. Figures below come from ``make eco1-signoff ECO1_SIGNOFF_FLAGS=--record`` at
commit f3b5dac unless a line names another run, and the release run of the same commit repeated
them (README).

The patch
---------

eco/eco1.patch holds 4,184 lines:

.. list-table::
   :header-rows: 1

   * - Part
     - Files
     - Lines added, removed
   * - RTL (package, lane group, sequencer, output unit, top)
     - 5
     - 129, 4
   * - model (decoder, package reader, vector generator)
     - 3
     - 199, 29
   * - testbench and its runs
     - 2
     - 116, 7
   * - vectors (U in every expected status word, the new ``failures`` set) and their notes
     - 10
     - 2,989, 44

On the patched copy sign-off's lock, design, bench (12 runs), coverage (100% of lines and
branches) and mutants (28 of 30 and 18 of 20, the same four survivors as release 1.0) pass, and
CI runs them on every landing.

The first trial added the 16 group counts in one cycle and kept the window's sum by a running add
and subtract. After the ECO's placement both missed the period by 125 ps at SS: the count
registers sit beside their groups all over the block, and both adders were ripple chains of full
adders. The patch now adds the counts four groups at a time and then the four sums, in two
registered steps, and sums the eight stored counts by a registered tree of two-input adders. The
window moves a cycle after the decision, U settles three cycles later, and the status beat takes
it at least 128 cycles after that. No U value and no cycle count changed (12 bench runs).

The ECO on the routed database
------------------------------

``make eco1-layout`` runs seven steps under build/eco1/layout, each with its own database, on
release 1.0's final database as make builds it:

- Netlist: 239 registers are new, and 27 release registers read a new one or come out of the
  patched synthesis with another support (``latest_status[31:21]``, ``dec_tdata[31:21]``,
  ``entry_valid[1:0]``, ``record_even_address[7]``, ``record_odd_address[7]``,
  ``stream_slot[8][1]``). Their cones, 1,047 cells, are copied from the patched netlist by register
  name, and 127 release nets that carry the same signal are read instead of copied. 64 release
  cells are left without a load and removed. The 16 release nets among the ones read that reach
  an output port within six cells feed their new loads through a new buffer each.
- Placement: the 385,844 fillers are taken out, every release cell is locked, and the 1,302 new
  cells are placed by the timing-driven placer from seeds at their fan-in and legalised. 243 of
  them moved over 12 rows for want of free sites near the sequencer.
- Scan: the new flip-flops become SDFH cells and join the clk chains at the cheapest gap, but
  never behind a flip-flop that drives an output port, so the 16 clk chains grow from 1,155 or
  1,156 to 1,170 or 1,171 flip-flops. No chain ends elsewhere than in release 1.0, and no new
  flip-flop is on ``reg_clk``. Where more than two new flip-flops would share a release scan
  enable net, they take it through a new buffer (23 buffers).
- Clock: the 64 group counts hang on leaves of their own group's clock gate, at most four on a
  leaf. The 175 ungated flip-flops, nearly all in the sequencer, are split by place into eight
  groups, each on a new BUFx6f leaf, and the eight leaves hang on a new BUFx8 fed from
  ``clknet_leaf_15_clk``, the net above the release leaves of that area.
- Routing: the touched nets (2,030 from the netlist step, 605 from the scan step) are routed
  again incrementally, with no overflow and no violation.
- Timing: setup at SS and hold at FF are repaired on the ECO's own cells only, with release cells
  and the nets they drive held, setup to a 10 ps margin and the electrical limits to a 10% margin,
  and the 220 nets that the repair touched are routed again.
- Finish: 378,820 fillers, then the DEF, netlist, SPEF, GDS and views.

The first clock step hung each new flip-flop on the nearest leaf of its branch. Flip-flops up to
74 um from their leaf's driver made those leaves 7 to 9 ps slower, with every release flip-flop
on them, and the clk flip-flops spread over 26.6 ps at SS against the tree's 20 ps target. With
the new leaves the spread is 19.6 ps (make eco1-clock-report):

.. list-table::
   :header-rows: 1

   * - clk flip-flops, SS (ps)
     - Count
     - Min
     - Mean
     - Max
     - Spread
   * - release 1.0
     - 18,498
     - 241.9
     - 249.9
     - 254.2
     - 12.3
   * - ECO, release flip-flops
     - 18,498
     - 243.3
     - 250.7
     - 259.2
     - 15.9
   * - ECO, new flip-flops
     - 239
     - 249.1
     - 253.6
     - 262.7
     - 13.6

Every clk flip-flop lies within 243.3 to 262.7 ps, inside the 20 ps target with 0.4 ps to spare.
The latest are group counts on gated leaves about 35 um away. Release flip-flops moved by +0.8 ps
on average and by +9.9 ps at most at SS (1,548 by more than 2 ps), on the gated leaves of lane
groups 6, 7, 9 and 11 whose nearest leaf to the new counts is far, and on the 900 or so
flip-flops under ``clknet_leaf_15_clk``. The tree's slew stays at 42.8 ps at TT (60 ps allowed).

The ECO's configuration (signoff/citadelle_ldpc_eco1.toml, which ``signoff validate`` accepts)
includes the same locked limits. Its frozen table starts from release 1.0's final DEF rather than
its database, because sign-off's OpenROAD refuses the router's database (schema revision 0.139
against its 0.129); the DEF that make rebuilds is byte for byte the release run's. Sign-off's
frozen check, held to that DEF, read 0 changes of ports, pins, pin
order, outline, placement and clock tree beyond the listed exceptions, and counted 1,428 cells
added (1,047 copied, 239 flip-flops, 9 clock buffers, 16 port-path taps, 23 scan enable buffers
and the repair's buffers), 64 removed, 0 resized, 0 moved and 2,691 nets rerouted.

The new paths
-------------

Sign-off's worst setup paths are new: ``groups[2].lane_group.failed_count[1]`` to
``sequencer.quarter_failures[0][4]``, +32.2 ps at SS, from a group count across the block into
the first adder step (10 stages), then the second step into ``layer_failures`` (+42.3 ps, 16
stages). The flow's own timer, which reads about 17 ps lower here, puts the same two at +15.5 and
+16.1 ps.

Into ``dec_tdata[31:21]``:

- The output registers' D paths start at ``dec_tready`` and run through the ECO's copy of the
  output unit's load enable (seven cells) and the status multiplexer: +42.2 ps at SS into
  ``dec_tdata[24]``. Release 1.0's worst path on ``dec_tready`` had +80.5 ps through the release's
  repaired enable logic, which the copied cone does not share.
- U itself reaches those registers from ``window_sum`` through the length-error gate and the
  multiplexer: +542.7 ps of setup at SS and +61.9 ps of hold at FF in the flow's timer, and
  +562.0 ps into ``output_unit.failures``, which holds U for ``STATUS``.
- From the registers to the ports: +157.3 ps at SS, a QN output, an inverter and the port
  buffer, and +61.7 ps of hold at FF (the ECO's mode check, final/modes.txt).

The shortest hold paths of the ECO are scan paths into new flip-flops, from +18.7 ps at FF, and
the worst hold of the block stays ``reg_req`` to ``registers.acknowledge`` at +12.8 ps.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (release run, 82fb932)
     - ECO 1 (f3b5dac)
   * - setup, func, SS
     - +80.5 ps (``dec_tready``)
     - +32.2 ps (group counts); +42.2 ps on ``dec_tready``
   * - hold, FF
     - +12.8 ps
     - +12.8 ps
   * - setup and removal, shift
     - +701.6 ps, +27.1 ps
     - +701.5 ps, +26.7 ps
   * - clock skew, port skew (sign-off)
     - 12.8 ps, 6.3 ps
     - 17.3 ps, 11.4 ps
   * - clk flip-flop spread at SS (clock report)
     - 12.3 ps
     - 19.6 ps
   * - cells, synthesised and placed
     - 71,645, 79,904
     - 73,081, 81,268
   * - cell area, utilisation
     - 12,733 um2, 52.8%
     - 12,938 um2, 53.3%
   * - wire length
     - 426,615 um
     - 447,853 um
   * - power at TT on the workload (SRAM, clock)
     - 108.7 mW (70.3, 8.7)
     - 109.1 mW (70.3, 8.8)
   * - static IR drop, VDD and VSS
     - 1.52%, 0.91%
     - 1.52%, 0.91%
   * - router and DRC violations
     - 0, 0
     - 0, 0

The release runs
----------------

``make eco1-release`` on a clean checkout of f3b5dac, with an empty build folder and an empty
HOME, took 42 minutes on 8 cores while other runs shared the machine. It rebuilt release 1.0,
whose synthesised netlist, final DEF and final netlist equal those of the release 1.0 run byte for
byte (runs/release-1.0.sha256, checked by ``sha256sum -c``), made the ECO, whose final DEF and
views equal those of the recorded run, and ended (the reset line stands for the runs on the patched
RTL and on the ECO's netlist)::

    PASS  equiv        6 of 6 items passed, 396 s
    PASS  slack        45 of 45 items passed, 444 s
    PASS  frozen       7 of 7 items passed, 466 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       5 of 5 items passed, 28 s
    PASS  record       18 of 18 items passed, 0 s
    SCAN PASS: 17 chains, longest 1171 flops, 2350 cycles
    RESET X PASS: 2287 cycles checked, status word 0000000000140801
    slvt_share_pct 0.00
    withdrawn_references 0
    ABSTRACT PASS
    SIGNOFF PASS citadelle_ldpc_eco1: 32 passed; not applicable: antenna, levels

``make signoff`` of release 1.0 on the same commit, in a build of it, gave SIGNOFF PASS with 31
checks (frozen, antenna and levels not applicable), setup +80.5 ps and hold +12.8 ps as at the
release, and every own check passing (scan shift through chains of at most 1,156 flip-flops).

What failed or went unchecked
-----------------------------

- The first trial sign-off (commit 0e1e915, new flip-flops on release leaves) failed frozen,
  because its list named clock buffers that did not exist yet, and electrical, on a 324 ps slew
  where the flow had read 312 ps against the 320 ps limit. The timing step now repairs the limits
  to a 10% margin. The next run (commit a34e1e3, new leaves) passed and was recorded.
- That layout read release nets on output port paths directly: the core reset's last stage took
  two new loads and 3.5 fF, and the SS view's clock-to-output of ``dec_tvalid`` and ``llr_tready``
  grew by 38 ps. The netlist step now taps such nets through a new buffer, and the scan step
  leaves port flip-flops' outputs alone (commit 4cfaf85), which brought that growth to 23 ps. Its
  record run failed electrical: 24 new SE pins on one held release scan enable net read 373 ps.
  The scan step then gave the new flip-flops scan enable buffers of their own (commit c4e344d),
  and the run of f3b5dac passed.
- The port paths still lose 12 to 31 ps in the SS view, mostly to coupling from the ECO's wiring,
  and ``dec_tready`` lost 38 ps of setup margin into the status bits, since the ECO copies the
  patched netlist's cone rather than the release's repaired enable. Every budget holds.
- Release flip-flops moved by up to 9.9 ps, and the clk spread of 19.6 ps leaves 0.4 ps of the
  20 ps target. Moving them back would take changes to release clock cells, which the frozen
  tree forbids.
- The router leaves 2 spacing markers among cells or at blockages (Lef58EolKeepOut on M2) that it
  does not count; sign-off's routing check passed, and the DRC deck ran on 88 of 437 windows only.
  Two more draws on the release layout (``signoff run ... --only drc --seed 2`` and ``--seed 3``)
  found no violation either; 52,422 and 51,131 stock-rule markers were not judged.
- Two parts of the fix cannot be seen at the ports (design review, ECO 1): a missing clear of the
  window on reset, and the output unit's forcing of U to 0 on a length error.
- The netlist step's comparison by simulation (final/compare.txt) is not a proof; sign-off's
  equiv and rtl checks are the proofs.
