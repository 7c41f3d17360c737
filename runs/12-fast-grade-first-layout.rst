Fast grade: first layout of the merged RTL at 0.833 ns
======================================================

Release 2.0 starts from release 1.1's function with ECO 1 merged into the RTL (commit f7b26f1).
Before any change to the RTL, we synthesised it and laid it out in full at the fast grade's
constraints, which were then uncommitted and are those of commit 030edbe but for one line: the
flow did not yet bound the reset pins' paths to the output ports. The run used 8 threads and took
4 minutes from the floorplan to the final database.

Synthesis gave 71,977 cells, 18,843 of them flip-flops, and 18,953 um2 before the scan swap
(release 1.0's netlist: 71,657 cells and 18,837 um2). Synthesis estimated the 833 ps clock as met
with 3 ps to spare once wires, tree and port buffers are counted. On the frozen outline the
placed design filled 52% of the core, and the floorplan check's starting utilisation stayed in
its band.

Path classes
------------

``make path-classes`` takes the worst path of every endpoint within 150 ps of failing and sorts it
into the plan's closure classes (scripts/path_classes.py). Placement is timed with ideal clocks on
placement wires, global route with the tree on its routes, and the routed stage on extracted
wires, all at SS with the flow's constraints. Classes with no endpoint within 150 ps are left
out of the table: clock-gate enables, the lane broadcast, SRAM inputs and outputs, the check
records and layer FIFO, the crossings and the loader.

.. list-table:: Worst slack of each class, ps
   :header-rows: 1

   * - Class
     - Placement
     - Global route
     - Routed
     - Worst endpoint at global route
   * - ``dec_tready``
     - +83.0
     - +23.2
     - +22.7
     - ``output_unit.dec_tdata[27]``
   * - U's count path
     - +91.4
     - +92.8
     - +107.2
     - ``sequencer.layer_failures[6]``
   * - U's window and sum
     - +84.9
     - +116.0
     - +120.9
     - ``sequencer.window_sum[10]``
   * - sequencer strobes
     - +67.3
     - +81.1
     - +85.7
     - ``sequencer.stream_plane[5][2]``
   * - lane datapath
     - +90.5
     - +81.8
     - +106.7
     - ``lanes[1].check_lane.p_shift[5]`` of group 15
   * - posterior loop
     - more than +150
     - +116.2
     - +101.4
     - ``read_rotator.coarse_register[104]``
   * - other output ports
     - +105.3
     - +72.4
     - +77.6
     - ``dec_tvalid``
   * - reset pins through the test-mode bypass
     - +103.5
     - -77.5
     - +45.2
     - ``dec_tvalid``

The last row's routed figure was read with the later constraints, which bound the paths to the
output ports by 10 ns. Without that bound the flow's routed database read -49.6 ps on ``rst_n`` to
``dec_tvalid``, its only failing endpoint.

``signoff run signoff/citadelle_ldpc_1200.toml --only slack,electrical,clocks`` on this database
passed 45 of 45 slack items and 13 of 13 electrical items. The worst setup path was ``dec_tready``
to ``output_unit.dec_tdata[27]`` at +25.5 ps, and hold was +13.0 ps. The remaining classes lay
beyond +100 ps.

What it decided
---------------

- The review expected U's two adder steps to miss by about 75 and 65 ps. In a fresh placement they
  read +92.8 ps at global route, because the adders sit beside the sequencer and the group counts
  are placed along the way. The review's figures came from release 1.1, whose ECO could only put
  the new cells into gaps of the frozen layout. The third registered step of the plan is still
  taken, since it costs 27 flip-flops and no cycle, and it leaves the path free of the placement
  that happened to favour it (design review, "Review of release 2.0", G2).
- ``dec_tready`` used 833 - 470 - 28 - 25.5 = 310 ps inside the block, within its 335 ps target
  but with the least margin of any class. The synthesised cone is a port buffer, an OR2 for the
  output register's enable, an inverter, an OR2x6 fanning out to the 64 data bits, and an
  OA332-OA211-inverter chain in front of each data flip-flop, in which the enable enters first.
  The output unit is restructured so that the enable only selects a beat prepared from registers
  (G1).
- No other class needs RTL. The flow's repair at the new period, with the SLVT cells still kept out
  of repair, reached every class.
- The flow times ``rst_n`` through the test-mode bypass at the core period, because it leaves
  ``test_mode`` free. No sign-off mode has those paths. The ones that end at output ports now get
  the shift period as their bound, with a written reason in the flow's constraints.

Not checked in this run: DRC, IR drop, power, the bench and every own check. The fast grade's
bench was run on its own: at 0.833 ns the run ``reset_core`` failed (run record "Fast grade:
fixes and sign-off").
