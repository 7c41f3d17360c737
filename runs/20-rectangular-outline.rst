Rectangular outline
===================

The rectangle is the same netlist laid out for a top that places four engines side by side
(specification, "Rectangular outline"). Its first proposal, from the data flow and mirrored about
the north-south centre line, went through the whole flow at the first try, and its first placement
gave no cause to move a slot or a pin.

.. image:: citadelle_ldpc_rectangle.png
   :width: 600

The routed layout of the recorded run with a red ring round each of the 60 spare modules
(``make OUTLINE=rectangle spare-picture``, scaled to 600 pixels): the hub of 2 x 2 SRAMs on the
centre line, and each half's four SRAMs in pairs on its north and south edges, pins towards the
hub.

Floorplan
---------

The floorplan stage derives the die from the slot and reports the area figures (build/rectangle/
layout/02_floorplan/floorplan.txt):

.. list-table::
   :header-rows: 1

   * - Figure
     - Rectangle
     - L (same netlist)
   * - die
     - 233.982 x 155.790 um, 36,452 um2 (slot 36,504 um2)
     - 222.372 x 185.490 um bounding box, 35,470 um2 of L
   * - core
     - 35,615 um2
     - 34,757 um2
   * - SRAMs with 2 um halos inside the core
     - 10,765 um2
     - 10,875 um2
   * - free area
     - 24,850 um2
     - 23,882 um2
   * - cells after the scan swap, without and with the 900 spare cells
     - 12,137 and 12,254 um2
     - 12,137 and 12,254 um2
   * - starting utilisation with the spares (floorplan check)
     - 49.3%
     - 51.3%

The starting utilisation lies in the 50 +/- 2% band, a little under the plan's 49.9% to 50.6%,
because the outer SRAMs stand flush with the core's edges, so part of their halos lies outside the
core and the free area is larger than the plan's estimate. The floorplan check holds the rectangle
to its own settings (32 items: a plain rectangle snapped down into the slot, SRAMs upright in their
slots with MY in the west half and R0 in the east half, the hub's channel of 24.05 um on the centre
line, pin sides and layers by edge, the LLR group 0.045 um from the centre line, halves of equal
row area within 0.11%, keep-outs, halos, chains). It refuses a copy with an SRAM turned R90,
another turned R270, and a copy with ``llr_tvalid`` moved onto the west edge, each on its own
item.

The first build placed the LLR group half a pitch west of the centre line (0.195 um, more than the
two sites that the check allows), because the pin stage started the group at half its span before
the line. It now starts at half the span less one pitch, and the group sits 0.045 um off the line.

First placement
---------------

The first placement was judged at detailed placement, with ideal clocks on placement wires, by
path class at both clocks, by a trial global route, and by the wire lengths of the posterior loop,
the lane strobes and the port paths, against the L's placement of the same netlist. Worst slack in
ps:

.. list-table::
   :header-rows: 1

   * - Class
     - Rectangle, 0.940 ns
     - L, 0.940 ns
     - Rectangle, 0.833 ns
     - L, 0.833 ns
   * - lane datapath
     - +165.7
     - +170.1
     - +58.7
     - +63.1
   * - ``dec_tready``
     - +169.9
     - +164.2
     - +62.9
     - +57.2
   * - output ports
     - +200.4
     - +176.2
     - +93.4
     - +69.2
   * - sequencer strobes
     - +201.7
     - +202.1
     - +94.7
     - +95.1
   * - U count path
     - +210.6
     - +204.4
     - +103.6
     - +97.4
   * - posterior loop
     - +222.4
     - +270.3
     - +115.4
     - +163.3
   * - other input ports (LLR stream)
     - +279.6
     - +207.0
     - +172.6
     - +100.0
   * - crossings and registers
     - +306.9
     - +172.2
     - +199.9
     - +65.2

The trial global route of the rectangle's placement overflowed 728 tracks on its first routes,
against 1,193 for the L's, and ended with none. Its tightest area reached 90% of what detailed
routing can fill, against 116% for the L's, on the pin faces of the south hub bank where the read
registers, the read rotator and part of the output unit share the channel. Neither mouth of the
hub channel nor any gap between an edge pair is crowded.

Wire lengths on the worst path to each endpoint, worst and mean, in um (driver to load, summed over
the path's nets):

.. list-table::
   :header-rows: 1

   * - Path
     - Rectangle
     - L
   * - read rotator to the lanes' posterior input
     - 93.7 / 40.4
     - 126.2 / 65.5
   * - posterior write register to the SRAM data registers
     - 41.5 / 18.4
     - 80.3 / 48.3
   * - SRAM data registers to the hub SRAMs' inputs
     - 62.3 / 29.4
     - 39.7 / 13.2
   * - sequencer to the lane groups' strobe copies
     - 298.3 / 117.4
     - 310.3 / 136.3
   * - ``llr_tdata`` to its first registers
     - 52.0 / 30.7
     - 163.2 / 130.4
   * - ``dec_tready`` to the output register
     - 64.5 / 54.8
     - 38.2 / 31.6
   * - ``clk`` pin to the farthest clock pin
     - 253.6
     - 253.0

No figure gave a cause to redesign. Every class is positive at both clocks, and the worst path
lies inside a lane group, where the floorplan plays no part. The posterior loop's 48 ps behind the
L come from repair's choices on a path that met 0 ps (an AO32x1 left on the last net into a lane),
not from its wire, which is shorter. ``dec_tready``'s wire is 26 um longer than the L's, because
lane groups 2 and 8 fill part of the 30 um under the hub and the output unit moves into the
channel, yet its slack is 5.7 ps better. The south hub bank's address and data registers stand
beside the north bank, so their wires run up to 62 um down the channel, with 509 ps to spare.

Closure
-------

The rectangle routed with no router violation and no overflow in every build. With the tree
stage's setup margin of 24 ps (run record "The L from the merged RTL"), the flow's figures at
0.833 ns on the routed design are +44.9 ps of setup and +13.9 ps of hold, and the port-to-port
path ``dec_tready`` leads the worst paths, as in the L.

What failed or went unchecked
-----------------------------

- The congestion of regions was estimated from the trial route's guides with an even capacity per
  layer, which reads lower than the router (56% where the router reported 90%); it served only to
  compare regions and outlines.
- The 0.940 ns figures time the fast grade's placement, since both grades share one database.
- The routed clock tree spreads 21.8 ps at SS, over the tree's 20 ps target (the first build,
  before the LLR pins moved by 0.2 um, spread 14.9 ps). The L shows the same, and the attempts are
  in run record "The L from the merged RTL".
