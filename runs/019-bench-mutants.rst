019: bench against the mutant bars, and its build time
======================================================

The mutant runs of the sign-off command on the bench of commit fe352fa (RTL
before the victim buffer change) left 10 survivors in the scheduler's draw,
5 in the bank's and 6 in the top's, against at most 4. The survivors clustered where the runs never went: a lone
pair of active queues at most bit positions of a word, a deferred word whose
neighbour holds nothing deferred, a queue decided at one slot a tick, a cache
entry past the eleventh from the top taking a configuration write, and index
carries into the high bits. The bench check also took 41 to 47 s on this
machine, most of it in the build.

Cause and fix
-------------

We added cases rather than runs, so the run list is unchanged:

- After the workload window, over the queues it has already enabled: a queue
  with eight descriptors just below a busy queue at every bit position of
  every word (the busy one may take at most six requests while the lower one
  waits), a rate-limited queue alone in every other word and then in every
  word (six descriptors at rate 1 must be out in eight ticks), and doorbell
  traffic while rate-limited queues of every other word sweep at a short tick.
- In the rate-limit run, one lone doorbell in each bank with a tick period of
  9. A lone queue then costs two decisions, and two more for each retried
  dequeue, since the status loop takes 14 cycles.
- At the start of the errors run, sixteen local indices of every bank set up
  through the broadcast target right after the walk, with base, size and an
  index that carries over one bit each, then a completion with nothing
  outstanding for each queue.

The bench's tasks were all inlined into one coroutine of 4.9 MB, whose compile
set the build time. Drain, counter read-back, doorbell quiescence, fetch waits
and traffic bursts now run in processes of their own, and configuration reads
go through the configuration server, which leaves that coroutine at 1.8 MB.

Figures
-------

These figures were taken on the RTL before the victim buffer change; the
figures on the frozen RTL are at the end. Mutants from ``signoff run signoff/LEVEL.toml -j 4 --only mutants``, bench
time from ``signoff run signoff/liffey_txq.toml -j 4 --only bench`` with the
machine's load at about 11, coverage from ``--only design,bench,coverage``.

.. list-table::
   :header-rows: 1

   * - Figure
     - fe352fa
     - Now
   * - Scheduler mutants, all and control
     - 20, 14
     - 25, 15
   * - Bank mutants, all and control
     - 25, 15
     - 26, 16
   * - Top mutants, all and control
     - 24, 17
     - 25, 17
   * - Bench check, build and runs
     - 41 s
     - 36 s
   * - Runs together
     - 17.6 s
     - 21.0 s
   * - Longest run (workload)
     - 3.5 s
     - 4.6 s
   * - Coverage, lines and branches
     - top 99.3/98.6%, bank 99.7/98.5%, scheduler 100/100%
     - unchanged

Each new check failed on a mutant of the final draws: the neighbour count on
survivors 19 and 30 and control 93 of the scheduler, the alternate-word sweep
on survivor 21 of the scheduler, the lone doorbell at a tick of 9 on survivor
25 of the scheduler, the broadcast set-up on survivors 18 and 15 of the bank
and 21 of the top. The eight-tick bound of the every-word pass caught no
survivor, and fails first on control mutant 97 of the scheduler (the sweep's
candidate mask inverted), which another run also catches. The pool case adds
no check of its own and caught nothing that other runs did not.

Per run, now: workload 4.6 s (88,802 cycles), directed 4.3 s, resets 3.9 s,
single_slice 2.1 s, ring_config 1.8 s, rate_limit 1.7 s, errors 1.4 s and
dma_stall 1.2 s. The workload figures are unchanged at 972.0 decisions,
7,776.2 descriptors and 974.2 doorbells per 1,000 cycles, with the same
window.

What is left
------------

The bank passes. The scheduler and the top are one short::

  txq_sched   survived: pool entry 12 changed stuck at 1; quiet_count reset
              value; pool entry 6 valid reset value; slot clock-gate enable
              of host 2 stuck at 1; change_read of host 0 without a free
              pool entry
  liffey_txq  survived: bank 2 dirty clear on update allocation; sweep
              pointer compare of one word; reload in the arbiter's choice;
              activation_wait in the pool's write rule; base bit 16 of a
              context read from bank 1's victim buffer

None of these shows at a port in any run. The reset values are hidden by the
reset walk, the clock-gate enable only adds cycles in which nothing changes,
and the changed and dirty bits only add write-backs of data that the SRAM
already holds. The read of A without a free pool entry needs a full pool: a
probe of the pool in a local simulation, not in the bench, saw at most 19 of
its 20 entries in every case, the workload included. The sweep compare of an
even word only repeats the sweep of a word read in the same tick, whose queue
then releases nothing. The arbiter's reload and the pool's write-back
priority change only the order and the delay of decisions and activations.
A configuration access found a context in bank 1's victim buffer in none of
our attempts, including reads of recently decided queues under single-slice
load, so the last one was not caught.

A second pool survivor (entry 1's pending count stuck) is now caught by the
DMA stall run, where it leaves a rate-limited queue with a descriptor that is
never fetched. With a copy of the RTL changed the same way, the workload's
pool ran full for about 7,000 cycles and its figure fell from 972 to 933
decisions per 1,000 cycles.

On the frozen RTL
-----------------

CI's runs of the sign-off command on the frozen RTL with this bench
(mutants, and lock, design, bench and coverage, at every level):

.. list-table::
   :header-rows: 1

   * - Level
     - Mutants, all and control
     - Lines and branches
   * - ``txq_bank``
     - 26 of 30 (passes), 17 of 20
     - 99.7%, 98.2%
   * - ``txq_sched``
     - 23 of 30, 15 of 20
     - 100%, 100%
   * - ``liffey_txq``
     - 25 of 30, 18 of 20
     - 99.3%, 98.4%

The eight runs took about 24 s together there, under the load of the
layout runs beside them.
