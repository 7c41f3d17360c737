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
gates 20 ps after the others once routed. The RTL change of 26c8f37 moved the placement (296
more cells) and with it the gates, which explains why the same tree stage gave a different tree.

The tree stage changed in three ways (commits f27994c and 35728dc):

- Sink clusters span at most 50 um, so that no clock gate shares a long net. Alone, with the
  40 ps target, this brought the routed spread to 17.9 ps at SS (22.1 ps at FF) without adding
  insertion delay.
- The skew target is 20 ps instead of 40. Both are derived in the specification's section on
  clock trees. With both, the builder balanced to 6.5 ps in its estimate, the lane-group gates'
  clock pins lie within 135.5 to 143.5 ps, and the routed spread is 12.3 ps at SS and 11.6 ps at
  FF.
- Each SRAM clock buffer is a BUFx8 sized for the 25 fF pin, instead of a copy of the nearest
  leaf's cell. Four SRAMs had sat behind BUFx4f copies and were clocked about 20 ps late at SS
  (263 to 273 ps against a mean of 251).

Other changes to the tree stage were tried, each as a full layout from the same netlist, and
dropped. Bounding the distance between tree buffers made the tree longer and worse. A root buffer
placed by script at a centroid gave the same tree at two different places, because the builder
moves it, and its tree came out 11 ps later than the clustered one with +25.1 ps of setup on
``dec_tready`` at sign-off (figures from the clock report at SS, ps and mW):

.. list-table::
   :header-rows: 1

   * - Tree stage
     - Target
     - Builder's estimate
     - Flip-flop spread, SS and FF
     - Mean insertion delay
     - Tree power
   * - as signed off at 63a3ba7
     - 40
     - 16.9
     - 29.8, 29.3
     - 224.8
     - 6.51
   * - tree buffers at most 50 um apart
     - 40
     - 22.0
     - 23.2, 17.1
     - 272.3
     - not measured
   * - tree buffers at most 50 um apart
     - 20
     - 11.2
     - 22.3, 13.1
     - 260.5
     - not measured
   * - root buffer at a centroid
     - 40
     - 18.4
     - 19.1, 14.7
     - 237.7
     - 6.59
   * - root buffer at a centroid
     - 20
     - 12.9
     - 14.3, 15.0
     - 261.2
     - 7.35
   * - target alone (f27994c)
     - 20
     - 7.8
     - 16.5, 17.1
     - 249.5
     - 7.45
   * - sink clusters at most 50 um
     - 40
     - 15.2
     - 17.9, 22.1
     - 221.4
     - 6.70
   * - sink clusters at most 50 um (35728dc)
     - 20
     - 6.5
     - 12.3, 11.6
     - 249.9
     - 7.62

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
cells of the LLR, decoded-stream and register-port inputs, 38 at f27994c and 41 at 35728dc.

Every stage now reads the SDC again once its parasitics are estimated or extracted, and the
timing views and the final SDC are written from the extracted design (commit f528aa6). That left
one hold buffer on ``dec_tready`` at f27994c (15 ps at FF, 37 ps at SS), from the repair at the
clock tree stage, where the placement estimate read 6 ps of hold on ``output_unit.read_index``
against the 10 ps margin.

The second cause is where hold repair puts its buffers. The short paths from ``dec_tready`` to
``read_index``, ``stream_valid`` and ``dec_tlast`` (about 40 ps at FF) and the long ones to the 64
``dec_tdata`` enables (about 330 ps at SS) share the port buffer and the first gate. A buffer on
that stretch delays both, and hold repair may place it there as long as setup stays positive on
placement estimates, which read this input up to 29 ps better than the routed design. In the
trials with capped clusters, two such buffers left 5.3 ps of setup in the flow. Hold repair at the
clock tree stage now keeps 30 ps of setup in hand (commit 35728dc), and puts its buffers on the
short branches (``hold7617`` in front of ``stream_valid``). The setup path from ``dec_tready``
holds no hold buffer and reads +79.4 ps in the flow, and the short paths keep 29.5 ps of hold at
FF.

Thinnest hold and removal
-------------------------

The hold of ``llr_tdata[3]`` into ``loader.planes[1][3][16]`` (+10.1 ps at FF) had the same
cause as ``dec_tready``. The flow put two hold buffers behind ``llr_tdata[3]`` against a reference
8 ps early, repaired to the 10 ps margin, and the loader's gated clock was 6 ps after the mean at
FF. Now no hold buffer sits there, and the input's worst hold is 38.3 ps in the flow's extracted
view, set by the port buffer and the AO32 in front of each plane register.

The removal of ``reg_rst_n`` at ``register_reset.first_stage`` in shift mode is by design. Shift
mode bypasses the synchroniser, so the pin releases the flop directly, with a budget of 0 ps after
the mean ``reg_clk`` arrival, while the flop needs 21 ps of removal time and 8 ps of uncertainty.
Two hold buffers (32 ps at FF) lifted it to the repair margin, and sign-off read +12.9 ps. At
35728dc the ECO round added a third, and sign-off reads +27.2 ps. In ``func`` the release is
resolved by the synchroniser and has no removal check.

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
   * - 35728dc
     - setup 49.0, hold 9.9
     - setup 83.7, hold 12.3
     - setup 79.4, hold 12.7 (5.9 before the ECO round)
     - setup 80.5, hold 12.8

Once the reference was picked on the wires, the flow's extracted setup lay within 2 ps of
sign-off's on the pessimistic side, and global route within 5 ps of the routed figure, so setup
keeps a margin of 0 ps there. Placement estimates read the same path between 43 ps worse and at
least 29 ps better than the routed design, which is why hold repair at the clock tree stage keeps
a reserve of 30 ps of setup. Hold lost 1.3 to 6.4 ps from global route to the routed design and
up to 1.8 ps more to sign-off. The hold margin stays 10 ps, above the largest loss seen, and the
ECO stage now runs a round whenever the extracted hold is under the margin, not only under 0. At
35728dc that round added 805 hold buffers and took hold from 5.9 to 12.7 ps.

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

``make signoff SIGNOFF_FLAGS=--record`` ran on clean checkouts with empty build folders, first of
commit f27994c (29.5 minutes on 8 cores) and then of commit 35728dc (32.8 minutes). Each final DEF
is identical to the one built in the working tree, and each run passed with every own check. The
second run wrote the record in runs/signoff.csv. Clean runs without ``--record`` then passed with
the record compared (30 checks): of commit 1be991e (the design of f27994c with the records of its
run) and of commit e06785d (the design of 35728dc with its records, 31 minutes, the same final
DEF). ``.ci/run`` passed on a clean clone of e06785d with an empty HOME in 10.6 minutes.

.. code-block:: text

   PASS  goals        4 of 4 items passed, 0 s
   PASS  clocks       16 of 16 items passed, 657 s
   PASS  mutants      2 of 2 items passed, 1555 s   (28 of 30, control 18 of 20)
   PASS  faults       4 of 4 items passed, 39 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS citadelle_ldpc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SCAN PASS: 17 chains, longest 1156 flops, 2320 cycles
   RESET X PASS: 2287 cycles checked (RTL and final netlist)
   slvt_share_pct 0.01
   withdrawn_references 0

.. list-table::
   :header-rows: 1

   * - Figure
     - 63a3ba7
     - f27994c
     - 35728dc
   * - clock skew, port skew (sign-off)
     - 31.5 ps, 15.6 ps
     - 17.5 ps, 9.5 ps
     - 12.8 ps, 6.3 ps
   * - mean clock arrival at SS, TT, FF (sign-off)
     - 226.0, 166.9, 134.2 ps
     - 257.1, 187.6, 149.7 ps
     - 255.2, 187.2, 149.9 ps
   * - flip-flops at SS, least to most (clock report)
     - 211.0 to 240.7 ps (29.8), FF spread 29.3
     - 240.8 to 257.3 ps (16.5), FF spread 17.1
     - 241.9 to 254.2 ps (12.3), FF spread 11.6
   * - upper arm, lower arm west, lower arm east, hub channel (means at SS)
     - 234.0, 221.1, 220.7, 226.6 ps
     - 250.7, 249.0, 248.9, 250.2 ps
     - 250.7, 250.9, 249.0, 250.7 ps
   * - flip-flops behind each clock gate (means at SS)
     - 214.9 to 237.9 ps
     - 247.3 to 251.9 ps
     - 246.5 to 252.9 ps
   * - SRAMs at SS
     - 220.1 to 243.6 ps (23.4)
     - 252.8 to 266.1 ps (13.3)
     - 260.1 to 269.4 ps (9.3)
   * - port registers: LLR in, ``llr_tready``, ``dec_tready``, decoded out (means at SS)
     - 230.9, 218.0, 218.0, 219.7 ps
     - 251.7, 247.9, 248.0, 248.3 ps
     - 250.1, 248.2, 248.5, 249.1 ps
   * - ``reg_clk`` flip-flops at SS
     - 57.5 to 59.1 ps
     - 64.0 to 65.6 ps
     - 62.6 to 64.0 ps
   * - clock-pin slew at TT (sign-off)
     - 47.6 ps
     - 47.4 ps
     - 38.5 ps
   * - clock power at TT on the workload (sign-off)
     - 7.43 mW
     - 8.49 mW
     - 8.69 mW
   * - tree cells and nets at SS (clock report)
     - 6.51 mW
     - 7.45 mW
     - 7.62 mW
   * - setup, func, SS (``dec_tready`` in each)
     - +17.2 ps
     - +53.2 ps
     - +80.5 ps
   * - hold, FF
     - +10.1 ps
     - +13.4 ps
     - +12.8 ps (``reg_req`` to ``registers.acknowledge``)
   * - removal, shift, FF (``reg_rst_n``)
     - +12.9 ps
     - +16.9 ps
     - +27.2 ps
   * - placed cells, cell area
     - 77,959, 12,529 um2
     - 79,356, 12,664 um2
     - 79,904, 12,733 um2
   * - power at TT on the workload
     - 107.1 mW
     - 108.4 mW
     - 108.7 mW
   * - static IR drop, VDD and VSS
     - 1.52%, 0.89%
     - 1.52%, 1.22%
     - 1.52%, 0.91%

The balanced tree costs 29 ps of insertion delay at SS and 1.3 mW of clock power at TT, and the
ECO round 805 hold buffers. The removal of ``reg_rst_n`` grew to +27.2 ps because the ECO round
added a third buffer on it. The DRC deck ran on 88 of 437 windows and did not judge 49,882
markers in 14 rules that stock blocks also break, as before.
