030: the control draws' surviving mutants
=========================================

The mutant check passes at every level, but the survivors of the control
draws of the scheduler (90, 104, 105, 108) and of the top (92, 97) had not
been examined, and the bank's 98 had no case (run 027). Each was located
in the mutated netlist of ``signoff run signoff/LEVEL.toml --only
mutants``, and two checks were added to the bench (commit 9805e4a). The
RTL is unchanged.

- In the resets run, one backlogged queue in each of the 64 words keeps
  nearly every decision on a new word, so that the pool holds words with
  decisions in flight. After 800 cycles a core reset of the minimum length
  is applied. After the reset walk, and once the completions from before
  the reset have drained, one queue in every word is enabled and rung, and
  all of them must drain.
- In the ring_config run, each host in turn is the only one with work, two
  backlogged queues in one word, and must get at least 250 requests in 500
  cycles. The RTL gives 333 (328 for host 3). The check rests on the
  interface specification's Scheduling section: a move of the scan leaves
  a host without a ready queue for one or two cycles, and within a host the
  scan takes queues in queue order and wraps around.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Level
     - Before (all, control)
     - After (all, control)
   * - ``txq_sched``
     - 26 of 30, 16 of 20 (90, 104, 105, 108 survive)
     - 26 of 30, 19 of 20 (108 survives)
   * - ``txq_bank``
     - 26 of 30, 17 of 20 (93, 96, 98 survive)
     - unchanged
   * - ``liffey_txq``
     - 27 of 30, 18 of 20 (92, 97 survive)
     - unchanged

Survivors
---------

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Mutant
     - Finding
   * - sched 104
     - Caught. Host 0's own word goes to the pool and back at every wrap,
       which costs three idle cycles instead of one: host 0 alone gets 200
       requests in 500 cycles.
   * - sched 105
     - Caught. Pool entry 5 keeps a word with decisions in flight through
       the reset. After the walk that word takes its activations into the
       stale entry without setting its summary bit, and the run fails with
       "queue 1669 holds 3 posted descriptors".
   * - sched 90
     - Caught by the same rate check. Pool entry 10 can never leave, an
       emptied word of host 3 stays in it with its summary bit set, and host
       3 alone gets 198 requests in 500 cycles. In the workload it costs
       only throughput (994.2 decisions per 1,000 cycles against 996.6).
   * - sched 108
     - No port shows it. A word swapped back from the pool is always marked
       changed, so it is written back when it leaves. Its data then equals
       its row in A, because A is not written while the word is resident.
       The workload figures are unchanged.
   * - top 97
     - No port shows it within a bench run. The decision counter wraps
       instead of saturating, which takes 4.3e9 cycles (3.9 s at 1.1 GHz).
       The longest run has 94,875 cycles.
   * - top 92
     - No case built. Bank 3 takes a decision met by a same-cycle doorbell
       as a decision alone. With an activating doorbell the decision of an
       emptied queue gives ``NULL`` instead of releasing, and a later
       decision releases the same descriptors one status loop later, which
       the specification does not bound. With a doorbell that posts
       nothing, the outcome is ``EMPTY`` with a refill where the
       specification says ``NULL`` and nothing changes, which a read of
       the queue's stamp could show. The bench meets a decision with a
       same-cycle doorbell 28 times, never in bank 3 and never with a
       doorbell that posts nothing.
   * - bank 98
     - Open, and it can lose a context. A decision or scrub that meets
       cache entry 4 while its fill is pending starts a second SRAM read.
       If that fill is a move from the victim buffer, the older SRAM data
       overwrites the moved context. It needs a dequeue of the same queue
       in the one cycle between the move's allocation and its fill, on
       entry 4. In the bench a dequeue met a filling entry 357 times, four
       of them victim moves, all at entries 29 to 31. Entry 4 was met three
       times, all plain SRAM fills, where the second read returns the same
       data. A lone backlogged queue at a tick of 9 cycles, with and
       without doorbells that post nothing, and single-slice loads of 36
       to 96 queues did not reach it.

Bench time and coverage
-----------------------

The bench still has eight runs, and the workload figures (996.6, 7,972.5,
1,000.0) and the power window (53,655.1 to 59,472.7 ns) are unchanged. The
resets run grows from 67,889 to 75,942 cycles and the ring_config run from
27,697 to 33,632. All runs took 30.1 s together at the top (``--only
design,bench,coverage``, machine loaded), 27.1 s at the scheduler and 28.5
s at the bank. Coverage stays at 100/100% (scheduler), 99.73/98.49% (bank)
and 99.35/98.59% (top) of lines and branches.

Weaknesses
----------

- Bank 98 can lose a context and no case here reaches it (run 031 adds
  one). Victim moves met by a decision occur at entries 29 to 31, so the
  same fault there would be caught only by chance.
- Top 92's refill of an emptied queue breaks the rule that a ``NULL``
  changes nothing, and no case shows it.
- The rate check reads the specification's "one or two cycles" as a bound.
  The RTL gives one idle cycle a wrap, 333 requests against the threshold
  of 250.
- The reset case catches 105 only if the pool holds words with decisions
  in flight at the reset. The load was chosen so that it does.
- The probes that located the survivors reached inside the design in
  scratch copies that the project does not keep.
