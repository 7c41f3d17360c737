Trial synthesis of the full design
==================================

The first complete RTL (128 lanes, twelve SRAMs) was synthesised at the SS corner with registers
and the instantiated clock gates kept, at commit abc4804.

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - Measured
   * - cells
     - about 50,000
     - 71,288
   * - flip-flops
     - about 13,500
     - 18,595
   * - standard-cell area (um2)
     - about 8,400 with scan
     - 10,499 before scan, 11,854 after the scan swap
   * - SRAM area (um2)
     - 8,427
     - 8,427

The flop count is over the plan by 5,100. Two items explain most of it. Each lane keeps the sign
of every edge's old posterior for the flip test, about 173 cycles later, in a 29-stage delay line
(3,712 flops in all), and it keeps the incoming and the active record head (26 flops a lane,
3,328 in all). Both follow from the schedule, not from slack in the RTL. The lane count stays at
128, because 64 lanes would double every layer and miss the codeword target.

We corrected the planned size to about 72,000 cells and derived the outline from the measured
area. The locked limit of 100,000 cells allows 150,000 in the synthesised netlist.

The synthesis estimate met 940 ps with 1 ps to spare. Its worst path ran from a lane group's
plane strobe (284 loads) into a lane's serial adder, which placement later buffers.
