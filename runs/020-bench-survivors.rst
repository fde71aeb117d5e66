020: bench against the last mutant survivors, and a power window
===============================================================

On the frozen RTL the bench of run 019 left the scheduler at 23 and the top
at 25 of 30 caught mutants, against the bar of 26. The workload run also went
on with other cases after its measured window, so power and drop were taken
over a mix of the workload and of quieter cases.

Cause and fix
-------------

Three survivors of the scheduler and one of the top change what a user of
the block can see, and the bench did not look for it:

- The workload run printed its three throughput figures without checking
  them. It now fails below the specified 990 requests, 7,920 descriptors and
  990 doorbells per 1,000 cycles. This catches survivor 24 of the scheduler
  (the decision count of host 1's scan slot inverted, 929.5 decisions per
  1,000 cycles) and survivor 28 of the top (write-backs ahead of activations
  in the pool, 904.1).
- Two backlogged queues in one word of each host, both active before the
  first decision, must take turns. The check allows a lead of 24
  descriptors, and the RTL never leads by more than 8. It catches survivor
  30 of the scheduler, one term of host 1's find-next-set stuck at 0, which
  decides bit 41 ahead of bit 40.
- A backlogged and a rate-limited queue in every word, at a tick of 150
  cycles, so that the sweeps fill all 20 entries of the pool of resident
  words and a change of scan word has to wait for a free entry. It catches
  survivor 29 of the scheduler, which then drops the scan word and loses its
  queue, so that the drain fails.

The workload run now prints the start and end of its measured window
(``power_from_ns`` and ``power_to_ns``, 53,655.1 and 59,472.7 ns), and every
sign-off configuration takes power over that window alone.

All changes are in the bench. The run list is unchanged (eight runs), and the
workload figures are unchanged at 996.6, 7,972.5 and 1,000.0.

Figures
-------

Mutants from ``signoff run signoff/LEVEL.toml --only mutants``, coverage from
``--only design,bench,coverage``, on the frozen RTL.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 019
     - Now
   * - Scheduler mutants, all and control
     - 23, 15
     - 26, 16
   * - Bank mutants, all and control
     - 26, 17
     - 26, 17
   * - Top mutants, all and control
     - 25, 18
     - 26, 18
   * - Coverage, lines and branches
     - top 99.3/98.4%, bank 99.7/98.2%, scheduler 100/100%
     - top 99.35/98.59%, bank 99.73/98.49%, scheduler 100/100%
   * - Bench runs together, machine loaded
     - about 24 s
     - 26.0 s (workload 6.4 s, 94,875 cycles)
   * - Scheduler power, whole run and window
     - 17.79 mW
     - 21.54 mW
   * - Bank power, whole run and window
     - 57.92 mW
     - 63.16 mW

What is left
------------

Eight survivors of the "all" draws stay. We found no port at which they
show:

- Scheduler 6 (``quiet_count`` resets to 8) gives eight cycles without
  decisions right after reset, while A is empty and the reset walk holds off
  every activation for at least 256 cycles.
- Scheduler 15 (pool entry 6 valid at reset) leaves the pool in the first
  cycle, since it has nothing pending and no change, and writes nothing back.
- Scheduler 27 (host 2's slot clock-gate enable forced on) reloads flops with
  their own value, since the enable already covers every decision.
- Scheduler 4 (pool entry 12's changed bit stuck at 1) and top 0 (a dirty bit
  not cleared on allocation through the second port, which the fill sets
  anyway) add only write-backs of data that the memory already holds.
- Top 17 (the arbiter's reload ignored in its choice of the host with most
  decisions left) compares zeros at every reload, so no grant changes. The
  sign-off command's proof of it did not finish within its time.
- Top 7 (the sweep takes word 58 for word 59) matters only if a ``DEFER``
  lands in word 58 in that cycle. The queue is swept back within the same
  tick and costs one decision that releases nothing.
- Top 10 (base bit 28 set when bank 1's doorbell pipeline reads a context
  from its victim buffer) shows only on a configuration access to that
  context while it is in the buffer. The workload saw ten such reads by
  doorbells and none by configuration accesses.

Weaknesses of the new checks:

- The pool reaches all 20 entries for only 56 cycles of the new case. With a
  tick of 100 cycles in a trial, survivor 29 of the scheduler lived, so a
  change to the stimulus of the earlier cases can lose this catch.
- Survivor 24 of the scheduler shows only as lost throughput. The workload's
  throughput check is the only check that catches it.
- Outside sweeps the pool never held more than 19 entries. During a sweep
  of all 64 words it fills, and changes of scan word wait for an entry. This
  is within the specification, which gives no bound for it.
