024: a bench case for the top's victim-buffer survivor
=====================================================

Run 020 left four survivors of the top's "all" draw (0, 7, 10 and 17). Two
of them looked as if a directed case could show them, so we went back to
them on the frozen RTL. The change is in the bench alone (commits 45803ed
and 94aa31a).

Mutant 10
---------

Mutant 10 sets base bit 28 to 1 in the context that bank 1's doorbell
pipeline takes from its victim buffer. The wrong bit stays in the
pipeline's working copy. The fill that moves the context back into the
cache takes its own, correct copy, and a doorbell writes back only the
producer index and the active bit, so neither a doorbell nor a later
request address shows it. A configuration access that takes its context
from the victim buffer does: a write of base bits 63:32 rewrites the whole
base, so bit 28 is stored wrongly and a later read of bits 31:12 shows it.

The new case ``victim_base_writes`` closes the ``single_slice`` run. It
keeps 192 queues of bank 1's slice 0 backlogged, with doorbells going on
during the accesses, and in eight rounds disables two idle queues of that
slice, writes their base bits 63:32 three times in turn, enables them again
and reads both base words back against the bench's values. On the mutant
the run fails with::

  victim_base_writes: queue 3169 base bits 31:12: read 10000000 from 1018c0, expected 00000000

Mutant 7
--------

Mutant 7 lets the sweep take word 58 as eligible while its pointer is 59.
The pointer is 59 only in the cycle after the sweep took word 58, and in
that cycle word 58 is in the sweep's read stage, which the existing term
for the word being read already excludes. A ``DEFER`` that lands in word
58 then is handled as without the mutant: the queue waits in the deferred
set for the next tick, as the specification requires. Run 020 said that
the queue is swept back within the same tick, which does not hold.

We showed this with a k-induction proof on a scratch copy of the sweep,
with the register file replaced by a stub that the property does not
depend on: whenever the sweep is active with its pointer at 59, word 58 is
in the read stage. The base case and the step pass, and a bounded run of
the same copy reaches pointer 59 with the sweep active in three steps, so
the property is not vacuous. The scratch copy and the proof are not kept in
the project.

Figures
-------

Mutants from ``signoff run signoff/LEVEL.toml --only mutants -j 4`` (the
partitions with ``--only design,bench,coverage,mutants -j 3``), bench and
coverage from ``--only design,bench,coverage``, all on commit 94aa31a.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 020
     - Now
   * - Top mutants, all and control
     - 26, 18 (survivors 0, 7, 10, 17)
     - 27, 18 (survivors 0, 7, 17)
   * - Scheduler mutants, all and control
     - 26, 16
     - 26, 16 (survivors 4, 6, 15, 27)
   * - Bank mutants, all and control
     - 26, 17
     - 26, 17 (survivors 0, 2, 21, 27)
   * - Coverage, lines and branches
     - top 99.35/98.59%
     - top 99.35/98.59%; bank and scheduler pass
   * - ``single_slice`` run
     - 37,141 cycles
     - 63,214 cycles, 5.3 s
   * - Bench runs together, machine loaded
     - 26.0 s
     - 29.1 s
   * - Workload figures and power window
     - 996.6, 7,972.5, 1,000.0; 53,655.1 to 59,472.7 ns
     - unchanged

Weaknesses
----------

- The catch of mutant 10 depends on timing. The bench cannot see which
  writes met their queue in the victim buffer, and a probe of the RTL run
  showed that only 2 of the 48 base writes did. A change to the earlier
  stimulus of ``single_slice``, to its load or to the ring's timing can
  lose the catch without any error.
- Under a single-slice load a configuration access met a context in the
  victim buffer in only 1 or 2 reads in 100, because an access that misses
  the cache cannot evict a dirty entry until three of the four buffer
  entries are free. That is why the case uses writes.
- A dirty context waited in the victim buffer for up to about 320 cycles
  under that load, since entries drain lowest slot first. The
  specification gives no bound for it.
- The top's survivors 0 and 17 and its control survivors 92 and 97 were
  not looked at again in this run.
