Fast grade: fixes and sign-off
==============================

After the first layout of the merged RTL at 0.833 ns (run record "Fast grade: first layout of the
merged RTL at 0.833 ns") three RTL changes went in, each for a named finding, and the flow gained
one bound. Every layout below ran with 8 threads from the fast grade's constraints.

Changes
-------

- U's count path (design review, "Review of release 2.0", G2; commit 504a3ed). The 16 group
  counts are now added in three registered steps: neighbouring groups in pairs, the pairs of each
  half, then the two halves. The window takes the layer count two cycles after the decision
  instead of one. No U value and no cycle count changed in any bench run, at 0.94 or 0.833 ns.
- The output unit (G1; commit 9ba772a). The beat that the output register takes when it is free
  is prepared from registers alone, and ``dec_tready`` only selects it. The cycle behaviour is the
  same, term for term. Synthesis still folds the select into the flip-flop's input gates, but the
  port's cone lost one gate level.
- Test-mode reset (found by the bench at 0.833 ns; commits eb87a0b and 1e98231). With
  ``test_mode`` at 1, ``test=reset_core`` pulses ``rst_n`` for four ``clk`` cycles. At 0.833 ns
  the pulse fell between two ``reg_clk`` edges, the register side's copy of the core reset never
  acted, ``CONTROL`` was not sent again and ``llr_tready`` stayed low (bench: "llr_tready still
  low 20 cycles after rst_n", against a bound of 19). At 0.94 ns the pulse happened to contain a
  ``reg_clk`` edge. The two cross-domain reset copies now hold a test-mode reset until the first
  edge of their own clock.
- The flow bounds the reset pins' paths to the output ports, which exist only through the
  test-mode bypass, by the 10 ns shift period (commit 030edbe).

Path classes after the first two changes
----------------------------------------

A full layout with the changes to U and the output unit (the RTL of commit 9ba772a and the
constraints of 030edbe, before the reset change)
gave these worst slacks at 0.833 ns, in the flow's timer at SS (``make path-classes``, window
150 ps):

.. list-table::
   :header-rows: 1

   * - Class
     - Placement
     - Global route
     - Routed
     - Routed, first layout
   * - ``dec_tready``
     - +95.3
     - +30.8
     - +29.7
     - +22.7
   * - U's count path
     - +87.1
     - +88.9
     - +94.5
     - +107.2
   * - sequencer strobes
     - +82.7
     - +78.5
     - +79.1
     - +85.7
   * - lane datapath
     - +81.8
     - +87.4
     - +92.9
     - +106.7

At placement the worst ``dec_tready`` endpoint moved from the data register to
``crossings.codeword_count``, which the status handover loads. Routed, the data register is again
the worst, 7 ps better than before.

First sign-off of both grades (run 3)
-------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` at commit a56912d, with the first form of the reset change
(commit eb87a0b), ran both configurations on one database in 59 minutes. Each passed 29
checks and failed one, ``crossings``::

    fail reset/rst_n: rst_n to crossings.control_acknowledge_sync.second_stage: stage 1 of 2
    (crossings.control_acknowledge_sync.second_stage) must feed one flip-flop of its own clock
    and nothing else, and feeds crossings.control_request, ...

The first form of the fix took the reset copy's first stage into the bypass gate. Synthesis
merged that gate with the fourth stage into one AO32 cell, through which the case analysis of
``test_mode`` = 0 no longer cut ``rst_n`` from the handshake flip-flops. A mux form failed the same
way, in a larger OA222 with a consensus term. The form that went in clears the fourth stage from
the pin in test mode, through an OR with the inverted ``test_mode``, which the case analysis makes
constant. In a trial layout the crossing check then passed 7 of 7, and ``llr_tready`` rose 13 and
10 cycles after the test-mode reset at 0.94 and 0.833 ns, as with the first form.

The rest of run 3 passed in both grades: fast grade setup +42.9 ps (``dec_tready`` to
``output_unit.dec_tdata[9]``), base grade +149.9 ps, hold +11.0 ps, power 109.1 and 123.0 mW, IR
drop 1.53% and 1.72%. The recorded figures were discarded with the run.

Recorded sign-off of both grades (run 4)
----------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` at commit 660906d, with every change above, gave
**SIGNOFF PASS** for citadelle_ldpc and for citadelle_ldpc_1200, 30 checks each (frozen, antenna,
levels and record not applicable), and every own check passed. It took 60 minutes.

.. list-table::
   :header-rows: 1

   * - Figure
     - citadelle_ldpc (0.940 ns)
     - citadelle_ldpc_1200 (0.833 ns)
   * - setup at SS, ``func``
     - +136.1 ps
     - +29.1 ps (``dec_tready`` to ``output_unit.dec_tdata[31]``)
   * - hold, every corner
     - +10.3 ps (FF)
     - +10.3 ps (FF)
   * - shift mode setup (the crossing bound is the grade's core period)
     - +674.5 ps
     - +567.5 ps
   * - clock skew, port skew
     - 16.0 ps, 10.3 ps
     - 16.0 ps, 10.3 ps
   * - power at TT on the workload, activity at the grade's own clock
     - 109.5 mW at 0.94 ns (SRAMs 70.3 mW)
     - 123.4 mW at 0.833 ns (SRAMs 79.3 mW)
   * - IR drop, VDD, at 3.0 and 3.4 mW per SRAM
     - 1.53%
     - 1.73%
   * - cells, synthesised and placed
     - 72,347 and 80,522
     - the same database

The fast grade's worst path::

    0.7446 ^ dec_tready (in)                          input external delay 0.470
    0.7749 ^ port_buffer_dec_tready/Y (BUFx4)
    0.7836 v INVx4_SL, 0.8080 v AND2x4_SL, 0.8445 v OR3x2_SL    the register's enable
    0.8729 v rebuffer5871/Y (BUFx12f)                 fan-out 26
    0.9198 v OA332x1, 0.9635 v OA211x2, 0.9745 ^ INVx1          the data register's input
    1.0656   capture clock at output_unit.dec_tdata[31]: 232.6 ps after the edge, early derate
    +0.0291  slack

The block uses 833 - 470 - 28 - 29 = 306 ps of the 335 ps that the review allows: 230 ps of logic,
34 ps of setup time, and 41 ps between the port's reference register (273.5 ps, late derate) and
the output register's capture clock (232.6 ps, early derate). About 25 ps of that difference is the
5% derate on two clock paths of about 250 ps, and the rest is the skew between the two registers.

The mutant survivors are the four of release 1.0 (14, 23, 103 and 108, run record "Mutant
survivors"), within both bars.

Not done: no path from the flow's placement was repaired by hand, the SLVT cells were not let into
repair, and the output register was not given useful skew. None of them was needed.
