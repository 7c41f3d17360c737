First route to GDS
==================

The back-end stages (clock tree, global and detailed routing, ECO, fill, GDS) ran on the placed
design, and sign-off judged timing alone (``--only slack,electrical,clocks``).

Three faults showed up and were fixed, one in the constraints and two in the flow:

- ``setup/func/SS`` failed by 2.35 ns: ``scan_in[11]`` to a lane flop's scan input, 16 endpoints.
  The timer checks setup at the first flop's scan input even with ``scan_en`` held at 0, and the
  functional constraints gave ``scan_in`` its 3.0 ns shift budget. The paths are now false in
  ``func``, with the reason above the exception, and the testbench drives ``scan_in`` at random
  in every run to show that no output depends on it.
- 25 ports reached logic without a buffer. The clock-tree stage now buffers every such port.
- Clock-pin slew at TT was 104 ps on 258 pins, on the leaves that also drove an SRAM. Each SRAM now
  gets its own buffer beside its nearest leaf buffer.

After the fixes slack, electrical and clocks passed:

.. code-block:: text

   setup/func/SS          +0.0678 ns
   output_setup/func/SS   +0.0504 ns, rst_n to dec_tvalid
   hold/func/FF           +0.0086 ns, records SRAM address pin
   clock slew at TT       49 ps (limit 60)
   port skew              11.8 ps

The router left 1,210 violations, all on the pin rows of the four SRAMs turned by R90 and R270.
The SRAM's M4 obstruction covers the whole macro, so a turned macro's pins, which then face north
or south, can be reached only where an M4 track crosses them, and every patch there overlaps the
obstruction. The eight upright SRAMs routed clean. The next run stands every SRAM upright.
