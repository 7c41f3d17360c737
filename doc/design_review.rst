Citadelle-LDPC design review
============================

The plan was reviewed once before design work, against the requirements alone, by working
concrete cases through it. Each fault below was shown with a failing case and fixed in the plan,
and the specification carries the fix. The last column names the test or run that covers it.
Bench runs are named by their plusargs.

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
     - ``llr_tready``, ``dec_tvalid`` and ``reg_ack`` are ANDed with the asynchronously asserted
       synchronised reset. Framing is by ``llr_tlast``, and a wrong length gives a status beat
       with the length error.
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
