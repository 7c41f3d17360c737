The L from the merged RTL
=========================

Release 3.0 lays the L out afresh from the merged netlist: release 2.2's outline, pins, pin order,
SRAM slots, spare plan, grid and tree method, with new scan chains, a new tree and a new placement.
The first build used release 2.2's flow unchanged. Two changes then followed from the paths that
lost slack in release 2.2: a setup margin for repair behind the clock tree, for ``dec_tready``, and
an earlier reset release in the flow's constraints, for shift removal. The clock tree's routed
spread rose over its 20 ps target, and three attempts did not bring it back.

.. image:: citadelle_ldpc_3.0.png
   :width: 600

The routed layout of the recorded run with a red ring round each of the 60 spare modules
(``make spare-picture``, scaled to 600 pixels).

Hand-off tables
---------------

The pin stage, the macro stage and the spare stage gave release 2.2's tables byte for byte on the
merged netlist: doc/pin_order.tsv, doc/sram_map.tsv and doc/spare_map.tsv are those of 0de41ae,
and sign-off's ``rebuilt`` holds them equal to the build in both grades. The spare stage runs
before global placement and reads only rows, taps, halos, pin keep-outs and the anchors, so it
gives the same map. The floorplan check passes its 24 items, with the starting utilisation at
51.3% of the free area (50.8% before the spares).

Setup margin for dec_tready
---------------------------

Release 2.2 lost fast-grade setup on ``dec_tready`` (+47.9 to +24.1 ps) to repair's sizing and
buffering on paths that already met 0 ps (run record "Spare cells"). On the merged netlist the
path classes of the first build show where the loss is placed. ``dec_tready``'s worst path has
+57.2 ps at detailed placement, on ideal clocks, and +25.2 ps at global route, behind the tree.
Setup repair at the clock tree stage starts there from -207 ps over 565 endpoints and stops once
every endpoint meets 0 ps, at +20.0 ps on ``output_unit.dec_tdata[26]``. Global route and the ECO
round then find nothing to repair on it.

The clock tree stage therefore repairs setup to a margin of 24 ps (``tree_setup_margin``), the
23.8 ps that release 2.2 lost there. Every other stage keeps 0 ps. Fast grade, worst setup at SS:

.. list-table::
   :header-rows: 1

   * - Build
     - Flow, final, 0.833 ns
     - Sign-off, 0.833 ns
     - Placed cells
   * - release 2.2's flow (margin 0)
     - +30.1 ps
     - +30.3 ps (slack and clocks only)
     - 85,695
   * - tree stage margin 24 ps
     - +33.4 ps
     - +35.4 ps (full sign-off, all but the record passing)
     - 85,880

The gain is 5.1 ps at sign-off for 185 cells. Repair left 98 endpoints under the margin (the
worst at +16.1 ps, ``loader.load_limit[3]``), and ``dec_tready`` gained little because its path is
mostly logic: after the port buffer (34.8 ps) come an inverter, an AND2, an OR2x6 that fans the
stall term out, an OA332, an OA211 and an inverter into the output register (195.1 ps in all at
SS). The input budget also counts from a
lane register whose clock arrives 42 ps after the output register's, the register nearest the
tree's mean arrival, so the path starts 42 ps late on the capture clock. A larger margin would
not change either. Both grades keep ``dec_tready`` as their worst path.

Shift removal
-------------

Removal is timed like hold, so a setup margin cannot help it. Release 2.2 lost shift removal from
+24.2 to +14.8 ps. The worst path was traced in sign-off's shift mode at FF on release 2.1's
database (rebuilt from a fresh clone of 4cd744f, which gave its recorded figures again), on release
2.2's, and on the merged netlist's first build:

.. list-table::
   :header-rows: 1

   * - ps
     - Release 2.1
     - Release 2.2
     - Merged, first build
   * - endpoint (RESETN of the register-side synchroniser)
     - ``register_reset.second_stage``
     - ``register_reset.first_stage``
     - ``register_reset.second_stage``
   * - reference pin's early clock arrival
     - 33.3
     - 41.4
     - 33.4
   * - capture pin's late clock arrival
     - 39.7
     - 47.6
     - 39.2
   * - ``reg_rst_n`` to RESETN (port buffer and hold buffers)
     - 59.2 (three)
     - 49.1 (two)
     - 48.6 (two)
   * - library removal time
     - 20.6
     - 20.1
     - 20.7
   * - slack
     - +24.2
     - +14.8
     - +14.1

The clock terms moved by 0.2 ps between the releases. The loss is one hold buffer (a BUFx2,
11.1 ps) that release 2.1 had and release 2.2 does not. In both the path left detailed routing
near the 10 ps hold margin (+9.2 and +10.5 ps in the flow's view), and the ECO round, which runs
whenever any hold endpoint is under the margin, added that buffer in release 2.1 and only upsized
one in release 2.2. The +24.2 ps of release 2.1 was an overshoot of that round, not a margin that
the flow holds. The spare modules beside the register file moved the synchroniser by about 4 um,
which was enough to put the path on the other side of the margin after routing.

The remedy acts where hold repair sets this path. The flow's constraints time ``reg_rst_n``'s
release 10 ps earlier than its budget (``reset_release_reserve`` in the flow constraints), so hold
repair lifts the path to about 20 ps on its own. Sign-off's modes are unchanged. A hold
uncertainty of 18 ps on the synchroniser's clock pins gave the same removal on release 2.2's
database, but it also put a hold buffer inside the synchroniser, and a larger hold margin for the
whole design would pad every hold path, so neither is used.

.. list-table::
   :header-rows: 1

   * - Shift removal at FF, sign-off
     - Before
     - After
   * - release 2.2's database, trial
     - +14.8 ps
     - +36.2 ps (four hold buffers; base-grade setup +131.5, hold +12.8 ps)
   * - merged netlist, margin 0, trial
     - +14.1 ps
     - +24.9 ps (three hold buffers)
   * - merged netlist, recorded build
     - +14.1 ps (first build)
     - +25.6 ps on ``register_reset``, +30.0 ps on ``core_reset``

The trials reran the stages from the clock tree on, in clones, with sign-off's timing checks
only; the last row is the recorded sign-off of ``citadelle_ldpc``.

Clock tree spread
-----------------

The builder's own estimate of ``clk``'s skew is 17.2 ps on the merged netlist, against 13.6 ps on
release 2.2's, and the routed tree spreads 25.1 ps at SS over the flip-flops in the recorded build
(release 2.2: 17.8 ps), over the 20 ps target. The spread sits at two ends of the lane groups'
gated branches: a single-sink leaf and three ungated leaves at 252.8 to 257.6 ps, and two leaves
of group 0's gate at 275.4 and 277.5 ps. The tree stage's own estimate puts the same leaves at the
two ends (18.9 ps of spread). Three attempts were run, the first two on the L and the rectangle:

- A builder target of 14 ps, the 20 ps target less the 6.5 ps by which the builder's estimate fell
  short of the routed spread: the builder gave the same tree, cell for cell, since it reports its
  17.2 ps as within the target.
- Level balancing of the gated branches (``-balance_levels``): the same tree again.

- A buffer (BUFx2) ahead of each leaf whose first sink arrived more than 12 ps before the latest
  leaf on the tree stage's estimate, 50 of 921 leaves, to move the early leaves towards the mean
  (a trial in a clone, not committed). Each buffer delayed its leaf by 35 to 45 ps on the routed
  design, three times what was meant, so the delayed leaves became the latest and the tree spread
  74.3 ps at SS (setup +33.1 ps and hold +14.8 ps in the flow's timer at 0.833 ns).

The first two changed nothing and the third overshot, so the flow keeps release 2.2's tree
settings, and the target is open with its best figure, 25.1 ps (README). Hold, clock slew and
port skew, which sign-off judges, all pass.

What failed or went unchecked
-----------------------------

- The margin and removal trials were judged by sign-off's timing checks alone, not by full runs.
- The clock tree target of 20 ps is missed by 5.1 ps on the L and 1.7 ps on the rectangle after
  three attempts. The delay buffers of the third were not sized from the leaves' own loads, and a
  smaller delay cell was not tried.
