Mutant survivors
================

The mutant check of sign-off draws 30 mutants over all modules and 20 in control logic. With the
first vector sets the bench caught 25 of 30, one short of the bar, and every survivor run gave
bit-exact output. We added test vectors twice, and changed no RTL.

.. list-table::
   :header-rows: 1

   * - Vectors
     - Commit
     - All (bar 26 of 30)
     - Control (bar 14 of 20)
   * - workload, short, limits, malformed, pattern
     - 1ce6b74
     - 25
     - 17
   * - plus noise (four codewords far below the threshold, 32 layers each)
     - 2ff099c
     - 26
     - 18
   * - plus rows (crafted strong rows) and the test-mode reset check
     - 2324f37
     - 27
     - 18

Survivors 17 and 28 forced bit 3, and bit 2, of the magnitude that a lane subtracts to 0 from the
second iteration on. The noise set never stores a minimum that large, and strong codewords
saturate the posterior so that the wrong message does not change a sign. The rows set makes one
row strong except for one weak edge, so its stored second minimum reaches 8, while the rest of the
frame stays noisy. Each codeword is kept only if the model with that bit held at 0 gives other
decisions. Both mutants fail the rows run (12 and 3 wrong beats). The set covers the two lanes of
this draw only, so another draw may need another row.

The reset bypass added after the first full sign-off drew a new mutant (10), which removes the
bypass term. The reset run now releases ``rst_n`` with ``test_mode`` at 1 and requires the port to
be ready in that cycle, which kills the mutant in the core's own reset synchroniser. The draw of
the last sign-off puts it in the clk-side copy of the register-port reset inside the CDC, where it
survives.

Five survivors are left, three in the overall draw and two in the control draw, and we argue that
none can change an output. These arguments are reasoning, not proofs.

- 10, the test-mode bypass removed in the clk-side copy of the register-port reset: in test mode
  the core side of the two handshakes then leaves reset two clk cycles later. That side sees the
  register side's request only through a two-stage synchroniser, so the later release can only
  delay a CONTROL copy by two clk cycles, and no port shows when that copy is taken unless a first
  beat arrives in exactly that window.

- 108, a lane's sign product register inverted: the register restarts at each layer boundary and
  takes exactly 27 updates before it is captured, so an inversion at its output or its input
  cancels because 27 is odd.
- 23, ``track_valid`` stuck at 1 in the sequencer's decision term: the term matters only if a
  stopped track's frozen time equals the decision time (364). Tracks freeze at 0, 372, or about
  30 and 198 when a stop ends them, never at 364.
- 103, the even-record write enable stuck at 1: each read becomes a write of the current lane data
  to the address being read, and every such address is written again by its own layer before any
  read of it. This rests on the SRAM model returning the old word in that cycle.
- 14, the reset term of the records' clock-gate enable inverted: in operation the records' clock
  then runs all the time, and in reset the request registers can miss their reset, which allows one
  stray access after release. Every record is written in the first iteration before it is read.
