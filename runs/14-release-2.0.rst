Release 2.0: one database, two grades
=====================================

Release 2.0 is release 1.1's function built afresh from the merged RTL and signed off as the base
grade (``citadelle_ldpc``, 0.940 ns) and the fast grade (``citadelle_ldpc_1200``, 0.833 ns). The
layout is made at the fast grade's constraints. The runs that decided it are in the records
"Fast grade: first layout of the merged RTL at 0.833 ns" and "Fast grade: fixes and sign-off".

.. image:: citadelle_ldpc_2.0.png
   :width: 600

The routed layout (final stage, drawn by scripts/layout_image.tcl and scaled to 600 pixels): the
twelve SRAMs in green, the notch in purple, the standard cells in grey.

Release run
-----------

``make release`` on a clean clone of commit edf8aea, with an empty build folder and an empty HOME,
rebuilt synthesis, the layout, the GDS and the views, ran ``signoff run --release`` on
citadelle_ldpc and then on citadelle_ldpc_1200, and then the project's own checks. It took 61
minutes on 8 threads, while a CI run shared the machine for its first 16 minutes.

- citadelle_ldpc: **SIGNOFF PASS**, 31 checks passed (frozen, antenna and levels not applicable),
  the record compared 18 of 18 figures with those recorded at commit 660906d.
- citadelle_ldpc_1200: **SIGNOFF PASS**, 31 checks passed (the same three not applicable), record
  18 of 18.
- Own checks: ``SCAN PASS: 17 chains, longest 1173 flops, 2354 cycles``; ``RESET X PASS: 2287
  cycles checked`` on the RTL and on the final netlist; ``slvt_share_pct 0.05`` (40 of 80,522
  cells); ``withdrawn_references 0``; ``ABSTRACT PASS`` (249 signal pins as in the pin order, 67
  wall corridors); the floorplan check 23 of 23, starting utilisation 50.7%.
- The synthesised netlist, the placed DEF, the final DEF and the layout picture equal those of the
  recorded run at 660906d byte for byte, and every figure below is the same in both runs.

The fast grade's sign-off, as printed::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        16 of 16 items passed, 128 s
    PASS  crossings    7 of 7 items passed, 191 s
    PASS  slack        45 of 45 items passed, 367 s
    PASS  power        4 of 4 items passed, 980 s
    PASS  ir           2 of 2 items passed, 1178 s
    PASS  drc          3 of 3 items passed, 1355 s
    PASS  mutants      2 of 2 items passed, 1495 s
    PASS  faults       5 of 5 items passed, 54 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS citadelle_ldpc_1200: 31 passed; not applicable: frozen, antenna, levels

(lines of rebuilt, size, structure, placement, design, grid, coverage, equiv, parasitics,
electrical, corners, lvs, macros, exceptions, constrained, clocks, sdc, rtl, gatesim, routing and
goals left out, each a PASS with all its items)

Worst path classes
------------------

The flow's timer on the routed database (``make path-classes PATH_CLASS_STAGE=13_eco``, window
200 ps, at SS, flow constraints of each grade) gives the worst endpoint of each class. Classes with
no endpoint within 200 ps of failing at 0.833 ns are left out: clock-gate enables, SRAM inputs and
outputs, the lane broadcast, the crossings and the paths into the lane groups. The reset pins'
paths through the test-mode bypass, which only the flow times, read +69.9 ps at 0.833 ns.

.. list-table:: Worst slack of each class on the routed database, ps
   :header-rows: 1

   * - Class
     - 0.940 ns
     - 0.833 ns
     - Worst endpoint at 0.833 ns
   * - ``dec_tready``
     - +135.7
     - +28.7
     - ``output_unit.dec_tdata[31]``
   * - sequencer strobes
     - +134.1
     - +27.1
     - ``sequencer.stream_plane[5][2]``
   * - lane datapath
     - +155.2
     - +48.2
     - ``lanes[2].check_lane.p_shift[5]`` of group 0
   * - other input ports
     - +179.8
     - +72.8
     - ``loader.beat_index[3]``
   * - output ports
     - +189.8
     - +82.8
     - ``dec_tdata[35]``
   * - U's count path
     - +198.4
     - +91.4
     - ``sequencer.half_failures[0][6]``
   * - U's window and sum
     - more than +200
     - +94.6
     - ``sequencer.window_sum[9]``
   * - posterior loop
     - more than +200
     - +103.2
     - ``read_rotator.coarse_register[116]``
   * - into the posterior loop
     - more than +200
     - +113.5
     - a write data register of posterior bank 1
   * - loader
     - more than +200
     - +144.2
     - ``loader.planes[0][1][38]``
   * - check records and layer FIFO
     - more than +200
     - +157.4
     - ``lanes[4].check_lane.fifo_in`` of group 4

Sign-off's worst path is ``dec_tready`` to ``output_unit.dec_tdata[31]`` in both grades, +136.1 ps
at 0.940 ns and +29.1 ps at 0.833 ns. Every other class of the fast grade keeps more than 27 ps in
the flow's view.

Against release 1.1
-------------------

Release 1.1's figures come from its release run (run record "ECO 1"), at 0.940 ns. Release 2.0's
come from the recorded sign-off at commit 660906d, which the release run compared with.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 2.0, base grade
     - Release 2.0, fast grade
   * - setup at SS, ``func``
     - +32.2 ps (group count to quarter sum)
     - +136.1 ps (``dec_tready``)
     - +29.1 ps (``dec_tready``)
   * - hold, every corner
     - +12.8 ps
     - +10.3 ps
     - +10.3 ps
   * - clock skew, port skew
     - 17.3 ps, 11.4 ps
     - 16.0 ps, 10.3 ps
     - 16.0 ps, 10.3 ps
   * - clk flip-flop spread at SS (tree target 20 ps)
     - 19.6 ps
     - 16.6 ps
     - 16.6 ps
   * - cells, synthesised and placed
     - 73,081 and 81,268
     - 72,347 and 80,522
     - the same
   * - standard-cell area
     - 12,938 um2
     - 12,896 um2
     - the same
   * - utilisation of the core, placed
     - 53.3%
     - 53.2%
     - the same
   * - starting utilisation (floorplan check)
     - 49.9% (release 1.0's netlist)
     - 50.7%
     - the same
   * - power at TT on the workload
     - 109.1 mW
     - 109.5 mW at 0.94 ns
     - 123.4 mW at 0.834 ns
   * - static IR drop, VDD and VSS
     - 1.52%, 0.91% (3.0 mW per SRAM)
     - 1.53%, 0.94% (3.0 mW)
     - 1.73%, 1.06% (3.4 mW)
   * - scan chains
     - 16 of 1,170 or 1,171, one of 94
     - 16 of 1,172 or 1,173, one of 94
     - the same

Release 1.1's setup figure was set by U's adders, which the ECO had to place in the gaps of a
frozen layout. In the rebuilt database the adders sit by the sequencer and the third count step
splits them, so the worst path is ``dec_tready`` again, as in release 1.0.

What failed or went unchecked
-----------------------------

- The bench at 0.833 ns found the test-mode reset defect; the first fix failed sign-off's crossing
  check, and the second passed (run record "Fast grade: fixes and sign-off").
- The fast grade's power was taken with the bench's clock at 0.834 ns, since its half period is a
  whole number of picoseconds. Its SRAM power for IR drop is the specification's 3.4 mW, not a
  measured figure.
- The DRC deck ran on a random draw of windows, as in every release; the stock-rule markers were
  not judged. There is no device LVS, and the SRAMs are black boxes in the GDS.
- The SS and FF timing share one RC corner. The Liberty views were compared with release 1.1's arc
  by arc at their first table entries, but no top has read them.
- The mutant survivors are the four of release 1.0, argued and not proved.
- ``dec_tready`` keeps 29.1 ps at 0.833 ns, the least of any path in either grade. No useful skew
  or SLVT repair was tried, as none was needed.
