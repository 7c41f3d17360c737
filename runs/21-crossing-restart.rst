Crossing restart
================

Release 3.0 as first recorded (commit 0318d1f) let the two ends of the ``CONTROL`` and ``STATUS``
handshakes restart out of step after a reset of one domain. Each end was reset by its own
synchronised copy of the other domain's reset, and the ``clk`` end entered and left a core reset
within a few ``clk`` cycles, while the ``reg_clk`` end saw it only from its second ``reg_clk`` edge
and left it on the fourth after the pin rose. Four faults followed, each with legal input:

- A register reset made the core send its last ``STATUS``/``COUNT`` pair again, so a pair from
  before the reset came back after it.
- After a short core reset during a ``CONTROL`` handshake, the core took the value in flight
  before the register side had seen the reset, and the first codeword ran on it instead of the
  register file's value.
- After two short core resets in a row, the first codeword started on the register side's resend
  after the first, and its pair reached ``STATUS`` late, because the register side then entered
  its view of the second reset.
- During a core reset the core reloaded its held ``STATUS`` and ``COUNT`` words on every edge while
  the register side could still load them.

Locked testbench
----------------

The lock's testbench adds to ``reset_core`` a two-cycle core pulse at each of the twelve ``clk``
cycles after back-to-back ``CONTROL`` writes, each followed by a one-beat frame that must sample
the register file's value, and two short core pulses in a row twelve times with ``STATUS`` and
``COUNT`` read at the 10-cycle bound; and to ``reset_reg`` a register reset after two codewords
with ``STATUS`` and ``COUNT`` read from the first cycle after it ends. It was copied byte for byte.
On the crossing unit of 0318d1f, at the base grade, ``reset_core`` failed 7 checks (a one-beat
frame's status word 0x000f0004 where 0x00110004 was due, and ``STATUS`` 0 at the bound after
double pulses) and ``reset_reg`` 12 (``STATUS`` 0x00140c09 and ``COUNT`` 2 after the reset).

Mend
----

Both handshakes now restart by tokens that each side sends through a two-stage synchroniser, so
that an end acts on the other domain's reset only once that domain has acted on it
(specification, "Clocks, resets and modes").

- Core reset: on every ``clk`` edge of a core reset the core sets a toggle to the inverse of the
  register side's echo. The ``reg_clk`` edge on which the echo changes is the register side's view
  of the reset: both of its ends restart, ``STATUS`` and ``COUNT`` clear and ``CONTROL`` is sent
  again. The core's ``CONTROL`` end stays in reset until the echo equals the toggle, so the first
  transfer that it takes was begun after that view.
- Register reset: the register side advances a two-bit Gray count on the edge on which its reset
  acts; the core echoes the count and drops its pending pair and any request on the edge on which
  the echo changes; the register side's ``STATUS`` end stays in reset until the echo equals the
  count. A count is not missed with ``clk`` stopped, and two register resets before the core has
  seen the first leave it two steps on.
- Each sender changes its held word only on a send, with its request and the synchronised
  acknowledge low and its end out of reset. The acknowledge copies have no reset, so after a
  one-sided reset a sender waits for the receiver to drop the last acknowledge.
- The copy of the register reset on ``clk`` is gone. The copy of the core reset on ``reg_clk``
  gives the register side's view in ``test_mode`` and tells it when both resets act.

A first version followed the register reset on the core side through a synchronised level of the
register side's reset. Reasoning about a ``clk`` stopped through a whole register reset showed
that the level is then never seen, and a pair from before the reset would be loaded after it; a
``CONTROL`` transfer could also be lost when the register side reset its copy of the acknowledge
while ``clk`` stood still. The Gray count and the follower acknowledges replaced it before any
layout.

Checks
------

- Bench on the RTL: all twelve runs pass at 0.94 ns and the workload and both reset runs at
  0.833 ns; ``reset_core`` and ``reset_reg`` of the lock pass at both grades. ``llr_tready`` rose
  8 to 32 ``clk`` cycles after ``rst_n`` in ``reset_core`` at 0.94 ns and 10 to 35 at 0.833 ns
  (bounds 38 and 43).
- Function checks (``make function-signoff``): lock, design, bench, coverage and mutants pass
  with the same five mutant survivors as before; no mutant on the crossing unit survives. The
  pending row that the lock allows for these runs was listed while the runs failed and dropped
  once they passed.
- Four-state reset simulation of the RTL and the clock-gate activity check pass.
- The crossing probe (tb/cdc_probe.sv, ``make cdc-probe``) drives the crossing unit with both
  reset synchronisers at random: ``CONTROL`` writes one ``reg_clk`` cycle apart, short, long and
  double core pulses, register resets with and without status beats around them, and register
  resets with ``clk`` stopped. It judges the first settings after each core reset against the
  register file's value at the pin's fall or later, every ``STATUS``/``COUNT`` pair against the
  beat that it names, no pair from before a core reset five ``reg_clk`` periods after the pin
  fell, no pair from before the edge on which a register reset acted, and a lone status beat
  within 10 ``reg_clk`` edges. 48 runs (seeds 1 to 12 at both grades, status beats dense and
  sparse) pass; a lone beat took at most 4 ``reg_clk`` edges, also next to a register reset. Each
  of three deliberate faults (tests/cases/faults/cdc_old_pair.patch, cdc_value_in_flight.patch,
  cdc_early_load.patch) fails it, and so does the crossing unit of 0318d1f, on both settings and
  pairs. With ``clk`` stopped through a register reset (up to 20 ``reg_clk`` periods after it
  ends), the core sees the reset only once ``clk`` runs again. A beat accepted on its first few
  edges may then be dropped, as the interface allows when its 4 ``clk`` cycles are counted in
  ``clk`` edges, and the next beat is shown (seed 6 at 0.94 ns: beat 848); another took 12
  ``reg_clk`` edges (beat 199 of the same run), since the restart waits for ``clk`` too. These
  beats are not judged against the bound; the interface says that a bound over a crossing also
  waits while the other clock is stopped.

Limits with clk stopped
-----------------------

Two limits of the restart with ``clk`` stopped came to light after the release. Their causes
below are read from the crossing unit, and the interface, specification and integration notes
now state them. No logic, test or layout changed, and no run was made for them.

- The count has two bits. Four register resets while ``clk`` stands bring it back to the value
  that the core last echoed, so the register side's ``STATUS`` end leaves reset with the echo
  equal to the count and loads the request that the core raised before ``clk`` stopped. The pair
  from before the first reset then shows until the next status beat or a fifth reset. Up to three
  resets leave the count apart from the echo. The probe stops ``clk`` through one register reset
  at a time and never reaches the case.
- After ``clk`` runs again, the core sees the reset on the second ``clk`` edge, when its copy of
  the count changes, and on the third drops a beat taken on the first two. Such a beat falls in the interface's
  window of possible loss of one ``reg_clk`` cycle plus 4 ``clk`` cycles counted in ``clk`` edges,
  but the interface also said that every beat accepted after the reset ends is shown. That clause
  now holds with ``clk`` running. The probe saw such beats dropped (Checks, above).

Constraints and crossing check
------------------------------

The three new crossings (the toggle, its echo, the count and its echo) are bounded in
constraints/common.sdc by the core period like the others, with hold not checked. Sign-off's
crossing check first refused the ``CONTROL`` and ``STATUS`` request synchronisers, whose stages are
now cleared while their end restarts; the restart's signals are listed under ``gated_by`` in the
four configurations, and the check passes (7 of 7) on the final netlists of the rectangle and the
L.

The first layouts chose the count's flip-flops with a bracket pattern (``register_restart\[*``)
that matched in the synthesised netlist but not in the placed design. CI's early sign-off on a
clean clone of commit 51ddaf3 then failed on ``sdc`` and ``exceptions`` in both outlines (four
exceptions matching no path), and those layouts had run without the bound on these two
crossings. A recorded sign-off already started on them was stopped. The count and its echo are now
named ``register_epoch`` and ``core_epoch``, which no other cell's name starts with, and plain
wildcards take exactly them; the early sign-off of the L passed ``sdc`` (21 of 21), ``exceptions``
and ``constrained`` in both grades on the new placement (commit dd04214).

Layouts
-------

Both outlines were laid out again from the netlist of commit dd04214 with the floorplans, pins,
SRAM slots and spare plans of release 3.0, at 8 threads each. The flow's own timer after the ECO
stage, at 0.833 ns:

.. list-table::
   :header-rows: 1

   * - Figure
     - L
     - Rectangle
   * - setup at SS
     - +47.6 ps
     - +43.8 ps
   * - hold at FF
     - +13.4 ps
     - +13.3 ps
   * - slew, capacitance and fanout violations
     - 0
     - 0

The L's tree (``make clock-report`` on that build) spreads the flip-flops 21.7 ps at SS, against
25.1 ps in the first recorded run of release 3.0; the own target of 20 ps stays missed.

Recorded sign-off
-----------------

The four configurations were signed off with ``--record`` on clean clones of commit dd04214 with
an empty HOME, at 8 threads. A ``make signoff`` in one clone rebuilt synthesis, both layouts,
views, clock reports and floorplan checks; it was stopped after citadelle_ldpc had started, so that
the rectangle could run beside it. citadelle_ldpc ran on in that clone, followed by
citadelle_ldpc_1200 and then the project's own checks of both outlines (own cases, crossing
probe, four-state reset on the RTL, and on each database scan shift, four-state reset on the
netlist, SLVT share, withdrawn shape, abstract and spare check). A second clone rebuilt synthesis
and the rectangle's layout, views, clock report and floorplan check, and signed off
citadelle_ldpc_rectangle and citadelle_ldpc_rectangle_1200; its final DEF is byte-equal to the
first clone's. The L's final DEF is byte-equal to the layout judged above. A run with
``--release --record`` together was refused by the sign-off command ("CI and releases compare
figures with the record; write it in a run of your own"), so the release run was made apart,
below.

.. list-table::
   :header-rows: 1

   * - Figure
     - L, 0.940 ns
     - L, 0.833 ns
     - Rectangle, 0.940 ns
     - Rectangle, 0.833 ns
   * - verdict
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks
   * - power at TT on the workload
     - 85.33 mW
     - 96.17 mW
     - 84.92 mW
     - 95.71 mW
   * - setup at SS
     - +152.6 ps
     - +45.6 ps
     - +150.8 ps
     - +43.8 ps
   * - hold at FF
     - +13.3 ps
     - +13.3 ps
     - +13.2 ps
     - +13.2 ps
   * - shift removal at FF
     - +22.3 ps (``rst_n``)
     - +22.3 ps
     - +26.2 ps
     - +26.2 ps
   * - IR drop, VDD
     - 1.34%
     - 1.51%
     - 1.35%
     - 1.52%
   * - placed cells, cell area
     - 85,125, 13,295 um2
     - the same database
     - 85,285, 13,259 um2
     - the same database
   * - wire length
     - 455,504 um
     - the same
     - 431,422 um
     - the same

Against the first record of release 3.0 (commit 0318d1f), the synthesised netlist is 386 cells
smaller (72,719 against 73,105) with the copy of the register reset on ``clk`` gone, the fast
grade's setup margin on ``dec_tready`` rose from +35.7 to +45.6 ps on the L, and shift removal, now
worst on ``rst_n`` into the core's reset synchroniser, is +22.3 ps on the L against +25.6 ps on
``reg_rst_n`` before. Every own check passed on both databases. The same five mutants survive in
every configuration.

Release run
-----------

Commit 0c800eb adds that record (runs/signoff.csv, the L's rows from the first clone and the
rectangle's from the second) to the sources of dd04214. ``make release`` on a clean clone of
0c800eb, with an empty HOME and 8 threads, rebuilt synthesis, both layouts, views, clock reports
and floorplan checks, signed off the four configurations under ``--release`` and ran every own
check, in 165 minutes with nothing else on the machine:

.. code-block:: text

   SIGNOFF PASS citadelle_ldpc: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS citadelle_ldpc_1200: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS citadelle_ldpc_rectangle: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS citadelle_ldpc_rectangle_1200: 31 passed; not applicable: frozen, antenna, levels
   PASS  record       18 of 18 items passed, 0 s          (each configuration)
   CDC PROBE PASS: 48 runs of the crossing unit, and each of 3 faults fails it
   own checks of the outline l: PASS
   own checks of the outline rectangle: PASS

The record item compared 18 figures in each configuration and found each equal to the recorded
one; every figure in the table above is the release run's as well. The same five mutants (8, 14,
23, 103, 108) survive in all four. The fast rectangle's figures, from the release run:
shift setup +596.9 ps, shift removal +26.2 ps on ``rst_n`` into the core's reset synchroniser,
port registers 3.4 ps from the mean arrival in ``func`` (at most 41.7) and 7.4 ps in shift, IR
drop 1.52% on VDD and 0.97% on VSS, clock slew 44.1 ps. The clock reports of both databases
equal those above (L 21.7 ps at SS, rectangle 14.4 ps), and the spare check's farthest flip-flop
outside the lanes lies 17.7 um (L) and 18.6 um (rectangle) from a spare.
