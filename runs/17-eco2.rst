ECO 2
=====

Release 2.3 makes status bit 3 ``clean`` (converged, or limit reached with U = 0) in metal alone on
release 2.2's routed database, from that release's spare cells (specification, "ECO 2"). Both
grades passed sign-off on it with ``[frozen]`` keeping every base layer, cell, place, pin, the
outline and the clock tree of release 2.2 (recorded on the sources of commit 8231576).

.. image:: citadelle_ldpc_2.3.png
   :width: 600

The routed layout of the recorded run with the 29 spare cells that ECO 2 uses highlighted in bright
green and a red ring round each of the 8 modules that gave one (``make eco2-picture``, scaled to
600 pixels). All of them stand in the south-west quarter, between the register file (west edge),
the sequencer's U register and the output unit (south edge).

The patch and the bench
-----------------------

eco/eco2.patch changes the output unit's prepared status beat and the register file's ``STATUS``
read (specification, "ECO 2"), the model (bit 3 by the formula, with self-tests for each outcome),
the vector generator (the noise set gains a clean codeword at limit 4 with the stop enable at 0,
right after a codeword with U = 498), the regenerated vectors (only status beats gain bit 3) and
the bench, which checks bit 3 in every status beat against the model and against the beat's own
converged, limit reached and U, and in every ``STATUS`` read against the model's word. The cases,
each printed as a ``CLEAN`` line in its run:

.. list-table::
   :header-rows: 1

   * - Case
     - Runs
     - Bit 3
   * - converged
     - workload, limits, registers, malformed, backpressure, failures, reset_core, reset_reg
     - 1
   * - limit reached with U = 0, stop enable 0
     - limits (limits.1, short.0), noise (noise.3)
     - 1
   * - limit reached with U > 0
     - workload, limits, noise, rows, pattern, failures, reset_core, reset_reg
     - 0
   * - limit reached with U > 0, then U = 0, no reset between
     - limits (U 5, then 0), noise (U 498, then 0)
     - 0, then 1
   * - length error
     - malformed, backpressure-1 and -2, failures
     - 0
   * - ``STATUS`` during ``rst_n`` and in the first read after it (mid-load, mid-decode,
       mid-unload), in the first read after ``reg_rst_n``, after both power-on resets
     - reset_core, reset_reg, registers
     - 0 (the whole word)

Every run passes at 0.94 and 0.833 ns with 168, 1,344 and 6,271 cycles and U unchanged; the twelve
runs take 6.3 s in all. Four breaks of a scratch copy of the patched RTL were each caught with a
bit-3 message: the output unit reading ``failures`` instead of the sequencer's U (9 runs fail, at
both clocks, the back-to-back pairs among them), its U test inverted (the same runs), the
``STATUS`` read without the limit term (limits and noise) and without the converged term (9 runs).
The breaks were not committed. Sign-off's mutant draw in both ECO grades caught 27 of 30 and 18 of
20, with release 2.2's five survivors, and placed no mutant on the new bit-3 lines; the breaks above
stand in for that. ``make eco2-reset-x ECO2_RESET_X_NETLIST=`` gave ``RESET X PASS`` on the patched
RTL.

The edit
--------

``flow/eco2_edit.tcl`` reads release 2.2's final database and times it at 0.833 ns with its own
parasitics. It finds every object by query from register names:

- U and the status bits: the QN nets of ``sequencer.window_sum[10:0]``, ``output_unit.converged``,
  ``output_unit.limit_reached`` and ``crossings.status_register`` bits 0, 1 and 31:21.
- The status beat's condition: the output unit's ``failures`` register loads on the beat, and its
  D logic shares an OR2 and a NAND2 of that load condition and the core reset. They give
  ``next_status`` inverted (``_020886_``) and the reset (``net5098``).
- The entry: ``dec_tdata[3]``'s D is a NAND2 of an OA222 and an OA332. Of their six sums, the
  OA332's sum C (select ``_071440_``, data ``entry_data[1][67]``) has the most setup slack at
  0.833 ns, +83.1 ps. Its select is an OR2 of a register term and an OAI21 of ``stream_valid``,
  ``dec_tready`` and the sum's condition, and the stall net ``_020693_`` (``stream_valid`` and not
  ``dec_tready``) already exists. The select pin moves to the stall net, and the data pin to a
  spare AOI22 that forms the rest of the select with the clean term from registers alone.
- The ``STATUS`` read: ``reg_rdata[3]``'s D is an inverted OA332 whose pins A2 and A3 held
  ``status_register[3]``. Both move to the register side's inverse clean term.

Each gate takes the nearest free spare of its cell to what it connects. The first attempt left 3
router violations, all against one held M2 wire beside the output pin of spare_21_nand1, which the
router could not reach without moving it. The route stage refused that spare, the edit chose again
(spare_00_nand1 for the octet NAND2 of the core's zero test), and the second attempt routed with none.

The trial
---------

Before routing, the edit's database (build/eco2/layout/01_edit) was proved against the patched RTL:

- sign-off's ``structure``, ``equiv`` and ``rtl`` with a copy of the fast grade's ECO
  configuration pointed at the edit's DEF (``--only``, own ``--out``): 7 of 7, 6 of 6 and 6 of 6.
  Both proofs cover 18,887 registers' next states and 18,871 registers' clocks and resets, 100
  outputs and 900 macro inputs. Release 2.2's sign-off compared 18,874 registers: the patched
  synthesis drops ``latest_status[3]``, ``status_sent[3]`` and ``status_register[3]``, which the
  database keeps and which now read nothing.
- the project's equivalence job (``make eco2-equiv`` on the edit's netlist): ``Verdict:
  EQUIVALENT (exit 0)``.

The same checks passed on the routed database (sign-off's ``frozen`` with them, 11 of 11). The
equivalence job first ran with the release synthesis's stages as hints, as CI runs it on the placed
netlist, and ended ``INCONCLUSIVE (exit 2)`` after 14 minutes, finding no relation between the
registers. Those stages describe the release's RTL, and no synthesis made the edited netlist, so
the ECO's job takes no hints; it then proved the routed netlist in 33 s.

Routing
-------

The route stage (``flow/eco2_route.tcl``, ``scripts/eco2_route_def.py``) writes a scratch DEF in
which every net but the 77 changed ones is a special net whose wiring is the same shapes as
special wiring, with patches and vias kept. The router keeps special wiring as it is, so global and
detailed routing touch only the changed nets: 1,642 um of new wire, 0 violations, in 21 s of
detailed routing. The stage then writes the new wiring into the edited database statement by
statement (``flow/eco2_finish.tcl``), so no other net's wiring passes through a DEF. The final DEF
is byte-equal to the edited DEF with the routed blocks spliced in.

.. list-table:: Changed nets (doc/eco2_spares.tsv)
   :header-rows: 1

   * - Kind
     - Nets
   * - outputs of the 29 spare gates
     - 29
   * - existing nets that gained a pin: U's and the status copy's QN nets (24), converged, limit
       reached, ``next_status`` inverted, the core reset, the stall net, the entry's register
       term and condition, the entry's old data net
     - 32
   * - existing nets that lost a pin: the entry's old select, ``status_register[3]``
     - 2
   * - tie nets that lost a branch, in the 8 modules used
     - 14
   * - all, and sign-off's ``nets_rerouted``
     - 77

Sign-off's ``frozen``: ports, pins, pin order, outline, placement, clock tree and base layers 0
changes each, M8, M9, V7 and V8 0 changes; ``cells_added``, ``cells_removed``, ``cells_resized``
and ``cells_moved`` 0, ``nets_rerouted`` 77 against its goal of 77.

Mask list
---------

``make eco2-mask-list`` (scripts/mask_list.py) compared release 2.2's GDS with release 2.3's on the
flattened top cell, in 165 s on 4 threads:

::

    layer   name               before    after  only_before  only_after
    19/0    M1 drawing        2032303  2032332            0           0
    20/0    M2 drawing        1174085  1174217          111         224
    21/0    V1 drawing        3051364  3051393          121         150
    25/0    V2 drawing         400777   400868          123         214
    30/0    M3 drawing         756221   756647          117         255
    35/0    V3 drawing         118711   118881           88         258
    40/0    M4 drawing         218573   219242           69         250
    45/0    V4 drawing          66766    66985           32         251
    50/0    M5 drawing          88577    89136           27         170
    55/0    V5 drawing          14735    14820           17         102
    60/0    M6 drawing          25595    25746            9          61
    65/0    V6 drawing          38978    38992            0          14
    70/0    M7 drawing           8043     8064            0           8
    layers that differ: 20/0 (M2 drawing), 21/0 (V1 drawing), 25/0 (V2 drawing), 30/0 (M3 drawing),
    35/0 (V3 drawing), 40/0 (M4 drawing), 45/0 (V4 drawing), 50/0 (M5 drawing), 55/0 (V5 drawing),
    60/0 (M6 drawing), 65/0 (V6 drawing), 70/0 (M7 drawing)

Twelve masks are re-cut: M2 to M7 and V1 to V6. Every other layer of the 47 has the same shapes.
M1 holds 29 shapes more, the M1 parts of new V1 vias, which fall inside existing M1 shapes, so its
drawn area and its mask do not change. The table is a report for the hand-off; that the base
layers, M8, M9, V7 and V8 stayed is sign-off's ``frozen`` verdict.

Recorded sign-off
-----------------

Both ECO configurations ran with ``--record`` on the sources of commit 8231576 (the fast grade
on 3647ab9, which differs only in how ``make signoff`` orders the configurations), in the working
build whose release 2.2 database is byte-equal to release 2.2's release run, 8 threads each. The
two grades first ran side by side: the machine's 47 GB ran out 5 minutes in, and the base grade's
run was stopped for memory while the fast grade's went on. The base grade then ran alone, and
``make signoff`` now runs the configurations one after another.

- citadelle_ldpc_1200_eco2: **SIGNOFF PASS**, 31 checks passed (antenna, levels and record not
  applicable, the last because it wrote the figures), in 27 minutes.
- citadelle_ldpc_eco2: **SIGNOFF PASS**, the same 31 checks, in 27 minutes.
- Own checks on the ECO database: ``SCAN PASS: 17 chains, longest 1173 flops, 2354 cycles``;
  ``RESET X PASS: 2287 cycles checked`` on the patched RTL and on the final netlist;
  ``slvt_share_pct 0.08``; ``withdrawn_references 0``; ``ABSTRACT PASS``; ``SPARE PASS`` with the
  table (``ECO table rows match the DEF: PASS``, 871 of 900 spare cells free);
  ``Verdict: EQUIVALENT (exit 0)``.
- Each grade's faults check saw all six own checks fail on their planted faults on the ECO
  database, the spare check with ``floating input spare_59_nand0 A``.

The fast grade's sign-off, as printed::

    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  bench        16 of 16 items passed, 223 s
    PASS  slack        45 of 45 items passed, 390 s
    PASS  equiv        6 of 6 items passed, 420 s
    PASS  frozen       11 of 11 items passed, 450 s
    PASS  clocks       16 of 16 items passed, 784 s
    PASS  routing      6 of 6 items passed, 1042 s
    PASS  rtl          6 of 6 items passed, 1246 s
    PASS  power        4 of 4 items passed, 1261 s
    PASS  ir           2 of 2 items passed, 1451 s
    PASS  drc          3 of 3 items passed, 1469 s
    PASS  mutants      2 of 2 items passed, 1586 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       6 of 6 items passed, 28 s
    SIGNOFF PASS citadelle_ldpc_1200_eco2: 31 passed; not applicable: antenna, levels, record

(lines of lock, size, structure, design, electrical, parasitics, placement, coverage, corners,
grid, macros, crossings, lvs, exceptions, constrained, sdc and gatesim left out, each a PASS with
all its items)

.. list-table:: Release 2.2 against release 2.3, sign-off figures
   :header-rows: 1

   * - Figure
     - Release 2.2 (c14dc92)
     - Release 2.3 (8231576)
   * - power at TT on the workload, 0.94 ns / 0.834 ns
     - 84.839 / 95.622 mW
     - 84.842 / 95.626 mW
   * - setup at SS, base / fast grade
     - +131.1 / +24.1 ps (``dec_tready``)
     - +131.7 / +24.7 ps (``dec_tready``)
   * - hold, every corner
     - +13.2 ps
     - +13.2 ps
   * - shift setup, base / fast; removal
     - +690.9 / +583.9 ps; +14.8 ps
     - +689.7 / +582.7 ps; +14.8 ps
   * - port skew func / shift (``clk``, SS)
     - 4.5 / 8.5 ps
     - 3.8 / 8.6 ps
   * - clock slew at TT
     - 48.4 ps
     - 48.4 ps
   * - IR drop VDD / VSS, base / fast grade
     - 1.33 / 0.86%, 1.50 / 0.96%
     - 1.33 / 0.86%, 1.50 / 0.96%
   * - cells, synthesised (``files.synth``) / placed
     - 72,960 / 85,298
     - 73,105 (patched RTL) / 85,298
   * - cell area; wire length
     - 13,262 um2; 447,942 um
     - 13,262 um2; 449,228 um
   * - frozen: cells added, removed, resized, moved; nets rerouted
     - not applicable
     - 0, 0, 0, 0; 77 (goal at most 77)
   * - mutants caught, all / control; survivors
     - 90% / 90%; 8, 14, 23, 103, 108
     - 90% / 90%; the same five
   * - line / branch coverage
     - 100% / 98.7%
     - 100% / 98.7%
   * - workload cycles (layer, iteration, codeword)
     - 168, 1,344, 6,271
     - 168, 1,344, 6,271

The patched synthesis has 145 cells more than release 2.2's: it is only the reference of the
equivalence check and of the size check, and the database keeps release 2.2's cells.

Release run
-----------

``make release`` on a clean clone of commit 0de41ae, with an empty build folder and an empty HOME,
rebuilt release 2.2's synthesis, layout, GDS and views, then the ECO 2 copy, its synthesis and the
ECO stage on release 2.2's routed database, ran ``signoff run --release`` on the four
configurations one after another and then the project's own checks on both databases, in 126
minutes on 8 threads, with a CI run of 17.8 minutes beside it. Old build folders were removed
before it, leaving 89 GB free.

- citadelle_ldpc and citadelle_ldpc_1200: **SIGNOFF PASS**, 31 checks each (frozen, antenna and
  levels not applicable), record 18 of 18 against the figures recorded at c14dc92.
- citadelle_ldpc_eco2 and citadelle_ldpc_1200_eco2: **SIGNOFF PASS**, 32 checks each (antenna and
  levels not applicable), frozen 11 of 11, goals 10 of 10, record 18 of 18 against the figures
  recorded on the sources of 8231576.
- Own checks on release 2.2's database and on the ECO's: ``SCAN PASS: 17 chains, longest 1173
  flops``, ``RESET X PASS`` on the RTL and the final netlist of each (status word 0x140801 in
  release 2.2's reset run, 0x140809 in release 2.3's, whose converged codeword now sets bit 3),
  ``slvt_share_pct 0.08``, ``withdrawn_references 0``, ``ABSTRACT PASS``, ``SPARE PASS`` (with
  ``ECO table rows match the DEF: PASS`` on the ECO), the equivalence job ``EQUIVALENT (exit 0)``
  and the mask list with the same twelve layers, and each configuration's faults check 6 of 6.
- Both synthesised netlists, both final DEFs, the ECO's final netlist, its abstract and its table of
  used spares equal those of the recorded build byte for byte, and every sign-off figure of the
  four configurations is the same.

Timing before and after
-----------------------

The flow's timer on release 2.2's routed database (build/layout/13_eco) and on release 2.3's
(build/eco2/layout/final), each with its own extraction, at SS for setup and FF for hold, with the
flow's constraints of each grade (``LAYOUT_SDC=constraints/flow.sdc`` for 0.940 ns).

.. list-table:: Paths of the change, ps
   :header-rows: 1

   * - Path
     - 2.2, 0.940 ns
     - 2.3, 0.940 ns
     - 2.2, 0.833 ns
     - 2.3, 0.833 ns
   * - worst from ``dec_tready`` (to ``dec_tdata[31]``)
     - +129.2
     - +129.5
     - +22.2
     - +22.5
   * - ``dec_tready`` to ``dec_tdata[3]`` (through the OA222)
     - +139.9
     - +140.3
     - +32.9
     - +33.3
   * - into the OA332's sum C through its select (2.2: ``_071440_``, 2.3: the stall net)
     - not read
     - not read
     - +83.1 (pin slack)
     - +123.3
   * - ``window_sum`` through 7 spare gates to ``dec_tdata[3]``
     - none
     - +221.0
     - none
     - +114.0
   * - hold at FF into ``dec_tdata[3]``
     - +35.6
     - +21.6
     - +35.6
     - +21.6
   * - hold at FF through the new core logic
     - none
     - +87.8
     - none
     - +87.8
   * - hold at FF into ``reg_rdata[3]``
     - +58.5
     - +58.6
     - +58.5
     - +58.6

Hold into ``dec_tdata[3]`` fell by 14 ps at FF. Its shortest path now runs from ``dec_tready``
through the stall net's OR2 and inverter into the OA332's pin C1; in release 2.2 it ran through the
hold buffer hold10114, the OAI21 and the OR2 of the old select. +21.6 ps clears the hold
uncertainty of 8 ps, which it includes, and sign-off's worst hold, +13.2 ps, is elsewhere and
unchanged.

The new clean path at 0.833 ns, as the timer gives it::

    sequencer.window_sum[6]$_SDFF_PP0_/QN     156.2  444.6
    spare_51_nand1/Y (NAND2x1)                 86.9  531.5
    spare_47_nor0/Y (NOR2x1)                   70.3  601.8
    spare_00_nand1/Y (NAND2x1)                 68.3  670.1
    spare_47_nor1/Y (NOR2x1)                   43.7  713.8
    spare_47_aoi22/Y (AOI22x1)                 58.3  772.1
    spare_21_nor1/Y (NOR2x1)                   46.7  818.8
    spare_21_aoi22/Y (AOI22x1)                 49.9  868.7
    _128199_/Y (OA332x1)                       72.0  940.7
    _128200_/Y (NAND2x1)                       14.9  955.7
    data required time                              1069.7
    slack                                            114.0

The x1 spares drive 4 to 5 fF of wire each between modules up to 30 um apart, so each stage takes
44 to 87 ps. The ``STATUS`` read's new path runs on ``reg_clk`` (5 ns) with +4,343.5 ps.

.. list-table:: Worst slack of each class, ps, with an endpoint within 200 ps at 0.833 ns (``make path-classes PATH_CLASS_WINDOW_PS=200``)
   :header-rows: 1

   * - Class
     - 2.2, 0.940 ns
     - 2.3, 0.940 ns
     - 2.2, 0.833 ns
     - 2.3, 0.833 ns
   * - dec_tready
     - +129.2
     - +129.5
     - +22.2
     - +22.5
   * - test inputs and reset pins
     - +197.6
     - +197.7
     - +90.6
     - +90.7
   * - other input ports
     - +199.4
     - +199.8
     - +92.4
     - +92.8
   * - output ports
     - +181.0
     - +191.9
     - +74.0
     - +84.9
   * - U count path
     - +182.2
     - +182.2
     - +75.2
     - +75.2
   * - U window and sum
     - +194.5
     - +194.3
     - +87.5
     - +87.3
   * - sequencer strobes
     - +143.1
     - +143.1
     - +36.1
     - +36.1
   * - posterior loop
     - none
     - none
     - +109.8
     - +109.6
   * - into the posterior loop
     - none
     - none
     - +98.4
     - +98.4
   * - lane datapath
     - +152.2
     - +152.2
     - +45.2
     - +45.2
   * - crossings and registers
     - +180.9
     - +180.9
     - +73.9
     - +73.9
   * - lane groups to other units, loader, output unit
     - none
     - none
     - +166.1, +165.6, +174.6
     - +166.1, +165.5, +174.6

No class lost more than 0.4 ps. The output ports gained 10.9 ps on ``stream_valid`` to
``dec_tvalid``, whose wire runs beside the entry's old select net; that net lost a load and its
neighbours' coupling changed. Sign-off's setup at 0.833 ns moved from +24.1 to +24.7 ps, still on
``dec_tready`` to ``dec_tdata[31]``, and hold stayed +13.2 ps.

The clock report
----------------

``make eco2-clock-report`` against release 2.2's ``make clock-report``, at SS (FF in brackets):

.. list-table::
   :header-rows: 1

   * - Group
     - Release 2.2, mean / spread, ps
     - Release 2.3, mean / spread, ps
   * - clk flip-flops (18,768)
     - 270.4 / 17.8 (158.8 / 11.6)
     - 270.5 / 17.8 (158.8 / 11.2)
   * - clk SRAMs (12)
     - 272.9 / 8.7 (160.4 / 4.5)
     - 272.9 / 8.7 (160.4 / 4.5)
   * - reg_clk flip-flops (106)
     - 74.8 / 1.0 (44.4 / 1.4)
     - 75.0 / 1.0 (44.5 / 1.4)

The tree's cells, places and sinks are release 2.2's (sign-off's ``frozen`` clock_tree), and so is
every clock wire. Arrivals move by at most 1.9 ps, through the coupling of the new wires to
clock wires beside them, which the extraction counts.

Power
-----

``scripts/power_table.py`` on each grade's sign-off folders, release 2.2's release run before and
the recorded ECO run after: the total rises by 0.003 mW in each grade (84.839 to 84.842 mW and
95.622 to 95.626 mW), 0.002 mW of it on the clock network through the coupling of the new wires.
The 900 spare cells draw 0.15 uW at 0.833 ns (0.10 uW in release 2.2): the 29 used gates switch
only when U or the status bits change, and draw 0.046 uW. Both grades stay far inside their goals
of 98.5 and 111.0 mW.

What failed or went unchecked
-----------------------------

- The first edit entered the clean term with two AO22 spares on both pins of the sum, ANDing in the
  status beat's load condition, which ``dec_tready`` reaches. At 0.833 ns the flow's timer gave
  -41.3 ps on ``dec_tready`` to ``dec_tdata[3]`` through spare_47_ao22, 30 um from the output
  unit, and the bits that share the sum's select lost slack to the extra load (``dec_tdata[39]``
  at +18.1 ps). That edit was routed once and dropped; the kept edit moves the select to the stall
  net and needs no ``dec_tready`` term in a spare.
- The first attempt of every edit refused spare_21_nand1 (above). The refusal comes from the
  router's own report, so the choice stays a query; it cost one more edit and route, 1.5 minutes.
- The nearest-spare choice is greedy, gate by gate, so the core's zero test spreads over spare_21,
  spare_47, spare_51 and spare_00, and the register side over spare_00, spare_01, spare_31,
  spare_37 and spare_47, with wires up to about 40 um. Every path keeps a wide margin, so no better
  assignment was tried.
- The hand-off views other than the abstract change: extraction counts the new wires' coupling,
  so 3,074 unchanged nets' capacitance moves, the Liberty arcs move by up to 7.5 ps and the SDC
  views name other reference registers (integration notes, "Release 2.3").
- No change needed a spare flip-flop, so a change that clocks one from the tree is still untried.
- The equivalence job's hints: run without them for the ECO, as above.
