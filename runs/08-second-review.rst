Second review: reset timing and settings after a core reset
===========================================================

A second reading of the plan gave four cases (R1 to R4 in the design review). For each we first
added the test that would show it and ran it on the design as it stood, at commit 45f446c.

.. list-table::
   :header-rows: 1

   * - Case
     - Test
     - Result on 45f446c
   * - R1, settings after a core reset
     - ``test=reset_core`` with ``CONTROL`` away from its reset value, restarts after resets in
       mid-load, mid-decode and mid-unload, a write during the reset and a three-cycle pulse
     - fails: ``limits.0 took 2743 cycles, the model 2239``, status beat at limit 4
   * - R2, port gates moved by the reset pin
     - bench assertion in every run: a handshake output may change only on its clock's edge
     - fails: ``llr_tready 0, dec_tvalid 0 changed at 5255.000 ns, between clk edges`` and
       ``reg_ack 0 changed at 941.000 ns, between reg_clk edges``
   * - R3, SRAMs turned by 90 degrees
     - floorplan check verdict for upright SRAMs, and copies with an SRAM turned R90 and R270
     - passes on the design, both copies refused
   * - R4, read before the layer two back writes
     - broken code table with column 69 in layer 6 slot 26 and layer 0 slot 0
     - the schedule check refuses it, the design's table passes

R3 and R4 needed no change to the design. The SRAMs already stood R0 or MY, and the
construction script already replayed three iterations and looked up the latest holder of each
column, so the tests only show what was there.

Cause and fix of R1 and R2
--------------------------

The reset synchroniser's output fell with the pin, and the port gates and the logic reset took it
directly. A reset could therefore move ``llr_tready``, ``dec_tvalid`` or ``reg_ack`` anywhere in a
cycle. Two flip-flops without reset now follow the two cleared stages, and both the logic reset
and the port gates take the last one. The reset asserts on the second rising edge after the pin
falls and releases on the fourth after it rises. In test mode the last stage is held at 1 and the
pin acts directly, as before.

The core's copy of ``CONTROL`` returned to its reset value on a core reset, and a first beat could
sample it before the register side had sent the file again. A valid flag on the copy is now
cleared by the core reset and set by the first transfer, and ``llr_tready`` waits for it. The
register side already saw short core resets through its own synchroniser, whose first stages the
pin clears, so the three-cycle pulse did make it send ``CONTROL`` again, and only the waiting was
missing. In the bench ``llr_tready`` now rises 27 to 28 ``clk`` cycles after ``rst_n``, against a
bound of 6 ``reg_clk`` plus 6 ``clk`` cycles (38), and 8 cycles in test mode (bound 17). All
eleven bench runs pass, and the four-state reset run passes on the RTL.

Sign-off
--------

``make signoff`` ran on the build folder at commit 26c8f37 (8 cores, 36 minutes). Every check
passed except ``record``, because the setup slack and the excepted endpoints had moved:

.. code-block:: text

   FAIL  record       16 of 18 items passed
           fail excepted_endpoints: 286, recorded as 282 (within 0.02)
           fail setup_slack_ns: 0.017213, recorded as 0.073092 (within 0.0188)
   PASS  mutants      2 of 2 items passed   (28 of 30, control 18 of 20)
   SCAN PASS: 17 chains, longest 1156 flops, 2320 cycles
   RESET X PASS: 2287 cycles checked (RTL and final netlist)

The worst setup path is the one of the earlier runs, ``dec_tready`` to
``output_unit.dec_tdata[17]`` with its 470 ps input budget, now +17.2 ps. Synthesis gave 296 more
cells, placement moved, and hold repair put two buffers (59 ps) on the ``dec_tready`` input
inside this path. Four more endpoints fall under the reset pins' bounded delays (the two new stages
in each synchroniser). The slack and exceptions figures were then written again with
``signoff run --only slack,exceptions --record`` (commit 63a3ba7).

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off pass (2324f37)
     - This run (26c8f37)
   * - setup slack, func, SS
     - +73.1 ps
     - +17.2 ps
   * - hold slack, worst corner
     - +10.1 ps
     - +10.1 ps (FF)
   * - removal, shift, FF
     - +12.4 ps
     - +12.9 ps (``reg_rst_n`` to ``register_reset.first_stage``)
   * - clock skew, port skew
     - 17.3 ps, 9.3 ps
     - 31.5 ps, 15.6 ps
   * - clock-pin slew at TT
     - 47.8 ps
     - 47.6 ps
   * - power at TT on the workload
     - 107.1 mW
     - 107.1 mW
   * - static IR drop, VDD and VSS
     - 1.52%, 1.09%
     - 1.52%, 0.89%
   * - synthesised cells, placed cells, cell area
     - 71,349, 78,585, 12,557 um2
     - 71,645, 77,959, 12,529 um2
   * - mutants caught, all and control
     - 27 of 30, 18 of 20
     - 28 of 30, 18 of 20

The four survivors (14, 23, 103 and 108) are ones argued in 05-mutant-survivors.rst. The setup
margin is now thin, and the clock skew figure nearly doubled, which we have not traced yet. Both
are within the limits.

Clean checkout
--------------

``make signoff`` then ran on a clean checkout of commit 63a3ba7 with an empty build folder, in 37
minutes on 8 cores. Its final DEF is identical to the one above, and it passed with the renewed
record:

.. code-block:: text

   PASS  record       18 of 18 items passed
   SIGNOFF PASS citadelle_ldpc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SCAN PASS: 17 chains, longest 1156 flops, 2320 cycles
   RESET X PASS: 2287 cycles checked (RTL and final netlist)
   slvt_share_pct 0.01
   withdrawn_references 0
   floorplan check: 23 checks, 0 failed

The command's notes on what it leaves unchecked are those of 07-signoff-pass.rst, except that
the DRC deck now left 50,005 stock-rule markers in 14 rules unjudged on its 88 sampled windows.

