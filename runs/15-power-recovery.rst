Power recovery
==============

Release 2.1 keeps release 2.0's function, ports, pins, outline, port budgets and cycle counts, and
cuts the power that the block draws on the workload. The targets are a cut of 15% of the
activity-dependent power, at most 98.5 mW at 0.94 ns and 111.0 mW at 0.833 ns at TT, with the
specification's fixed 36.0 and 40.8 mW for the twelve SRAMs counted as before (specification,
"Power"). Both sign-off configurations carry them as goals on ``power_mw``. Both grades passed
sign-off with 84.7 and 95.5 mW (recorded at commit 428af21).

.. image:: citadelle_ldpc_2.1.png
   :width: 600

The routed layout of the recorded run (final stage, drawn by scripts/layout_image.tcl and scaled to
600 pixels): the twelve SRAMs in green, the notch in purple, the standard cells in grey. The SRAMs
and the outline are where release 2.0 had them.

Where the power went
--------------------

scripts/power_table.py sums sign-off's per-instance power (power/instances.tsv) by unit and puts
the fixed SRAM figure on a line of its own, which the script holds to twelve times the grade's
per-macro figure. Release 2.0's recorded sign-off at commit 660906d, with the script's lines:

.. list-table:: Release 2.0 by unit, mW at TT on the workload
   :header-rows: 1

   * - Line
     - 0.94 ns
     - 0.834 ns
   * - SRAM view, check records (4 macros)
     - 10.08
     - 11.29
   * - SRAM view, layer FIFO (4)
     - 12.08
     - 13.55
   * - SRAM view, posterior (4)
     - 12.16
     - 13.63
   * - SRAM fixed figure (specification)
     - 36.00
     - 40.80
   * - clock network (tree buffers and clock gates)
     - 9.25
     - 10.42
   * - lane groups (15,392 flip-flops)
     - 18.10
     - 20.40
   * - SRAM wrappers and write path
     - 2.43
     - 2.73
   * - rotators, sequencer, loader, output unit, register file and crossings
     - 1.89
     - 2.13
   * - repair, hold and port buffers
     - 2.62
     - 2.95
   * - logic with synthesis names (no unit in the instance name)
     - 4.89
     - 5.51
   * - total
     - 109.49
     - 123.41

Three findings follow from it:

- The SRAM views draw 1.345 pJ on every clock edge, whether ``ce_in`` is high or not. Only the
  records were gated, by the records' gate (active in 83% of the cycles), which is why their line
  is lower.
- Registers draw nearly all of the rest, and almost all of that is the clock pin's own energy: a
  register draws about 1.0 uW whether its data moves or not. The combinational logic is 7.5 mW.
- In the lane groups, 9.4 of the 18.1 mW are registers that load in at most one cycle of six: the
  29-stage sign delay line with the old sign (4.26 mW, shift on the sign plane), the shadow head
  (1.75 mW, loads on a boundary or a head shift), and the active head and the new record with its
  sign product (3.41 mW, load on a boundary). Their clock runs whenever the group's gate is open.

Changes
-------

Each change names its line.

- SRAM views: every SRAM wrapper gates its macro's clock with its registered ``enable``, which a
  flip-flop sets a cycle before the macro's edge, through the clock-gate wrapper with ``scan_en``
  as test enable (design review, "Review of release 2.1", P2). The request registers stay on the
  gate's input clock, and the address register loads only with a request, as the write data
  register did (P5).
- Lane groups: three gates in each group, for the sign delay line and the old sign (the sign
  plane), for the active head and the new record (the boundary), and for the shadow head (the
  boundary or a head shift), each enabled by the group's copy of the strobe and the decoding flag
  of the group's gate. The lanes keep the strobes as load enables. The group's gate and the lane
  registers that work in every cycle stay as they were (P3).
- SRAM wrappers: the address registers' load enable is measured, not counted on. They hold 96
  flip-flops, whose clock pins draw the same with or without it, and their line did not fall.

No other register group of the table loads rarely enough to pay for a gate of its own. The
two-minimum registers (1.7 mW, loading in one cycle of three while searching) and the magnitude
register (0.6 mW, one cycle of six) are the next candidates and were not gated, since the target
was met without them.

The clock tree
--------------

Four layouts of the new RTL were made before the one signed off, each read with
``make clock-report`` on the routed database:

.. list-table:: Routed clock tree, clk flip-flops, ps
   :header-rows: 1

   * - Layout
     - SRAM gates
     - Lane gates
     - Spread at SS
     - Spread at FF
     - SRAMs after the flops' mean, SS
   * - release 2.0
     - none (a BUFx8 beside the nearest leaf)
     - none
     - 16.6
     - 11.9
     - 24
   * - 1
     - hung on the finished tree, a level above the nearest leaf
     - below the group's gate
     - 33.3
     - 26.3
     - 22
   * - 2
     - hung beside the nearest leaf, a BUFx8 after the gate
     - below the group's gate
     - 29.6
     - 15.8
     - 34
   * - 3 (commit b23e8f7)
     - placed beside the macro before the tree, balanced by the builder
     - below the group's gate
     - 20.3
     - 17.8
     - 9
   * - 4 (commit f704547)
     - as layout 3
     - beside the group's gate
     - 16.7
     - 14.5
     - 8

In layouts 1 and 2 the gates, hung on nets of the finished tree, slowed every leaf that shared the
net by 10 to 20 ps: the ICGx2's clock pin has 2.1 fF against the BUFx8's 0.8 fF. Placed beside its
macro before the tree, each SRAM gate is a sink of the upper levels, and the builder puts a buffer
between gate and macro by itself. Below the group's gate, the lane gates put 560 flip-flops of
each group a gate deeper than the rest, and the builder's own estimate of its tree was 20.3 ps
against 9.0 ps in release 2.0. Beside the group's gate, with the decoding flag in their enable,
they pass the same edges, and the estimate fell to 16.5 ps.

Layout 3's base grade was signed off in full on a clean clone with ``--record`` (SIGNOFF PASS,
power 85.1 mW, setup +146.0 ps, hold +12.9 ps, sign-off clock skew 20.9 ps), and its fast grade
was stopped when layout 4 replaced it.

The corridor fault
------------------

The clean-checkout sign-off of commit f704547 stopped before sign-off, in the abstract stage::

    Error: abstract.tcl, 118 metal of other nets lies in the pin corridors: {llr_tdata[62] on M6}

The router had taken ``llr_tdata[62]`` (an M4 pin) up to M6 and down again through a via whose M6
enclosure lay 11 nm inside the spacing band of ``llr_tdata[61]``'s pin, in the corridor that the
abstract leaves free for the top's wire. The pin stage now puts an obstruction on each wall pin's
layer over the track either side of the pin, up to the end-of-line keep-out at its end. Two
earlier forms were routed and dropped: an obstruction that also filled the strip from the pin's
end to the wall broke the keep-out (201 router violations), and one that started past the
keep-out broke the wide-metal spacing to the pin's end (67). The form kept leaves the router at 0
and the abstract passes. The obstructions change no wire outside the LLR pins' strip: setup, hold
and the clock report read the same as layout 4.

Recorded sign-off
-----------------

``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit 428af21, with an empty build
folder and an empty HOME, rebuilt synthesis, the layout, the GDS and the views, ran the sign-off of
both configurations and the project's own checks, in 61 minutes on 8 threads.

- citadelle_ldpc: **SIGNOFF PASS**, 30 checks passed (frozen, antenna, levels and record not
  applicable, the last because it wrote the figures), power 84.7 mW against the goal of 98.5 mW.
- citadelle_ldpc_1200: **SIGNOFF PASS**, the same 30 checks, power 95.5 mW against 111.0 mW.
- Own checks: ``SCAN PASS: 17 chains, longest 1173 flops, 2354 cycles``; ``RESET X PASS: 2287
  cycles checked`` on the RTL and on the final netlist; ``slvt_share_pct 0.09``;
  ``withdrawn_references 0``; ``ABSTRACT PASS`` (249 signal pins, 67 wall corridors); the
  floorplan check 23 of 23, starting utilisation 50.8% of the free area.
- Each grade's faults check saw all five own checks fail on their planted faults.

The fast grade's sign-off, as printed::

    PASS  bench        16 of 16 items passed, 118 s
    PASS  crossings    7 of 7 items passed, 191 s
    PASS  coverage     3 of 3 items passed, 195 s
    PASS  equiv        6 of 6 items passed, 322 s
    PASS  slack        45 of 45 items passed, 354 s
    PASS  power        4 of 4 items passed, 808 s
    PASS  clocks       16 of 16 items passed, 842 s
    PASS  ir           2 of 2 items passed, 1103 s
    PASS  mutants      2 of 2 items passed, 1534 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       5 of 5 items passed, 77 s
    SIGNOFF PASS citadelle_ldpc_1200: 30 passed; not applicable: frozen, antenna, levels, record

(lines of rebuilt, lock, size, structure, placement, design, grid, parasitics, electrical, corners,
lvs, macros, exceptions, constrained, sdc, routing, gatesim, rtl and drc left out, each a PASS with
all its items)

.. list-table:: Release 2.0 against release 2.1, sign-off figures
   :header-rows: 1

   * - Figure
     - Release 2.0 (660906d)
     - Release 2.1 (428af21)
   * - power at TT on the workload, 0.94 ns / 0.834 ns
     - 109.5 / 123.4 mW
     - 84.7 / 95.5 mW
   * - of which activity-dependent (less 36.0 / 40.8 mW)
     - 73.5 / 82.6 mW
     - 48.7 / 54.7 mW (-33.7% / -33.8%)
   * - clock network, 0.94 ns
     - 9.2 mW
     - 5.4 mW
   * - setup at SS, base / fast grade
     - +136.1 / +29.1 ps (``dec_tready``)
     - +154.9 / +47.9 ps (``dec_tready``)
   * - hold, every corner
     - +10.3 ps
     - +12.8 ps
   * - shift setup, base / fast; removal
     - +674.5 / +567.5 ps; +12.4 ps
     - +697.9 / +590.9 ps; +24.2 ps
   * - clock skew; port skew func / shift
     - 16.0 ps; 5.1 / 10.3 ps
     - 15.7 ps; 5.7 / 8.1 ps
   * - clock slew at TT
     - 38.2 ps
     - 45.4 ps (at most 60)
   * - IR drop VDD / VSS, base grade
     - 1.53 / 0.94%
     - 1.33 / 0.83%
   * - IR drop VDD / VSS, fast grade
     - 1.73 / 1.06%
     - 1.50 / 0.93%
   * - cells, synthesised / placed
     - 72,347 / 80,522
     - 72,960 / 83,748
   * - cell area, starting utilisation
     - 12,896 um2, 50.7%
     - 13,122 um2, 50.8%
   * - SLVT share
     - 0.05%
     - 0.09%
   * - mutants caught, all / control
     - 93% / 90%
     - 90% / 90%
   * - branch coverage
     - 100%
     - 98.7%
   * - workload cycles (layer, iteration, codeword)
     - 168, 1,344, 6,271
     - 168, 1,344, 6,271

The routed tree's spread, which the clock report measures apart, is 16.7 ps at SS in release 2.1
against 16.6 ps (specification, "Clock trees"). The worst clock slew at TT rose by 7 ps, to 45.4 ps
at a lane register of group 9, inside the limit of 60 ps; its cause was not looked into.

Release run
-----------

``make release`` on a clean clone of commit 4cd744f, with an empty build folder and an empty HOME,
rebuilt synthesis, the layout, the GDS and the views, ran ``signoff run --release`` on both
configurations and then the project's own checks, in 58 minutes on 8 threads, with a
CI run beside it for 15 minutes.

- citadelle_ldpc: **SIGNOFF PASS**, 31 checks passed (frozen, antenna and levels not applicable),
  the record compared 18 of 18 figures with those recorded at 428af21.
- citadelle_ldpc_1200: **SIGNOFF PASS**, 31 checks passed (the same three not applicable), record
  18 of 18.
- Own checks: the same lines as the recorded run (``SCAN PASS: 17 chains, longest 1173 flops``,
  ``RESET X PASS`` on the RTL and on the final netlist, ``slvt_share_pct 0.09``,
  ``withdrawn_references 0``, ``ABSTRACT PASS``, floorplan check 23 of 23).
- The synthesised netlist, the final DEF and the layout picture equal those of the recorded run
  byte for byte, and every sign-off figure of both grades is the same.

A first release run of the same commit failed: sign-off's faults check of the base grade could
not copy the project five times for its planted faults, because old build folders had filled the
disk (``[Errno 28] No space left on device``), and reported ``SIGNOFF FAIL`` on faults alone. The
old folders were removed and the whole run was repeated from a fresh clone; the run above is the
repeat.

Power by unit
-------------

``make power-table POWER_BEFORE=<release 2.0 build>/signoff`` on the recorded run, release 2.0's
recorded sign-off (660906d) before and this one after. The fast grade's activity runs at 0.834 ns,
since the bench's half period is a whole number of picoseconds.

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
     - 10.080
     - 2.346
     - -7.735
   * - SRAM view, layer FIFO
     - 4
     - 0
     - 12.076
     - 9.451
     - -2.625
   * - SRAM view, posterior
     - 4
     - 0
     - 12.155
     - 9.551
     - -2.604
   * - SRAM fixed figure, per macro
     - -
     - -
     - 36.000
     - 36.000
     - +0.000
   * - Clock network
     - 796
     - 0
     - 9.248
     - 5.381
     - -3.867
   * - Lane groups
     - 15392
     - 15392
     - 18.104
     - 10.257
     - -7.847
   * - Rotators
     - 262
     - 262
     - 0.585
     - 0.584
     - -0.000
   * - SRAM wrappers and write path
     - 1477
     - 1477
     - 2.426
     - 2.422
     - -0.003
   * - Sequencer
     - 543
     - 541
     - 0.732
     - 0.729
     - -0.003
   * - Loader
     - 599
     - 598
     - 0.205
     - 0.204
     - -0.001
   * - Output unit
     - 382
     - 381
     - 0.195
     - 0.193
     - -0.002
   * - Registers, crossings, reset
     - 227
     - 223
     - 0.174
     - 0.173
     - -0.001
   * - Repair, hold and port buffers
     - 10672
     - 0
     - 2.618
     - 2.593
     - -0.025
   * - Logic with synthesis names
     - 53398
     - 0
     - 4.893
     - 4.858
     - -0.035
   * - Fill, tap and edge cells
     - 378533
     - 0
     - 0.000
     - 0.000
     - +0.000
   * - Total
     - 462293
     - 18874
     - 109.492
     - 84.743
     - -24.749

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
     - 11.293
     - 2.577
     - -8.716
   * - SRAM view, layer FIFO
     - 4
     - 0
     - 13.546
     - 10.583
     - -2.963
   * - SRAM view, posterior
     - 4
     - 0
     - 13.634
     - 10.695
     - -2.939
   * - SRAM fixed figure, per macro
     - -
     - -
     - 40.800
     - 40.800
     - +0.000
   * - Clock network
     - 796
     - 0
     - 10.418
     - 6.061
     - -4.357
   * - Lane groups
     - 15392
     - 15392
     - 20.398
     - 11.556
     - -8.842
   * - Rotators
     - 262
     - 262
     - 0.659
     - 0.659
     - -0.000
   * - SRAM wrappers and write path
     - 1477
     - 1477
     - 2.733
     - 2.729
     - -0.004
   * - Sequencer
     - 543
     - 541
     - 0.825
     - 0.822
     - -0.004
   * - Loader
     - 599
     - 598
     - 0.231
     - 0.230
     - -0.001
   * - Output unit
     - 382
     - 381
     - 0.220
     - 0.218
     - -0.002
   * - Registers, crossings, reset
     - 227
     - 223
     - 0.193
     - 0.192
     - -0.001
   * - Repair, hold and port buffers
     - 10672
     - 0
     - 2.950
     - 2.921
     - -0.028
   * - Logic with synthesis names
     - 53398
     - 0
     - 5.512
     - 5.472
     - -0.040
   * - Fill, tap and edge cells
     - 378533
     - 0
     - 0.000
     - 0.000
     - +0.000
   * - Total
     - 462293
     - 18874
     - 123.413
     - 95.516
     - -27.897

The SRAM lines fall by 13.0 mW at 0.94 ns against the plan's 11 mW from the schedule: the
records by 7.7 mW (plan 8), the FIFO by 2.6 (plan 2) and the posterior by 2.6 (plan 1), whose
macros idle in more decoding cycles than the plan counted. The lane
groups fall by 7.8 mW and the clock network by 3.9 mW, as the gated registers' leaves stop with
them. The register groups behind the lane gates, at 0.94 ns:

.. list-table:: Lane registers behind the new gates, mW at 0.94 ns
   :header-rows: 1

   * - Registers (all 128 lanes)
     - Flip-flops
     - Release 2.0
     - Release 2.1
   * - sign delay line and old sign (sign gate)
     - 3,840
     - 4.26
     - 1.20
   * - shadow head (head gate)
     - 1,664
     - 1.75
     - 0.40
   * - active head, new record and new sign product (record gate)
     - 3,456
     - 3.41
     - 0.04
   * - the 48 lane gates themselves
     - (48 gates)
     - 0
     - 0.04

The SRAM wrappers' line moved by -0.003 mW: the address registers' load enable changes no clock
pin and saves nothing measurable, as expected (P5 asks for it for function, not power).

Timing
------

``make path-classes PATH_CLASS_STAGE=13_eco PATH_CLASS_WINDOW_PS=200`` on the routed database of
the recorded build, with the flow's constraints of each grade at SS (``LAYOUT_SDC=constraints/flow.sdc``
for 0.940 ns). Classes with no endpoint within 200 ps at 0.833 ns are left out: clock-gate enables
(the 60 new gates' included), SRAM inputs and outputs, the lane broadcast, the crossings, check
records and layer FIFO, and the paths into the lane groups.

.. list-table:: Worst slack of each class on the routed database, ps
   :header-rows: 1

   * - Class
     - 0.940 ns
     - 0.833 ns
     - Worst endpoint at 0.833 ns
   * - dec_tready
     - +155.9
     - +48.9
     - ``output_unit.dec_tdata[16]``
   * - output ports
     - +186.5
     - +79.5
     - ``dec_tvalid``
   * - U window and sum
     - +186.9
     - +79.9
     - ``sequencer.window_sum[9]``
   * - sequencer strobes
     - +190.2
     - +83.2
     - ``sequencer.stream_slot[7][3]``
   * - test inputs and reset pins
     - +198.5
     - +91.5
     - ``sequencer.stream_slot[7][3]``
   * - lane datapath
     - +198.9
     - +91.9
     - ``groups[10].lane_group.lanes[3].check_lane.p_shift[5]``
   * - posterior loop
     - more than +200
     - +96.8
     - ``read_rotator.coarse_register[115]``
   * - U count path
     - more than +200
     - +112.9
     - ``sequencer.half_failures[1][5]``
   * - into the posterior loop
     - more than +200
     - +120.3
     - ``posterior.banks[1].halves[1].macro.write_data_register[9]``
   * - other input ports
     - more than +200
     - +134.4
     - ``loader.write_address[0][7]``
   * - loader
     - more than +200
     - +157.5
     - ``loader.planes[1][0][31]``
   * - lane groups to other units
     - more than +200
     - +168.9
     - ``check_records.halves[0].even_record.write_data_register[38]``
   * - output unit
     - more than +200
     - +180.5
     - ``output_unit.read_address[1]``

Against release 2.0 (run record "Release 2.0: one database, two grades"), ``dec_tready`` gains
20 ps at 0.833 ns (+48.9 against +28.7), the sequencer strobes 56 ps (+83.2 against +27.1) and the
lane datapath 44 ps (+91.9 against +48.2). Two classes lose: U's window and sum (+79.9 against
+94.6) and the posterior loop (+96.8 against +103.2). We did not trace why each class moved. Hold on
the SRAM inputs at FF, from the clock report of both routed designs, is 18.7 to 20.0 ps on the
twelve SRAMs against 15.5 to 23.7 ps in release 2.0; the SRAMs are clocked 8 ps after the
flip-flops' mean at SS and 5 ps at FF, against 24 and 12 ps.

What failed or went unchecked
-----------------------------

- The first clean-checkout sign-off of layout 4 (commit f704547) failed in the abstract stage on
  the corridor fault above; layout 3's fast grade was stopped unfinished. Both are superseded by
  the recorded run.
- A fifth mutant survives sign-off's proof in both grades: survivor 8, the enable of group 9's
  record gate stuck at 1. It adds clock edges to registers whose load enable is the same
  boundary strobe, so no output can change; it costs about 0.2 mW, which the locked bench and the
  goals cannot see. It is listed here and in the README, and the design was not changed for it.
  The clock-gate activity check added after the recorded run (``make gate-check``, in CI) binds a
  check into every lane group and SRAM wrapper that fails on a gated edge without its load
  condition: on the design it judged 139,744 lane-gate and 237,192 SRAM-gate edges of the workload
  without a fault, and on a copy of the RTL whose record gates are always on it fails at the second
  edge. Sign-off's mutant score does not count this check.
  The other four survivors (14, 23, 103 and 108) are those of release 1.0 (run record "Mutant
  survivors"). All mutants caught: 90%, 27 of 30 (release 2.0: 93%); control: 90%, 18 of 20.
- Branch coverage is 98.7%, 309 of 313 (release 2.0: 100%). The four branches not taken are the
  hold branches of the lane registers behind the new gates (rtl/citadelle_lane.sv lines 72, 233,
  247 and 324): each register's load enable is its gate's strobe, so with the gate closed no edge
  comes to hold on. They can only be taken with the gates forced on, in shift mode, which the
  bench does not run.
- The SRAM saving is a saving of the timing view's clock energy. A compiled memory with ``ce_in``
  low already draws less than on an access, so silicon would save less on the SRAMs than the
  13.0 mW the view gives. Glitch power is not counted, and the fixed 3.0 and 3.4 mW per SRAM
  stand as the specification gives them.
- The power of the cascaded lane gates (layout 3) and of layout 4 differ by 0.4 mW at 0.94 ns
  (85.1 and 84.7 mW); the lane gates' placement in the tree was chosen for skew, not power.
- The two-minimum and magnitude registers (2.4 mW at 0.94 ns) were not gated, since the target
  was met without them.
- The worst clock slew and the posterior loop's and U window's slack moved the wrong way by a few
  picoseconds; their causes were not traced.
