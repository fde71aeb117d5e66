031: a case for the bank's control mutant 98
============================================

The bank's control mutant 98 starts a second SRAM read when a decision or
scrub meets cache entry 4 while its fill is pending. Where that fill is a
move from the victim buffer, the older SRAM data overwrites the moved
context (runs 027 and 030). No case reached that cycle, so the directed run
now ends with the case ``victim_move`` (commit 04e3df9). The RTL is
unchanged.

Cause and case
--------------

The scrubs of earlier attempts could not hold a context in the victim
buffer long enough. The case moves the context with the doorbell pipeline
instead:

- A core reset empties the cache. Configuration accesses take the
  doorbell pipeline's slot, which allocates from entry 31 down: the
  backlogged queue takes entry 31 and 26 disabled queues entries 30 to 5,
  all dirty. A configuration read leaves entry 4 clean, and four more
  writes fill entries 3 to 0.
- With one clean entry, the next victim alternates between entry 4 and the
  top dirty entry.
- With ``req_ready`` low the queue uses all its request credits and stays
  backlogged. One cycle of ``req_ready`` returns one credit, which times
  its next decision.
- A doorbell to an unused queue evicts the backlogged queue from entry 31
  into the victim buffer, its own doorbell in the next cycle moves it into
  entry 4, and its decision meets entry 4 one cycle later, while the fill
  is pending. The RTL waits for the fill.
- The phase of the alternation follows the ring clock, so the case tries
  twice, 60 cycles apart. A try in the wrong phase leaves the cache as it
  was, so the second meets the right phase. Both phases were seen on the
  RTL and on the mutant.

Under the mutant the queue's context is read back as the disabled context
of the SRAM, and the run fails with "victim_move: 42 descriptors not
fetched" (1 in the other phase).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 030
     - Now
   * - Bank mutants, all and control
     - 26 of 30, 17 of 20
     - 26 of 30, 18 of 20 (98 caught in ``test=directed``)
   * - Directed run
     - 75,269 cycles
     - 78,417 cycles
   * - Bench time, all runs (machine loaded)
     - 27.1 to 30.1 s
     - 27.8 to 30.7 s
   * - Coverage, lines and branches
     - unchanged
     - bank 99.73/98.49%, scheduler 100/100%, top 99.35/98.59%

Mutants from ``signoff run signoff/txq_bank.toml --only mutants``; bench
and coverage from ``--only design,bench,coverage`` at each level, all
passing. The workload figures and power window are unchanged.

Weaknesses
----------

- The case rests on this RTL's victim order, on how configuration accesses
  allocate entries and on its pipeline timing, which the specification
  leaves free. After a change there it can pass without reaching the
  cycle, and no port shows whether it did. It was confirmed only by a
  probe inside the design in a scratch copy.
- The same fault on another cache entry is caught only where a case
  happens to meet a move there.
- The case takes 3,148 cycles of the directed run, about 440 of them
  waiting for the previous case's register reads.
