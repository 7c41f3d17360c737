Citadelle-LDPC integration notes
================================

The block is delivered as a routed database, GDS, netlist, SPEF, a LEF abstract, Liberty views
for SS and FF, and the functional SDC. ``make layout-gds layout-views`` builds them under
build/layout/final and build/views. The controller places four copies.

Outline and pins
----------------

The die is 222.37 x 185.49 um with the north-east corner (77.8 x 74.2 um) left for the
hard-decision decoder. The notch carries placement and routing blockages on every layer, but the
LEF abstract is a plain rectangle whose obstruction also covers the notch, so the top must cut
the notch out of the abstract before it places anything there.

Signal pins sit on M4 and M6 (vertical edges) or M5 and M7 (south edge), alternating layers
along each group. The order inside each group is the port order of the table, from bit 0 up.

.. list-table::
   :header-rows: 1

   * - Group
     - Edge
     - Span (um)
     - Order
   * - LLR stream
     - notch's east-facing inner wall, x = 144.4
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

The stage that places the pins writes the exact order and coordinates to
build/layout/03_pins/pin_order.tsv.

Power
-----

VDD and VSS come in as M9 straps across the whole block. The block's own drop is reported by
sign-off at 3 mW per SRAM. The IR-drop limit of the specification is shared with the levels
above it, so the top must budget its own drop to leave the block's within the total.

SRAM map
--------

.. list-table::
   :header-rows: 1

   * - SRAM
     - Contents
     - Instance
     - Orientation
     - Origin (um)
   * - posterior bank 0, low
     - P planes of bank-0 columns, bits 0 to 63
     - ``posterior.banks[0].halves[0].macro.macro``
     - MY
     - 34.8, 83.4
   * - posterior bank 0, high
     - bits 64 to 127
     - ``posterior.banks[0].halves[1].macro.macro``
     - R0
     - 75.5, 83.4
   * - posterior bank 1, low
     - P planes of bank-1 columns, bits 0 to 63
     - ``posterior.banks[1].halves[0].macro.macro``
     - MY
     - 34.8, 31.3
   * - posterior bank 1, high
     - bits 64 to 127
     - ``posterior.banks[1].halves[1].macro.macro``
     - R0
     - 75.5, 31.3
   * - layer FIFO ping, low
     - Q planes of even layers, lanes 0 to 63
     - ``layer_fifo.halves[0].ping.macro``
     - MY
     - 27.9, 142.3
   * - layer FIFO pong, low
     - Q planes of odd layers, lanes 0 to 63
     - ``layer_fifo.halves[0].pong.macro``
     - MY
     - 54.8, 142.3
   * - layer FIFO ping, high
     - Q planes of even layers, lanes 64 to 127
     - ``layer_fifo.halves[1].ping.macro``
     - R0
     - 204.6, 61.3
   * - layer FIFO pong, high
     - Q planes of odd layers, lanes 64 to 127
     - ``layer_fifo.halves[1].pong.macro``
     - R0
     - 204.6, 9.2
   * - check records even, low
     - records of layers 0, 2, 4, 6, lanes 0 to 63
     - ``check_records.halves[0].even_record.macro``
     - MY
     - 1.1, 142.3
   * - check records odd, low
     - records of layers 1, 3, 5, 7, lanes 0 to 63
     - ``check_records.halves[0].odd_record.macro``
     - MY
     - 1.1, 90.2
   * - check records even, high
     - records of layers 0, 2, 4, 6, lanes 64 to 127
     - ``check_records.halves[1].even_record.macro``
     - R0
     - 150.9, 1.1
   * - check records odd, high
     - records of layers 1, 3, 5, 7, lanes 64 to 127
     - ``check_records.halves[1].odd_record.macro``
     - R0
     - 177.7, 1.1

Every SRAM is fakeram_256x64 of the current memory release. No 256x128 appears in the netlist,
DEF or GDS, which scripts/check_withdrawn.py confirms on every build of ``make signoff``.

Timing views
------------

Each Liberty view was written in a session with only its own corner loaded, from a copy of the
functional constraints without the driving cells, so the fast view carries fast clock-to-output
delays. Paths that touch the SRAMs rest on their typical-only view with a 10% derate, so the
views' figures for those paths are estimates.
