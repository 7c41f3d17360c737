Citadelle-LDPC interface
========================

The block takes one 9,216-bit codeword of 4-bit channel LLRs on the LLR stream, decodes it, and
returns 8,192 hard decisions and a status word on the decoded stream. Settings and status are
reached through a register port on its own clock. Both streams are AXI4-Stream and run on ``clk``.
The register port runs on ``reg_clk``, which is asynchronous to ``clk``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.064 GHz
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - core reset, active low
   * - ``llr_tdata``
     - in
     - 64
     - ``clk``
     - sixteen channel LLRs
   * - ``llr_tvalid``, ``llr_tlast``
     - in
     - 1
     - ``clk``
     - beat valid, last beat of a codeword
   * - ``llr_tready``
     - out
     - 1
     - ``clk``
     - beat accepted when high with ``llr_tvalid``
   * - ``dec_tdata``
     - out
     - 64
     - ``clk``
     - 64 hard decisions or the status word
   * - ``dec_tvalid``, ``dec_tlast``
     - out
     - 1
     - ``clk``
     - beat valid, status beat
   * - ``dec_tready``
     - in
     - 1
     - ``clk``
     - receiver ready
   * - ``reg_clk``
     - in
     - 1
     -
     - register-port clock, 200 MHz
   * - ``reg_rst_n``
     - in
     - 1
     - asynchronous
     - register-port reset, active low
   * - ``reg_req``, ``reg_write``
     - in
     - 1
     - ``reg_clk``
     - request, write (1) or read (0)
   * - ``reg_addr``
     - in
     - 8
     - ``reg_clk``
     - register address
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - read data, valid with ``reg_ack``
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - scan shift enable, test mode (both 0 in functional mode)
   * - ``scan_in``
     - in
     - 17
     -
     - chain inputs (chains 0 to 15 on ``clk``, chain 16 on ``reg_clk``)
   * - ``scan_out``
     - out
     - 17
     -
     - chain outputs

LLR stream
----------

A codeword is 576 beats. Bits 4j to 4j + 3 of beat b hold the LLR of codeword bit 16b + j, least
significant bit at bit 4j, for j = 0 to 15. An LLR is a 4-bit two's complement number, and a
positive value favours a 0. Codeword bits 0 to 8,191 are the information bits and bits 8,192 to
9,215 the parity bits.

Framing is by ``llr_tlast``. The beats up to and including the first beat with ``llr_tlast`` form
one codeword:

- If ``llr_tlast`` is on the 576th beat, the codeword is decoded.
- If it comes earlier, the codeword ends there and is not decoded.
- If the 576th beat has no ``llr_tlast``, the codeword goes on until a beat with ``llr_tlast``.
  Beats after the 576th are accepted and dropped, and the codeword is not decoded.

A codeword that is not decoded gets only a status beat, with the length error set. With
``dec_tready`` high, that status beat is accepted 4 cycles after the ``llr_tlast`` beat. The beat
after ``llr_tlast`` starts the next codeword.

The iteration limit and the stop enable are sampled from the core's copy of ``CONTROL`` in the
cycle that accepts a codeword's first beat. They hold for that codeword whatever is written later.

``llr_tready`` is low from the cycle after the ``llr_tlast`` beat until the codeword's status beat
has been accepted on the decoded stream. It is high again in the next cycle, so a sender with data
waiting starts the next codeword right after the status beat. Once a reset has ended and the core
holds ``CONTROL`` (see Resets), ``llr_tready`` is high at all other times, so a codeword loads in
576 cycles when ``llr_tvalid`` stays high. Gaps in ``llr_tvalid`` delay the load and nothing else.

Decoded stream
--------------

A decoded codeword gives 128 data beats and then one status beat. Bit i of data beat b is the hard
decision of codeword bit 64b + i (1 where the posterior LLR is negative). Only the status beat has
``dec_tlast`` set.

.. list-table:: Status word (status beat and ``STATUS``)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 0
     - converged
     - the stop rule ended decoding
   * - 1
     - limit reached
     - decoding ran 8 x limit layers without meeting the stop rule
   * - 2
     - length error
     - the codeword was not 576 beats and was not decoded
   * - 3
     - clean
     - converged, or limit reached with U = 0
   * - 14:8
     - layers used
     - layers decoded (0 for a length error, at most 120)
   * - 19:16
     - limit
     - the iteration limit sampled for this codeword
   * - 20
     - stop enable
     - the stop enable sampled for this codeword
   * - 31:21
     - failed tests (U)
     - row tests that failed in the last eight layers decoded
   * - 63:32, 7:4, 15
     - zero
     -

A codeword that meets the stop rule after the last allowed layer reports converged, not limit
reached. With the stop enable at 0, every decoded codeword runs to the limit.

U counts the row tests that failed in layers L - 8 to L - 1. Every decoded codeword runs at least
eight layers, so U covers 1,024 row tests and is at most 1,024. A row's test fails when the parity of its posterior
signs, as its layer read them, was odd or when its write-back flipped the sign of one of its edges.
This is the test that the stop rule reads. U is 0 exactly when those eight layers were clean, so a
converged codeword always reports 0. With the stop enable at 0, a codeword whose last eight layers
were clean reports limit reached with U = 0. A length error runs no layer and reports U = 0.
``STATUS`` shows U with the rest of the word. Release 1.0 sent 0 in bits 31:21.

Clean is 1 for every converged codeword and for a limit-reached codeword whose last eight layers
were clean, so a buffer manager can tell a good codeword from the low byte alone, also with the
stop enable at 0. It is 0 for a limit-reached codeword with U > 0 and for a length error, which
reports neither converged nor limit reached. ``STATUS`` reads 0 after either reset and while
``rst_n`` is asserted, bit 3 included. Release 2.2 and earlier send 0 in bit 3.

U is not the syndrome weight of the hard decisions sent. The decisions come from the final
posteriors, while each row in U is tested once, on the posteriors that its layer read. A row that read
even can be broken by a later layer that flips a shared bit. That row is not counted, and the row
that made the flip counts through its flip. U can therefore be larger or smaller than the number of
unsatisfied checks of the decisions, and it is 0 only when that number is 0 too.

``dec_tready`` may be low at any time. The beat on the port is then held, and no data is lost.
``dec_tvalid`` stays high from a codeword's first data beat until its status beat is accepted,
whatever ``dec_tready`` does. With ``dec_tready`` high throughout, the data beats leave in 128
consecutive cycles and the status beat follows in the next one.

Register port
-------------

A transfer is a ``reg_clk`` cycle in which ``reg_req`` and ``reg_ack`` are both high. The
requester holds ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable from the cycle in which
``reg_req`` rises until the transfer, and may change them after a transfer for the next one. The
block raises ``reg_ack`` for one cycle, in the cycle after it first sees ``reg_req`` high, so a
transfer takes two cycles. ``reg_rdata`` is valid in the ``reg_ack`` cycle, where it holds the
register's value in the cycle before, and is 0 for a write. The requester may keep ``reg_req``
high to start the next transfer, which is then acknowledged two cycles after the previous one.
Every request is acknowledged.

.. list-table:: Registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - read only
     - 0x4C445043
     - block identifier
   * - 0x01
     - ``CONTROL``
     - read and write
     - 0x00000014
     - bits 3:0 iteration limit, bit 4 stop enable, other bits read 0
   * - 0x02
     - ``STATUS``
     - read only
     - 0
     - bits 31:0 of the last status word sent on the decoded stream
   * - 0x03
     - ``COUNT``
     - read only
     - 0
     - bits 15:0 status beats sent since the core's reset, wrapping; other bits read 0

Other addresses read 0 and ignore writes. Writes to read-only registers are ignored.

The iteration limit is 1 to 15. A write of 0 to the limit field stores 1, and a read then returns
1. The bits above bit 4 of a ``CONTROL`` write are ignored.

``CONTROL`` is copied to the core by a four-phase handshake after each write that changes it.
The core's copy takes the new value at most 10 ``reg_clk`` cycles after the write's acknowledge,
and a codeword whose first beat is accepted after that uses it. A write closer to a first beat may
reach either that codeword or the next one, and the codeword's status word tells which settings it
used.

``STATUS`` and ``COUNT`` are updated together, in one ``reg_clk`` cycle, at most 10 ``reg_clk``
cycles after a status beat is accepted. A read in that window returns either the old pair or the
new one, never a mix. When status beats follow each other faster than that, as with a run of
short malformed codewords, only the latest pair is sent. ``COUNT`` then moves by more than one, and
the skipped status words are not shown.

Resets
------

Each clock domain has its own reset. The pin is captured asynchronously, so a pulse of any length
takes effect, but the reset acts only on rising edges of its clock. It acts from the second rising
edge after the pin falls and ends on the fourth after the pin rises. ``llr_tready``, ``dec_tvalid``
and ``reg_ack`` are low from the edge on which the reset acts and change only on rising edges of
their clock, so no transfer is accepted while the logic behind the port is in reset. A transfer on
one of the two edges before is taken normally, and is then lost with the rest of the state.

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - ``rst_n`` asserted
     - The codeword being loaded, decoded or sent is lost. Both streams stop at once.
       The core's copy of ``CONTROL`` returns to limit 4 and stop enable 1. The register port
       still answers. ``STATUS`` and ``COUNT`` are cleared on the fifth ``reg_clk`` edge after
       ``rst_n`` falls at the latest, and read 0 from then on until the first status beat after the
       reset. A read acknowledged on or before that edge may still return the last pair.
   * - ``rst_n`` released
     - The register port sends ``CONTROL`` to the core again, a value written during the reset
       or just before it included. ``llr_tready`` stays low until the core holds the value that
       the register port sent after it saw the reset, at most 6 ``reg_clk`` cycles plus 6 ``clk``
       cycles after ``rst_n`` rises, or after ``reg_rst_n`` rises if that is later, so the first
       codeword after the reset uses the register file's settings. A first beat may wait on the
       port from the edge on which the reset acts and is accepted on the first edge with
       ``llr_tready`` high. A codeword cut by the reset is not resumed, so the sender starts again
       with a new first beat.
   * - ``reg_rst_n`` asserted
     - ``CONTROL`` returns to 0x14, ``STATUS`` and ``COUNT`` read 0, and ``reg_ack`` is low.
       The core goes on with the codeword in progress, with the settings that it sampled,
       and its copy of ``CONTROL`` keeps its value. ``llr_tready`` is not held low, unless a
       core reset is waiting for ``CONTROL``.
   * - ``reg_rst_n`` released
     - ``CONTROL`` (0x14) is sent to the core again, and the core holds it at most 10
       ``reg_clk`` cycles after the reset ends. A request may be made in the first cycle after the
       reset ends. A status beat accepted before the register reset acts is lost with it. One
       accepted from then until one ``reg_clk`` cycle plus 4 ``clk`` cycles later may be lost or
       shown. Every later one, which with ``clk`` running includes every one accepted after the
       reset ends, is shown in ``STATUS`` and ``COUNT`` at most 10 ``reg_clk`` cycles after the
       later of its acceptance and the end of the reset. Until the first is shown they read 0.

A request that is pending on the register port when the register reset acts is not acknowledged.
A request that is still high when the reset ends counts as made again, and is acknowledged two
cycles later with the register's value.

Either clock may stop at any time outside its own reset, and nothing is lost: each crossing
completes once the clock runs again. Bounds given in cycles of a clock then count that clock's
edges, and a bound that rests on a crossing also waits while the other clock is stopped. If four
or more register resets act while ``clk`` is stopped, ``STATUS`` and ``COUNT`` may show a pair
from before the first of them until the next status beat. Each clock must run while its own
reset is asserted, and both resets are asserted together at power-up.

Throughput
----------

With no stalls on either stream, a decoded codeword takes (L - 1) x 168 + 1,063 cycles from its
first beat to its status beat, both included, where L is the number of layers used. At the
default limit of four iterations that is at most 6,271 cycles. A layer takes 168 cycles and an
iteration 1,344.

Scan
----

In functional mode ``scan_en`` and ``test_mode`` are 0. In shift mode both are 1, both clocks
run at 100 MHz, and each chain shifts one bit per clock from ``scan_in[i]`` to ``scan_out[i]``.
Chains 0 to 15 are clocked by ``clk`` and chain 16 by ``reg_clk``. The flip-flops of the chains
keep QN only, so each chain inverts its data between flip-flops. ``test_mode`` bypasses the reset
synchronisers, so both resets act directly on the pins. Synchroniser flip-flops and the SRAMs are
not on any chain.
