Release 1.0: hand-off views, the notched outline and the release run
====================================================================

Release 1.0 takes the routed design of the closure work (run record "Closure margins", commit
35728dc) to a set of views that chip integration can use without running the flow: an abstract
that leaves the notch free, the pin order and the SRAM map as files, Liberty, SPEF and SDC for
the top, and a sign-off run with the release bars from a clean checkout.

Where the outline is set
------------------------

The die of the closure work was the bounding box, with the notch blocked on every layer. The
block's own boundary must be the L, so the die area of the DEF now has six corners. A database's
die area can be made an L by reading, with ``read_def -floorplan_initialize``, a DEF that holds
only the header and a six-point ``DIEAREA``; rows, tracks and wires stay as they are (the routed
DEF written after it differed from the one before only in that line).

The first trial set the outline at the floorplan stage (commit 9df3f25). Its clean-checkout
``make signoff SIGNOFF_FLAGS=--record`` gave SIGNOFF PASS (30 checks, every own check passing),
but the layout was no longer that of the closure work. Placement and pins were the same up to the
scan swap, and the global placer's arithmetic then took another course from its first timing-driven
pass (placed cell area 12,221.9 against 12,222.1 um2, an estimated wire length of 370,034 against
370,107 um), so that everything after it differed:

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Closure work, 35728dc
     - Outline at the floorplan, 9df3f25
   * - setup, func, SS
     - +80.5 ps (``dec_tready``)
     - +36.0 ps (``dec_tready`` to ``output_unit.dec_tdata[16]``)
   * - hold, FF
     - +12.8 ps
     - +10.1 ps (an address input of an SRAM)
   * - removal, shift, FF (``reg_rst_n``)
     - +27.2 ps
     - +11.3 ps
   * - clock skew, port skew
     - 12.8 ps, 6.3 ps
     - 16.0 ps, 6.3 ps
   * - SRAM clock pins at SS (clock report)
     - 260.1 to 269.4 ps
     - 251.5 to 274.4 ps
   * - placed cells, cell area
     - 79,904, 12,733 um2
     - 79,205, 12,652 um2

In the trial the port budgets of ``dec_tready`` counted from a register clocked 20 ps after the
flip-flops' mean at SS, the capturing flip-flop was clocked 18 ps before the mean, and a 30 ps hold
buffer sat on the input: 44 ps of the margin that the closure work had found went to a placement
that differed only by chance. The outline is therefore set at the final stage, on the routed
design, where it changes nothing inside the L (commit c1c203f). The ECO stage's DEF was then
byte for byte that of 35728dc, and the final DEF differed only in its ``DIEAREA``; ``signoff run
--only slack,clocks`` on that layout read +80.5 ps of setup, as the closure work did. The record
that the trial wrote was not kept.

Sign-off reports the bounding box as ``die_area_um2`` (41,248 um2) in both layouts; the L itself
is 35,470 um2.

Abstract
--------

The writer's abstract (``write_abstract_lef -bloat_occupied_layers``) closes each of 20 layers
(M1 to M9, Pad, and the well, implant, active and gate layers) with one rectangle over the
bounding box. flow/abstract.tcl replaces each with the L's rectangles: the lower arm and the
upper arm. The LLR pins stand two tracks back from the notch wall, so on M4 and M6 the upper arm
also leaves a corridor from each of the 67 wall pins to the wall, as wide as the pin and the
layer's spacing on both sides: 37 rectangles on M4 (34 pins) and 36 on M6 (33 pins). Before it
writes the abstract, the script looks for metal of any other net, signal or supply, on the
corridor's layer inside each corridor, and stops if it finds any; it found none.

scripts/check_abstract.py holds the abstract to the final DEF and the pin order: SIZE equals the
die's bounding box, the die is the L notched at the north-east, every layer that the DEF routes
on has obstructions, each layer's obstructions cover the L exactly less the corridors with no two
overlapping, none reaches into the notch, and each of the 249 signal pins stands on the layer and
at the centre that the pin order gives. On the abstract of the release build it printed:

::

    abstract: die 222.372 x 185.49 um less a notch of 77.814 x 74.250 um, 249 signal pins as in
    the pin order, 67 wall corridors, obstructions on Active, Gate, LVTN, LVTP, M1, M2, M3, M4,
    M5, M6, M7, M8, M9, Pad, RVTN, RVTP, SLVTN, SLVTP, nwell, pwell
    ABSTRACT PASS

It is seen to fail on a copy of the abstract whose obstructions cover the whole bounding box on
every layer, as the writer's own output does (tests/cases/faults/cover_notch.py, the fault
``abstract_notch_covered``): 107 problems, among them "obstruction ... covers part of the notch"
on every layer and "the pin ... is closed off from the notch" for each wall pin. It also refuses
the DEF of a rectangular die ("the die outline ... is not an L").

Hand-off tables and views
-------------------------

The pin stage writes the pin order (port, group, edge, layer, pin centre) and the macro stage the
SRAM map (role, contents, instance, orientation, origin), each with a first line that names its
generator. doc/pin_order.tsv and doc/sram_map.tsv are copies, and sign-off's ``rebuilt`` check
found both equal to the tables of every build since (2 of 2 items).

``make layout-views`` now writes the routed database, DEF, GDS, netlist, LEF, Liberty at SS and
FF, SPEF at both corners and the SDC of both modes to build/views, with their checksums. Each
Liberty view comes from a session with only its own corner loaded: the first entry of the
clock-to-output table of ``dec_tvalid`` reads 396 ps in the SS view and 216 ps in the FF view, so
the fast view does not carry the slow delays. The kit's extraction rules hold one RC corner, and
sign-off notes that one set serves both corners, so the two SPEF files are the same parasitics.
The mode SDCs are written by the timer after it reads each mode's constraints on the extracted
design, so every name is resolved and each port delay carries the reference pin that sign-off
also picks.

The release run
---------------

``make release`` ran on a clean clone of commit 82fb932 with an empty build folder and an empty
HOME, 8 threads. It rebuilt synthesis, the layout, the GDS and the views, then ran ``signoff run
signoff/citadelle_ldpc.toml --release`` and the project's own checks, in 1,747 s in all (29
minutes). Its final DEF was again that of 35728dc but for the die area. The sign-off report's
verdict lines, in the order printed:

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 42 s
    PASS  structure    7 of 7 items passed, 53 s
    PASS  placement    4 of 4 items passed, 55 s
    PASS  design       14 of 14 items passed, 83 s
    PASS  equiv        6 of 6 items passed, 217 s
    PASS  parasitics   3 of 3 items passed, 233 s
    PASS  electrical   13 of 13 items passed, 234 s
    PASS  slack        45 of 45 items passed, 240 s
    PASS  corners      11 of 11 items passed, 243 s
    PASS  crossings    7 of 7 items passed, 250 s
    PASS  grid         7 of 7 items passed, 252 s
    PASS  coverage     3 of 3 items passed, 263 s
    PASS  bench        15 of 15 items passed, 275 s
    PASS  lvs          7 of 7 items passed, 323 s
    PASS  exceptions   3 of 3 items passed, 573 s
    PASS  constrained  19 of 19 items passed, 573 s
    PASS  clocks       16 of 16 items passed, 573 s
    PASS  sdc          21 of 21 items passed, 573 s
    PASS  macros       7 of 7 items passed, 630 s
    PASS  rtl          6 of 6 items passed, 835 s
    PASS  power        4 of 4 items passed, 858 s
    PASS  gatesim      22 of 22 items passed, 906 s
    PASS  routing      6 of 6 items passed, 964 s
    PASS  ir           2 of 2 items passed, 1119 s
    PASS  drc          3 of 3 items passed, 1234 s
    PASS  mutants      2 of 2 items passed, 1351 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       5 of 5 items passed, 47 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS citadelle_ldpc: 31 passed; not applicable: frozen, antenna, levels

The report marks the run as a release. The record check compared all 16 recorded figures with
runs/signoff.csv of 35728dc and found each within its bound (setup, hold, power and wire length
equal to the last digit). The faults check saw each of the five own checks fail on its planted
fault: ``SCAN FAIL``, ``RESET X FAIL``, "withdrawn shape", "over the limit of 32%" and "covers part
of the notch". The own checks on the release build:

::

    SCAN PASS: 17 chains, longest 1156 flops, 2320 cycles
    RESET X PASS: 2287 cycles checked, status word 0000000000140801      (RTL)
    RESET X PASS: 2287 cycles checked, status word 0000000000140801      (final netlist)
    slvt_share_pct 0.01
    withdrawn_references 0
    ABSTRACT PASS

Figures of the release run (sign-off unless marked):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0, 82fb932
   * - setup, func, SS
     - +80.5 ps (``dec_tready`` to ``output_unit.dec_tdata[14]``)
   * - hold, FF and TT
     - +12.8 ps and +18.9 ps (``reg_req`` to ``registers.acknowledge``)
   * - shift: setup, hold, removal at FF
     - +701.6 ps, +12.8 ps, +27.1 ps (``rst_n`` to ``core_reset.second_stage``)
   * - SRAM paths (sign-off timing of c1c203f, the same layout)
     - at least 484 ps of setup at SS; hold +20.0 ps at FF (write data of posterior bank 0, low)
   * - clock skew, port skew, clock-pin slew at TT, mean insertion at SS
     - 12.8 ps, 6.3 ps, 38.5 ps, 255.2 ps
   * - placed cells, cell area, utilisation
     - 79,904, 12,733 um2, 52.8%
   * - power at TT on the workload, of it SRAMs and clock
     - 108.7 mW, 70.3 mW, 8.7 mW
   * - static IR drop, VDD and VSS
     - 1.52%, 0.91%
   * - mutants caught, all and control
     - 28 of 30, 18 of 20
   * - DRC
     - 0 violations on 88 of 437 windows; 49,882 stock-rule markers not judged

After the run, OpenSTA read both Liberty views of the release build (one cell each, 256 pins with
the buses) and OpenROAD read the abstract with the technology LEF (251 pins, 109 obstruction
rectangles: two on each of 18 layers, 37 on M4 and 36 on M6), both without an error.

To see more of the die than one draw of DRC windows, ``signoff run --only drc --seed N`` ran on
the same layout (c1c203f, whose final DEF and GDS equal the release build's) for seeds 2 to 5,
each on another 88 of the 437 windows. Each passed with no violation; the stock-rule markers that
they did not judge were 51,149, 50,053, 49,241 and 50,855, in 14 to 16 rules. The command does
not say which windows it drew, so how far the five draws overlap is not known.

What was not done: no DRC on all 437 windows, no device-level LVS (the kit has no deck), no RC
corner other than the kit's one, and no trial of the views at a top: no placement of the block and
a neighbour in the notch, and no timing of a top with the Liberty views, SPEF or mode SDCs.
