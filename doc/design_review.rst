Citadelle-LDPC design review
============================

The plan was reviewed before design work, against the requirements alone, by working concrete
cases through it. Each fault below was shown with a failing case and fixed in the plan, and the
specification carries the fix. The last column names the test or run that covers it. Bench runs
are named by their plusargs. A second reading of the plan, after the first sign-off, gave the
cases under Second review.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - The record kept raw minima while phase 2 sent offset messages, so from the second
       iteration phase 1 subtracted a message without the offset (min1 = 5, offset 1 gives
       Q = 13 - 5 = 8 instead of 9), drifting up to 12 LSB after four iterations.
     - high
     - The record stores the offset magnitudes, so the message subtracted is the message sent.
     - ``test=workload`` against the bit-exact model, on codewords that run several iterations
   * - O2
     - Reading the decoded-stream bit order into the LLR stream put the LLR of codeword bit 16 in
       the high SRAM (bits 64 to 67 of beat 1).
     - medium
     - LLR stream: bits 4j to 4j + 3 of beat b hold the LLR of bit 16b + j. The 64b + i order
       holds for the decoded stream only.
     - ``test=pattern``, a codeword with a distinct LLR on every bit
   * - O3
     - After an early stop after layer m, layer m + 2 kept reading both banks while the unload
       read the sign planes, so the unload stalled and its cycle count left the model's.
     - medium
     - On a stop the reads and writes of every started layer are aborted. At the limit no layer
       beyond 8 x limit starts.
     - ``test=workload`` (early stops, per-codeword cycle check)
   * - O4
     - The plan's latencies gave D = 185, so slot k also met plane 0 of write slot k - 2 and the
       counts were one off.
     - medium
     - D = 186 with one stated pad register. The RTL package holds T, D and the slot length, and
       the model and the construction script read them from it.
     - construction script's schedule check, ``test=workload`` cycle check
   * - L1
     - Power-up with ``rst_n`` low: the sequencer dropped the output unit's clock-gate enable,
       so its flip-flops (``dec_tvalid`` among them) never saw a reset edge and stayed unknown.
     - high
     - Every clock-gate enable is ORed with its domain's reset. Port-handshake flip-flops are on
       the ungated clock.
     - four-state reset simulation (no unknown control output after reset)
   * - L2
     - ``rst_n`` fell during a beat with ``tvalid`` and ``tready`` high. The neighbour counted the
       beat as accepted and the loader dropped it, so counting 576 beats joined two codewords.
     - high
     - ``llr_tready``, ``dec_tvalid`` and ``reg_ack`` are ANDed with the synchronised reset that
       also resets the logic behind them, so the port closes on the edge on which that logic is
       reset (since R2, an edge after the pin falls). Framing is by ``llr_tlast``, and a wrong
       length gives a status beat with the length error.
     - ``test=reset_core``, ``test=malformed``
   * - L3
     - Rewriting the limit during decoding made the stop point depend on when the handshake
       resolved. ``reg_rst_n`` alone reset the register file while the core kept old settings.
       A limit of 0 gave no layers.
     - medium
     - Settings are sampled at a codeword's first beat. The register file is sent to the core
       again when either reset ends. The limit is 1 to 15, and a written 0 is stored as 1.
     - ``test=registers``, ``test=reset_reg``
   * - L4
     - The kit's SRAM model ORs each write into the old word and fills the array with X on an
       unknown address, so a second codeword decoded the OR of two.
     - medium
     - The project keeps its own SRAM model, in which a write replaces the word. The wrapper
       holds the enable low and resets its address register.
     - ``test=workload`` (back-to-back codewords on the project's model)
   * - L5
     - The last beat's high half needs six writes in the seven cycles after it, while layer 0 read
       its first plane six cycles after that beat, possibly from the same SRAM.
     - medium
     - Decoding starts 9 cycles after the last beat, once the loader's last plane is written.
     - ``test=workload`` cycle check, construction script rule 4
   * - B1
     - Two high SRAMs upright on the east edge take 92 of 93.8 um, and the notch's wall left room
       for one more, 4 um from the pins of its neighbour.
     - high
     - Two high SRAMs upright on the east edge of the lower arm, two on the south edge east of
       the decoded pins.
     - floorplan check in CI (orientation, keep-outs), first placement
   * - B2
     - Sizing the core on SRAM footprints ignored 3,011 um2 of halos, and with the low SRAMs at the
       foot of the west edge no lanes fitted west of the hub (75 to 83% there, 51% in the east).
     - high
     - The free area excludes SRAMs with their halos. The lane halves get equal placeable area,
       and the low SRAMs move to the north edge and the upper west edge.
     - starting-utilisation check, per-region density at first placement
   * - B3
     - A 14 um hub channel held 880 um2 for about 820 um2 of rotator, column select, bypass, hold
       cells and sequencer.
     - medium
     - The channel is at least 22 um wide, with the sequencer at its north end.
     - first placement's density map

One more point was noted without a fault. A flow constraint file that holds ``scan_en`` at 1 on
the clock gates leaves the registers behind them untimed in the flow, while sign-off times them.
The flow's own constraints leave ``scan_en`` free, and the sign-off modes hold it by case analysis.

Second review
-------------

Every case below held for the plan. R3 and R4 had already been changed in the design before this
reading, and R1 and R2 were fixed after it. Each test named was first run on the design as it
stood, and the R1 and R2 tests failed there.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With the limit set to 1, a pulse on ``rst_n`` alone returned the core's copy to limit 4.
       Nothing held ``llr_tready`` low until the register file was sent again, so the first
       codeword after the reset ran at limit 4 (2,743 cycles where the model gives 2,239). A
       pulse of three ``clk`` cycles between ``reg_clk`` edges had the same result.
     - high
     - A core reset clears a valid flag on the core's copy of ``CONTROL``, and ``llr_tready``
       waits for it. The core drives a restart: on every ``clk`` edge of the reset it sets a
       toggle to the inverse of the echo that the register side returns, and the ``reg_clk``
       edge on which the echo changes is the register side's view of the reset, which restarts
       its handshake ends and sends ``CONTROL`` again. The core takes ``CONTROL`` only once the
       echo equals the toggle, so the first transfer, which sets the flag, was begun after that
       view, also for a short pulse during a ``CONTROL`` handshake or a second pulse before the
       echo returned (specification, "Clocks, resets and modes"). ``llr_tready`` rises 8 to 32
       ``clk`` cycles after ``rst_n`` in the base grade's ``test=reset_core``.
     - ``test=reset_core``: restarts after resets in mid-load, mid-decode and mid-unload, a
       ``CONTROL`` write during the reset, a three-cycle pulse, a two-cycle pulse at each of the
       twelve ``clk`` cycles after back-to-back ``CONTROL`` writes, and two short pulses in a row
       twelve times with ``STATUS`` and ``COUNT`` read at the 10-cycle bound, each first codeword
       checked against the model with the register file's settings
   * - R2
     - The port gates took the synchroniser's output, which the pin clears at once, so a reset
       could move ``llr_tready``, ``dec_tvalid`` or ``reg_ack`` just before an edge of a
       neighbour that was still running. Timing sign-off starts paths only at clock edges and
       did not see it.
     - high
     - Two flip-flops without reset follow each synchroniser, and both the logic reset and the
       port gates take the last one, so a reset asserts on the second rising edge after the pin
       falls and every handshake output changes only on its clock's edge.
     - bench assertion in every run: a handshake output that changes between edges of its clock
       is an error (the bench failed on it in ``test=reset_core`` and ``test=reset_reg``)
   * - R3
     - The plan turned four SRAMs by R90 and R270. A FinFET SRAM cannot be made turned by 90
       degrees, and its M4 pins then run along the M4 tracks.
     - high
     - Every SRAM stands R0 or MY with its pins facing logic, decided before the outline froze
       (the first route had also left 1,210 violations at the turned pins).
     - floorplan check verdict for upright SRAMs (R0, R180, MX, MY), and a CI test that copies of
       the placed design with one SRAM turned R90 or R270 fail it
   * - R4
     - The plan's read rule named only the previous layer. A column in slot 26 of layer m, absent
       from layer m + 1 and in slot 0 of layer m + 2, is read at cycles 336 to 341 and written by
       layer m only at 342 to 347, so layer m + 2 would use a stale posterior.
     - high
     - The rule names the most recent earlier layer that holds the column. The construction
       script replays three iterations cycle by cycle, so it checks m + 2 and the wrap between
       iterations. The code table had no such column.
     - a broken table with this case across the iteration wrap (layer 6 slot 26, layer 0 slot 0)
       must fail the schedule check in CI

Review of ECO 1
---------------

After release 1.0 the plan's change for the unsatisfied-check count (U in status bits 31:21) was
read against the released specification, interface and RTL. The fixes below are in the plan, the
patch and the ECO's scripts. The tests named run on the patched design in every landing.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Counting odd phase-1 parities only: every row of the last eight layers reads even, then
       the last layer's write-back flips a bit. The rows of that bit were read before the flip,
       so U = 0 while the status says limit reached.
     - serious
     - U counts failed row tests (odd parity or a flipped edge, the lane's flag that the stop
       rule reads), and the output unit takes it when it loads the status beat.
     - ``test=failures``, codeword 3: every row of layers 16 to 23 reads even and 73 rows of
       layer 23 flip a sign, U = 73. The review's case at limit 1 cannot occur, because in the
       first iteration a row that reads even sends every edge a message of the edge's own sign,
       so the codeword runs at limit 3. The vector generator's check proves both properties.
   * - E2
     - Extending the 67 notch-wall pins to the wall moves every pin centre by 48 or 64 nm, so
       the pin order and the abstract check fail on every wall pin.
     - serious
     - Pins stay out of ECO 1. Abutment is a change of the pin stage with its own pin order.
     - the ECO's sign-off holds ports, pins and pin order to release 1.0 (``frozen``), and the
       abstract check runs on the ECO's abstract
   * - E3
     - Summing eight group counts leaves out rows 64 to 127 (row 100 in group 12 gives U = 0).
     - minor
     - 16 groups each count 8 lanes into 4 bits, and the sequencer adds 16 counts.
     - ``test=failures``, codeword 4: failed rows in lanes 64 to 125 only, in all eight upper
       groups, U = 32
   * - E4
     - A limit-reached codeword with U = 37 followed by a length error, which runs no layer,
       reports U = 37 again. Clearing only the sum at a load corrupts later windows.
     - minor
     - The eight stored counts and their sum are cleared at the end of each codeword's load and
       on reset. The output unit forces U to 0 on a length error.
     - ``test=failures``, codewords 0 to 2: U = 175, then 0 for the short frame and 0 for the
       converged codeword. ``test=reset_core``: a reset in mid-unload, then a codeword whose U
       matches the model.
   * - E5
     - Release 1.0 has fillers on every free site, so with the unchanged cells locked no new
       cell has a legal site.
     - minor
     - The ECO takes the fillers out, places and routes the new cells, and fills again.
     - the ECO's placement step (385,844 fillers out, every release cell locked, the new cells
       legalised) and its finish (fill again), and sign-off's placement and frozen checks

Three points were suspected without a failing case. A new flip-flop hung on the nearest clock
leaf could sit behind a gate that never opens for it, so the ECO connects each new flip-flop to
the branch that the patched netlist gives it. The new term on ``dec_tdata[31:21]`` lies on the
decoded stream's 470 ps output path, so the ECO's run record reads those paths at both corners.
The stored counts must reset with their sum, and the RTL clears both together.

Two parts of the fix cannot be seen at the ports. Every decoded codeword runs at least eight
layers, which flushes the window, so a missing clear on reset changes no output. The window is
also cleared at the end of a length error's frame, so the output unit's forcing of U to 0 never
changes the value sent. Both are kept as the plan describes them, and both are tested only
through the cases above.

Review of release 2.0
---------------------

Before release 2.0 the plan for merging ECO 1 and adding a 1.2 GHz grade was read against the
requirements, the plan and the released documents and run records. The fixes are in the plan, the
fast grade's limits and the RTL. Every test named runs in each grade's sign-off, and the runs are
recorded under "Fast grade: first layout of the merged RTL at 0.833 ns" and "Fast grade: fixes
and sign-off".

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - Scaling the stream budgets with the clock (LLR 292 ps, decoded 417 ps) loosens the bars,
       since they are delays outside the block. With the true 470 ps, ``dec_tready`` keeps
       833 - 470 - 28 = 335 ps inside the block, where release 1.0 used 361 ps and release 1.1's
       copy 400 ps.
     - serious
     - Both grades keep 330 and 470 ps. The output unit prepares the next beat from registers
       alone, and ``dec_tready`` only selects it.
     - the fast grade's sign-off slack and sdc checks; the ``dec_tready`` class read at the first
       placement at 0.833 ns before and after the change (``make path-classes``)
   * - G2
     - U's two adder steps had +32.2 and +42.3 ps at 0.940 ns in release 1.1's ECO layout, so
       about -75 and -65 ps at 0.833 ns.
     - serious
     - A third registered step (group pairs, halves, layer count), with the window's shift a
       cycle later. U still settles long before the status load.
     - ``test=failures`` and U in every status beat of every run, at both clocks; the fast
       grade's sign-off slack
   * - G3
     - Merging only rtl/, model/, tb/ and tests/cases leaves ``+test=failures`` out of
       design.json, so E1, E3 and E4 lose their only test while the bench still passes with 11
       runs.
     - serious
     - The whole patch is merged, design.json included.
     - sign-off's bench reports 12 runs in both grades
   * - G4
     - A locked limits file for the fast grade is missing from the checkouts of releases 1.0 and
       1.1, so their release targets fail the lock in a work area that holds the new lock.
     - serious
     - Releases 1.0 and 1.1 rebuild from a fresh clone of their own commit. The base grade's
       limits file is unchanged.
     - the README's build instructions for releases 1.0 and 1.1
   * - G5
     - A register inside a lane's phase 2 gives D = 187, not a whole number of slots, and the
       read and write sides use their four cycles each.
     - moderate
     - In the posterior loop only the stated pad register may move. Registers are added off the
       loop only.
     - the bench's cycle checks and the workload's 168, 1,344 and 6,271 cycles in both grades;
       release 2.0 adds no register to the posterior loop

Three points were suspected without a failing case, and each was checked:

- The bench had only run at 0.94 ns, and the ratio of ``reg_clk`` to ``clk`` becomes 6.0 at the
  fast grade. Run at 0.833 ns, ``test=reset_core`` failed: with ``test_mode`` at 1, a core reset
  of four ``clk`` cycles fell between two ``reg_clk`` edges, the register side never saw it, and
  ``CONTROL`` was not sent again, so ``llr_tready`` stayed low. At 0.94 ns the same pulse happened
  to contain a ``reg_clk`` edge. Swept over clock periods, the old design failed from 0.6 to
  0.9 ns. The copy of the core reset on ``reg_clk`` holds a test-mode reset until the first
  ``reg_clk`` edge after the pin rises (specification, "Clocks, resets and modes"). Each grade's sign-off runs the
  whole bench at its own clock, and CI repeats the workload and both reset runs at 0.833 ns.
- The merged netlist at 0.833 ns could push the starting utilisation past the floorplan check's
  band. It reads 50.7% of the free area, inside 50 +/- 2%.
- Whether the SRAMs and rotators limit the fast grade rested on the SRAM output path alone. Every
  path class was read at the first placement; the posterior loop, the SRAM paths and the lane
  broadcast kept more than 100 ps at global route.

Review of release 2.1
---------------------

Before release 2.1 the plan for cutting the block's power on the workload was read against the
requirements, the specification, the SRAM wrapper, the record, FIFO and posterior units, the
SRAM's view and model, the sign-off configurations and the SRAM map. The fixes are in the plan,
both sign-off configurations and the RTL, and the runs are recorded under "Power recovery".

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The SRAMs' 70.3 mW were taken as clock energy that gates could remove. Sign-off adds the
       specification's 3.0 mW (3.4 mW) to each SRAM instance whatever its activity, so only the
       view's 2.86 mW a macro can be gated, about 11 mW in all, and a cut of 15% of the whole
       figure would rest on logic savings that had not been found.
     - serious
     - The fixed 36.0 and 40.8 mW stand apart, and the targets are a cut of 15% of the rest:
       at most 98.5 and 111.0 mW.
     - the power table by unit (scripts/power_table.py) with the fixed part on a line of its own,
       before and after; a goal on ``power_mw`` in both sign-off configurations
   * - P2
     - One gate per SRAM pair: the two macros of a record or FIFO pair stand 258 to 291 um apart,
       about 270 ps of wire and pin delay at SS from one gate, and the posterior halves are
       enabled in different cycles while loading, so a gate on one half's enable drops the other
       half's writes.
     - serious
     - A gate per macro beside its clock pin, enabled by that wrapper's registered enable; the
       record gates below the records' gate.
     - the clock report's SRAM sinks (insertion and spread); the bench's loads of every column
       in all 12 runs, at both clocks, in each grade's sign-off
   * - P3
     - Gating the lanes in phase 1's idle slot loses slot 26's FIFO read and a sign shift, and
       every later flip test reads a neighbour's sign.
     - moderate
     - The lane-group gates stay as they are. The gates added beside them serve only registers
       that load on the sign plane, the boundary or a head shift, and the lanes keep those
       strobes as load enables.
     - the bench's stop decisions and its 168, 1,344 and 6,271 cycles in both grades
   * - P4
     - The loader's planes and the output unit's column buffer were named as savings, but both
       are already gated, and the output register sits behind a port handshake.
     - moderate
     - Logic sources are taken from release 2.0's power table, each with its figure before it
       counts. The lane groups' sign delay line, heads and new record drew 9.4 of their
       18.1 mW while loading in at most one cycle in six.
     - the power table by unit and by register group, before and after, in the run record
   * - P5
     - With the wrapper's request registers behind the new gate, a request after an idle cycle
       reaches the macro with the old address, and a gated enable register never opens its gate
       again.
     - moderate
     - The request registers stay on the gate's input clock, and the address register loads
       with the unregistered enable, as the write data register does.
     - the bench in both grades; sign-off's equivalence of the final netlist with the RTL

Three points were suspected without a failing case, and each was checked:

- An ICGx2 is slower than the BUFx8 that drove each SRAM clock pin (about 76 against 42 ps into
  23 fF at SS), which could move the SRAMs 30 to 80 ps later and cost hold buffers on their
  inputs. Each gate stands beside its SRAM and the tree builder balances it with a buffer after
  it, and the SRAMs are clocked 8 ps after the flip-flops' mean at SS (release 2.0: 24 ps). Hold
  into the SRAM inputs at FF reads 18.7 to 20.0 ps against 15.5 to 23.7 ps in release 2.0 (clock
  report of both routed designs, run record "Power recovery").
- A mutant that holds a new enable at 1 changes only power and may survive. One does in both
  grades' sign-off: the enable of group 9's record gate stuck at 1 (survivor 8). It is listed in
  the run record and the README, and the design was not changed for it. The clock-gate activity
  check (``make gate-check``) fails on that fault, but sign-off's mutants do not run it.
- The 1.6 mW of leakage is almost all the SRAMs' own: 1.55 of 1.56 mW at 0.94 ns, so no threshold
  swap was made.

Review of release 2.2
---------------------

Before release 2.2 the plan for spare cells was read against the requirements, the
specification, the integration notes, the SRAM map, the layout stages, the floorplan and scan
scripts, the power table script, the sign-off configurations and the run record of release 2.1.
The fixes are in the layout stages, the floorplan check, the scan-shift check, the power table and
both sign-off configurations, and the runs are recorded under "Spare cells".

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The scan stitch takes every SDFH instance by cell type, so the spare flip-flops would join
       the chains. A spare's QN has no net, so the stitch stops, and with a net a spare with SE
       tied low captures 0 on every shift and breaks its chain. Left out of the stitch alone, the
       floorplan check fails "scan enable reaches every flop" and "every scan flop on a chain",
       and the scan shift simulation, which sign-off's faults check runs, stops on 120 flip-flops
       in no chain.
     - serious
     - The scan stitch, the floorplan check's scan set and the scan shift simulation's netlist
       set leave out ``spare_*``, and the floorplan check gains "spare flops off scan". The spare
       check holds the spare flip-flops off the chains.
     - CI's floorplan check (17 chains, 16 of 1,172 to 1,173 and one of 94 flip-flops, as in
       release 2.1); ``make scan-shift`` in ``make signoff``; sign-off's faults check in both
       grades; the spare check
   * - S2
     - The power table puts every instance without a unit prefix on the line for repair, hold and
       port buffers, so the spares' cost would be mixed with the change in repair buffers of a new
       database.
     - minor
     - The power table gains a line for the spare cells, keyed on ``spare_``.
     - ``make power-table``, release 2.1 against release 2.2, in the run record
   * - S3
     - CI proves the placed netlist equal to the RTL with the project's equivalence job, which
       would meet 120 registers that the RTL lacks, and only sign-off's logic checks were planned
       for the trial.
     - moderate
     - The trial at placement ran the project's equivalence job as well as sign-off's logic and
       constraint checks. No check flagged the spares, so no allowance was needed.
     - ``make equiv`` in CI on the placed netlist with the spares; the trial in the run record
   * - S4
     - A module in one row is 7.24 um long, and the gaps that records_even_lo, fifo_ping_lo and
       records_odd_hi face leave 6.1 um between halos, so a 20 um lattice cannot reach both upper
       gaps and wrapper flip-flops deep in them would be 21 to 45 um from a module.
     - moderate
     - Modules may take two rows, and the spare stage chooses places by query from the free rows,
       each at the free place nearest to the row point farthest from every module so far.
     - the spare check's distance table on the placed and the final database (at most 25 um, in
       CI and in ``make signoff``)
   * - S5
     - The tree had 3.3 ps left of its 20 ps target. Spare flip-flops clocked from the tree would
       add about 120 lone sinks spread over the lane regions.
     - moderate
     - The spare flip-flops' clock pins are tied like every other input. Sign-off's logic and
       constraint checks take an unclocked spare flip-flop (trial at placement), so none is
       clocked.
     - the trial; ``make clock-report`` spread at SS and FF; the spare check's "spare clock pins
       tied"

Review of release 2.3
---------------------

Before release 2.3 the plan for ECO 2, status bit 3 made in metal alone on release 2.2, was read
against the requirements, the interface, the specification's spare section, the output unit,
register file, crossings and sequencer RTL, the spare-cell run record, the sign-off configurations
and the spare map, and sign-off's own notes on frozen designs, equivalence and metal-only ECOs. The
fixes are in the ECO patch, the ECO stage, the spare check and the two ECO configurations, and the
runs are recorded under "ECO 2".

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - A "used by ECO 2" column in doc/spare_map.tsv would break release 2.2's ``rebuilt`` item,
       which holds that file equal to the unchanged spare stage's output. The planted
       floating-input fault cuts spare_00_nand0 A, and spare_00 is a module that the change uses,
       so in the ECO configurations it would cut a logic net.
     - serious
     - doc/spare_map.tsv stays. The ECO stage writes its own table, doc/eco2_spares.tsv, held by
       ``[[rebuilt]]`` in the ECO configurations only. Their floating-input fault is planted on
       spare_59_nand0, a module that the change leaves tied.
     - ``make release``: release 2.2's two configurations and the ECO's two, with ``rebuilt`` and
       ``faults`` in each
   * - C2
     - Sign-off's equivalence compares register by register from matching start states. Setting
       ``status_word[3]`` would keep three bit-3 registers in the patched synthesis that the metal
       edit cannot add, and a patch built on ``failures_taken`` differs from an edit built on the
       U register in the state length error = 1, limit reached = 1, U > 0.
     - serious
     - The patch adds no register. Bit 3 is set only in the output unit's prepared status beat,
       from ``converged``, ``limit_reached`` and the sequencer's ``window_sum``, and in the
       ``STATUS`` read, from ``status_register`` bits 0, 1 and 31:21. The edit builds exactly
       these terms from the same registers' QN nets.
     - sign-off ``equiv`` and ``rtl`` in both ECO configurations; the project's equivalence job on
       the ECO netlist (``make eco2-equiv``)
   * - C3
     - The output unit's ``failures`` register loads on the same edge as the status beat, so it
       still holds the previous codeword's U. A limit-reached codeword with U > 0 followed by a
       clean one would report the wrong bit for both.
     - moderate
     - The core side reads the sequencer's U register, which holds the beat's U and is cleared at
       the end of every codeword's load.
     - the patched bench: limits.0 (U = 5) then limits.1 (U = 0), and noise.2 (U = 498) then
       noise.3 (U = 0), with no reset between, bit 3 of each beat against the model
   * - C4
     - The router moves neighbours and clock trunks in an ECO, and the ``[frozen]`` clock_tree
       item compares cells and sinks, not wires. Two modules stand between the output unit and
       the decoded pins, where ``dec_tready``'s paths hold the fast grade's least slack.
     - moderate
     - Only the changed nets and the tie nets that lost a branch are routed, in a scratch design
       in which every other net, the clock nets included, is special wiring. Their new wiring is
       spliced into the edited DEF. No cell is added, moved or resized and no repair runs. The
       clean term enters the output register's logic on the input with the most slack, whose
       ``dec_tready`` path loses a gate and gains none.
     - the ``nets_rerouted`` goal and ``frozen`` in both ECO configurations; the run record's clock
       report and ``dec_tready`` paths before and after
   * - C5
     - A GDS comparison that passes or fails on the base layers and M8, M9 would be the project's
       own copy of sign-off's ``[frozen]`` base_layers and layers items.
     - minor
     - ``[frozen] layers`` names M8, M9, V7 and V8. The mask list (``make eco2-mask-list``) only
       lists the layers that differ, with shape counts, and fails only on a file it cannot read.
     - sign-off ``frozen`` in both ECO configurations; the mask list in the integration notes

Review of release 3.0
---------------------

Before release 3.0 the plan to merge ECO 2, lay out the L again from the merged RTL and add a
rectangular derivative was read against the requirements, the README, the specification's
floorplan, outline, clock, repair-margin, spare and ECO 2 sections, the flow's settings,
floorplan, macro, pin, spare and power scripts, the Makefile and CI, the sign-off configurations,
the old and new locked limits, the patch's RTL and testbench hunks, and sign-off's notes on the
lock. The fixes are in the Makefile, the sign-off configurations, the flow's settings and the
README, and the runs are recorded under "Release 3.0: ECO 2 merged", "The L from the merged RTL"
and "Rectangular outline".

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The lock now holds release 2.3's patched testbench and vectors, which a checkout of
       0de41ae carries only as a patch, so a fresh clone of an old release beside the current lock
       fails ``lock`` in every configuration.
     - serious
     - Old releases are rebuilt from a fresh clone of their commit in a work area without
       the lock beside it, where sign-off reports the lock not applicable. Each old release's files are
       fixed by its commit, and the README says so.
     - ``signoff lock`` on fresh clones of 0de41ae: not applicable without a lock beside it, and
       failing on the ten changed and two missing files beside the current one (run record
       "Release 3.0: ECO 2 merged")
   * - R2
     - A fast-grade rectangle configuration that included the base grade's limits would pass
       ``lock`` and be judged at 3.0 mW per SRAM and the base grade's cycle goals, and the slot
       would stand only in a project goal.
     - moderate
     - The two locked files ``citadelle_ldpc_rectangle.limits.toml`` and
       ``citadelle_ldpc_rectangle_1200.limits.toml`` hold each grade's limits with the slot's die
       area, and the configurations take those names.
     - ``lock`` and the die-area goal in the early sign-off of both rectangle configurations
       (CI) and in their full sign-off
   * - R3
     - The shift removal loss of release 2.2 (+24.2 to +14.8 ps) was to be met with the same
       setup margin as ``dec_tready``, although removal is timed like hold.
     - minor
     - The setup margin is kept for ``dec_tready`` alone, at the tree stage where the loss was
       placed. The removal path was traced on releases 2.1 and 2.2 before any remedy: the loss
       is one hold buffer that the ECO round added to release 2.1's path and not to release
       2.2's. The flow's constraints now time ``reg_rst_n``'s release 10 ps early, so hold repair
       itself lifts the path.
     - run record "The L from the merged RTL": the margin before and after, and shift removal
       with its path on releases 2.1, 2.2 and 3.0
   * - R4
     - The spare stage depends only on the floorplan, so a spare map copied again after a change
       would hide a change in an earlier stage.
     - minor
     - The L's spare map is held equal to release 2.2's, as are its pin order and SRAM map.
     - ``rebuilt`` in both L configurations; doc/pin_order.tsv, doc/sram_map.tsv and
       doc/spare_map.tsv equal those of 0de41ae
