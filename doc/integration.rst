Citadelle-LDPC integration notes
================================

These notes are for the team that places ``citadelle_ldpc`` in the controller, four copies in all.
They list the views of release 2.3, which grade each one serves, how the L-shaped outline and its
notch are meant to be used, what the top must give the block at its pins, and what a later change
in metal may touch. Figures come from the recorded sign-off of both grades of release 2.2 at commit
c14dc92 (run record "Spare cells") unless they name another run; the figures of release 2.3 come
from its recorded sign-off (run record "ECO 2"). The README names the release commits.

Release 2.3
-----------

Release 2.3 is a metal spin of release 2.2: status bit 3 becomes ``clean``, converged or limit
reached with U = 0, in the status beat and in ``STATUS`` (Citadelle-LDPC interface, section Decoded
stream). A buffer manager that reads only the low byte can then tell a clean codeword from a failed
one, also with the stop enable at 0. Release 2.2 and earlier send 0 in bit 3. Nothing else at the
ports, registers or cycle counts changes.

The change is made from 29 of release 2.2's spare cells and new wires (specification, "ECO 2").
Every cell, place, fill cell and base layer stays, and so do M8, M9 and the vias to them, the supply
grid and the clock tree (sign-off's ``frozen`` in both grades). The masks to re-cut are M2 to M7
and V1 to V6, twelve in all; the shapes of every other layer, M1 included, are release 2.2's
(``make eco2-mask-list``, run record "ECO 2").

What changes for the top, against release 2.2:

- Function: bit 3 of the status beat and of ``STATUS``, as above. A top that ignored bit 3 needs
  no change.
- Abstract: the same file, byte for byte. Pins, pin order, the outline, the obstructions and every
  port budget are unchanged.
- Liberty views: rebuilt from the new extraction, which counts the new wires' coupling to their
  neighbours. At SS the clock-to-output of ``dec_tdata`` moves by -0.5 to +7.2 ps and of the scan
  outputs by -0.7 to +2.7 ps, ``dec_tready``'s setup by -1.2 ps and its hold by +7.5 ps, every
  other arc by at most 0.8 ps, and the ``reg_clk`` internal minimum period rises by 32 ps, to 657 ps,
  through the new ``STATUS`` logic (the port runs at 5 ns). At FF the moves are about half as large.
- SDC views: the same constraints. The port delays name other reference registers, the ones
  nearest each tree's mean arrival, which the coupling moved by 0.1 to 0.2 ps:
  ``posterior.banks[1].halves[0].macro.write_data_register[24]`` on ``clk`` and
  ``crossings.count_register[14]`` on ``reg_clk``.
- SPEF: the 77 changed nets, and 3,074 unchanged nets whose capacitance moves through coupling to
  the new wires.
- Power: 84.842 mW at 0.94 ns and 95.626 mW at 0.834 ns on the workload at TT (release 2.2:
  84.839 and 95.622 mW). The 29 used spares switch only when U or the status bits change.
- Timing: sign-off's setup rises to +131.7 ps in the base grade and +24.7 ps in the fast grade,
  still on ``dec_tready``, and hold stays +13.2 ps. No path from ``dec_tready`` gains a gate.

After ECO 2, 871 of the 900 spare cells are free, in 52 untouched modules and in the unused cells of
the 8 modules that the change used (spare_00, spare_01, spare_21, spare_31, spare_37, spare_46,
spare_47 and spare_51). Of the two modules beside the register file, spare_00 keeps its two spare
flip-flops, BUFx4, XOR2, OAI22, AO22, AOI22, NOR2 and both inverters, and spare_01 its flip-flops,
BUFx4, XOR2, OAI22, AO22, both NOR2 and both inverters. doc/eco2_spares.tsv lists every used
spare's pins and every moved pin of an existing cell with its nets, and the spare check holds the
database to it and to the spare map.

Release 2.2 rebuilds from the same checkout, since ``make signoff`` and ``make release`` build it
before the ECO. Release 2.1 (commit 4cd744f) rebuilds from a fresh clone of its own commit with
``make release``.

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

``make layout-views`` builds every view from a clean checkout, through synthesis and the whole
layout, and writes them to build/views with their checksums in build/views/SHA256SUMS. Views are
built files and are not kept in the repository. Every view serves both grades but the SDC, which
comes once for each grade and mode.

Each view is first written by the target in the third column, and ``make layout-views`` copies
the routed database, DEF, GDS, netlist and SPEF from build/layout/final. These are release 2.2's.
``make eco2-views`` writes release 2.3's views, the same files, to build/eco2/views with their
checksums, from the ECO's final folder build/eco2/layout/final (``make eco2-gds`` for the GDS).

.. list-table::
   :header-rows: 1

   * - View
     - File under build/views
     - First written by
     - Notes
   * - routed database
     - ``citadelle_ldpc.odb``
     - ``make layout-final``, build/layout/final
     - OpenDB, after fill, with the notched die area
   * - DEF
     - ``citadelle_ldpc.def``
     - ``make layout-final``, build/layout/final
     - the block's own boundary: ``DIEAREA`` is the six-point L
   * - GDS
     - ``citadelle_ldpc.gds``
     - ``make layout-gds``, build/layout/final
     - cell layouts merged; the SRAMs stay empty cells, since the kit has no layout for them
   * - netlist
     - ``citadelle_ldpc.v``
     - ``make layout-final``, build/layout/final
     - final netlist with scan, clock tree and repair cells, without taps and fill
   * - LEF abstract
     - ``citadelle_ldpc.lef``
     - ``make layout-views``
     - SIZE is the bounding box; the obstructions cover the L only (see below)
   * - Liberty
     - ``citadelle_ldpc_SS.lib``, ``citadelle_ldpc_FF.lib``
     - ``make layout-views``
     - timing models of the functional mode, each written in a session with only its own corner
       loaded; the arcs hold for both grades, and the top times them at its own ``clk`` period
   * - parasitics
     - ``citadelle_ldpc_SS.spef``, ``citadelle_ldpc_FF.spef``
     - ``make layout-final`` (one file), build/layout/final
     - the kit's extraction rules hold one RC corner, so both files carry the same parasitics, as
       they do in sign-off
   * - constraints, base grade
     - ``citadelle_ldpc_func.sdc``, ``citadelle_ldpc_shift.sdc``
     - ``make layout-views``
     - each mode's constraints as the timer reads them on the extracted design, with the port
       budgets' reference pins written out; ``clk`` at 940 ps in ``func``
   * - constraints, fast grade
     - ``citadelle_ldpc_func_1200.sdc``, ``citadelle_ldpc_shift_1200.sdc``
     - ``make layout-views``
     - the same for the fast grade; ``clk`` at 833 ps in ``func``

Two hand-off tables are kept in the repository and are held equal to every build by sign-off:

- doc/pin_order.tsv: every port with its group, edge, layer and pin centre, in placement order;
- doc/sram_map.tsv: every SRAM with its role, contents, instance, orientation and origin.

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

The die is an L: the bounding box of 222.372 x 185.490 um with the north-east corner, from
x = 144.558 um and y = 111.240 um to the box's corner (77.814 x 74.250 um), left out for the
hard-decision decoder. The DEF's ``DIEAREA`` is that six-point outline, and it is the block's own
boundary. The kit's technology LEF defines no OVERLAP layer, so the LEF abstract cannot state the
L: its SIZE is the bounding box, and its obstructions give the shape.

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

Signal pins sit on M4 and M6 on the west edge and the notch wall, and on M5 and M7 on the south
edge, alternating layers along each group at a pitch of 0.4 um. The pins of the south and west
edges touch the die edge. The LLR pins stand two tracks back from the notch wall, at the end of
their corridors.

.. list-table::
   :header-rows: 1

   * - Group
     - Edge
     - Span (um)
     - Order
   * - LLR stream
     - notch wall (east-facing), x = 144.4
     - y = 135.0 to 161.4
     - ``llr_tdata[0]`` to ``[63]``, ``llr_tvalid``, ``llr_tlast``, ``llr_tready``
   * - decoded stream
     - south
     - x = 34.7 to 61.1
     - ``dec_tdata[0]`` to ``[63]``, ``dec_tvalid``, ``dec_tlast``, ``dec_tready``
   * - clock and reset
     - south, under the hub channel
     - x = 63.3 to 63.8
     - ``clk``, ``rst_n``
   * - register port
     - west
     - y = 22.5 to 52.9
     - ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``,
       ``reg_ack``, ``reg_rdata``
   * - test
     - west, below the register port
     - y = 6.1 to 20.0
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``

doc/pin_order.tsv gives each pin's layer and centre.

Clocks and port budgets
-----------------------

The SDC of each mode holds these clocks and budgets, in both grades. Port budgets count from the mean clock
arrival at the block's registers (a register near the mean is the ``-reference_pin`` of every
port delay), so the top sees the budget as time from its own clock edge at that register.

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
  pins are tied and are not sinks of either tree. These figures come from
  scripts/clock_report.tcl on the routed design of the release build, with extracted parasitics.
  The Liberty views carry these delays in their arcs. A top that balances its tree to the block
  should use the figures of the routed block, not those of an earlier stage.
- The clock at each pin must meet the SDC's driving cell (a BUFx4 on a short net) or better; the
  tree inside meets the 70 ps slew bound at SS from that drive.
- ``rst_n`` and ``reg_rst_n`` are active low and asynchronous. A pulse of any length is caught by
  the first two stages of each domain's reset synchroniser, the reset acts from the second rising
  edge of the domain's clock after the pin falls and ends on the fourth after it rises. The top
  needs no timing relation between a reset pin and either clock in functional mode, and each
  clock must run while its reset is asserted for the reset to act (Citadelle-LDPC interface,
  section Resets).
- In ``shift`` mode (``test_mode`` = 1) the synchronisers are bypassed and both reset pins act on
  the flip-flops directly. They are then timed as inputs with the 3.0 ns budget, removal included,
  and must be held inactive while the chains shift. The copy of each reset in the other domain
  holds a test-mode reset until the first edge of that domain's clock after the pin rises, so a
  pulse between two ``reg_clk`` edges still restarts the register handshakes.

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

18,850 flip-flops are on chains; a full load of the core chains takes 1,173 shifts, 11.73 us at
100 MHz, as in releases 2.0 and 2.1. Release 1.1 had 18,819 (1,170 or 1,171 per core chain), and
release 1.0 18,580.

The lengths are those of the stitch stage's report of the build
(build/layout/08_scan_stitch/scan_chains.tsv), which the scan-shift simulation of the final
netlist holds to: it shifts a pattern through every chain and passes only on the expected count.

Power
-----

VDD and VSS enter on M9 straps that run north to south over the whole L, 1.6 um wide on a 21.6 um
pitch, up to 184.42 um in the upper arm and 110.24 um east of the notch. The top joins them from
above or along M9. The specification's IR-drop limit, 3% of VDD on each rail, is shared with the
levels above, since their drops add. Sign-off read these drops inside the block with every M9
strap held at the supply, at TT on the workload:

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
or GDS, which scripts/check_withdrawn.py confirms on every build of ``make signoff``. The map,
generated by the macro stage and held equal to every build by sign-off:

.. include:: sram_map.tsv
   :literal:

Instances are given without the escape characters that the DEF puts before brackets. The origin
is the placed lower-left corner of the macro in um.

Spare map
---------

The block carries 60 modules of 15 spare cells each in its base layers (specification, "Spare
cells"). The map, generated by the spare stage and held equal to every build by sign-off, gives each
spare's instance, cell, module, origin in um, orientation and the tie net on its inputs (for a tie
cell, the net it drives). A metal change that uses a spare cuts the input's branch off that net.
Modules spare_00 and spare_01 stand beside the register file, for changes on ``reg_clk``.

.. include:: spare_map.tsv
   :literal:

Figures that rest on the SRAM's typical-only view
--------------------------------------------------

The kit gives fakeram_256x64 one typical Liberty view and no layout. These figures rest on it and
are estimates:

- every setup and hold slack of a path that starts or ends at an SRAM, in sign-off and in both
  Liberty views (in the flow's extracted view of the fast grade no SRAM path comes within 200 ps
  of failing setup at SS, and hold into the SRAM inputs reads 18.7 ps or more at FF in the clock
  report; the thinnest hold of the block is +12.8 ps at FF in sign-off);
- the SRAM clock pins' insertion delay above;
- the SRAMs' share of power: the specification's fixed 3 mW each (3.4 mW in the fast grade), not
  computed from activity, and the view's own 1.345 pJ on every clock edge. The SRAM gates save
  the view's clock energy on the edges without an access. A compiled memory with ``ce_in`` low
  already draws less than on an access, so silicon would save less on the SRAMs than the view
  says. The IR-drop figures and the margin left to the top rest on the same figures;
- the GDS, in which the SRAMs are empty cells: density, DRC and connectivity inside an SRAM are not
  checked.
