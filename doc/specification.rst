Citadelle-LDPC specification
============================

Citadelle-LDPC is the soft-decision LDPC decoder engine of an SSD controller. It decodes one
9,216-bit codeword at a time with 128 bit-serial check lanes, using the layered offset min-sum
schedule with a syndrome-based early stop, as described in A Review of Hardware Implementation
Challenges for LDPC Decoders in 5G Devices (Strategies, parts 1 and 2: parallel and pipelined
architectures, and algorithm and arithmetic optimisations). It is one flat block,
``citadelle_ldpc``, on ASAP7, closed at 1.064 GHz (940 ps) at the SS corner (0.63 V, 100 C).
Its ports and registers are specified in the Citadelle-LDPC interface document.

The frozen architecture used six 256x128 SRAMs. That shape is withdrawn from the qualified memory
release, so each one is a pair of fakeram_256x64 at the same depth. The low macro of a pair holds
bits 0 to 63 of a 128-bit plane and the high macro bits 64 to 127. No cycle count changes.

Release 1.1 adds U, the number of failed row tests over the last eight layers, to bits 31:21 of
the status word (section Failed row tests). It came as a scripted ECO on the routed database of
release 1.0. Every cycle count, every port and every other status bit stay as in release 1.0.

Release 2.0 merges that change into the RTL and builds one new database from it, which is signed
off twice: as the base grade at 1.064 GHz and as the fast grade at 1.2 GHz (833 ps, section Speed
grades). Outline, pins, pin order, ports, port budgets and every cycle count are those of release
1.1, so either grade fits the same top.

Release 2.1 keeps release 2.0's function, ports, pins, outline, port budgets and cycle counts in a
new database whose power on the workload is cut by clock gates on the SRAMs and in the lane
groups (sections Power and Clocks, resets and modes).

Code
----

The code is our own quasi-cyclic code with 128-bit circulants. Its base matrix has 72 columns
(64 information and 8 parity) and 8 layers of 128 rows. Every column has weight 3 and every layer
27 circulants, so the matrix holds 216 circulants and the rate is 64/72 = 8/9. The payload is
8,192 bits (1 KB).

The base matrix is one table in the RTL package ``citadelle_code_pkg``. For each layer m and slot
k (0 to 26) it gives the column c and the shift s of the circulant. Row r of that circulant checks
codeword bit 128c + ((r + s) mod 128), and lane r handles row r of every layer. The table also
gives each column's posterior bank and its place in the bank. The construction script in model/
writes the table and the reference model reads it back, so the table has one source.

The script chooses shifts with no 4-cycle and a parity part (columns 64 to 71) of full rank, so a
systematic encoder exists. It orders each layer's columns and assigns the banks so that the
schedule rules below hold in every cycle. Its check mode reads any table back and fails on the
first broken rule.

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - channel LLR
     - 4-bit two's complement, positive favours 0
   * - posterior P
     - 6-bit two's complement, loaded as the sign-extended LLR
   * - check message R
     - sign and 4-bit magnitude
   * - Q = P - R
     - 6-bit two's complement, saturated
   * - offset
     - 1

The hard decision of a bit is the sign of its posterior.

Lane arithmetic
---------------

Each layer is processed in two phases. Phase 1 reads the layer's 27 columns, and phase 2 writes
them back. Phase 2 of a layer overlaps phase 1 of the next ones.

Phase 1, for edge k of row r:

- Q = sat6(P - R_old), where R_old is the message that the row sent to this edge in the previous
  iteration. In the first iteration R_old is zero and no record is read.
- The edge sign is Q < 0. The magnitude ``|Q|`` is saturated to 15 for the search.
- The search runs in slot order from min1 = min2 = 15 and index 0. If ``|Q|`` < min1, min2 takes min1,
  min1 takes ``|Q|`` and the index takes k. Else if ``|Q|`` < min2, min2 takes ``|Q|``.
- The row parity collects the sign of P.

At the end of phase 1 the row's record is formed. It holds the offset magnitudes
min1' = max(min1 - 1, 0) and min2' = max(min2 - 1, 0), the index, and for each edge the message
sign, which is the product of all 27 edge signs times the edge's own sign. The message to edge k is
that sign with magnitude min2' at the index and min1' elsewhere. R_old and R_new use this same
formula, so a record stores exactly the message that was sent.

Phase 2, for edge k:

- P_new = sat6(Q + R_new), written back to the column.
- The edge flipped if the sign of P_new differs from the sign of P as read in phase 1. This equals
  the sign of Q + R_old even when Q saturated.

A layer is clean when the parity of every row is even and no edge flipped.

Stop rule
---------

Layers run in order 0 to 7 and again from 0. The iteration limit (1 to 15) and the stop enable are
sampled at the codeword's first beat. After layer m of the codeword (m counted from 0):

- If the stop enable is set, m is at least 7 and layers m - 7 to m were all clean, decoding stops
  with L = m + 1 layers and the codeword is reported converged.
- Otherwise, if m + 1 = 8 x limit, decoding stops with L = 8 x limit and limit reached.

When layers m - 7 to m are clean, each of them checked the final hard decisions, because no later
write-back changed a sign. The decisions sent are then exactly the vector that passed every check.
On a stop, the reads and writes of the layers that have already started are aborted, so the
posterior holds the result of layers 0 to m.

Schedule
--------

A slot is the six cycles in which one column's planes are read, least significant first. A layer
reads 27 columns in 162 cycles. We start a layer every T = 168 cycles, which is 27 slots and one
idle slot. Cycles below count from a layer's first posterior read, and an access at cycle t is one
that the SRAM samples at the end of cycle t.

.. list-table:: Posterior accesses of a layer
   :header-rows: 1

   * - Access
     - Cycle
   * - read of plane p of slot k
     - 6k + p
   * - plane in the lane register
     - 6k + p + 4 at the latest
   * - write of plane p of slot k
     - D + 6k + p, with D = 186

The write-back delay D comes from the lane. The last plane is read at 161 and reaches the lane at
165. The lane needs the whole layer's minima before phase 2, and phase 2 passes each column through
the layer FIFO, the serial adder, the saturation and the write path, which adds 21 cycles. We add
one stated pipeline register so that D = 186 is a whole number of slots (31).

So the read of slot k of layer m + 1 meets the write of slot k - 3 of layer m, and slots 0 and 1 of
layer m + 2 meet slots 25 and 26 of layer m. The construction script makes the following hold in
every cycle of the cyclic schedule:

1. A column is read no earlier than the cycle in which the most recent earlier layer that holds it
   writes it back. That layer may be two layers back or in the previous iteration, and the
   construction script checks both by replaying the schedule over three iterations. In that same
   cycle the bypass serves the read from the write register, and the bank only writes. Some shared
   columns sit at exactly that distance, so the bypass is part of the function.
2. A read and a write in one cycle go to different banks, unless the bypass serves the read.
3. Check-record and layer FIFO accesses never collide on one SRAM pair.
4. Loading and decoding never share an SRAM.

.. list-table:: Layer FIFO and check-record accesses of a layer
   :header-rows: 1

   * - Access
     - Cycle
   * - FIFO write of plane q of slot k
     - 6k + q + 11
   * - FIFO read of plane q of slot k
     - 6k + q + 174
   * - record head plane reads (iterations after the first)
     - -19 to -1, skipping the third and fourth cycle of each slot
   * - record sign read of slot k
     - 6k + 1
   * - record head plane write i
     - 6i + 172
   * - record sign write of slot k
     - 6k + 183

Record writes use only the third and fourth cycle of a slot and reads never do, so the layer two
back never meets the current one on the record pair. The FIFO of a layer's parity is written by
phase 1 in cycles 11 to 172 and read by phase 2 in cycles 174 to 335, before the layer two later
writes it from cycle 347.

Throughput
----------

.. list-table::
   :header-rows: 1

   * - Figure
     - Formula
     - Value
     - Target
   * - layer
     - T
     - 168 cycles
     - at most 180
   * - iteration
     - 8 T
     - 1,344 cycles
     - at most 1,440
   * - load
     - 576 beats, first read 9 cycles after the last beat
     - 584 cycles
     -
   * - decode of L layers
     - (L - 1) T + D + 162
     - 5,556 cycles for L = 32
     -
   * - unload
     - status beat 131 cycles after the last write
     - 131 cycles
     -
   * - codeword at four iterations
     - (L - 1) T + 1,063, L = 32
     - 6,271 cycles
     - at most 6,500

Decoding starts once the loader's last plane is written. The loader writes the high half of column
71 in the seven cycles after the last beat, so the first read of layer 0 comes 9 cycles after that
beat. The output unit owns the banks from the last write on. It reads the 64 sign planes of the
information columns and sends each as two beats, so the status beat follows the last write by
131 cycles. A codeword counts from its first beat to its status beat, both included.

With 64 lanes every circulant would take two passes and every layer 336 cycles, so 128 lanes are
the only accepted lane count that meets the codeword target.

Failed row tests
----------------

A row's test fails in a layer when its phase-1 parity was odd or its write-back flipped an edge's
sign, which is the lane's flag that the stop rule reads. The status word carries U, the number of
failed row tests in layers L - 8 to L - 1. Every decoded codeword has L >= 8, so U covers eight
whole layers and lies between 0 and 1,024. U is 0 exactly when those layers were clean, and a
length error, which runs no layer, reports 0.

U is formed from the flags in three steps:

- Each lane group counts the flags of its 8 lanes into a 4-bit register beside its layer test
  flag, on the group's gated clock and in the same cycles.
- The sequencer adds the 16 group counts in three registered steps: neighbouring groups in pairs
  (0 to 16), the pairs of each half of the lanes (0 to 64), and the two halves into the layer count
  (0 to 128).
- Two cycles after each layer's stop decision, the sequencer shifts the layer count into a window
  of eight stored counts. A registered tree of two-input adders sums the eight counts and settles
  three cycles after the window moves. Reset and the end of each codeword's load clear the window
  and the tree, so no count of the previous codeword reaches the next one.

The steps keep each path short. In the ECO's first trial layout, the one-cycle 16-input add from
groups spread over the block and the window's running add-and-subtract both missed the 0.94 ns
period by 125 ps at SS. Release 1.1 added the counts in two steps (four groups, then the four
sums), which had 32 and 42 ps to spare at 0.94 ns in the ECO's layout and would have missed
0.833 ns. Release 2.0 adds the third step, and the window takes the count one cycle later.

The output unit takes the sum when it loads the status beat and keeps it for ``STATUS``. For a
length error it takes 0 whatever the window holds. The beat takes U on the same edge, straight from
the sum register through the output register's multiplexer, so no adder lies in front of
``dec_tdata``.

.. list-table:: Registers of U
   :header-rows: 1

   * - Register
     - Clock
     - Width
     - Loaded
   * - ``groups[g].lane_group.failed_count`` (16)
     - group's gated ``clk``
     - 4
     - every cycle, like the group's ``dirty``
   * - ``sequencer.pair_failures`` (8)
     - ``clk``
     - 5
     - every cycle
   * - ``sequencer.half_failures`` (2)
     - ``clk``
     - 7
     - every cycle
   * - ``sequencer.layer_failures``
     - ``clk``
     - 8
     - every cycle
   * - ``sequencer.decision_taken``, ``sequencer.window_shift``
     - ``clk``
     - 1
     - every cycle, the decision delayed by one and by two
   * - ``sequencer.window_counts`` (8)
     - ``clk``
     - 8
     - two cycles after each stop decision, cleared at the load's end
   * - ``sequencer.pair_sums`` (4), ``sequencer.half_sums`` (2)
     - ``clk``
     - 9, 10
     - every cycle, cleared at the load's end
   * - ``sequencer.window_sum``
     - ``clk``
     - 11
     - every cycle, cleared at the load's end
   * - ``output_unit.failures``
     - ``clk``
     - 11
     - at the status beat's load

Every register of U is reset synchronously, like its neighbours. The group's clock gate is open
while any layer is in flight and during reset, which covers every sample that the window takes.

The stopping layer's flags are complete only shortly before its stop decision. In cycles counted
from the layer's first posterior read (section Schedule), with ``dec_tready`` high:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - 337
     - last flip test of the layer (slot 26)
   * - 338
     - the group registers take the flags, and a following layer's boundary clears them
   * - 339
     - the sequencer registers the eight pair sums
   * - 340
     - the sequencer registers the two half sums, and the stop decision is taken
   * - 341
     - the sequencer registers the layer count
   * - 342
     - the window takes the layer count
   * - 345
     - the window's sum has settled
   * - 347
     - last write-back
   * - 477
     - status beat loaded, the output unit takes U
   * - 478
     - status beat on the port

The load can only come later under back-pressure, and never before the 128 data beats have left,
so U is settled long before it is taken. U adds no cycle to any layer, codeword or unload.

ECO method
~~~~~~~~~~

Release 1.1 was made on release 1.0's routed database, which make rebuilds unchanged from the
committed sources. The RTL, model, testbench and vectors of U form one patch, eco/eco1.patch, that
make applies to a copy under build/eco1/src, and the copy is synthesised with release 1.0's script.
A scripted ECO (``make eco1-layout``, steps under build/eco1/layout, apart from the flow's own
timing-repair stage) then:

- copies the fan-in cones of the new and changed registers from the patched netlist into the
  database by register name, reads release nets that already carry a cone's signal, and removes
  the cells left without a load;
- feeds the new loads of a release net that reaches an output port through one new buffer;
- takes out the fillers, places the new cells near their fan-in with every release cell locked,
  and legalises them;
- swaps the new flip-flops to scan cells and stitches them into chains of their own clock, keeping
  the chains even and their ends as they were;
- clocks each new flip-flop from the branch that the patched netlist gives it, on a leaf of its
  own gate, or on eight new leaves under one new buffer for the ungated flip-flops of the
  sequencer;
- routes the touched nets incrementally, repairs setup and hold on the new cells only, routes again
  what the repair changed, fills, and writes the DEF, netlist, SPEF and GDS.

Its own sign-off configuration holds the result to release 1.0's database in ports, pins, pin
order, outline, placement and clock tree, but for the cells that the ECO adds or removes. The ECO's
scripts, patch and configuration are kept at commit f3b5dac, which rebuilds release 1.1. Release
2.0 carries the change in its RTL and has no ECO.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``citadelle_llr_loader``
     - stream slave, transposes 16 LLRs a beat into bit planes, writes 6 planes per half column
   * - ``citadelle_posterior``
     - two banks of an SRAM pair, column select, bypass, read and write address registers
   * - ``citadelle_rotator``
     - 128-way one-bit cyclic shift in two pipeline stages, used for the read (by s) and the
       write-back (by -s)
   * - ``citadelle_lane_group``
     - 8 lanes, their copy of the sequencer strobes, their clock gate, the layer test and the
       count of failed tests (16 groups)
   * - ``citadelle_lane``
     - one check row: serial subtract, turnaround, two-minimum search, serial add, saturation,
       flip and parity
   * - ``citadelle_layer_fifo``
     - Q planes in lane order, ping pair for even layers, pong pair for odd layers
   * - ``citadelle_check_records``
     - records in lane order, even-layer pair and odd-layer pair
   * - ``citadelle_sequencer``
     - base-matrix table, layer order, slot and plane counters, limit, stop rule, window of
       failed tests, status
   * - ``citadelle_output``
     - reads the sign planes, stream master, status beat
   * - ``citadelle_registers``
     - register port and register file on ``reg_clk``
   * - ``citadelle_cdc``
     - handshakes between ``reg_clk`` and ``clk``, and their restart after a reset of either
       domain
   * - wrappers
     - ``citadelle_sram`` (the only file naming fakeram_256x64), ``citadelle_clock_gate``,
       ``citadelle_sync``, ``citadelle_reset_sync``

Memories
--------

All twelve SRAMs are fakeram_256x64: 16.72 x 42.0 um, pins on one edge on M4, read data one cycle
after the access and undefined when the SRAM is not enabled, no write mask. The kit's Verilog
model ORs each write into the old word and fills the array with X on an unknown address, so the
project keeps its own model of the macro, in which a write replaces the word. The wrapper
registers enable, write, address and data, and holds the enable low in reset. The address and
data registers load only with a request. The wrapper also gates the macro's clock with the
registered enable, so the macro sees exactly the edges of its accesses. Its request registers
stay on the gate's input clock, because behind the gate a request after an idle cycle would reach
the macro with the old address, and the enable register could never open the gate again.

.. list-table::
   :header-rows: 1

   * - Memory
     - SRAMs
     - Address
     - Used
   * - posterior bank 0 and 1
     - 2 pairs
     - 6 x (column's place in its bank) + plane, 36 columns a bank
     - 216 of 256
   * - check records even and odd
     - 2 pairs
     - 40 x (layer / 2) + plane: min1' 0 to 3, min2' 4 to 7, index 8 to 12, sign of slot k 13 + k
     - 160 of 256
   * - layer FIFO ping and pong
     - 2 pairs
     - 6 x slot + plane: Q sign first, then Q bits 0 to 4
     - 162 of 256

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - ``func``
     - ``shift``
   * - core
     - ``clk``
     - 940 ps (base grade), 833 ps (fast grade)
     - 10 ns
   * - register port
     - ``reg_clk``
     - 5.0 ns, asynchronous to ``clk``
     - 10 ns

Uncertainty is 28 ps for setup and 8 ps for hold in both modes. Setup is timed at SS (0.63 V,
100 C) and hold at every corner, with 5% on-chip variation. In ``func`` both ``scan_en`` and
``test_mode`` are 0, and in ``shift`` both are 1.

Each domain has its own active-low reset, which ``citadelle_reset_sync`` turns into the domain's
logic reset. Its first two flip-flops are cleared by the pin, so a pulse shorter than a clock
period is caught, and release it in two cycles. Two further flip-flops without reset retime both
edges, so the logic reset asserts on the second rising edge after the pin falls and releases on
the fourth after it rises. The copy of the core reset on ``reg_clk`` in the crossing unit clears its
fourth stage from the pin in ``test_mode`` only, through an OR with the inverted ``test_mode``, so
that in functional mode that flip-flop has no reset. All other flip-flops use this reset synchronously, because ASAP7 scan
flip-flops have no reset pin. In ``test_mode`` the synchroniser is bypassed and the pin acts
directly.

``llr_tready``, ``dec_tvalid`` and ``reg_ack`` are ANDed with the same retimed reset. They then
change only on their clock's rising edge, also when a reset starts, so a neighbour that keeps
running never samples a handshake that moves inside its setup window. A transfer on one of the two
edges before the reset acts is taken by logic that is not yet in reset. Every clock gate with
flip-flops that reset behind it has its enable ORed with its domain's reset, so the synchronous
reset reaches them. The gates inside the lane groups and the SRAM gates need no such term, since
nothing behind them resets. Flip-flops behind port handshakes are on the ungated clock.

Register values cross between the domains by request and acknowledge handshakes through
``citadelle_sync``: ``CONTROL`` towards the core, and ``STATUS`` with ``COUNT`` back. Each sender
changes its held word only on a send, which needs its request and the synchronised acknowledge low
and its end out of reset, and the receiver loads the word only in the first cycle of the
synchronised request. A held word is therefore stable whenever the other side may load it, during
resets too.

After a core reset the two ends are paired again by a restart that the core drives. On every
``clk`` edge of a core reset the core sets a toggle to the inverse of the echo that the register
side returns, each through a two-stage synchroniser, and the register side copies the
synchronised toggle into the echo. The ``reg_clk`` edge on which the echo changes is the register
side's view of the core reset: both of its handshake ends restart, ``STATUS`` and ``COUNT`` clear,
and ``CONTROL`` is sent again after it. The core's ``CONTROL`` end stays in reset until the echo
that it sees equals the toggle. The last edge of the reset leaves the toggle unequal to the echo
that the core saw two edges before, so the echo has to change after that, later than the pin's
fall, and the first transfer that the core takes after the reset is one that the register side
began after its view of that reset. A second reset before the echo has returned keeps the toggle,
and the same holds for it. The core's copy of ``CONTROL`` carries a valid flag that the core reset
clears and the first transfer after the restart sets, and ``llr_tready`` stays low until it is set.
The first codeword after a core reset therefore samples the register file's settings, a value
written during a short reset or just before it included, and its status pair finds the register
side's ``STATUS`` end restarted. Both resets are asserted at power-up, since the echo, like the
register file, takes its first value from the register reset.

The register reset clears the echo. If the toggle is 1 the core's ``CONTROL`` end waits for the
echo again once the register reset has ended, but the valid flag stays set, so ``llr_tready`` is not
held low. The acknowledge of each handshake is copied to the sender's side without a reset, so after
a reset of either side a sender starts a transfer only once the receiver has dropped the
acknowledge of the last one, and the receiver sees the new request rise.

A register reset reaches the core's ``STATUS`` end by a second restart. On the ``reg_clk`` edge on
which the register reset acts, the register side advances a two-bit Gray count. The core copies
the count, synchronised on ``clk``, into an echo, and the ``clk`` edge on which the echo changes is
the core's view of the register reset: the pending status and a request in flight are dropped, and
a status beat accepted from then on is sent. The register side's ``STATUS`` end stays in reset
until the echo that it sees equals the count. The count advances on every register reset, also
with ``clk`` stopped, and tells at most three register resets apart before the core has seen the
first, which only a stopped ``clk`` allows. Within that range the ``STATUS`` end loads no request
that the core made before its view, and the interface gives the outcome of more resets
(Citadelle-LDPC interface, section Resets). The count is cleared while both resets act and the
echo by the core reset, so that both start equal.

In ``test_mode`` the core's ``CONTROL`` end restarts with the core reset alone, and the register
side also takes the core reset from a synchroniser of the pin, which asserts with the pin and holds
the reset until the first ``reg_clk`` edge after the pin rises. A core reset of a few ``clk``
cycles can fall between two ``reg_clk`` edges, and the restart's synchronisers would not meet the
test-mode bound. In both modes the same synchroniser tells the register side when both resets
act.

Scan has 16 chains on ``clk`` and one on ``reg_clk``, built from SDFH flip-flops (QN only, so the
chains invert). Flip-flops are swapped and chains stitched by location after placement. The
synchronisers and the SRAMs are not on chains. Clock gates are the ICG cell through the wrapper,
with the test enable on ``scan_en``, 79 in all:

.. list-table::
   :header-rows: 1

   * - Gate
     - Count
     - Enable
     - Behind it
   * - lane group
     - 16
     - decoding, or reset
     - the group's strobe copy, lane inputs, adders, search, parity and flip
   * - sign, beside each lane group's gate
     - 16
     - decoding and the sign plane strobe
     - the 29-stage sign delay line and the old sign of each lane (240 flip-flops)
   * - record, beside each lane group's gate
     - 16
     - decoding and the layer boundary
     - the new record and the active head of each lane (216 flip-flops)
   * - head, beside each lane group's gate
     - 16
     - decoding and the layer boundary or a head shift
     - the shadow head of each lane (104 flip-flops)
   * - loader, output unit, records
     - 3
     - an accepted beat, an arriving plane and decoding, each ORed with reset
     - the loader's planes, the column buffer, the record wrappers
   * - SRAM, the four record gates below the records' gate
     - 12
     - the wrapper's registered enable
     - the macro's clock pin

The lanes keep their strobes as load enables behind the lane gates, so the gates forced on in
shift mode change nothing but the clock. The lane gates take the ungated clock and AND the group's
strobe with the decoding flag that enables the group's gate. They pass exactly the edges that a
gate below the group's gate would, and every flip-flop of the block stays one gate from the tree.

Speed grades
------------

One database is signed off as two grades. The base grade runs ``clk`` at 1.064 GHz under the
limits of this specification, and the fast grade at 1.2 GHz under limits of its own. Everything
else is shared, so a top takes either grade with the same views and pin order.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base grade (``citadelle_ldpc``)
     - Fast grade (``citadelle_ldpc_1200``)
   * - ``clk`` period in ``func``
     - 940 ps
     - 833 ps
   * - uncertainty setup and hold, on-chip variation
     - 28 and 8 ps, 5%
     - 28 and 8 ps, 5%
   * - ``reg_clk``, shift clocks
     - 5.0 ns, 10 ns
     - 5.0 ns, 10 ns
   * - LLR budget in and out, decoded budget in and out
     - 330 ps, 470 ps
     - 330 ps, 470 ps
   * - register port, shift ports
     - 2.5 ns, 3.0 ns
     - 2.5 ns, 3.0 ns
   * - SRAM power for IR drop
     - 3.0 mW
     - 3.4 mW
   * - layer, iteration, codeword at four iterations
     - at most 180, 1,440, 6,500 cycles
     - at most 168, 1,344, 6,271 cycles
   * - codeword time at four iterations
     - 5.89 us
     - 5.22 us
   * - constraints
     - ``func.sdc``, ``shift.sdc``
     - ``func_1200.sdc``, ``shift_1200.sdc``

The stream budgets are the delays outside the block, in the abutting neighbour and the route
across the die, which do not shrink with the clock. At 833 ps the block therefore keeps
833 - 470 - 28 = 335 ps for a path from ``dec_tready`` and 475 ps for an LLR input, against 442
and 582 ps at 940 ps. The SRAM's power scales with its clock, from 3.0 mW at 1.064 GHz to 3.4 mW at
1.2 GHz, and the fast grade's IR drop is computed with the higher figure. The cycle limits of the
fast grade are the workload's own figures, because the grade adds no cycle.

The layout is built for the fast grade: synthesis reads ``func_1200.sdc`` and every layout stage
``flow_1200.sdc``. Every ``clk`` path of the base grade then has 107 ps more than in the fast
grade. The fast grade's mode files set the period and source the base grade's. The flow's copy
takes ``reg_clk`` at 4,998 ps, six core periods, because the test inputs reach flip-flops of both
clocks and the timer finds no common period of 833 and 5,000 ps to time them with; that is 2 ps
tighter than either grade.

The bench runs at both clocks. Each grade's sign-off runs all its runs at its own period
(design_1200.json is design.json with ``clk`` at 0.833 ns), and CI repeats the workload and both
reset runs at 0.833 ns. ``reg_clk`` stays at 5.0 ns, so its ratio to ``clk`` is 5.3 in the base
grade and 6.0 in the fast one. Each grade's power figure comes from the workload's activity at its
own clock.

Floorplan
---------

The block comes in two outlines from one netlist, each a database of its own: the L, which the
first controller places beside the hard-decision decoder, and a rectangle for a derivative
controller that places four engines side by side (section Rectangular outline). The module name
is ``citadelle_ldpc`` in both. The L is an L shape: a bounding box 1.2 wide to 1 tall with the north-east corner notched by
35% of the width and 40% of the height for the hard-decision decoder. The notch carries full
placement and routing blockages. The die area of the final database and DEF is the L itself, with
six corners round the notch, so that the block's own boundary leaves the notch to its neighbour.
The layout stages work in the bounding box, with the notch blocked, and the final stage sets the
outline on the routed design. The LEF abstract can only give the bounding box as its size, and its
obstructions cover the L alone (Citadelle-LDPC integration notes, section Outline and the notch).

- The posterior SRAMs form a hub of 2 x 2 whose pins face a central channel at least 22 um wide,
  which holds the column select, the bypass, both rotators and the write register. The sequencer
  sits at the channel's north end.
- Lanes 0 to 63 take the western part and the upper arm, lanes 64 to 127 the lower arm east of the
  hub, with equal placeable area.
- The four low FIFO and record SRAMs line the western half: two on the north edge of the upper arm
  and two on the west edge, all with pins east. The four high ones: two on the east edge of the
  lower arm and two on the south edge east of the decoded pins, all with pins west.
- Every SRAM stands upright (R0 or MY). The SRAM's M4 obstruction covers the whole macro, so a
  macro turned by R90 or R270 has pins that the router reaches only where an M4 track crosses
  them, and the first route left 1,210 violations there.
- SRAMs keep 2 um halos, at least 10 um between facing SRAMs, and 10 um from every port group.
- The LLR stream sits on the notch's east-facing inner wall, the decoded stream on the south edge,
  ``clk`` and ``rst_n`` at the south centre, and the register port, ``reg_clk``, ``reg_rst_n`` and
  the test pins on the west edge.

Signals use M1 to M7. M8 and M9 carry power only.

RTL freeze
----------

The RTL is frozen at commit a8c785a, together with the outline below. A later change to the RTL
needs a reason from a sign-off report, a design review finding or a failing test, and is recorded
with that reason in runs/. Release 2.0 made three: the third step of U's count (design review,
"Review of release 2.0", G2), the output unit's next beat (G1), and the test-mode hold of the
cross-domain reset copies (the bench at 0.833 ns), all in the run record "Fast grade: fixes and
sign-off". Release 2.1 made two for power, both named by lines of release 2.0's power table in
the run record "Power recovery": a clock gate per SRAM with the address register's load enable
(the SRAM view lines, design review "Review of release 2.1", P2 and P5), and the three gates in
each lane group (the lane-group line, of which the sign delay line, the heads and the new record
drew 9.4 of 18.1 mW at 0.94 ns while loading in at most one cycle in six).

Size and outline
----------------

The L's outline was derived from the first complete netlist and frozen with the RTL. The
rectangle's is the derivative top's slot (section Rectangular outline). Both hold the merged
netlist of release 3.0 at the planned starting utilisation of 50% of the free area, within the
floorplan check's band of 2 points.

.. list-table::
   :header-rows: 1

   * - Figure
     - The L
     - The rectangle
   * - cells in the synthesised netlist
     - 72,719 in release 3.0 (sign-off's count); 71,762 when the outline was derived (commit
       a40a06d), 72,347 in release 2.0 and 72,960 in releases 2.1 and 2.2
     - 72,719, the same netlist
   * - standard-cell area, and after the scan swap
     - 10,766 and 12,141 um2 in release 3.0 (10,568 and 11,923 um2 when the outline was derived)
     - the same
   * - spare cells
     - 900 in 60 modules, 117 um2
     - the same
   * - SRAM area
     - 8,427 um2 (twelve of 702 um2)
     - the same
   * - die
     - 222.37 x 185.49 um bounding box; the L is 35,470 um2, and sign-off reports the bounding
       box, 41,248 um2, as the die area
     - 233.982 x 155.790 um, 36,452 um2 (slot 234 x 156 um, 36,504 um2)
   * - notch (north-east)
     - 77.814 x 74.250 um, from x = 144.558 um and y = 111.240 um, on the site and row grid (35% of
       the width, 40% of the height)
     - none
   * - core
     - 34,757 um2, L-shaped
     - 231.822 x 153.630 um, 35,615 um2
   * - SRAMs with 2 um halos, inside the core
     - 10,875 um2
     - 10,765 um2, since the outer SRAMs' halos lie partly outside the core
   * - free area
     - 23,882 um2
     - 24,850 um2
   * - starting utilisation, spares included
     - 51.3% in release 3.0 (49.9% when derived, 51.3% in release 2.2)
     - 49.3%

The plan estimated 50,000 cells and 13,500 flip-flops. The flip-flop count is higher because each
lane keeps the sign of every edge's old posterior for the flip test, about 173 cycles later, in a
29-stage delay line (3,712 flip-flops in all), and holds an incoming and an active record head
(3,328 in all). The planned size is therefore 72,000 cells. The lane count stays at 128.

Rectangular outline
-------------------

The derivative's top places four engines side by side along the flash side, with the LLR buffer
of each abutting its engine's north edge, so its slot is a plain rectangle of at most 234 x 156 um
(1.5 wide to 1 tall). The die takes the slot snapped down to the site and row grid: 4,293 sites
and 569 rows inside the 1.08 um core margins, 233.982 x 155.790 um, or 36,452 um2 against the
slot's 36,504 um2. The layout stages read the outline as a setting (``LAYOUT_OUTLINE``) and find
every object by query, so both outlines run the same scripts and checks.

The floorplan follows the data flow and is mirrored about the north-south centre line
(x = 116.991 um):

- The posterior hub of 2 x 2 SRAMs stands on the centre line with the L's 24 um channel (column
  select, bypass, both rotators and the write register) and the L's 30 um clearance above the
  core's south edge for the output unit. It spans y = 31.3 to 125.4 um, which leaves 27.3 um of
  rows above its halo for the loader and the sequencer at the channel's north end.
- Lanes 0 to 63 with the four low FIFO and record SRAMs take the west half, lanes 64 to 127 with
  the four high ones the east half. Each half's SRAMs stand upright in pairs, outer and inner, on
  its north edge (FIFO ping and pong) and its south edge (even and odd records), with 10.1 um
  between them and pins towards the hub: MY in the west half, R0 in the east half. The halves
  hold 12,391 and 12,378 um2 of rows outside the halos, 0.1% apart.
- The LLR stream is centred on the north edge over the loader (67 pins from x = 103.8 to
  130.2 um), the decoded stream on the south edge west of the centre line (x = 88.2 to 114.6 um),
  ``clk`` and ``rst_n`` at the south centre, and the test pins and the register port centred on
  the west edge between the west half's SRAM pairs (y = 54.3 to 101.1 um), 11 um from each pair.
  Pin layers and pitch follow the L's: M5 and M7 on the north and south edges, M4 and M6 on the
  west edge, 0.4 um apart. The register file sits by the west pins, and the two spare modules of
  the register file stand 9 um in from the west edge beside its lowest pins.
- Halos of 2 um, 10 um between facing SRAMs and 10 um from every port group, as in the L.

Power grid, clock tree and spare cells follow the L's methods unchanged: straps over every SRAM,
the SRAM clock gates in the tree, clusters of at most 50 um, and 60 spare modules by the
farthest-point query. The first placement was judged by path class at both clocks, the trial
global route and the wire lengths of the posterior loop, the lane strobes and the port paths
(run record "Rectangular outline"), and none of them gave a cause to change a slot or a pin.

Clock trees
-----------

Both trees are rooted at their pins and built from LVT buffers (BUFx12f down to BUFx4f), with
their wires estimated on M5 and the trunk on a double-spacing rule. Each SRAM's clock gate is
placed beside the SRAM's clock pin before the tree is built. The builder then balances the gate
as a sink of the upper levels with the SRAM behind it, and puts a buffer between gate and pin,
because an ICGx2 alone reaches the 25 fF pin in about 76 ps at SS against 42 ps for a BUFx8. The
four record gates hang below the records' gate in the same way. Every flip-flop is at most one
gate from the tree, so the lane gates stand beside their group's gate and not below it.

Three other ways were tried and dropped (run record "Power recovery"). Hanging the SRAM gates on
the finished tree, one level above the nearest leaf, loaded nets that whole subtrees hang on, and
the flip-flops spread 33.3 ps at SS. Beside the nearest leaf with a BUFx8 after the gate, as the
SRAM buffers of release 2.0 were hung, they spread 29.6 ps, because the gate's clock pin has
2.1 fF against the BUFx8's 0.8 fF and the leaves that share its net came 10 to 16 ps late. With
the SRAM gates in the tree but the lane gates below their group's gate, the builder's own tree
spread 20.3 ps, and the routed one 20.3 ps at SS and 17.8 ps at FF.

The tree builder is given a skew target of 20 ps at SS and sink clusters of at most 50 um across.
Both follow from the floorplan:

- A leaf drives up to 64 flip-flops within a few microns, and its own sinks spread by up to 4 ps.
- The 75 clock gates of the upper levels (16 lane groups and their 48 lane gates, loader, output
  unit, records and eight SRAMs) are spread over the whole L. Left free, the builder hung four lane-group gates on one
  net of 157 um. On M5 (19 ohm/um, 0.17 fF/um) such a net has
  about 40 ps of RC delay at SS, and the builder's own estimate of the spread fell 13 ps short of
  the routed tree (16.9 ps estimated, 29.8 ps routed). A cluster of 50 um keeps that delay near
  4 ps.
- With clusters capped, a tree that the builder balances fully routes to about 12 ps (its estimate
  6.5 ps). A target of 20 ps asks for that balance with room for the estimate's error. With a
  target of 40 ps the builder stops once its estimate is under the target, and the capped tree
  routed to 17.9 ps at SS and 22.1 ps at FF. We have not tried a target below 20 ps.

The balanced tree costs about 25 ps of insertion delay and 1 mW of clock power against the tree of
commit 63a3ba7, because the near branches are delayed to match the far ones. The figures below are
measured by scripts/clock_report.tcl on the routed design of release 2.2's recorded sign-off
(commit c14dc92), with extracted parasitics; release 2.1's are in brackets. The spare flip-flops'
clock pins are tied, so they are not sinks.

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - Insertion delay at SS (ps)
     - Spread at SS (ps)
     - Spread at FF (ps)
   * - ``clk``
     - 18,768 flip-flops
     - 259 to 277, mean 270 (248 to 264, mean 256)
     - 17.8 (16.7)
     - 11.6 (14.5)
   * - ``clk``
     - 12 SRAMs
     - 269 to 278, mean 273 (261 to 269, mean 265)
     - 8.7 (7.2)
     - 4.5 (6.9)
   * - ``reg_clk``
     - 106 flip-flops
     - 74 to 75, mean 75 (61 to 62, mean 62)
     - 1.0 (0.9)
     - 1.4 (0.8)

Release 3.0's trees, from its release run on commit 0c800eb (run record "Crossing restart"), at
SS:

.. list-table::
   :header-rows: 1

   * - Outline
     - ``clk`` at 18,771 flip-flops
     - Spread at SS (ps)
     - Spread at FF (ps)
     - ``clk`` at the 12 SRAMs
   * - L
     - 227.7 to 249.4, mean 236.6
     - 21.7
     - 17.0
     - mean 245.0, spread 21.5
   * - rectangle
     - 253.1 to 267.6, mean 261.6
     - 14.4
     - 14.5
     - mean 260.2, spread 10.1

The rectangle meets the 20 ps target and the L misses it. On the first recorded netlist of release
3.0 (commit 0318d1f) the L's tree spread 25.1 ps and the rectangle's 21.7 ps. There the spread sat
at a few leaves of the lane groups' gated branches: a single-sink leaf and three ungated leaves at
the early end, and two leaves of group 0's gate at the late end. A builder target of 14 ps and
level balancing of the gated branches each gave the same tree, cell for cell, and a buffer ahead
of each of the 50 earliest leaves delayed them by 35 to 45 ps, three times as much as meant (run
record "The L from the merged RTL"), so the settings stay as in release 2.2.

In release 2.2 the SRAMs are clocked 2.5 ps after the flip-flops' mean at SS (8 ps in release 2.1, 24 ps in
release 2.0). Hold on the SRAM inputs at FF is 19.0 ps or more on every SRAM (18.7 ps in release
2.1, 15.5 ps in release 2.0). The builder loads a leaf up to its slew target of 70 ps at SS, which
puts sign-off's worst clock slew at 48.4 ps at TT (limit 60 ps). A target of 45 ps, or clusters of
at most 30 sinks, gave smaller leaves but a spread of 20.8 ps at SS, over the target, so neither is
used (run record "Spare cells"). At 0.833 ns no SRAM path comes
within 200 ps of failing setup in the flow's extracted view. Sign-off's figures for the clock
network's power are in the section Power.

Timing repair margins
---------------------

Every stage from the clock tree on repairs setup at SS to 0 ps and hold at FF to 10 ps, but for
the clock tree stage, whose setup repair keeps a margin of 24 ps. At the clock tree stage, hold
repair also keeps 30 ps of setup in hand. The ECO stage runs a round on the
extracted design whenever setup is negative or hold is under 10 ps. The port budgets count from
the register nearest the mean clock arrival, which each stage picks again once its wires are
estimated. The margins follow from how the flow's figures moved to sign-off in the runs of the
closure work (run record "Closure margins"):

- Setup needs no margin where the wires are routed or globally routed. On the paths that sign-off
  times, the flow's extracted figures lay within 2 ps of sign-off's and on the pessimistic side,
  and global route was within 5 ps of the routed figure.
- Placement estimates are not as close. On ``dec_tready`` they read between 43 ps worse and at
  least 29 ps better than the routed design. Hold repair on them keeps a reserve of 30 ps of setup,
  so that its buffers go to the short branches behind that input and not to the stretch that it
  shares with the 64 data enables.
- Hold lost 1.3 to 6.4 ps between global route and the routed design, and up to 1.8 ps more
  between the flow's extraction and sign-off. The 10 ps margin covers the largest loss seen, and
  the ECO round restores it after routing, so sign-off reads about 10 ps or more.

The setup margin of the clock tree stage is the 23.8 ps that release 2.2 lost on ``dec_tready``
(from +47.9 to +24.1 ps at 0.833 ns) to sizing and buffering there, on paths that already met
0 ps. On the merged netlist it raised sign-off's fast-grade setup from +30.3 to +35.4 ps for 185
cells (run record "The L from the merged RTL").

Shift removal on the register side's reset synchroniser is hold-like, and the flow's hold margin
set it by chance: the ECO round's choice of one more hold buffer decided between +24.2 ps (release
2.1) and +14.8 ps (release 2.2). The flow's constraints therefore time ``reg_rst_n``'s release
10 ps before its budget, so that hold repair lifts that path to about 20 ps on its own. Sign-off's
modes keep the budget of 0 ps.

The flow also times ``rst_n`` through the test-mode bypass, because it leaves ``test_mode`` free.
No functional sign-off mode has these paths. At 833 ps the paths to the handshake outputs read
-77.5 ps at global route in the first layout of the fast grade, so the flow bounds the reset pins'
paths to output ports by the 10 ns shift period, as shift mode times them. The paths to the
flip-flops keep the core period.

Power
-----

One supply pair, VDD and VSS: M1 and M2 rails, M5 and M6 straps that also cross every SRAM to
reach its M4 pins, M7 straps, and M8 and M9 straps that carry the block pins. Static IR drop must
stay within 3% per rail at 3 mW per SRAM, fed over the M9 pins.

Power is sign-off's figure at TT on the locked workload, the whole run at the grade's clock, with
the activity of the final netlist and its extracted parasitics. It holds a fixed part: the
specification's 3.0 mW per SRAM (3.4 mW in the fast grade), which sign-off adds to each SRAM
instance for the IR drop whatever its activity, 36.0 and 40.8 mW in all. The SRAM's timing view
counts its own power on top, 1.345 pJ on every clock edge, whether ``ce_in`` is high or not.

Release 2.1 cuts the rest, the activity-dependent part, by at least 15% against release 2.0 in
both grades, so the targets follow from release 2.0's recorded figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base grade, 0.94 ns
     - Fast grade, 0.834 ns
   * - release 2.0, whole figure
     - 109.5 mW
     - 123.4 mW
   * - fixed SRAM part
     - 36.0 mW
     - 40.8 mW
   * - release 2.0, activity-dependent part
     - 73.5 mW
     - 82.6 mW
   * - target: fixed part plus 85% of 73.5 and 82.6 mW
     - at most 98.5 mW
     - at most 111.0 mW
   * - release 2.1, recorded sign-off at commit 428af21
     - 84.7 mW (48.7 mW without the fixed part)
     - 95.5 mW (54.7 mW without the fixed part)
   * - release 2.2, recorded sign-off at commit c14dc92
     - 84.8 mW (48.8 mW without the fixed part)
     - 95.6 mW (54.8 mW without the fixed part)

The fast grade's activity is taken at 0.834 ns, because the bench's half period is a whole number
of picoseconds. Both configurations hold the targets as goals on ``power_mw``.

The cut comes from clock gates (section "Clocks, resets and modes" lists them all): one per SRAM,
which keeps the view's clock energy to the edges of an access, and three in each lane group for
the registers that load in at most one cycle of six. The SRAM saving is a saving of the timing
view's clock energy. A compiled memory with ``ce_in`` low already draws less than on an access, so
silicon would save less on the SRAMs than the view shows. Glitch power is not counted. Leakage is
1.6 mW, almost all of it the SRAMs' own, so no threshold swap is made. The run record "Power
recovery" gives the power of each unit before and after.

Spare cells
-----------

Release 2.2 carries spare cells in its base layers, so that a fix found after tape-out can be made
by a change to the metal layers alone. The spares are not in the RTL. The spare stage of the
layout places them after the macros, pins, taps and grid and before global placement, fixes them
there, and writes the spare map (Citadelle-LDPC integration notes, section Spare map).

Each module holds 15 cells at x1 drive in RVT, the flavour with the lowest leakage:

.. list-table::
   :header-rows: 1

   * - Cell
     - Per module
     - Inputs held by
     - Serves
   * - SDFHx1
     - 2
     - TIELO (D, SI, SE and CLK)
     - a register added or held, a strobe delayed by a cycle; the design's own flip-flop, QN only
   * - INVx1
     - 2
     - TIELO
     - an inverted term, the polarity of a spare flip-flop's QN
   * - NAND2x1, NOR2x1
     - 2 each
     - TIEHI (NAND2), TIELO (NOR2)
     - an added term in a condition
   * - AOI22x1, OAI22x1
     - 1 each
     - TIEHI
     - a two-level term, or a load enable with its hold path
   * - XOR2x1
     - 1
     - TIELO
     - a conditional inversion, a compare
   * - AO22x1
     - 1
     - TIEHI
     - a two-input multiplexer, with a spare inverter for the select
   * - BUFx4
     - 1
     - TIELO
     - drive for a rerouted net, such as a strobe to a lane group's eight lanes
   * - TIEHIx1, TIELOx1
     - 1 each
     - none
     - hold the module's inputs; a bus bit held at a constant

This is the plan's mix, unchanged. A module is 7.24 um of cells, and 7.99 um of row with one site
between cells for pin access. Where no such stretch of row is free, it takes two rows: the
TIELO group (5.29 um) below and the TIEHI group (2.65 um) above.

- Count: 60 modules, 900 cells and 117.2 um2, about 1% of the placed cells and one module per
  398 um2 of the free area. 120 of the cells are flip-flops.
- Places: chosen by query from the free rows, which are the rows left by the macros' halos and
  the notch, less taps, end caps and a keep-out of 5 um around each edge's pins, where the port
  buffers stand. The two modules for ``reg_clk`` changes come first, at the register file's place
  in release 2.1. Every further module goes to the free place nearest to the row point farthest
  from every module placed so far. 38 modules take one row and 22 take two.
- Ties: the inputs of the TIELO group go to the module's net ``spare_NN_lo``, those of the TIEHI
  group to ``spare_NN_hi``. Each input is a pin of its own on that net, so a metal change cuts one
  input alone. No output drives a net. The spare flip-flops' clock pins are tied low like every
  other input, so the clock tree is built without them and they draw no clock power. The tie cells,
  gates and tie nets are held from timing repair; the spare flip-flops are not, since the clock
  tree builder stops on a held flip-flop.
- Scan: the spare flip-flops are on no chain. The scan stitch, the floorplan check and the scan
  shift simulation leave out ``spare_*``, so the 17 chains keep their lengths.

A metal change can invert a term or add one to a condition, delay a strobe by a cycle, add or hold
a register (its load enable made from spare gates), take a status or register bit from another
source, or hold a bus bit at a constant. A change to a lane group's shared strobes fits, since each
of the 16 groups has a module within reach. A change inside every one of the 128 lanes does not:
it would need 128 copies of its cells, more than the 60 modules hold. A metal change cannot add
ports, move pins, touch the SRAMs or change a cell's threshold.

A spare flip-flop taken into use has its clock pin connected to the nearest leaf net of its
domain: the ungated ``clk`` tree, the output of a lane group's gate, or the ``reg_clk`` tree near
the two modules beside the register file. Skew and hold are then read at that pin, and the flip-flop
joins no scan chain unless the change stitches it.

The project's spare check (``make check-spares``, in ``make signoff``, ``make release`` and CI)
holds the database to this plan: the count of each cell type, every spare input on its module's tie
net and every tie net on its own tie cell, no spare output loaded, the spare flip-flops' clock pins
tied and off the chains, every spare fixed at its place in the map, and the distance from every
flip-flop outside the lanes to its nearest spare, which must be at most 25 um. In the recorded
sign-off of commit c14dc92 the farthest of these 4,025 flip-flops is 17.3 um from a spare, and the
900 spare cells draw 0.1 uW of leakage at TT and no other power.

Release 3.0 keeps the plan in both outlines. The L's spare map equals release 2.2's, because the
stage reads only the floorplan. The rectangle's modules come from the same query on its own rows,
with the two register-file modules 9 um in from the west edge, 1.5 um below and 6.5 um above the
lowest register pin, as the L's stand to its register pins: 41 modules take one row and 19 take
two, and the farthest sampled row point is 20.6 um from a module. In the release run of
release 3.0 the farthest flip-flop outside the lanes is 17.7 um from a spare in the L and 18.6 um
in the rectangle, and all 900 spares are free in both.

Clean bit
---------

Bit 3 of the status word is ``clean``: converged, or limit reached with U = 0 (Citadelle-LDPC
interface, section Decoded stream). Both places that show the status word form it from registers
that already hold the codeword's outcome, so the bit adds no register and no cycle:

- The output unit's prepared status beat takes bit 3 = converged OR (limit reached AND
  ``status_failures`` = 0). ``status_failures`` is the sequencer's ``window_sum``, which holds the
  beat's own U. The output unit's ``failures`` register loads on the same edge as the beat and
  still holds the previous codeword's U, so it cannot serve. The sequencer clears its U at the end
  of every codeword's load, and a length error reports neither converged nor limit reached, so a
  length error needs no term of its own.
- The register file's ``STATUS`` read takes bit 3 = ``status_register[0]`` OR
  (``status_register[1]`` AND ``status_register[31:21]`` = 0). Bit 3 is not carried across the
  crossing, and it reads 0 after either reset because bits 1:0 are then 0.

Release 2.3 built the same terms in metal from release 2.2's spare cells (run record "ECO 2").
Release 3.0 carries them in the RTL, with release 2.3's testbench and vectors, and every spare cell
is free again.
