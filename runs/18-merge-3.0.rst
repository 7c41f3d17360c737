Release 3.0: ECO 2 merged
=========================

Release 3.0 takes ECO 2 into the sources. eco/eco2.patch was applied to rtl/, model/, tb/ and
tests/ as it stood (commit 4d353a9), and the ECO 2 build left main with its patch, scripts,
configurations and table of used spares. The testbench and the vectors are now exactly release
2.3's patched ones, which the lock holds: ``signoff lock`` passes on all 39 locked files.

The RTL
-------

The patch already forms the clean bit in the plainest way that the RTL allows: one term in the
output unit's prepared status beat and one in the register file's ``STATUS`` read, each from
registers that hold the codeword's outcome (specification, "Clean bit"). No register is needed,
because both terms settle long before the beat is loaded or the register is read, so the merge
keeps them as they are. Synthesis of the merged RTL at the fast grade's constraints gives 73,117
cells (flow's count) and meets 833 ps by its own estimate with 4 ps to spare.

Function checks
---------------

``make function-signoff`` (lock, design, bench, coverage and mutants) on commit 4d353a9, with
4 threads:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 14 s
   PASS  bench        16 of 16 items passed, 66 s
   PASS  coverage     3 of 3 items passed, 76 s
   PASS  mutants      2 of 2 items passed, 446 s

The five survivors are those of release 2.2 (numbers 8, 14, 23, 103 and 108, run record "Mutant
survivors"). Sign-off's draw put no mutant on the two new lines, so four deliberate breaks of the
clean bit were each run through the whole bench (``make -k bench`` on a clone with one line
edited, by hand):

.. list-table::
   :header-rows: 1

   * - Break
     - Runs that fail
     - First error
   * - status beat: the converged term dropped
     - 9 of 12
     - ``short.0: status bit 3 (clean) is 0, the model 1``
   * - status beat: U = 0 tested as U /= 0
     - 9 of 12
     - ``failures.0: status bit 3 (clean) is 1, the model 0``
   * - status beat: U taken from the output unit's ``failures`` register, which still holds the
       previous codeword's U
     - 9 of 12
     - ``failures.0: status bit 3 (clean) is 1 with converged 0, limit reached 1 and U 175``
   * - ``STATUS`` read: bit 3 left at 0
     - 10 of 12
     - ``STATUS bit 3 (clean) reads 0 after status beat 1, the model 1``

A fifth edit, U taken from ``failures_taken`` in place of ``status_failures``, passed every run. It
is not a break: ``failures_taken`` differs from ``status_failures`` only for a length error, whose
beat has converged and limit reached at 0, so the clean bit is the same.

Old releases and the lock
-------------------------

The lock now holds release 2.3's patched testbench and vectors and the rectangle's two limits
files, which a checkout of 0de41ae (release 2.3) does not carry. A fresh clone of 0de41ae is
therefore rebuilt in a work area with no lock beside it, where sign-off reports the lock
not applicable; its files are fixed by its commit. Beside the current lock the same clone fails
``lock`` on the ten changed files and the two missing ones. Both were run on fresh clones of
0de41ae. In the output below, <lock folder> stands for the path at which the sign-off command
looks for the lock:

.. code-block:: text

   $ signoff lock                # clone in a work area without the lock
   LOCK N/A: there is no <lock folder>, so nothing was compared

   $ signoff lock                # clone beside the current lock
   fail files: 12 of 39 locked files are missing or changed: signoff/citadelle_ldpc_rectangle.limits.toml,
     signoff/citadelle_ldpc_rectangle_1200.limits.toml, tb/citadelle_ldpc_tb.sv, tests/cases/failures.out.hex,
     tests/cases/limits.out.hex and 7 more
   pass pending: 0 pending rows are not on the locked list
   LOCK FAIL

   $ signoff run signoff/citadelle_ldpc_eco2.toml --only lock --out build/signoff/lock_citadelle_ldpc_eco2
   N/A   lock         there is no <lock folder>, so nothing was compared

The ten changed files are the testbench and the nine vector files that eco/eco2.patch changes
(failures, limits, malformed and short outputs, the four noise files and the workload output).
Releases 2.2 and 2.3 are rebuilt from such a clone of 0de41ae with ``make release``, release 2.1
from 4cd744f, 2.0 from edf8aea, 1.1 from f3b5dac (``make eco1-release``) and 1.0 from 82fb932.
No release run of an old commit was repeated here.

What was left out
-----------------

- The scripts that the next metal change reuses stay: the spare check with its table of used
  spares, the floating-input fault script and the mask list. Their own cases run in CI
  (``make own-cases``), and the mask list has no pair of layouts to compare in this release.
