First full sign-off
===================

The first complete sign-off ran on the routed design with every SRAM upright and the outline
frozen (commit 130a15b), ``make signoff``, 8 cores,
26 minutes.

21 checks passed, among them slack, clocks, electrical, routing (no router marker), DRC, LVS,
grid, macros, coverage (100% of lines, 99.7% of branches) and mutants (26 of 30, control 18 of 20).
The record check failed because no figures were recorded yet. Six checks failed on two causes.

Port buffers on the wrong net. ``structure``, ``equiv``, ``rtl``, ``gatesim``, ``power`` and ``ir``:

.. code-block:: text

   fail drivers: 153 nets with drivers that can fight ...: dec_tdata[0], dec_tdata[10], ...
   fail undriven: 53 undriven nets and pins ...: hold7177.A, port_buffer_llr_tdata_10_.A, ...
   fail loops: only in the final netlist: the loop through dec_tlast, the loop through dec_tvalid, ...
   error run: the workload test=workload fails on the final netlist: ... llr_tready low while no
         codeword is being decoded

The clock-tree stage moved each buffered port to a new net and left the old net, which keeps the
port's name in the netlist, on the logic side. In the written netlist the port and the inner net
became one signal, with two drivers on every output and an undriven buffer input on every input.
The stage now keeps the port on its own net and moves the logic to the new one. On the next
layout, structure and equivalence passed.

Raw reset past the synchronisers. ``crossings``:

.. code-block:: text

   fail reset/rst_n: rst_n reaches check_records.gate.gate_cell.ENA, which is no flip-flop, ...
         and 1112 more
   fail reset/reg_rst_n: reg_rst_n to crossings.control_acknowledge_sync.second_stage: stage 1 of 2
         ... must feed one flip-flop of its own clock and nothing else

Synthesis builds the test-mode bypass multiplexer of the reset synchroniser glitch-free, and its
redundant term keeps a path from the reset pin to the synchronised reset with ``test_mode`` at 0.
The bypass is now written as ``second_stage || (test_mode && reset_in_n)``, which equals the
multiplexer in every reachable state because the pin clears ``second_stage``. This is the one RTL
change after the freeze was first declared, and its reason is this report. On the next layout the
crossing check passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - This run
   * - setup slack, func, SS
     - +41.6 ps
   * - hold slack, FF
     - +7.8 ps
   * - clock skew, port skew
     - 36.4 ps, 16.2 ps
   * - clock-pin slew at TT
     - 46.7 ps
   * - router violations, DRC violations
     - 0, 0 (88 of 437 windows drawn by the deck; 50,187 markers of 16 rules that stock blocks
       break too are not judged)
   * - placed cells, utilisation
     - 79,545, 52.5%

Not judged in this run: power and IR drop (the workload failed on the netlist).
