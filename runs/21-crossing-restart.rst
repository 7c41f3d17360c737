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
