Second full sign-off
====================

The second complete sign-off ran after the port-buffer and reset-bypass fixes (commit 894b775
with the rows set not yet in the bench), ``make signoff SIGNOFF_FLAGS=--record``, 31 minutes.

26 checks passed. Structure, equivalence with the synthesised netlist and with the RTL, gate
simulation (20 runs), crossings, power and IR drop now pass as well. Two checks failed.

.. code-block:: text

   FAIL  electrical   fail port_buffers: 8 ports meet logic with no buffer or pad between:
         llr_tdata[12], llr_tdata[26], llr_tdata[37], llr_tdata[3], llr_tdata[6] and 3 more
   FAIL  mutants      fail all: 83.333 % (at least 85), 25 of 30 caught
         survivor 10 (all): rtl/citadelle_reset_sync.sv:26: 'test_mode && reset_in_n' stuck at 0

The clock-tree stage buffered only ports that met logic directly. These eight drove a single
buffer when it looked, and timing repair later moved a load from behind that buffer onto the port
net. Every switching port now gets its own buffer and a held net (220 buffers).

The new bypass term of the reset synchroniser is 0 in every run of the bench, because no run used
``test_mode``. The reset run now releases ``rst_n`` with ``test_mode`` at 1 and requires the port
to be ready in the same cycle. The mutant makes it two cycles late, and the run fails on it.

.. list-table::
   :header-rows: 1

   * - Figure
     - First full sign-off
     - Second full sign-off
   * - setup slack, func, SS
     - +41.6 ps
     - +58.2 ps
   * - hold slack, worst corner
     - +7.8 ps
     - +5.6 ps
   * - clock skew, port skew
     - 36.4 ps, 16.2 ps
     - 17.6 ps, 9.5 ps
   * - power at TT on the workload
     - not run
     - 107.1 mW (SRAMs 70.3 mW)
   * - static IR drop, VDD and VSS
     - not run
     - 1.52%, 1.08% (limit 3%)
   * - router and DRC violations
     - 0, 0
     - 0, 0
   * - placed cells, cell area
     - 79,545, 12,617 um2
     - 78,470, 12,547 um2

The SRAM power and the IR drop rest on 3 mW per SRAM as the specification states, and on the
SRAM's typical-only Liberty, so they are estimates.
