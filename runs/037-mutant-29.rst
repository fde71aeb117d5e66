037: a case for the scheduler's mutant 29
=========================================

Run 033 left the scheduler's mutant check failing at 25 of 30 against the
bar of 26, with mutant 29 surviving. The mutant sets the term ``~own_valid |
free_any`` of ``change_read`` to 1, so a host that changes its scan word while
all 20 pool entries are valid loads the new word and drops the old one. The
loss shows only when the dropped copy holds a bit that A lacks, which is a
bit set by an activation or a sweep while the word was resident and after the
host had passed it. The RTL and the mutant draw are unchanged. The bench
changed in commits 633884e and 1bffbb8.

The case
--------

``pool_full_activations`` runs first in the directed run. Placed last, after
the other directed cases, the same stimulus did not catch the mutant at
seed 1, because the pool's timing depends on the state that those cases
leave. The case sets up, in each of the 64 words:

- one queue at bit 2 limited to one descriptor a tick, with 4 descriptors
  posted in each round,
- one queue at bit 62 kept backlogged, up to 32 descriptors ahead, so that
  every word leaves the pool non-zero and changed,
- four idle queues at bits 20 to 23 (one broadcast write), rung at random
  with 1 to 24 descriptors, with a doorbell offered every cycle.

Each sweep then holds the A port while the words whose DEFER cleared a bit
wait in the pool to be written back, and the activations that land in
resident words set bits that A does not hold. After 450 cycles of traffic
all queues must drain. The load is built up three times from drained
queues, at tick periods of 150, 170 and 130 cycles.

Under the mutant the first round already fails at seed 1::

  ERROR at 14418.103 ns, core cycle 15861: pool_full_activations: 37 descriptors not fetched 4000 cycles after posting stopped
  ERROR at 14418.103 ns, core cycle 15861: queue 3094 holds 37 posted descriptors (producer 45, fetched to 8, profile 0)

Queue 3094 is host 3's queue 22, one of the rung queues of word 48. A
scratch probe saw its bit dropped with the slot word at cycle 11,694, while
A still held the word without it.

Why three rounds
----------------

The pool is full only while the load builds up. With up to 24 descriptors
a doorbell the rung queues become backlogged after about 700 cycles, and
the descriptors outstanding grow to about 9,000. Every word then holds
several set bits, passes get long, and changes of scan word fall to 2 to 8
a sweep. The pool then stays below 10 entries. A longer traffic phase therefore adds nothing,
and each new build-up from drained queues is a new chance. The three tick
periods move the sweeps against the build-up. Other sets of periods (150,
160 and 140, or 150, 175 and 125 cycles) caught the mutant at 3 or 4 of 12
seeds against 8 of 12, so the choice of periods is itself tuned to this
RTL.

We also tried to hold the pool near 19 entries between sweeps. A
write-back gives the A port to a waiting activation while two or more
entries are free, so a steady stream of about one activation a cycle to
words that are not resident should keep it there. The bench did not reach
that rate:

- Idle queues rung with 1 to 8 descriptors, at random or in turn over 256
  or 512 queues spread across all words, gave 0.5 to 0.8 activations a
  cycle. About half landed in resident words, so 0.2 to 0.4 a cycle took
  the A port. Decisions ran at 0.79 to 0.83 a cycle.
- Without the backlogged queues the words leave the pool empty, with no
  write-back, and the pool filled in at most 2 cycles of a run.
- Holding ``req_ready`` low for 20 to 60% of the cycles gave fewer full
  cycles, and giving one host a weight of 2 to 16 gave no more catches.
- The effect appears only for about 100 cycles after each sweep. The
  activations held back by the sweep then keep the pool at 17 to 19 entries.

None of these variants caught the mutant more often than the one-round
case, so none was kept.

Probe figures
-------------

A scratch copy of the bench counted, in the case alone, the cycles with all
20 entries valid and the changes of scan word that found the pool full
(original RTL), and the changes that dropped a word and those whose dropped
word held a bit that A lacked (RTL copy with the mutation, without
assertions). The probe reaches inside the design and is not kept.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Seed
     - One round (633884e): full, waited, dropped, lost
     - Three rounds (1bffbb8): full, waited, dropped, lost
   * - 1
     - 9, 9, 7, 1
     - 15, 11, 8, 1
   * - 2
     - 1, 1, 1, 0
     - 17, 15, 4, 2
   * - 3
     - 3, 2, 2, 1
     - 10, 8, 6, 1
   * - 4
     - 9, 5, 1, 0
     - 18, 12, 10, 1
   * - 5
     - 5, 5, 5, 0
     - 10, 10, 7, 1
   * - 6
     - 0, 0, 0, 0
     - 11, 8, 7, 2

At seed 4 the probe counted one drop that lost a bit, but the run passed.
The probe compares the slot word with the register file's array in the
same cycle, so its count is not exact, and why that drop did no harm was
not traced.

Catch rate
----------

The seed is the bench's ``+seed`` plusarg. The mutant check uses the
default, seed 1. Each figure is the full directed run on the mutant's
netlist, as the check builds it.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Seeds
     - One round (633884e)
     - Three rounds (1bffbb8)
   * - 1 to 6
     - 2 of 6 (1, 3)
     - 5 of 6 (all but 4)
   * - 7 to 24
     - 1 of 18
     - 7 of 18
   * - 1 to 24
     - 3 of 24
     - 12 of 24

Figures
-------

Mutants from ``signoff run signoff/txq_sched.toml --only mutants`` (230
s), and bench and coverage from ``signoff run signoff/liffey_txq.toml --only
design,bench,coverage``, both on 1bffbb8. The mutant's ``.cmd`` repeats the
catch at seed 1.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 033
     - Now
   * - Scheduler mutants, all
     - 25 of 30, FAIL (4, 6, 15, 27, 29 survive)
     - 26 of 30, PASS (4, 6, 15, 27 survive, 11 proved by the check)
   * - Scheduler mutants, control
     - 19 of 20 (108 survives)
     - 19 of 20 (108 survives)
   * - Directed run
     - 79,583 cycles
     - 95,645 cycles (92,807 with one round)
   * - Bench, all eight runs on RTL
     - 426,299 cycles, 387.5 us, 22.8 s of simulation
     - 442,361 cycles, 402.1 us, 22.3 s of simulation (limit 40 s)
   * - Coverage, top, lines and branches
     - 99.35/98.59%
     - 99.35/98.59% (1,678 of 1,689 lines, 631 of 640 branches)
   * - Workload figures
     - 996.9, 7,975, 1,000
     - unchanged

The simulation seconds depend on the machine's load. The new case runs
first in the directed run, so every directed case after it starts from a
different state. The other two levels were therefore checked again on
1bffbb8:

.. list-table::
   :header-rows: 1

   * - Level
     - All
     - Control
   * - ``liffey_txq`` (744 s)
     - 26 of 30 (0, 7, 10, 17 survive), as in run 033
     - 18 of 20 (92, 97 survive), as in run 033
   * - ``txq_bank`` (425 s)
     - 26 of 30 (0, 2, 21, 27 survive, 10 proved, 12 set aside)
     - 16 of 20 (94, 96, 97, 99 survive, 95 and 100 proved, 104 set aside)

The bank's control 94, 97 and 99 are not among the survivors of run 031.
They also pass the directed run of the bench before these commits, built
against the same mutated netlist, and the directed run is the only run that
changed. They come with the draw on the RTL of run 035, not with this case,
and were not examined.

What stays fragile
------------------

- The catch still rests on timing. It holds at 12 of 24 seeds, and a change
  in the RTL's or the bench's timing can lose it at seed 1, as happened
  between runs 030 and 033.
- The case loses bits only in a few drops a run (1 or 2 by the probe). Each
  needs a change of scan word in the few cycles in which the pool is full,
  by a host whose slot word took a bit after the host had passed it.
- The set-up of 192 queues through the ring takes about 11,000 of the case's
  15,600 cycles.
- The pool was not held near 19 entries between sweeps, so a case that
  fills it at every sweep is still missing.
