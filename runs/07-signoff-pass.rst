Sign-off pass
=============

The third complete sign-off ran on commit 2324f37 with ``make signoff SIGNOFF_FLAGS=--record``
(8 cores, 37 minutes for the command while CI ran beside it). The build folder held the stages of
that commit, the layout rebuilt from the clock tree on after the port-buffer change. The command
and the project's own checks passed:

.. code-block:: text

   PASS  slack        45 of 45 items passed
   PASS  electrical   13 of 13 items passed
   PASS  crossings    7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed   (27 of 30, control 18 of 20)
   SIGNOFF PASS citadelle_ldpc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SCAN PASS: 17 chains, longest 1156 flops, 2320 cycles
   RESET X PASS: 2287 cycles checked (RTL and final netlist)
   slvt_share_pct 0.01
   withdrawn_references 0
   floorplan check: 22 checks, 0 failed

Worst paths at SS in ``func``:

.. code-block:: text

   setup         +73.1 ps  dec_tready to output_unit.dec_tdata[8] (470 ps input budget)
   output setup  +197.2 ps output_unit.dec_tdata[23] to dec_tdata[23]
   hold (FF)     +10.1 ps  llr_tdata[3] to loader.planes[1][3][16]
   removal       +12.4 ps  reg_rst_n to register_reset.second_stage (shift, FF)

.. list-table::
   :header-rows: 1

   * - Figure
     - Second full sign-off
     - This run
   * - setup slack, func, SS
     - +58.2 ps
     - +73.1 ps
   * - hold slack, worst corner
     - +5.6 ps
     - +10.1 ps
   * - clock skew, port skew
     - 17.6 ps, 9.5 ps
     - 17.3 ps, 9.3 ps
   * - clock-pin slew at TT
     - 47.7 ps
     - 47.8 ps
   * - power at TT on the workload
     - 107.1 mW
     - 107.1 mW (SRAMs 70.3, clock 7.3, leakage 1.6)
   * - static IR drop, VDD and VSS
     - 1.52%, 1.08%
     - 1.52%, 1.09%
   * - placed cells, cell area, utilisation
     - 78,470, 12,547 um2, 52.3%
     - 78,585, 12,557 um2, 52.4%
   * - router and DRC violations
     - 0, 0
     - 0, 0
   * - coverage, lines and branches
     - 100%, 99.7%
     - 100%, 100%

What this pass leaves unchecked, as the command's notes say:

- The DRC deck ran on 88 of the die's 437 windows, drawn at random, and 51,140 markers of 15 rules
  that stock ASAP7 blocks break too were not judged.
- ASAP7 has no LVS deck. LVS traced the GDS's metal and vias to the cells' pins, and the SRAMs are
  black boxes taken as their LEF pins, because the kit ships no layout for them.
- Every path that touches an SRAM, the SRAM power and the IR drop rest on the SRAM's typical-only
  abstract view (10% derate, 3 mW each), so those figures are estimates.
- Power comes from a zero-delay simulation, so glitch power is left out.
- Equivalence and the RTL comparison hold scan_en and test_mode at 0. Shift mode is covered by the
  project's scan shift simulation, which is zero-delay and does not check hold.

The same ``make signoff`` then ran on a clean checkout of commit ec7d81f, which adds only
documents and runs/signoff.csv, with an empty build folder, in 39 minutes. Its final DEF was
identical to this run's, it gave ``SIGNOFF PASS citadelle_ldpc: 29 passed`` (the record check
now comparing with runs/signoff.csv), and every project check passed again.
