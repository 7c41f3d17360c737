First placement on the derived outline
======================================

The layout stages ran through detailed placement on the real netlist at commit 78d0bde, with the
outline derived from the measured cell area at 50% of the free area.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - die
     - 221.24 x 184.41 um, notch 35% x 40%
   * - free area (core less SRAMs with halos)
     - 23,711 um2
   * - starting utilisation
     - 49.99%
   * - placed utilisation
     - 51.1%
   * - global placement overflow
     - 0.099
   * - trial global route overflow (M2 to M7)
     - 0, worst cell 116% over the south-east hub SRAM
   * - placed worst slack at SS, ideal clocks
     - +119.5 ps (target at least -47 ps)
   * - scan chains
     - 16 of 1,155 or 1,156 flops on ``clk``, one of 94 on ``reg_clk``

The worst path ran from ``dec_tready`` into the output data registers. Placement met the trial
target by a wide margin, so no RTL change was made for timing. The floorplan check passed all
22 checks, and failed on a copy with one SRAM flipped, as it should.

Not checked at this stage: hold, clock trees, and any corner other than SS.
