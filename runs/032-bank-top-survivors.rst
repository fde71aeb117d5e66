032: the bank's and the top's surviving mutants
===============================================

The RTL now has 34 cache entries per bank and two-flop reset synchronizers
for assertion as well as release. We ran ``signoff run signoff/LEVEL.toml
--only mutants`` at ``txq_bank`` and ``liffey_txq`` on that RTL before
changing the bench. The bank left 0, 2, 21 and 27 of the "all" draw and 94,
96, 97 and 99 of the control draw, the top 0, 7, 10 and 17 and control 92
and 97. The bank's control numbers moved by one against runs 027 to 031:
93 is now 94, 96 is 97 and 98 is 99, and 96 is a survivor of its own. The
top's 10 and the bank's 99 had been caught before and were lost with the
new cache size.

The RTL and the mutant draw are unchanged. Two bench cases were added, the
victim-move case was resized, and two survivors of the top are proved
equal to the RTL.

Cases
-----

- ``null_doorbell`` (directed run). In each bank a queue is left in A
  without work: its activation waits for a credit while the DMA side holds
  ``req_ready`` low, and set-up writes take its posted descriptor back
  (disable, ``+3`` with producer equal to fetch, enable). One cycle of
  ``req_ready`` returns one credit, which times the queue's decision, and a
  doorbell that posts nothing follows it at three offsets around the one
  where it meets the decision in the release stage. The token word is
  written at 200 against a burst of 2, so that any refill would cut it. The
  decision must return ``NULL`` and leave the word as written, as the
  interface specification's Dequeue and release section requires. The case
  starts from a core reset, so that the scrubber is far from these queues,
  and reads the free credits before each try, since a pulse of
  ``req_ready`` can let one or two requests out.
- ``completion_burst`` (dma_stall run). After a core reset, 16 queues of
  bank 2 fetch 48 requests while the DMA side holds their completions, and
  the completions are then returned back to back. Every queue is in the
  cache, and the port must take one completion a cycle (Throughput
  section). The RTL takes all of them with no refused cycle. Without the
  reset, completions that missed the cache while every entry was dirty
  waited for the victim buffer, which the specification allows.
- ``victim_move`` fills bank 0's cache with ``CACHE_ENTRIES - 6`` disabled
  queues instead of 26, so that the read again leaves entry 4 as the only
  clean entry with 34 entries. With ``+case=victim_move`` alone the case
  catches control 99 again. In the full directed run it does not (below).

Proofs
------

``make mutant-proof-NAME`` applies a patch from ``tests/cases/mutants`` to
a copy of the module's sources, synthesizes it and proves it equal to the
original RTL from a reset, with every input of the module free. The module
is the one that holds the mutant, so a pass covers every design around it.

.. list-table::
   :header-rows: 1
   :widths: 22 20 10 48

   * - Target
     - Module
     - Time
     - Result
   * - ``mutant-proof-liffey_txq-7``
     - ``txq_sched_sweep``
     - 3 s
     - equivalent from a reset, registers not paired by name
   * - ``mutant-proof-liffey_txq-17``
     - ``txq_sched_arbiter``
     - 2 s
     - equivalent from a reset, registers not paired by name
   * - ``mutant-proof-bad``
     - ``txq_sched_sweep``, word 58 taken for 60
     - 5 s
     - a difference found, as it must be

Mutant 7 holds because the pointer is 59 with the sweep active only in the
cycle after the sweep took word 58, when word 58 is in the read stage and
already excluded. Mutant 17 holds because a reload happens only when no
ready host has decisions left, so every host in the request has a count of
0 and the comparison removes none.

Mutants
-------

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Mutant
     - Verdict
   * - top control 92
     - Caught by ``null_doorbell`` in ``test=directed``: "null_doorbell:
       queue 3855 token word after NULL decisions: read 00000002 from
       301e1d, expected 005a00c8". Bank 3 refilled the queue and gave
       ``EMPTY``.
   * - bank control 94 (was 93)
     - Caught by ``completion_burst`` in ``test=dma_stall``: every
       completion that hit the cache went through the miss queue, and 40
       of 54 cycles refused a completion.
   * - top 7
     - Proved equivalent, ``make mutant-proof-liffey_txq-7``.
   * - top 17
     - Proved equivalent, ``make mutant-proof-liffey_txq-17``.
   * - top control 97
     - Survivor. The decision counter wraps instead of saturating, which
       takes 2^32 decisions (3.9 s at 1.1 GHz). A write only clears the
       counter, so no port can bring it near the top within a bench run.
       It changes an output, so no proof is claimed.
   * - top 10
     - Survivor, catch lost. Base bit 28 is set in the copy that bank 1's
       doorbell slot takes from the victim buffer, which shows only when a
       configuration access finds its queue there. ``victim_base_writes``
       now meets the buffer in 0 of 48 writes. The update pipeline evicts
       into the highest free buffer entry, the buffer drains lowest entry
       first and within a few cycles when its slice is free, and the next
       victim alternates between the two top entries from cycle to cycle.
       Directed tries with a backlogged slice and an evicting doorbell
       between a write and a read met the buffer in 1 of 8 and 1 of 24
       reads. No direct case was found.
   * - bank control 99 (was 98)
     - Survivor, catch lost. ``victim_move`` catches it with
       ``+case=victim_move`` alone, but not in the full directed run. There
       the backlogged queue's first set-up write reaches the bank in the
       other cycle parity and takes entry 32, so the evicting doorbell
       empties entry 33 and the clean entry lands at 3. Reading the clean
       entry after 27 dirty entries as a second pass did not help, since
       the queue was again at entry 32.
   * - top 0, bank 27
     - Survivors. A dirty bit is not cleared when the update pipeline
       allocates entry 3 (bank 2, top) or entry 23 (bank). The entry is
       pending or filling until its fill, which sets the bit, and every
       reader of the bit also requires the entry to be valid. An
       equivalence proof of the whole bank ended undecided after 823 s and
       again after 1,126 s with registers allowed to start as the reset
       leaves them. A proof of the cache alone, with the dirty bits shown
       only on valid entries, ended undecided after 14 minutes because the
       unreset data registers read as unknown. Nothing is kept in the
       project for these two.
   * - bank 0
     - Survivor. Entry 9 takes the set-up fields of every doorbell-slot
       write. The slot's copy holds the writes of the cycles before, and
       set-up fields are written only through the slot, so the entry gets
       the values it holds. Not proved.
   * - bank 2
     - Survivor. The room below the burst, forwarded to an unlimited
       operation two stages behind, has bit 15 set. It matters only if that
       operation refills across a tick, and after a tick the scheduler
       makes no decision for eight cycles, so the operation is a scrub,
       whose own stage caps the tokens at the burst. A bank-level proof
       cannot hold, because the bank's inputs alone can send a decision
       right after a tick.
   * - bank 21
     - Survivor. Entry 9 is the dequeue's first victim while valid and
       never taken while invalid. The victim choice is free in the
       specification, and the workload figures stay within their bounds.
   * - bank control 96
     - Survivor. Entry 33's dirty bit clears whenever the dequeue's
       candidate is entry 33, even without an allocation. The dequeue picks
       from the bottom, invalid and clean entries first, so entry 33 is its
       candidate while dirty only when the 33 entries below are held, which
       the locks and the miss queue cannot reach.
   * - bank control 97 (was 96)
     - Survivor. Valid entries become dirty in every cycle without a hit,
       which adds write-backs of unchanged data and changes only timing
       within the specification.

Figures
-------

Mutants from ``signoff run signoff/LEVEL.toml --only mutants`` on the final
bench (bank 647 s, top 1,002 s), and bench and coverage from ``signoff run
signoff/liffey_txq.toml --only design,bench,coverage``, all passing.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - Now
   * - Bank mutants, all and control
     - 26 of 30, 16 of 20
     - 26 of 30, 17 of 20 (96, 97, 99 survive)
   * - Top mutants, all and control
     - 26 of 30, 18 of 20
     - 26 of 30, 19 of 20 (97 survives)
   * - Directed run
     - 79,583 cycles
     - 85,607 cycles
   * - dma_stall run
     - 22,427 cycles
     - 25,068 cycles
   * - All eight runs
     - 420,022 cycles
     - 428,687 cycles, 28.7 s with the machine loaded
   * - Top coverage, lines and branches
     - 99.35/98.59%
     - 99.35/98.59% (1,678 of 1,689, 631 of 640)

Weaknesses
----------

- ``null_doorbell`` rests on the offset of 4 cycles between the returned
  credit and the doorbell, which this RTL gives. It tries offsets 3 to 5
  in each bank, and after a larger change of latency it passes without
  reaching the cycle. It takes about 5,800 cycles of the directed run.
- ``completion_burst`` checks one bank, with hits only. The one-a-cycle
  rate with misses is not checked.
- Top 10 and bank control 99 were caught before this RTL and are not now,
  and top 0 and bank 27 are argued but not proved. The bank's control bar
  (14 of 20) and both "all" bars (26 of 30) are still met, the latter with
  no margin.
- The interface specification's Throughput section and the plan still give
  32 cache entries. The bench keeps the built size in ``CACHE_ENTRIES``
  (34), which ``victim_move`` uses.
- The probes that located the mutants and measured the buffer meetings
  reached inside the design in scratch copies of the bench that the project
  does not keep.
