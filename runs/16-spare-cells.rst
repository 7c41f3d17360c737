Spare cells
===========

Release 2.2 keeps release 2.1's RTL, function, ports, pins, pin order, outline, port budgets and
cycle counts, and builds a new database whose base layers carry 60 modules of spare cells, so that a
fix found after tape-out can be made in metal alone (specification, "Spare cells"). Both grades
passed sign-off on it (recorded at commit c14dc92).

.. image:: citadelle_ldpc_2.2.png
   :width: 600

The routed layout of the recorded run with the spare cells highlighted in bright green and a red
ring round each module (``make spare-picture``, scaled to 600 pixels): the twelve SRAMs in pale
green, the notch in purple, the standard cells in grey. A module is 8 um long and one or two rows
tall, so it shows as a short bar inside its ring.

Trial at placement
------------------

Before the full flow, a first set of spares (commit bbc3939, the set that was kept) was placed on a
placement of the release 2.1 RTL, and the checks that meet cells which the RTL lacks were run on
that database, build/layout/09_detail_place:

- sign-off's logic checks, with a copy of the base grade's configuration whose DEF is the placed
  one (``signoff run ... --only size,equiv,rtl,structure,crossings,gatesim -j 8`` with its own
  ``--out``);
- sign-off's constraint checks, by ``make early`` (sdc, constrained, exceptions and taps, both
  grades);
- the project's equivalence job, ``make equiv``, and the floorplan check.

Every check passed, and none needed an allowance:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - How it takes the spares
   * - structure
     - 7 of 7
     - No finding. The outputs have no net, and each tie net drives spare inputs only, so there is
       no constant output, undriven net or unread input to list.
   * - equiv, rtl
     - 6 of 6 each
     - 18,887 registers' next states and 18,874 registers' clocks proved, the same counts as in
       release 2.1's sign-off: the 120 spare flip-flops drive nothing and are not among the
       compared registers.
   * - crossings
     - 7 of 7
     - "0 registers whose clock pin can switch and takes no clock of the SDC": a tied clock pin
       cannot switch.
   * - constrained (early)
     - 19 of 19, both grades
     - "0 register clock pins have no clock", "0 registers are clocked in no mode" and "0
       endpoints are unconstrained": the timer takes the tied clock and data pins as constants.
   * - sdc, exceptions (early)
     - 21 of 21, 3 of 3
     - nothing to do with the spares
   * - gatesim
     - 24 of 24
     - The bench passes on the placed netlist from three random starts and from all ones. The
       spare flip-flops keep their start state and drive nothing.
   * - size
     - 2 of 2
     - counts the synthesised netlist, which has no spares
   * - ``make equiv``
     - EQUIVALENT, 16 s
     - The job leaves registers free, not paired one to one, and the spares reach no output.
   * - floorplan check
     - 24 of 24
     - starting utilisation 51.3% with the spares counted, 120 spare flip-flops off scan, chains
       as in release 2.1

So the spare flip-flops keep their clock pins tied (design review, "Review of release 2.2", S5),
the tree is built without them, and there is no ``tool:`` item.

The spare plan
--------------

The spare stage (flow/spares.tcl, between the scan swap and global placement) builds each module
from the settings' two groups: the TIELO group (two SDFHx1, two INVx1, two NOR2x1, XOR2x1,
BUFx4 and the TIELO) and the TIEHI group (two NAND2x1, AOI22x1, OAI22x1, AO22x1 and the TIEHI),
with one site between cells. A module takes 7.99 um of one row, or two rows of 5.29 and 2.65 um.

Places are chosen by query from the free rows: the rows that the macro stage cut around the halos
and the notch, less taps and end caps, and less a keep-out of 5 um around each edge's pins (west
edge, south edge and the notch wall), where the port buffers are placed later. The two modules for
``reg_clk`` changes come first, at 9.0, 21.0 and 9.0, 29.0 um, where release 2.1 placed the
register file. The stage then samples every fourth row every 1.08 um and puts each further module
at the free place nearest to the sample farthest from every module so far, preferring one row by a
micron of distance. The 60 modules (22 in two rows, 18 of these within 4 um of an SRAM's halo,
where the rows are cut short) left no sampled row point more than 20.9 um from a module. The stage fixes every
cell, ties its inputs, holds the gates and tie nets from repair, and writes the spare map, which
``make spare-map`` copies into doc/ and sign-off holds equal to every build.

The spare check (``make check-spares``) on the final DEF of the recorded run:

::

    spare cells match the map and the module mix: PASS
    spares fixed at the map's origins: PASS
    spare inputs on their module's tie nets: PASS
    spare outputs unloaded: PASS
    spare clock pins tied (120 flops): PASS
    spare flops off the scan chains (18850 chained flops): PASS
      unit                   flops  median     p95   worst  worst instance
      sequencer                540    6.98   13.71   17.30  sequencer.half_failures\[1\]\[2\]$_SDFF_PP0_
      output_unit              381    9.45   14.82   16.20  output_unit.entry_data\[1\]\[52\]$_DFFE_PP_
      loader                   598    7.77   14.89   16.26  loader.sign_hold\[0\]\[5\]$_DFFE_PP_
      registers                 38    3.35    5.37    5.72  registers.control_stop_enable$_SDFFE_PP1P_
      crossings                177    8.38   12.15   12.69  crossings.codeword_count\[0\]$_SDFFE_PP0P_
      posterior                883    8.62   14.53   17.28  posterior.banks\[0\].halves\[0\].macro.write_register$_SDFF_PP0_
      layer_fifo               298    7.20   13.19   15.39  layer_fifo.halves\[0\].ping.address_register\[6\]$_SDFFE_PP0P_
      check_records            296    8.64   12.96   14.58  check_records.halves\[0\].odd_record.write_data_register\[46\]$_DFFE_PP_
      read_rotator             131   10.26   14.12   14.82  read_rotator.coarse_register\[96\]$_DFF_P_
      write_rotator            131   10.20   15.37   16.32  write_rotator.coarse_register\[62\]$_DFF_P_
      lane group strobes       544    8.10   14.05   16.89  groups\[1\].lane_group.dirty$_SDFF_PP0_
      reset synchronisers        8    7.52   12.04   12.04  core_reset.fourth_stage$_DFF_P_
      all                     4025    8.20   14.35   17.30  sequencer.half_failures\[1\]\[2\]$_SDFF_PP0_
    histogram in 5 um bins
          0 to 5       1028
          5 to 10      1643
         10 to 15      1240
         15 to 20       114
    flip-flops within 25 um of a spare: PASS
    SPARE PASS

Distances run from a flip-flop's origin to the origin of the nearest spare cell. No flip-flop
outside the lanes is more than 17.3 um from a module, inside the plan's 20 um, so no module had to
move. The SRAM wrappers' flip-flops, those in the gaps between the upper SRAMs included (design
review, S4), are at most 15.4 um (layer FIFO), 14.6 um (records) and 17.3 um (posterior) from one.
The check's own cases (tests/cases/spares, one good case and fourteen that it must refuse) run
before it, and sign-off's faults check sees it fail in both grades on a copy of the final DEF in
which spare_00_nand0's input A is taken off its tie net.

Recorded sign-off
-----------------

``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit c14dc92, with an empty build
folder and an empty HOME, rebuilt synthesis, the layout, the GDS and the views, ran the sign-off of
both configurations and the project's own checks, in 69 minutes on 8 threads (a CI run of 19
minutes ran beside it).

- citadelle_ldpc: **SIGNOFF PASS**, 30 checks passed (frozen, antenna, levels and record not
  applicable, the last because it wrote the figures), power 84.8 mW against the goal of 98.5 mW.
- citadelle_ldpc_1200: **SIGNOFF PASS**, the same 30 checks, power 95.6 mW against 111.0 mW.
- Own checks: ``SCAN PASS: 17 chains, longest 1173 flops, 2354 cycles``; ``RESET X PASS: 2287
  cycles checked`` on the RTL and on the final netlist; ``slvt_share_pct 0.08``;
  ``withdrawn_references 0``; ``ABSTRACT PASS``; ``SPARE PASS``; the floorplan check 24 of 24,
  starting utilisation 51.3% of the free area.
- Each grade's faults check saw all six own checks fail on their planted faults, the spare check
  with ``floating input spare_00_nand0 A``.

The fast grade's sign-off, as printed::

    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 279 s
    PASS  slack        45 of 45 items passed, 412 s
    PASS  clocks       16 of 16 items passed, 869 s
    PASS  power        4 of 4 items passed, 1180 s
    PASS  ir           2 of 2 items passed, 1375 s
    PASS  drc          3 of 3 items passed, 1601 s
    PASS  mutants      2 of 2 items passed, 1718 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       6 of 6 items passed, 76 s
    SIGNOFF PASS citadelle_ldpc_1200: 30 passed; not applicable: frozen, antenna, levels, record

(lines of lock, size, structure, placement, design, bench, coverage, crossings, parasitics,
electrical, corners, grid, lvs, macros, exceptions, constrained, sdc, gatesim, routing and rtl left
out, each a PASS with all its items)

.. list-table:: Release 2.1 against release 2.2, sign-off figures
   :header-rows: 1

   * - Figure
     - Release 2.1 (428af21)
     - Release 2.2 (c14dc92)
   * - power at TT on the workload, 0.94 ns / 0.834 ns
     - 84.7 / 95.5 mW
     - 84.8 / 95.6 mW
   * - of which the spare cells
     - none
     - 0.1 uW, leakage only
   * - setup at SS, base / fast grade
     - +154.9 / +47.9 ps (``dec_tready``)
     - +131.1 / +24.1 ps (``dec_tready``)
   * - hold, every corner
     - +12.8 ps
     - +13.2 ps
   * - shift setup, base / fast; removal
     - +697.9 / +590.9 ps; +24.2 ps
     - +690.9 / +583.9 ps; +14.8 ps
   * - clock skew; port skew func / shift
     - 15.7 ps; 5.7 / 8.1 ps
     - 16.7 ps; 4.5 / 8.5 ps
   * - clock slew at TT
     - 45.4 ps
     - 48.4 ps (at most 60)
   * - IR drop VDD / VSS, base grade
     - 1.33 / 0.83%
     - 1.33 / 0.86%
   * - IR drop VDD / VSS, fast grade
     - 1.50 / 0.93%
     - 1.50 / 0.96%
   * - cells, synthesised / placed
     - 72,960 / 83,748
     - 72,960 / 85,298
   * - cell area, starting utilisation
     - 13,122 um2, 50.8%
     - 13,262 um2, 51.3%
   * - SLVT share
     - 0.09%
     - 0.08%
   * - mutants caught, all / control
     - 90% / 90%
     - 90% / 90%
   * - branch coverage
     - 98.7%
     - 98.7%
   * - workload cycles (layer, iteration, codeword)
     - 168, 1,344, 6,271
     - 168, 1,344, 6,271

The 1,550 placed cells more are the 900 spares and 650 repair and tree cells of the new placement.

Release run
-----------

``make release`` on a clean clone of commit a3bff20, with an empty build folder and an empty HOME,
rebuilt synthesis, the layout, the GDS and the views, ran ``signoff run --release`` on both
configurations and then the project's own checks, in 65 minutes on 8 threads. Old build folders were
removed before it, leaving about 90 GB free.

- citadelle_ldpc: **SIGNOFF PASS**, 31 checks passed (frozen, antenna and levels not applicable),
  the record compared 18 of 18 figures with those recorded at c14dc92.
- citadelle_ldpc_1200: **SIGNOFF PASS**, 31 checks passed (the same three not applicable), record
  18 of 18.
- Own checks: the same lines as the recorded run (``SCAN PASS: 17 chains, longest 1173 flops``,
  ``RESET X PASS`` on the RTL and on the final netlist, ``slvt_share_pct 0.08``,
  ``withdrawn_references 0``, ``ABSTRACT PASS``, ``SPARE PASS``, floorplan check 24 of 24), and
  each grade's faults check 6 of 6.
- The synthesised netlist, the final DEF and the layout picture equal those of the recorded run
  byte for byte, and every sign-off figure of both grades is the same.

Power by unit
-------------

``make power-table POWER_BEFORE=<release 2.1 build>/signoff`` on the recorded run, release 2.1's
release run (4cd744f, the same figures as its recorded run) before and this one after. The spare
line gathers every ``spare_`` instance (design review, S2).

.. list-table:: Power by unit, citadelle_ldpc at 0.940 ns (before) and citadelle_ldpc at 0.940 ns (after)
   :header-rows: 1

   * - Line
     - Instances
     - Registers
     - Before mW
     - After mW
     - Change mW
   * - SRAM view, check records
     - 4
     - 0
     - 2.346
     - 2.348
     - +0.002
   * - SRAM view, layer FIFO
     - 4
     - 0
     - 9.451
     - 9.461
     - +0.009
   * - SRAM view, posterior
     - 4
     - 0
     - 9.551
     - 9.553
     - +0.002
   * - SRAM fixed figure, per macro
     - -
     - -
     - 36.000
     - 36.000
     - -0.000
   * - Clock network
     - 1104
     - 0
     - 5.381
     - 5.433
     - +0.051
   * - Lane groups
     - 15392
     - 15392
     - 10.257
     - 10.275
     - +0.018
   * - Rotators
     - 262
     - 262
     - 0.584
     - 0.568
     - -0.016
   * - SRAM wrappers and write path
     - 1477
     - 1477
     - 2.422
     - 2.423
     - +0.001
   * - Sequencer
     - 543
     - 541
     - 0.729
     - 0.727
     - -0.002
   * - Loader
     - 599
     - 598
     - 0.204
     - 0.204
     - +0.000
   * - Output unit
     - 382
     - 381
     - 0.193
     - 0.193
     - -0.000
   * - Registers, crossings, reset
     - 227
     - 223
     - 0.173
     - 0.173
     - -0.000
   * - Spare cells
     - 900
     - 120
     - 0.000
     - 0.000
     - +0.000
   * - Repair, hold and port buffers
     - 11036
     - 0
     - 2.593
     - 2.577
     - -0.017
   * - Logic with synthesis names
     - 53376
     - 0
     - 4.858
     - 4.906
     - +0.048
   * - Fill, tap and edge cells
     - 374248
     - 0
     - 0.000
     - 0.000
     - +0.000
   * - Total
     - 459558
     - 18994
     - 84.743
     - 84.839
     - +0.096

.. list-table:: Power by unit, citadelle_ldpc_1200 at 0.833 ns (before) and citadelle_ldpc_1200 at 0.833 ns (after)
   :header-rows: 1

   * - Line
     - Instances
     - Registers
     - Before mW
     - After mW
     - Change mW
   * - SRAM view, check records
     - 4
     - 0
     - 2.577
     - 2.580
     - +0.002
   * - SRAM view, layer FIFO
     - 4
     - 0
     - 10.583
     - 10.593
     - +0.011
   * - SRAM view, posterior
     - 4
     - 0
     - 10.695
     - 10.697
     - +0.002
   * - SRAM fixed figure, per macro
     - -
     - -
     - 40.800
     - 40.800
     - -0.000
   * - Clock network
     - 1104
     - 0
     - 6.061
     - 6.118
     - +0.057
   * - Lane groups
     - 15392
     - 15392
     - 11.556
     - 11.576
     - +0.020
   * - Rotators
     - 262
     - 262
     - 0.659
     - 0.640
     - -0.018
   * - SRAM wrappers and write path
     - 1477
     - 1477
     - 2.729
     - 2.730
     - +0.001
   * - Sequencer
     - 543
     - 541
     - 0.822
     - 0.819
     - -0.003
   * - Loader
     - 599
     - 598
     - 0.230
     - 0.230
     - +0.000
   * - Output unit
     - 382
     - 381
     - 0.218
     - 0.217
     - -0.000
   * - Registers, crossings, reset
     - 227
     - 223
     - 0.192
     - 0.192
     - -0.000
   * - Spare cells
     - 900
     - 120
     - 0.000
     - 0.000
     - +0.000
   * - Repair, hold and port buffers
     - 11036
     - 0
     - 2.921
     - 2.903
     - -0.019
   * - Logic with synthesis names
     - 53376
     - 0
     - 5.472
     - 5.527
     - +0.055
   * - Fill, tap and edge cells
     - 374248
     - 0
     - 0.000
     - 0.000
     - +0.000
   * - Total
     - 459558
     - 18994
     - 95.516
     - 95.622
     - +0.107

The 900 spare cells draw 0.104 uW at TT, all of it leakage, which the table rounds to 0.000 mW: the
tie nets never switch, and the spare flip-flops have no clock. The whole figure rose by 0.10 mW in
the base grade and 0.11 mW in the fast grade, about half in the clock network (a new tree of 1,104
cells) and half in the logic with synthesis names, whose sizes and thresholds repair chose
afresh on the new placement.

The clock tree
--------------

``make clock-report`` on the routed database of the recorded build, insertion delay from ``clk``
at SS (mean at FF), ps:

.. list-table::
   :header-rows: 1

   * - Sinks
     - Release 2.1
     - Release 2.2
   * - flip-flops on ``clk``: min, mean, max
     - 247.5, 256.3, 264.2
     - 259.3, 270.4, 277.1
   * - spread at SS / FF (target 20 ps at SS)
     - 16.7 / 14.5
     - 17.8 / 11.6
   * - spread by region at SS: hub channel, lower east, lower west, upper arm
     - 10.9, 13.4, 13.1, 11.2
     - 13.1, 17.8, 11.2, 15.2
   * - SRAM clock pins: min to max, mean after the flip-flops' mean
     - 261.4 to 268.6, 8.2
     - 269.0 to 277.7, 2.5
   * - worst hold into an SRAM input at FF
     - 18.7 to 20.0
     - 19.0 to 22.7
   * - flip-flops on ``reg_clk``
     - 60.9 to 61.9
     - 74.2 to 75.2

The spare flip-flops are not sinks: their clock pins are tied, so both trees count the same 18,768
and 106 flip-flops and 12 SRAMs as in release 2.1. The tree is 14 ps later at ``clk`` than release
2.1's, with the same settings. Its top is wider (the root buffer drives 7 branches, 3 in release
2.1), which the builder chose for the new placement. Sign-off's skew, 16.7 ps, and the port
registers' spread, 4.5 ps in ``func``, are well inside their bounds.

Timing
------

``make path-classes PATH_CLASS_STAGE=13_eco PATH_CLASS_WINDOW_PS=200`` on the routed database of
the recorded build, with the flow's constraints of each grade at SS (``LAYOUT_SDC=constraints/flow.sdc``
for 0.940 ns), and release 2.1's figures at 0.833 ns from its run record. Classes with no endpoint
within 200 ps at 0.833 ns are left out: clock-gate enables, SRAM inputs and outputs, the lane
broadcast, check records and layer FIFO, and the paths into the lane groups.

.. list-table:: Worst slack of each class on the routed database, ps
   :header-rows: 1

   * - Class
     - 0.940 ns
     - 0.833 ns
     - Release 2.1, 0.833 ns
     - Worst endpoint at 0.833 ns
   * - dec_tready
     - +129.2
     - +22.2
     - +48.9
     - ``output_unit.dec_tdata[31]``
   * - sequencer strobes
     - +143.1
     - +36.1
     - +83.2
     - ``sequencer.record_even_address[1]``
   * - lane datapath
     - +152.2
     - +45.2
     - +91.9
     - ``groups[8].lane_group.lanes[4].check_lane.p_shift[5]``
   * - crossings and registers
     - +180.9
     - +73.9
     - more than +200
     - ``crossings.codeword_count[15]``
   * - output ports
     - +181.0
     - +74.0
     - +79.5
     - ``dec_tvalid``
   * - U count path
     - +182.2
     - +75.2
     - +112.9
     - ``sequencer.half_failures[0][5]``
   * - U window and sum
     - +194.5
     - +87.5
     - +79.9
     - ``sequencer.window_sum[9]``
   * - test inputs and reset pins
     - +197.6
     - +90.6
     - +91.5
     - ``output_unit.dec_tdata[30]``
   * - other input ports
     - +199.4
     - +92.4
     - +134.4
     - ``loader.write_address[0][7]``
   * - into the posterior loop
     - more than +200
     - +98.4
     - +120.3
     - ``posterior.banks[1].halves[1].macro.write_data_register[3]``
   * - posterior loop
     - more than +200
     - +109.8
     - +96.8
     - ``read_rotator.coarse_register[92]``
   * - loader
     - more than +200
     - +165.6
     - +157.5
     - ``loader.planes[1][0][44]``
   * - lane groups to other units
     - more than +200
     - +166.1
     - +168.9
     - ``check_records.halves[0].odd_record.write_data_register[53]``
   * - output unit
     - more than +200
     - +174.6
     - +180.5
     - ``output_unit.read_address[1]``

Sign-off gives +131.1 ps at 0.940 ns and +24.1 ps at 0.833 ns, both on ``dec_tready``. Hold is
+13.2 ps at FF (``groups[12].lane_group.group_plane[5]`` into a scan input), and the worst hold into
an SRAM input at FF is 19.0 ps (clock report).

Five classes lost 26 to 47 ps against release 2.1 at 0.833 ns. Their worst paths, read against
release 2.1's on both routed databases:

- ``dec_tready``: the port's fanout now runs through an OR3x2 of 26 loads (65 ps, 71 ps slew),
  where release 2.1 had an OR2x6 of 16 loads (41 ps); the logic after the port buffer takes
  241.5 ps against 218.7 ps.
- Sequencer strobes: ``sequencer.stream_slot[5][1]`` drives six loads itself (121 ps to QN), where
  release 2.1 put an INVx2 after it (95 ps), and the adder behind it is RVT, where release 2.1 kept
  synthesis's LVT (135 against 85 ps to its sum).
- Lane datapath: a group's plane register reaches its eight lanes through four buffer levels
  (322 ps from QN), where release 2.1 used three (224 ps).

Each is a sizing or buffering choice of the repair steps on a new placement. The flow repairs setup
only where it fails (``setup_margin`` 0), and these paths had +66 ps at placement against +73 ps in
release 2.1, so repair left them as the electrical repair and placement made them. We did not
find a single cause behind the three. Two modules (spare_21 and spare_46) stand just above the south
pins' keep-out, between the output unit and the decoded pins, and whether moving them would give
``dec_tready`` its slack back was not tried. Every class keeps positive slack in both grades. A
positive setup margin in the flow was not tried either, since it would have meant a new layout and
a new sign-off of both grades.

The worst clock slew
--------------------

Sign-off's worst clock slew at TT was 38.2 ps in release 2.0, 45.4 ps in release 2.1 and is
48.4 ps in release 2.2, against the limit of 60 ps. In each release it sits on a leaf buffer that
the tree builder loaded up to its own target, 70 ps at SS (settings, set for 60 ps at TT):

.. list-table::
   :header-rows: 1

   * - Release
     - Worst pin at TT
     - Its leaf
   * - 2.1
     - ``groups[9].lane_group.lanes[2].check_lane.q_shift[0]``, 45.4 ps
     - BUFx4f after group 9's gate, 34 sinks, 16.6 to 20.9 fF
   * - 2.2
     - ``read_rotator.coarse_register[124]``, 48.4 ps
     - BUFx8 on the ungated tree in the hub channel, 61 sinks (50 of them rotator registers),
       28.9 to 36.7 fF

.. list-table:: Leaf buffers of the routed trees (loads per leaf, at most and median)
   :header-rows: 1

   * - Leaf buffer
     - Release 2.0
     - Release 2.1
     - Release 2.2
   * - BUFx4f
     - 114 leaves, 28 / 13
     - 91 leaves, 35 / 26
     - 467 leaves, 31 / 19
   * - BUFx6f
     - 88 leaves, 41 / 29
     - 148 leaves, 36 / 22
     - 143 leaves, 35 / 21
   * - BUFx8
     - 200 leaves, 44 / 29
     - 40 leaves, 40 / 30
     - 149 leaves, 64 / 27
   * - BUFx12f
     - 260 leaves, 62 / 32
     - 317 leaves, 64 / 41
     - 107 leaves, 51 / 30

Release 2.1's three gates in each lane group split the group's sinks into smaller subtrees, and
the builder served them with BUFx4f leaves of up to 35 sinks where release 2.0's carried at most 28.
In release 2.2 the worst leaf is a BUFx8 with 61 sinks. Both are within the builder's target, so the
cause is the target itself. Two fixes were tried on a copy of this database, each a full layout
from the placement:

.. list-table::
   :header-rows: 1

   * - Tree
     - Flip-flop spread at SS (target 20 ps)
     - Mean insertion at SS
     - Loads per leaf, at most
   * - as released (slew target 70 ps at SS)
     - 17.8 ps
     - 270.4 ps
     - 31 to 64
   * - slew target 45 ps at SS
     - 20.8 ps
     - 273.1 ps
     - 22 to 51
   * - slew target 70 ps, clusters of at most 30 sinks
     - 20.8 ps
     - 272.2 ps
     - 30

Both smaller leaves broke the tree's 20 ps target, so the release keeps release 2.1's tree settings
and its slew of 48.4 ps, 11.6 ps inside the limit.

The two classes that lost slack in release 2.1
----------------------------------------------

Release 2.0's database was rebuilt from a fresh clone of edf8aea through the ECO stage, and the
worst path of each class was read on the three routed databases with the flow's constraints at
0.833 ns, SS, extracted parasitics:

.. list-table:: U window and sum, ``sequencer.half_sums`` to ``sequencer.window_sum[9]``, ps
   :header-rows: 1

   * - Part
     - Release 2.0
     - Release 2.1
     - Release 2.2
   * - launch clock
     - 270.7
     - 275.4
     - 287.3
   * - clock to QN
     - 99.5
     - 101.6
     - 109.5
   * - QN to D, nine full adders and their end
     - 576.0
     - 584.4
     - 569.9
   * - required time (reconvergence credit)
     - 1,040.8 (40.4)
     - 1,041.3 (32.4)
     - 1,054.2 (29.1)
   * - slack
     - +94.6
     - +79.9
     - +87.5

In release 2.0 the launch and capture registers hung on one leaf buffer and got 40.4 ps of
reconvergence credit; in release 2.1 they hung on two leaves of one branch and got 32.4 ps, while
the launch clock came 4.7 ps later. The carry chain is nine full adders in both, but release 2.1's
synthesis ends it differently: its last adder's sum output takes 88.8 ps into a NOR2, where release
2.0's took 54.1 ps into an AND2, and the chain is 8.4 ps slower in all. Both causes come from the new
synthesis and the new tree, not from a setting of the flow, so nothing was changed for them.
Release 2.2 has the same netlist and gains 7.6 ps: the chain's first OR2 is LVT now (13 ps
faster) and the setup time is 5.7 ps smaller, against 7.9 ps more clock-to-QN.

.. list-table:: Posterior loop, ``posterior.shift_delay`` to ``read_rotator.coarse_register``, ps
   :header-rows: 1

   * - Part
     - Release 2.0
     - Release 2.1
     - Release 2.2
   * - launch clock and clock to QN
     - 271.6 + 133.1
     - 272.9 + 107.1
     - 292.3 + 101.9
   * - select tree
     - two BUFx4 of 47 and 46 loads, 219.7
     - INVx4, INVx1 (116 ps slew), INVx3 of 21 loads, 180.8
     - INVx1, BUFx2, BUFx6f of 28 loads, INVx3 of 21 loads, 207.0
   * - multiplexer stages, wire to D
     - 261.1
     - 338.2
     - 304.2
   * - setup at D
     - 58.8
     - 55.5
     - 46.9
   * - slack
     - +103.2
     - +96.8
     - +109.8

The loop's worst path is the rotator's coarse select, which fans out from ``posterior.shift_delay``
to 128 multiplexers. In release 2.1 the last multiplexer, an AO332x1, drove a 9.6 fF wire to its
register with a 157 ps slew (124.1 ps), and the select tree ran through an INVx1 of six loads.
These are the resizer's choices on a path that stays well above the flow's setup margin, so repair
never revisits them. No setting of the flow is behind them, and release 2.2's path has +109.8 ps.

What failed or went unchecked
-----------------------------

- The spare stage failed four times while it was written, each time before any database was
  kept: the pin keep-out took in the supply pins and covered the whole die, the stage asked for a
  FIXED status where the database calls it FIRM, the first module's target lay in a keep-out out
  of reach of the search, and a tie net was held from repair before its pins were connected. The
  placement trial above ran on the first database that the stage wrote.
- The fast grade's setup margin fell from +47.9 to +24.1 ps on ``dec_tready``, and shift removal
  from +24.2 to +14.8 ps; both pass, and their causes are given under Timing as far as they were
  found.
- The worst clock slew rose again, to 48.4 ps. The two trees that would have lowered it broke the
  tree's 20 ps target and were not kept.
- No metal change was made with the spares. Whether each module can be reached by the router
  without touching other nets, and the timing of a spare-based fix, are first tested by the next
  change in metal, under sign-off's ``[frozen]`` table with ``base_layers``.
- The spare check measures from a flip-flop's origin to the nearest spare cell's origin, not along
  routes. The stage's 20.9 um figure for the farthest sampled row point includes points in the pin
  keep-outs, where no module may stand.
- The rings in the picture are drawn over the layout viewer's image by ImageMagick, at each
  module's mean cell origin, not by the viewer.
- Same open items as in release 2.1: the five mutant survivors (8, 14, 23, 103 and 108, the same
  as release 2.1's), branch coverage of 98.7%, sampled DRC (88 of 437 windows, 50,295 markers in
  15 rules that stock blocks also break not judged), no device LVS, SRAMs typical-only, one RC
  corner, views not tried at a top, and the two parts of U's logic that cannot be seen at the ports.
