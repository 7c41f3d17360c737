Citadelle-LDPC integration notes
================================

``citadelle_ldpc`` is placed four times in each of two tops, and release 3.0 gives each top an
outline of its own. The controller takes the L, whose north-east notch is left to the
hard-decision decoder. A derivative top takes the rectangle and places four engines side by side,
with each engine's LLR buffer abutting its north edge.

Every figure of a run names its release. Release 2.2's figures come from the recorded sign-off of
both grades at commit c14dc92 (run record "Spare cells") and are those of the L. The README names
the release commits.

Release 3.0
-----------

Function
~~~~~~~~

Release 3.0 merges ECO 2 into the RTL. Status bit 3 is ``clean`` (converged, or limit reached with
U = 0) in the status beat and in ``STATUS``, and the RTL forms it by the same terms that release 2.3
built in metal (specification, "Clean bit"; Citadelle-LDPC interface, section Decoded stream).
Release 2.2 and earlier send 0 in bit 3. A top that ignored bit 3 needs no change.

The crossing unit restarts both handshakes after a reset of either domain by tokens that each side
passes through a synchroniser (specification, "Clocks, resets and modes"). Against release 2.3,
the first codeword after a core reset always runs on the register file's ``CONTROL``, also after a
short reset during a ``CONTROL`` write or two short resets in a row, and ``STATUS`` and ``COUNT``
show no status beat from before a register reset after it, unless four or more register resets
act while ``clk`` is stopped. They are cleared by the fifth ``reg_clk`` edge after ``rst_n``
falls. Either clock may stop outside its own reset. The port
list, the register map and the reset timing at the pins are unchanged (Citadelle-LDPC interface,
sections Register port and Resets).

Outlines and views
~~~~~~~~~~~~~~~~~~

The same synthesised netlist is laid out in two outlines. Each is a database of its own, and each is
signed off in both grades.

.. list-table::
   :header-rows: 1

   * - Outline
     - Configurations (base grade, fast grade)
     - Top
   * - L
     - ``citadelle_ldpc``, ``citadelle_ldpc_1200``
     - the controller, with the hard-decision decoder in the notch
   * - rectangle
     - ``citadelle_ldpc_rectangle``, ``citadelle_ldpc_rectangle_1200``
     - the derivative, four engines side by side

The module is ``citadelle_ldpc`` in both outlines, since a controller carries one outline or the
other. A top takes the views of one outline only, from that outline's folder (see Views).

The L keeps release 2.2's outline, pins, SRAM slots and spare plan, and its pin order, SRAM map
and spare map are unchanged from release 2.2. Its database is new, with new scan chains,
clock tree and placement, so its views are rebuilt from it. The rectangle is described under
Rectangular outline and Rectangle pins. Both outlines use the L's methods and constraints for the
clocks, port budgets, corners, scan, power grid and spare plan, with the same SDC files and the same
set of views in each grade.

Spare cells and masks
~~~~~~~~~~~~~~~~~~~~~

All 900 spare cells are free again in both outlines, so a later change in metal can draw on the
whole spare plan. Both databases are new, and each outline takes a full mask set.

Figures
~~~~~~~

Release 3.0's figures come from its release run, ``make release`` on a clean clone of commit
0c800eb, which gave SIGNOFF PASS in all four configurations with the record compared (run record
"Crossing restart"). The figures under the later sections are release 2.2's unless they name
another release.

.. list-table::
   :header-rows: 1

   * - Figure
     - L, 0.940 ns
     - L, 0.833 ns
     - Rectangle, 0.940 ns
     - Rectangle, 0.833 ns
   * - power at TT on the workload
     - 85.33 mW
     - 96.17 mW
     - 84.92 mW
     - 95.71 mW
   * - setup at SS (``dec_tready``)
     - +152.6 ps
     - +45.6 ps
     - +150.8 ps
     - +43.8 ps
   * - hold at FF
     - +13.3 ps
     - +13.3 ps
     - +13.2 ps
     - +13.2 ps
   * - shift removal at FF
     - +22.3 ps
     - +22.3 ps
     - +26.2 ps
     - +26.2 ps
   * - static IR drop, VDD
     - 1.34%
     - 1.51%
     - 1.35%
     - 1.52%

The routed trees, at SS (``make clock-report``):

.. list-table::
   :header-rows: 1

   * - Outline
     - ``clk`` at the flip-flops
     - ``clk`` at the SRAMs
     - ``reg_clk``
     - worst hold into an SRAM at FF
   * - L
     - 227.7 to 249.4 ps, mean 236.6 ps
     - mean 245.0 ps, 8.4 ps after the flip-flops'
     - mean 65.7 ps
     - 19.5 ps
   * - rectangle
     - 253.1 to 267.6 ps, mean 261.6 ps
     - mean 260.2 ps, 1.4 ps before the flip-flops'
     - mean 89.4 ps
     - 18.8 ps

Against release 2.3, the L's views change with the new database: the pins, pin order, outline,
chain lengths and port budgets are unchanged, but every Liberty arc, the SPEF and the SDC views'
reference registers are rebuilt. The L's flip-flops are clocked 34 ps earlier on average at SS
than in release 2.2 (270 ps). Both outlines keep 17 scan chains, the longest 1,173 flip-flops.

Release 2.3
-----------

Release 2.3 (commit 0de41ae) was a metal spin of release 2.2. It formed bit 3 from 29 of release
2.2's spare cells and new wires, and only M2 to M7 and V1 to V6 were re-cut (run record "ECO 2").
Its ECO build and its table of used spares are fixed by that commit, and releases 2.3 and 2.2
rebuild from a fresh clone of it with ``make release``. Release 3.0 carries the function in the RTL
and leaves all 900 spare cells free.

Release 2.2
-----------

Release 2.2 is the tape-out database. It carries release 2.1's function, RTL, ports, pins, pin
order, outline, port budgets, chain lengths and cycle counts, in a new database whose base layers
hold 60 modules of spare cells (specification, "Spare cells"). Both grades are signed off from it
as before, so the top takes it in place of release 2.1 without a change to its floorplan, its
firmware or its test programs.

A later fix may be made in metal alone on this database. Such a change may touch every signal
layer, M1 to M7, and their vias: it cuts a spare input off its tie net, wires it to the signals it
needs, and wires the spare output to its loads. The cells, their places, the taps and the fill
stay as they are, and so do M8, M9 and the supply grid. The spare map below lists every spare
with its module, place and tie net.

What changes for the top, against release 2.1:

- Cells: 900 spare cells more, 85,298 placed cells in all (release 2.1: 83,748). They draw
  leakage only, 0.1 uW in all at TT. The power on the workload is 84.8 mW at 0.94 ns and
  95.6 mW at 0.834 ns (release 2.1: 84.7 and 95.5 mW), with the same fixed SRAM parts.
- Placement, clock tree and repair are new, because the database is rebuilt. The clock reaches
  the flip-flops 270 ps after ``clk`` on average at SS, 14 ps later than in release 2.1, and the
  SRAM clock pins 269 to 278 ps after it (figures under Clock and reset at the pins).
- Liberty views: every arc is rebuilt. At SS the internal minimum period rises by 44 ps, to
  797 ps, inside the fast grade's 833 ps. ``dec_tready``'s setup falls by 1 ps and the LLR
  inputs' setup moves by -33 to +10 ps. The clock-to-output of ``dec_tdata`` moves by -38 to
  +31 ps and that of the scan outputs by -76 to +78 ps, far inside their budgets. These are the
  largest entries of each arc's tables; at FF the moves are smaller, but for ``dec_tdata[4]``,
  whose largest entry falls by 61 ps.
- Unchanged: pins and pin order, the outline, the LEF abstract (the same file, byte for byte),
  the chain lengths and every port budget. The SDC views name a new reference register for the
  port delays, the register nearest the new tree's mean arrival.

Release 2.1 (commit 4cd744f) rebuilds from a fresh clone of its own commit with ``make release``,
like releases 2.0 (edf8aea), 1.0 (82fb932) and 1.1 (f3b5dac, ``make eco1-release``).

Release 2.1
-----------

Release 2.1 carries release 2.0's function, ports, pins, pin order, outline, the abstract's
obstructions, port budgets, scan chain lengths and every cycle count, in a new database whose
power on the workload is cut. Both grades are signed off from it as before, so the top takes it
in place of release 2.0 without a change to its floorplan, its firmware or its test programs.

What changes for the top, against release 2.0:

- Power: 84.7 mW at 0.94 ns and 95.5 mW at 0.834 ns on the workload at TT, of which the
  specification's fixed 36.0 and 40.8 mW for the twelve SRAMs are unchanged (release 2.0:
  109.5 and 123.4 mW). For four engines that is about 99 mW less at 1.064 GHz. The
  table under Power gives the SRAMs' share and the IR drop.
- Clock tree: every SRAM clock pin is now behind a clock gate of its own, enabled by its
  wrapper's registered request, and three gates in each lane group stop the clock of the
  registers that load in at most one cycle of six. The gates are balanced into the block's tree,
  so the top still sees one insertion delay at ``clk`` (figures under Clock and reset at the
  pins). ``scan_en`` forces every gate on, as before.
- SRAM clock insertion: the SRAMs are clocked 261 to 269 ps after ``clk`` at SS, 8 ps after the
  flip-flops' mean (release 2.0: 268 to 282 ps, 24 ps after). Their paths stay inside the block.
- Liberty views: every arc is rebuilt from the new database. At SS the internal minimum period
  falls by 53 ps, ``dec_tready``'s setup by 19 ps and the LLR inputs' setup by up to 73 ps
  (``llr_tvalid``); the clock-to-output of ``dec_tdata`` moves by -19 to +65 ps and that of the
  scan outputs by -67 to +107 ps, far inside their budgets. These are the largest entries of each
  arc's tables; at FF the moves are about half as large, but for ``dec_tdata[4]``, whose largest
  entry rises by 161 ps.
- Unchanged: pins and pin order, the outline, the LEF abstract (the same file, byte for byte),
  the chain lengths and every port budget. The SDC views name a new reference register for the
  port delays, the register nearest the new tree's mean arrival.

Release 2.0 (commit edf8aea) rebuilds from a fresh clone of its own commit with ``make release``,
like releases 1.0 (82fb932) and 1.1 (f3b5dac, ``make eco1-release``).

Release 2.0
-----------

Release 2.0 carries release 1.1's function, U in bits 31:21 of the status word included, in a new
database built from the merged RTL. It is signed off as two grades, and one set of views serves
both: the base grade at 1.064 GHz (``clk`` at 940 ps, configuration ``citadelle_ldpc``) and the
fast grade at 1.2 GHz (833 ps, ``citadelle_ldpc_1200``). Ports, pins, pin order, the outline, the
abstract's obstructions, port budgets and every cycle count are those of release 1.1, so the top
takes either grade without a change to its floorplan or its firmware.

What changes for the top, against release 1.1:

- Placement, clock tree and scan chains are new, because the database is rebuilt, not patched.
  The chain lengths are given under Scan.
- Timing views: at SS the internal minimum period in the view falls from 925 to 806 ps, so the
  fast grade's 833 ps fits. The setup requirement of ``dec_tready`` falls by about 90 ps and that
  of the LLR inputs by about 70 ps, and the clock-to-output of ``dec_tdata`` by 50 to 73 ps. The
  register port's arcs move by up to 67 ps either way, and some scan outputs are up to 74 ps
  slower, both far inside their 2.5 and 3.0 ns budgets. At FF the moves are about half as large.
- Constraints: each grade has its own ``func`` and ``shift`` SDC. The fast grade's differ in the
  ``clk`` period and in the bounds that follow it (the crossing bound and the core reset pin's
  bound). The port budgets are the same in both grades.
- Power: 109.5 mW on the workload at 0.94 ns and 123.4 mW at 0.833 ns, at TT (release 1.1:
  109.1 mW at 0.94 ns).

Releases 1.0 (commit 82fb932) and 1.1 (commit f3b5dac) rebuild from a fresh clone of their own
commit, with ``make release`` and ``make eco1-release``.

Views
-----

``make layout-views`` builds every view of the L from a clean checkout, through synthesis and the
whole layout, and writes them to build/views with their checksums in build/views/SHA256SUMS.
``make OUTLINE=rectangle layout-views`` does the same for the rectangle, into build/rectangle/views
with a SHA256SUMS of its own. Views are built files and are not kept in the repository.

.. list-table::
   :header-rows: 1

   * - Outline
     - Layout folder
     - Views folder
     - Configurations served
   * - L
     - build/layout
     - build/views
     - ``citadelle_ldpc`` (base grade), ``citadelle_ldpc_1200`` (fast grade)
   * - rectangle
     - build/rectangle/layout
     - build/rectangle/views
     - ``citadelle_ldpc_rectangle`` (base grade), ``citadelle_ldpc_rectangle_1200`` (fast grade)

Both folders hold the same set of files, and one table serves both. Every view serves both grades
of its outline but the SDC, which comes once for each grade and mode. Each view is first written
by the target in the third column (with ``OUTLINE=rectangle`` for the rectangle), and ``make
layout-views`` copies the routed database, DEF, GDS, netlist and SPEF from the outline's
layout/final folder.

.. list-table::
   :header-rows: 1

   * - View
     - File in the views folder
     - First written by, under build/ or build/rectangle/
     - Notes
   * - routed database
     - ``citadelle_ldpc.odb``
     - ``make layout-final``, layout/final
     - OpenDB, after fill, with the outline's die area
   * - DEF
     - ``citadelle_ldpc.def``
     - ``make layout-final``, layout/final
     - the block's own boundary: ``DIEAREA`` is the six-point L, or the rectangle
   * - GDS
     - ``citadelle_ldpc.gds``
     - ``make layout-gds``, layout/final
     - cell layouts merged; the SRAMs stay empty cells, since the kit has no layout for them
   * - netlist
     - ``citadelle_ldpc.v``
     - ``make layout-final``, layout/final
     - final netlist with scan, clock tree and repair cells, without taps and fill
   * - LEF abstract
     - ``citadelle_ldpc.lef``
     - ``make layout-views``
     - the L's SIZE is the bounding box and its obstructions cover the L only; the rectangle's SIZE
       is the die and its obstructions cover all of it (see each outline's section)
   * - Liberty
     - ``citadelle_ldpc_SS.lib``, ``citadelle_ldpc_FF.lib``
     - ``make layout-views``
     - timing models of the functional mode, each written in a session with only its own corner
       loaded; the arcs hold for both grades, and the top times them at its own ``clk`` period
   * - parasitics
     - ``citadelle_ldpc_SS.spef``, ``citadelle_ldpc_FF.spef``
     - ``make layout-final`` (one file), layout/final
     - the kit's extraction rules hold one RC corner, so both files carry the same parasitics, as
       they do in sign-off
   * - constraints, base grade
     - ``citadelle_ldpc_func.sdc``, ``citadelle_ldpc_shift.sdc``
     - ``make layout-views``
     - each mode's constraints as the timer reads them on the extracted design, with the port
       budgets' reference pins written out; ``clk`` at 940 ps in ``func``; serves
       ``citadelle_ldpc`` or ``citadelle_ldpc_rectangle``
   * - constraints, fast grade
     - ``citadelle_ldpc_func_1200.sdc``, ``citadelle_ldpc_shift_1200.sdc``
     - ``make layout-views``
     - the same for the fast grade; ``clk`` at 833 ps in ``func``; serves ``citadelle_ldpc_1200``
       or ``citadelle_ldpc_rectangle_1200``

Each outline has three hand-off tables in the repository, and sign-off holds each of them equal to
every build of its outline:

.. list-table::
   :header-rows: 1

   * - Table
     - L
     - Rectangle
     - Contents
   * - pin order
     - doc/pin_order.tsv
     - doc/rectangle/pin_order.tsv
     - every port with its group, edge, layer and pin centre, in placement order
   * - SRAM map
     - doc/sram_map.tsv
     - doc/rectangle/sram_map.tsv
     - every SRAM with its role, contents, instance, orientation and origin
   * - spare map
     - doc/spare_map.tsv
     - doc/rectangle/spare_map.tsv
     - every spare cell with its module, cell, origin, orientation and tie net

Corners
-------

.. list-table::
   :header-rows: 1

   * - Corner
     - Libraries
     - Supply, temperature
     - Used for
   * - SS
     - ASAP7 SS, RVT, LVT and SLVT
     - 0.63 V, 100 C
     - setup, and hold
   * - TT
     - ASAP7 TT
     - 0.70 V, 25 C
     - hold, power and IR drop (sign-off only; no view is written)
   * - FF
     - ASAP7 FF
     - 0.77 V, 0 C
     - hold

The SRAM has only a typical view. Every corner uses it, derated by 10% for its cell delays, so
every figure on a path that starts or ends at an SRAM is an estimate (see the last section).

Outline and the notch
---------------------

In the L outline the die is an L: the bounding box of 222.372 x 185.490 um with the north-east
corner, from x = 144.558 um and y = 111.240 um to the box's corner (77.814 x 74.250 um), left out
for the hard-decision decoder. The DEF's ``DIEAREA`` is that six-point outline, and it is the
block's own boundary. The kit's technology LEF defines no OVERLAP layer, so the LEF abstract cannot
state the L: its SIZE is the bounding box, and its obstructions give the shape.

To place the neighbour in the notch, the top:

1. places ``citadelle_ldpc`` as a fixed block, R0 or MY as the floorplan needs (a mirrored copy
   puts the notch at the north-west);
2. places the hard-decision decoder as a fixed block whose outline lies inside the notch, that is
   inside the block's bounding box but outside its DEF die area, and with its LLR stream pins
   facing west;
3. accepts the overlap of the two bounding boxes that a placement check reports, and checks the
   two blocks against each other with the block's DEF die area instead of its SIZE. Nothing of
   the block lies in the notch on any layer: no cell, no row, no wire, and no obstruction in the
   abstract.

The abstract's obstructions, in um from the block's origin:

- On every layer that the abstract lists (M1 to M9, Pad, and the implant, well, active and gate
  layers, 20 in all), the lower arm, ``0 0 222.372 111.240``.
- On every layer but M4 and M6, the upper arm, ``0 111.240 144.558 185.490``.
- On M4, the upper arm up to the west end of the wall pins, ``0 111.240 144.378 185.490``, and
  35 rectangles from x = 144.378 to 144.558 that leave a corridor at each of the 34 LLR pins on
  M4. On M6 the same from x = 144.360, with 34 rectangles round the 33 pins on M6.

Each corridor is as wide as its pin plus the layer's spacing on both sides (72 nm on M4 and
96 nm on M6) and runs from the pin to the notch wall, so the neighbour's wire reaches the pin from
the notch on the pin's own layer. The layout has no metal of another net in any corridor; the
abstract writer stops if it finds any. The abstract itself gives every rectangle.
scripts/check_abstract.py holds the abstract to the DEF and the pin order on every ``make
signoff``: the SIZE is the die's bounding box, every routed layer is covered exactly over the L
less the corridors, nothing covers the notch, and every pin stands where the pin order puts it.
It is seen to fail on a copy whose obstructions cover the whole box.

Pins
----

The L's signal pins sit on M4 and M6 on the west edge and the notch wall, and on M5 and M7 on
the south edge, alternating layers along each group at a pitch of 0.4 um. The pins of the south
and west edges touch the die edge. The LLR pins stand two tracks back from the notch wall, at the
end of their corridors.

.. list-table::
   :header-rows: 1

   * - Group
     - Pins
     - Edge
     - Span (um)
     - Order
   * - LLR stream
     - 67
     - notch wall (east-facing), x = 144.4
     - y = 135.0 to 161.4
     - ``llr_tdata[0]`` to ``[63]``, ``llr_tvalid``, ``llr_tlast``, ``llr_tready``
   * - decoded stream
     - 67
     - south
     - x = 34.7 to 61.1
     - ``dec_tdata[0]`` to ``[63]``, ``dec_tvalid``, ``dec_tlast``, ``dec_tready``
   * - clock and reset
     - 2
     - south, under the hub channel
     - x = 63.3 to 63.8
     - ``clk``, ``rst_n``
   * - register port
     - 77
     - west
     - y = 22.5 to 52.9
     - ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``,
       ``reg_ack``, ``reg_rdata``
   * - test
     - 36
     - west, below the register port
     - y = 6.1 to 20.0
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``

doc/pin_order.tsv gives each pin's layer and centre.

Rectangular outline
-------------------

The rectangle's die is 233.982 x 155.790 um (36,452 um2), the derivative's slot of 234 x 156 um
snapped down to the site (0.054 um) and row (0.27 um) grid. It has no notch, and the DEF's
``DIEAREA`` is the rectangle (specification, "Rectangular outline"). The top places four copies
side by side as fixed blocks, each with its engine's LLR buffer abutting its north edge.

The floorplan is mirrored about the north-south centre line, x = 116.991 um:

- The posterior hub of 2 x 2 SRAMs stands on the centre line with a 24 um channel, from y = 31.3
  to 125.4 um.
- The west half holds lanes 0 to 63 and the four low FIFO and record SRAMs. They stand upright in
  MY, with their pins to the east towards the hub, in pairs at x = 1.080 and 27.918 um on the north
  edge (FIFO ping and pong, y = 112.608 um) and on the south edge (even and odd records,
  y = 1.104 um).
- The east half holds lanes 64 to 127 and is mirrored, with its SRAMs in R0 at x = 216.162 um
  (outer) and 189.324 um (inner).

The SRAM map below gives every origin.

The abstract's SIZE is ``233.982 BY 155.79``, the die itself, so the top's placement check takes it
as the block's boundary and needs none of the L's exceptions. On every layer that the abstract
lists, one obstruction covers the whole die, ``0 0 233.982 155.790``. These layers are M1 to M9
and the LVT, RVT and SLVT implant layers, 15 in all. The writer lists the layers that the layout
uses, and the L's 20 add nwell, pwell, Gate, Active and Pad only because the L's notch carries
blockages on every layer. The rectangle has no corridors.

The supply pins are on M9 as in the L (see Power). Every signal pin touches the die edge that the
pin order names, so the top's wire reaches it from outside the block, as at the L's south and west
edges. scripts/check_abstract.py holds the rectangle's abstract to its DEF and pin order on every
``make signoff``: the SIZE is the die, every listed layer is covered over the whole die but for the
signal pins, and every pin equals its DEF pin and touches its edge. It is seen to fail on a copy
whose M5 obstruction stops 1 um short of the north edge, leaving a strip open, and on a pin moved
off its edge.

Rectangle pins
--------------

The rectangle's signal pins sit on M5 and M7 on the north and south edges, and on M4 and M6 on the
west edge, alternating layers along each group at a pitch of 0.4 um. Every pin touches the die
edge, and every port group is at least 10 um from every SRAM.

.. list-table::
   :header-rows: 1

   * - Group
     - Pins
     - Edge
     - Span (um)
     - Order
   * - LLR stream
     - 67
     - north, centred on x = 116.991
     - x = 103.836 to 130.236
     - ``llr_tdata[0]`` to ``[63]``, ``llr_tvalid``, ``llr_tlast``, ``llr_tready``
   * - decoded stream
     - 67
     - south
     - x = 88.236 to 114.636
     - ``dec_tdata[0]`` to ``[63]``, ``dec_tvalid``, ``dec_tlast``, ``dec_tready``
   * - clock and reset
     - 2
     - south centre
     - x = 116.796 and 117.200
     - ``clk``, ``rst_n``
   * - register port
     - 77
     - west, above the test pins
     - y = 70.716 to 101.100
     - ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``,
       ``reg_ack``, ``reg_rdata``
   * - test
     - 36
     - west
     - y = 54.300 to 68.304
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``

doc/rectangle/pin_order.tsv gives each pin's layer and centre.

Clocks and port budgets
-----------------------

The SDC of each mode holds these clocks and budgets, in both grades and both outlines. Port
budgets count from the mean clock arrival at the block's registers (a register near the mean is
the ``-reference_pin`` of every port delay), so the top sees the budget as time from its own clock
edge at that register. Each outline's SDC views name the reference registers of its own database.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clock
     - Period
     - Uncertainty (setup, hold)
   * - ``func``
     - ``clk``
     - 940 ps (1.064 GHz) in the base grade, 833 ps (1.2 GHz) in the fast grade
     - 28 ps, 8 ps
   * - ``func``
     - ``reg_clk``, asynchronous to ``clk``
     - 5.0 ns
     - 28 ps, 8 ps
   * - ``shift``
     - ``clk`` and ``reg_clk``
     - 10 ns each
     - 28 ps, 8 ps

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Input delay, output delay (max)
     - Minimum
   * - ``llr_*``
     - ``func``
     - 330 ps
     - 0
   * - ``dec_*``
     - ``func``
     - 470 ps
     - 0
   * - ``reg_*``
     - ``func``
     - 2.5 ns
     - 0
   * - ``scan_in``, ``scan_en``, ``test_mode``, ``scan_out``
     - ``func`` and ``shift``
     - 3.0 ns
     - 0
   * - every port
     - ``shift``
     - 3.0 ns
     - 0

Every input is driven by a BUFx4_ASAP7_75t_L and every output drives 5 fF in the SDC. The Liberty
views are written from a copy of the functional SDC without the driving cell, which the model
would otherwise count into every input arc. The handshakes between ``reg_clk`` and ``clk`` are
bounded by ``set_max_delay -ignore_clock_latency`` inside the block and need nothing from the top.

Clock and reset at the pins
---------------------------

- ``clk`` and ``reg_clk`` each enter at one pin and drive the block's own tree. Insertion delay
  from ``clk`` to the flip-flops is 259.3 to 277.1 ps at SS (mean 270.4 ps) and has a mean of
  158.8 ps at FF; the SRAM clock pins, each behind its own gate, are reached 269.0 to 277.7 ps
  after the pin at SS. From ``reg_clk`` it is 74.2 to 75.2 ps at SS. The spare flip-flops' clock
  pins are tied and are not sinks of either tree. These figures are release 2.2's, for the L,
  from scripts/clock_report.tcl on the routed design of its release build, with extracted
  parasitics. The Liberty views carry these delays in their arcs. A top that balances its tree to
  the block should use the figures of the routed block of its own outline, not those of an
  earlier stage.
- The clock at each pin must meet the SDC's driving cell (a BUFx4 on a short net) or better; the
  tree inside meets the 70 ps slew bound at SS from that drive.
- ``rst_n`` and ``reg_rst_n`` are active low and asynchronous. A pulse of any length is caught by
  the first two stages of each domain's reset synchroniser, the reset acts from the second rising
  edge of the domain's clock after the pin falls and ends on the fourth after it rises. The top
  needs no timing relation between a reset pin and either clock in functional mode, and each
  clock must run while its reset is asserted for the reset to act. Both resets are asserted
  together at power-up. Either clock may stop at any time outside its own reset without loss: each
  crossing completes once the clock runs again, and bounds given in cycles of a clock then count
  that clock's edges, waiting too while the other clock of a crossing is stopped. Four or more
  register resets while ``clk`` is stopped may bring back a status pair from before them
  (Citadelle-LDPC interface, section Resets).
- In ``shift`` mode (``test_mode`` = 1) the synchronisers are bypassed and both reset pins act on
  the flip-flops directly. They are then timed as inputs with the 3.0 ns budget, removal included,
  and must be held inactive while the chains shift. The copy of the core reset on ``reg_clk``
  holds a test-mode reset until the first ``reg_clk`` edge after the pin rises, so a pulse between
  two ``reg_clk`` edges still restarts the register handshakes.

Scan
----

``scan_en`` and ``test_mode`` are 0 in functional mode and 1 in shift mode, where both clocks run
at 100 MHz. Each chain shifts from ``scan_in[i]`` to ``scan_out[i]``, one bit per rising edge of
its clock, and inverts its data at each flip-flop (SDFH has QN only), so a chain of odd length
returns the complement of what it was given. Synchroniser flip-flops, the spare flip-flops and the
SRAMs are on no chain.

.. list-table::
   :header-rows: 1

   * - Chain (``scan_in[i]`` to ``scan_out[i]``)
     - Clock
     - Flip-flops
   * - 0, 1, 2, 4, 5, 6, 8, 9, 10, 12, 13, 14
     - ``clk``
     - 1,172 each
   * - 3, 7, 11, 15
     - ``clk``
     - 1,173 each
   * - 16
     - ``reg_clk``
     - 94

The table gives release 2.2's chains. 18,850 flip-flops are on them, and a full load of the core
chains takes 1,173 shifts, 11.73 us at 100 MHz, as in releases 2.0 and 2.1. Release 1.1 had 18,819
(1,170 or 1,171 per core chain), and release 1.0 18,580.

Release 3.0 stitches new chains in each outline. A build's lengths are those of its stitch stage's
report (build/layout/08_scan_stitch/scan_chains.tsv for the L and
build/rectangle/layout/08_scan_stitch/scan_chains.tsv for the rectangle), which the scan-shift
simulation of that outline's final netlist holds to: it shifts a pattern through every chain and
passes only on the expected count.

Power
-----

VDD and VSS enter on M9 straps that run north to south over the whole L, 1.6 um wide on a 21.6 um
pitch, up to 184.42 um in the upper arm and 110.24 um east of the notch. In the rectangle the
straps have the same width and pitch and run the whole height of the die. The top joins them from
above or along M9. The specification's IR-drop limit, 3% of VDD on each rail, is shared with the
levels above, since their drops add. In release 2.2 sign-off read these drops inside the L with
every M9 strap held at the supply, at TT on the workload:

.. list-table::
   :header-rows: 1

   * - Grade
     - SRAM power for IR drop
     - VDD
     - VSS
     - Left to the top (VDD, VSS)
     - Power on the workload
   * - base, 0.94 ns
     - 3.0 mW each
     - 1.33%
     - 0.86%
     - 1.67%, 2.14%
     - 84.8 mW: 36.0 mW fixed for the SRAMs, 21.4 mW of the SRAMs' view, 27.5 mW the rest
   * - fast, 0.833 ns
     - 3.4 mW each
     - 1.50%
     - 0.96%
     - 1.50%, 2.04%
     - 95.6 mW: 40.8 mW fixed for the SRAMs, 23.9 mW of the SRAMs' view, 31.0 mW the rest

Each grade's power comes from the workload's activity at its own clock. The bench's clock has a
whole number of picoseconds in each half period, so the fast grade's activity was taken at
0.834 ns. Release 2.1 drew 84.7 and 95.5 mW, with the same fixed parts, and read 1.33% and 0.83% at
0.94 ns and 1.50% and 0.93% at 0.833 ns; release 2.0 drew 109.5 and 123.4 mW.

SRAM map
--------

Every SRAM is fakeram_256x64 of the current memory release. No 256x128 appears in the netlist, DEF
or GDS of either outline, which scripts/check_withdrawn.py confirms on every build of ``make
signoff``. The maps are generated by the macro stage and held equal to every build of their outline
by sign-off. The L's map:

.. include:: sram_map.tsv
   :literal:

The rectangle's map:

.. include:: rectangle/sram_map.tsv
   :literal:

Instances are given without the escape characters that the DEF puts before brackets. The origin
is the placed lower-left corner of the macro in um.

Spare map
---------

The block carries 60 modules of 15 spare cells each in its base layers, in both outlines and by
the same plan (specification, "Spare cells"). Each outline's map is generated by the spare stage
and held equal to every build of that outline by sign-off. It gives each spare's instance, cell,
module, origin in um, orientation and the tie net on its inputs (for a tie cell, the net it
drives). A metal change that uses a spare cuts the input's branch off that net. In both outlines
modules spare_00 and spare_01 stand beside the register file, for changes on ``reg_clk``.

The L's map follows. The rectangle's, with the same columns, is doc/rectangle/spare_map.tsv.

.. include:: spare_map.tsv
   :literal:

Figures that rest on the SRAM's typical-only view
--------------------------------------------------

The kit gives fakeram_256x64 one typical Liberty view and no layout. These figures rest on it and
are estimates:

- every setup and hold slack of a path that starts or ends at an SRAM, in sign-off and in both
  Liberty views (in release 2.2, in the flow's extracted view of the fast grade no SRAM path
  comes within 200 ps of failing setup at SS, and hold into the SRAM inputs reads 18.7 ps or more
  at FF in the clock report; the thinnest hold of the block is +12.8 ps at FF in sign-off);
- the SRAM clock pins' insertion delay above;
- the SRAMs' share of power: the specification's fixed 3 mW each (3.4 mW in the fast grade), not
  computed from activity, and the view's own 1.345 pJ on every clock edge. The SRAM gates save
  the view's clock energy on the edges without an access. A compiled memory with ``ce_in`` low
  already draws less than on an access, so silicon would save less on the SRAMs than the view
  says. The IR-drop figures and the margin left to the top rest on the same figures;
- the GDS, in which the SRAMs are empty cells: density, DRC and connectivity inside an SRAM are not
  checked.
