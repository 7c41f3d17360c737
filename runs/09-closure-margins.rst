Closure margins: clock skew, the decoded-stream input and the own checks
=========================================================================

The sign-off of commit 63a3ba7 passed with margins whose cause we had not read. The clock skew
had risen from 17.3 to 31.5 ps without a change to the tree stage, setup was +17.2 ps on
``dec_tready`` with 59 ps of hold buffers on that input, hold and removal stood near 10 ps, and
four of the project's own checks had never been seen to fail. The outline frozen with the RTL is
now a goal of the limits as well (``die_area_um2`` at most 41,248 um2). ``signoff run --only
lock,goals,bench,placement`` passed on the existing layout with a die area of 41,248 um2
(222.37 x 185.49 um), before any other change.

Every layout below was built from the same netlist with 8 threads. The sign-off figures of the
intermediate runs come from ``signoff run --only slack,clocks``.

Clock skew
----------

scripts/clock_report.tcl now breaks the insertion delay down by region, clock gate, port
interface, SRAM buffer and leaf, at SS and FF. Run on the routed databases of 2324f37 and of the
layout at 26c8f37, it showed which sinks moved (SS, mean of each group, ps):

.. list-table::
   :header-rows: 1

   * - Group
     - 2324f37
     - 26c8f37
   * - flip-flops, least to most
     - 219.1 to 237.2 (18.1)
     - 211.0 to 240.7 (29.8)
   * - upper arm, lower arm west, lower arm east, hub channel
     - 228.8, 228.1, 228.1, 229.7
     - 234.0, 221.1, 220.7, 226.6
   * - lane-group gates, latency at the gate's clock pin
     - 110.7 to 119.1
     - 103.4 to 107.9 (lower arm), 117.1 to 126.7 (upper arm)
   * - flip-flops behind each lane-group gate
     - 226.2 to 232.7
     - 214.9 to 237.9
   * - SRAMs
     - 234.1 to 246.0 (11.9)
     - 220.1 to 243.6 (23.4)
   * - port registers: LLR in, ``llr_tready``, ``dec_tready``, decoded out
     - 233.3, 226.7, 226.5, 226.5
     - 230.9, 218.0, 218.0, 219.7

The leaves themselves spread by 0.6 to 4 ps, and the subtrees below the lane-group gates added
107 to 116 ps. Most of the skew came from above the gates. The builder hung the gates of lane
groups 2, 3, 6 and 7 on one BUFx12f whose net spans 157 um (fanout 5), and they were clocked at 125
to 127 ps, while the lower arm's gates sat on nets of 41 to 101 um and were clocked at 103 to
108 ps. The builder's own estimate of the tree was 16.9 ps (15.3 ps at 2324f37), within its 40 ps
target, so it had no reason to balance further, but the RC delay of the long nets put those four
gates 20 ps after the others once routed. The RTL change of 26c8f37 moved the placement (296 more cells) and with it the gates,
which explains why the same tree stage gave a different tree.

Two changes went into the tree stage (commit f27994c):

- The skew target is 20 ps instead of 40 (derived in the specification's section on clock
  trees). The builder then balanced to 7.8 ps in its estimate, and the lane-group gates' clock
  pins lie within 132.5 to 139.2 ps.
- Each SRAM clock buffer is a BUFx8 sized for the 25 fF pin, instead of a copy of the nearest
  leaf's cell. Four SRAMs had sat behind BUFx4f copies and were clocked about 20 ps late at SS
  (263 to 273 ps against a mean of 251).

A trial that only bounded the distance between tree buffers to 50 um, to cut the long nets, made
the tree worse (routed spread 23.2 ps, mean insertion delay 272 ps), and with the 20 ps target as
well it gave 22.3 ps. It was dropped.

Decoded-stream input
--------------------

The FF hold path and the SS setup path of ``dec_tready`` both count from the register that
``at_mean_arrival`` picks as nearest the mean clock arrival. Sign-off reads the parasitics before
the SDC and picks again at each corner. The flow read the SDC before any wire was estimated, in
one session for both corners, and its pick (``groups[15].lane_group.group_plane[5]``) was clocked
13 ps early at SS and 8 ps early at FF once the wires were in:

.. code-block:: text

   flow, SDC read before the wires   SS reference 232.7 ps   FF reference 113.7 ps
   flow, SDC read on the wires       SS reference 245.4 ps   FF reference 121.9 ps

At FF the flow therefore saw ``dec_tready`` arrive 8 ps earlier than sign-off does, against capture
flip-flops whose clock it also saw later than the reference. Hold repair at the clock tree stage
added ``hold6709`` and at global route ``hold7556`` (26 ps at FF, 58 ps at SS), both on the branch
to the 64 data enables. At SS the same pick made the flow's setup on this path optimistic (flow
+26.2 ps, sign-off +17.2 ps), so no repair step saw the loss. The capture flip-flops were clocked
7 ps before the mean at both corners, which cost setup 7 ps and helped hold, and the port buffer
stands at the pin; neither set the hold buffers. Over all inputs, 113 hold buffers lay within six
cells of the LLR, decoded-stream and register-port inputs, and 38 do now.

Every stage now reads the SDC again once its parasitics are estimated or extracted, and the
timing views and the final SDC are written from the extracted design (commit f528aa6). One hold
buffer remains on ``dec_tready`` (15 ps at FF, 37 ps at SS). It comes from the repair at the clock
tree stage, where the placement estimate read 6 ps of hold on ``output_unit.read_index`` against
the 10 ps margin. Routed, that path has 28 ps of hold with the buffer, so the buffer is the
margin's doing, and the setup path keeps +53 ps.

Thinnest hold and removal
-------------------------

The hold of ``llr_tdata[3]`` into ``loader.planes[1][3][16]`` (+10.1 ps at FF) had the same
cause as ``dec_tready``: the hold buffers that the flow put on the LLR inputs for a reference 8 ps
early, repaired to the 10 ps margin: two hold buffers sat behind ``llr_tdata[3]``. The loader's
gated clock was 6 ps after the mean at FF. Now none does, and the input's worst hold is 34.6 ps in
the flow's extracted view, set by the port buffer and the AO32 in front of each plane register.

The removal of ``reg_rst_n`` at ``register_reset.first_stage`` in shift mode is by design. Shift
mode bypasses the synchroniser, so the pin releases the flop directly, with a budget of 0 ps after
the mean ``reg_clk`` arrival, while the flop needs 21 ps of removal time and 8 ps of uncertainty.
Two hold buffers (32 ps at FF, 35 ps now) lift it past the repair margin, and sign-off reads
+16.9 ps (+12.9 ps before). In ``func`` the release is resolved by the synchroniser and has no
removal check.

Repair margins
--------------

The margins of the repair steps were taken from how each run's figures moved between stages and
to sign-off (ps, setup at SS and hold at FF; the setup column of the flow is the worst path that
sign-off also times, ``dec_tready`` in every case):

.. list-table::
   :header-rows: 1

   * - Run
     - Clock tree
     - Global route
     - Routed (flow)
     - Sign-off
   * - 63a3ba7, as signed off
     - setup 48.1, hold 10.0
     - setup 25.2, hold 10.9
     - setup 26.2, hold 8.7
     - setup 17.2, hold 10.1
   * - trial: f528aa6 with a 20 ps target
     - setup 28.4, hold 10.0
     - setup 31.1, hold 10.5
     - setup 30.3, hold 7.3
     - setup 31.9, hold 5.5
   * - f27994c
     - setup 8.6, hold 10.0
     - setup 52.8, hold 11.0
     - setup 51.6, hold 13.8 (9.7 before the ECO round)
     - setup 53.2, hold 13.4

Once the reference was picked on the wires, the flow's extracted setup lay within 2 ps of
sign-off's on the pessimistic side, so setup keeps a margin of 0 ps. Hold lost 1.3 to 3.2 ps from
global route to the routed design and up to 1.8 ps more to sign-off, 5.0 ps in all in the trial.
The margin stays 10 ps, twice that loss, and the ECO stage now runs a round whenever the extracted
hold is under the margin, not only under 0. That round added 976 hold buffers and took hold from
9.7 to 13.8 ps.

Own checks seen to fail
-----------------------

Four ``[[fault]]`` entries in the sign-off configuration plant a fault in a copy of the project
and its build, and run the own check on it. Sign-off also runs each command on a clean copy,
where it must pass.

.. list-table::
   :header-rows: 1

   * - Fault
     - Planted in
     - Check and what it printed
   * - ``scan_input_tied``
     - the final netlist: SI of flop 577 of chain 0 tied to 0
     - ``make scan-shift``: ``SCAN FAIL: 1 of 17 chains broken``
   * - ``loader_ready_reset``
     - the RTL: the loader's ``ready`` flag taken off the reset
     - ``make reset-x``: ``RESET X FAIL``, ``llr_tready`` unknown after reset
   * - ``withdrawn_sram``
     - the final DEF: one SRAM made a ``fakeram_256x128``
     - ``make check-withdrawn``: ``withdrawn shape``
   * - ``slvt_share``
     - the final DEF: RVT and LVT cells swapped to SLVT up to 40%
     - ``make check-slvt``: ``SLVT share 40.00% is over the limit of 32%``

``signoff run --only faults`` caught all four in 32 s.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit f27994c with an empty
build folder, in 29.5 minutes on 8 cores. Its final DEF is identical to the one built in the
working tree. Every own check passed, and the record was written to runs/signoff.csv:

.. code-block:: text

   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       4 of 4 items passed, 42 s
   PASS  clocks       16 of 16 items passed, 715 s
   PASS  mutants      2 of 2 items passed, 1407 s   (28 of 30, control 18 of 20)
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS citadelle_ldpc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SCAN PASS: 17 chains, longest 1156 flops, 2320 cycles
   RESET X PASS: 2287 cycles checked (RTL and final netlist)
   slvt_share_pct 0.00
   withdrawn_references 0

.. list-table::
   :header-rows: 1

   * - Figure
     - 63a3ba7
     - f27994c
   * - clock skew, port skew (sign-off)
     - 31.5 ps, 15.6 ps
     - 17.5 ps, 9.5 ps
   * - mean clock arrival at SS, TT, FF (sign-off)
     - 226.0, 166.9, 134.2 ps
     - 257.1, 187.6, 149.7 ps
   * - flip-flops at SS, least to most (clock report)
     - 211.0 to 240.7 ps (29.8), FF spread 29.3
     - 240.8 to 257.3 ps (16.5), FF spread 17.1
   * - upper arm, lower arm west, lower arm east, hub channel (means at SS)
     - 234.0, 221.1, 220.7, 226.6 ps
     - 250.7, 249.0, 248.9, 250.2 ps
   * - flip-flops behind each clock gate (means at SS)
     - 214.9 to 237.9 ps
     - 247.3 to 251.9 ps
   * - SRAMs at SS
     - 220.1 to 243.6 ps (23.4)
     - 252.8 to 266.1 ps (13.3)
   * - port registers: LLR in, ``llr_tready``, ``dec_tready``, decoded out (means at SS)
     - 230.9, 218.0, 218.0, 219.7 ps
     - 251.7, 247.9, 248.0, 248.3 ps
   * - ``reg_clk`` flip-flops at SS
     - 57.5 to 59.1 ps
     - 64.0 to 65.6 ps
   * - clock-pin slew at TT (sign-off)
     - 47.6 ps
     - 47.4 ps
   * - clock power at TT on the workload (sign-off)
     - 7.43 mW
     - 8.49 mW
   * - tree cells and nets at SS (clock report)
     - 6.51 mW
     - 7.45 mW
   * - setup, func, SS
     - +17.2 ps (``dec_tready``)
     - +53.2 ps (``dec_tready``)
   * - hold, FF
     - +10.1 ps
     - +13.4 ps (``groups[9]`` plane register to a lane's old sign)
   * - removal, shift, FF (``reg_rst_n``)
     - +12.9 ps
     - +16.9 ps
   * - placed cells, cell area
     - 77,959, 12,529 um2
     - 79,356, 12,664 um2
   * - power at TT on the workload
     - 107.1 mW
     - 108.4 mW
   * - static IR drop, VDD and VSS
     - 1.52%, 0.89%
     - 1.52%, 1.22%

The tighter tree costs 31 ps of insertion delay at SS and about 1 mW of clock power, and the ECO
round 976 hold buffers. The VSS drop now peaks at the root clock buffer (8.5 mV), still well under
the limit of 3%. The DRC deck ran on 88 of 437 windows and did not judge 49,831 markers in 14
rules that stock blocks also break, as before.
