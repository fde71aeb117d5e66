039: victim buffer cases for the bank's control 99 and the top's 10
===================================================================

The bank's control mutant 99 and the top's mutant 10 both change what a
cache entry takes from the victim buffer. Control 99 sets the state test
of ``dequeue_hit_pending`` to 1 for entry 4 (``txq_bank_lookup``), so a
decision that meets entry 4 while a move from the buffer fills it reads the
SRAM again and overwrites the moved context. Mutant 10 sets bit 104 of the
context that bank 1's doorbell slot takes from the buffer. That is base
bit 16, address bit 28, which only a configuration access shows, since a
doorbell writes no base. Both were caught before the 34-entry bank and lost
with it (run 032). The RTL and the mutant draw are unchanged. The bench
changed in commits cf90c2a, ec9404d and 4021562, and a comment in 1b2144b.

Control 99: victim_move
-----------------------

``victim_move`` caught control 99 with ``+case=victim_move`` alone but
not in the full directed run. Its set-up writes came over the ring, and an
allocation takes the top free entry or the one below it, by the phase of
the victim choice, which alternates from cycle to cycle. The ring decided
that phase, so the order of the fill, the backlogged queue's entry and the
clean entry moved with the state that the earlier cases left. A probe in a
scratch copy showed the backlogged queue in entry 32 and the clean entry in
entry 3 in the full run.

The case now sets up the cache with core-timed doorbells after its core
reset, and the configuration writes only make entries dirty:

- Doorbells to the backlogged queue and a neighbour, both still disabled,
  come in consecutive cycles and take the two top entries, in either order.
- Doorbells to 32 more disabled queues follow, 11 cycles apart. An
  allocation an odd number of cycles after the one before takes the top
  free entry, so the fill is contiguous and the 30th queue lands in entry 4.
- Set-up writes make every queue dirty but the one in entry 4.
- Before each try two doorbells to the neighbour hold its entry out of the
  victim choice, so the next victim alternates between entry 4 and the
  backlogged queue, wherever the two top entries put it.
- The tries come 200 and 201 cycles apart, so that a try in the wrong
  phase, which only refills entry 4, is followed by one in each phase.
- Each try reads the producer index back at once. Under the mutant the
  lost index is repaired by the queue's next doorbell, and a check at the
  end of the case passed when a third try followed the catch.

We first kept the clean entry at the top (commit cf90c2a). That catches the
mutant in a scratch copy with the change on every entry, but not the drawn
mutant, which is on entry 4 only. The probe confirmed the move into entry 4
in both placements of the two top entries and with the first try in either
phase. Under the mutant the full directed run fails with (``runs/99.log.cmd``
of the final bank run)::

  ERROR at 85961.372 ns, core cycle 94567: victim_move: producer index after a try: read 00000000 from 0015e3, expected 000000f1

The SRAM still holds the zero context of the reset walk, so the moved queue
comes back disabled.

Top 10: victim_config_read
--------------------------

``victim_config_read`` is new and runs in the directed run after
``victim_move``. A try starts from a core reset:

- Doorbells to the read queue and a disabled neighbour in consecutive
  cycles take the two top entries of bank 1 clean. The read queue's base
  writes dirty it, and 32 disabled queues fill the entries below dirty. The
  read queue is then the top dirty entry and the neighbour the one clean
  entry.
- The read of base low (``+0``) is driven on the ring, and a set delay after
  that ring edge two doorbells to disabled queues of the same slice come in
  consecutive cycles. They take both top entries, so one of them evicts the
  read queue, and their fills keep the slice busy, which holds the queue in
  the buffer for two or three cycles.
- The read reaches the bank 12 or 13 cycles after its ring edge, by the
  phase of the two clocks, and a doorbell about 8 cycles after it is
  offered. A probe found the read in the buffer for delays of 2 to 4 in one
  phase and 1 and 2 in the other. The case tries delays 1, 2 and 3, each
  from its own reset, since a try that misses the buffer leaves two clean
  entries.

On the RTL the read met the buffer at delays 2 and 3 in the full run. Under
the mutant::

  ERROR at 90926.372 ns, core cycle 100029: victim_config_read: base low: read 1a5a5000 from 100828, expected 0a5a5000

The catch held at bench seeds 1 to 5 for both mutants.

We did not find a way to hold an evicted context in the buffer for long. A
drain needs only a cycle in which its slice is free, and a doorbell that
waits for buffer room does not hold the buffer either. A fill by ring
accesses alone, or a sweep of delays on one set-up, left the cache with two
clean entries after a miss on either side of the window.

The timing-only survivors
-------------------------

We read the interface specification's Throughput, Dequeue and release,
Rate limiter, Refill sweep, Configuration registers (with the counters) and
Requests that meet sections for a bound or a counter that these survivors
break. We found none:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Mutant
     - What it changes, and what we tried
   * - bank 21
     - Entry 9 is the dequeue's first victim while it holds a context, and is
       never taken while invalid. The victim choice is free, and the extra
       ``RETRY`` outcomes it can cause fall under the specification's
       "victim entry in use by another operation". A case that read the
       stamps of local indices 0 and 8 after three ticks from a core reset
       passed on the RTL and failed with the change on every entry, whose
       scrubs find no victim in the empty cache. The drawn mutant, on entry
       9 alone, passed it, so it was not kept.
   * - bank 2
     - The room forwarded from an unlimited decision to the operation two
       stages behind. At the top no decision follows a tick within eight
       cycles, so no port or register shows it (run 032).
   * - bank control 97
     - Every entry is dirty in the cycles without a doorbell or completion
       write, which adds write-backs of unchanged data. With the caches full
       of clean entries after a core reset, doorbells to queues that miss,
       offered on all four host ports in every cycle and spread over the
       banks, were taken at 1.93 a cycle over 300 cycles on the RTL and 2.14
       under a scratch copy of the mutant. A burst of 127 completions that
       miss was taken with no refused cycle in both. The specification asks
       for one a cycle. Neither case was kept.
   * - scheduler 4, control 108
     - Extra write-backs of pool words take the A port from waiting
       activations. The sweep has priority over a write-back, so the
       128-cycle bound of the Refill sweep section holds, and the
       specification gives activations no upper latency.
   * - top control 97
     - The decision counter wraps after 2^32 decisions instead of stopping.
       A write only clears it, so no bench run reaches the top.

Figures
-------

Mutants from ``signoff run signoff/LEVEL.toml --only mutants`` at commit
4021562 (bank 578 s, top 1,050 s, scheduler 385 s, on the bench of
1b2144b), against fresh runs of
the bank and the top on 07c54ef. Bench and coverage from ``signoff run
signoff/liffey_txq.toml --only design,bench,coverage`` on the final bench
and on the bench of 07c54ef, one after the other. The machine was shared
with other jobs, so the seconds are long against the 22 s of an idle
machine, and the limit is 40 s.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (07c54ef)
     - Now (4021562)
   * - Bank mutants, all
     - 26 of 30 (0, 2, 21, 27 survive)
     - 26 of 30 (0, 2, 21, 27 survive)
   * - Bank mutants, control
     - 17 of 20 (96, 97, 99 survive)
     - 18 of 20 (96, 97 survive, 99 caught in ``test=directed``)
   * - Top mutants, all
     - 26 of 30 (0, 7, 10, 17 survive)
     - 27 of 30 (0, 7, 17 survive, 10 caught in ``test=directed``)
   * - Top mutants, control
     - 19 of 20 (97 survives)
     - 19 of 20 (97 survives)
   * - Scheduler mutants, all and control
     - 26 of 30, 19 of 20 (run 037)
     - 26 of 30, 19 of 20 (29 still caught in ``test=directed``)
   * - Directed run
     - 101,635 cycles
     - 109,457 cycles
   * - All eight runs
     - 450,992 cycles, 410.0 us, 27.3 s of simulation
     - 458,814 cycles, 417.1 us, 29.3 s of simulation
   * - Coverage, top, lines and branches
     - 99.35/98.59% (1,677 of 1,688, 629 of 638)
     - unchanged

Some mutants count as caught in both runs but moved between a failure and a
hang: the bank's 3 and 5 and the top's 23 and control 93, 102 and 105. The
runs that catch them (``test=dma_stall`` and ``test=errors``) did not change.
The top's control 92 is still caught by ``null_doorbell``, which follows
the new case in the directed run.

Weaknesses
----------

- Both cases rest on this RTL's victim order: the top-down choice and its
  alternation, and for ``victim_move`` that the neighbour's doorbells hold
  its entry and that an odd gap puts a doorbell in the top free entry.
  ``victim_config_read`` also rests on the latencies of the ring path and
  the doorbell path, which its three delays cover within about a cycle. No
  port shows whether a try reached its cycle. The probes that confirmed it
  reached inside the design in a scratch copy that the project does not
  keep.
- The two cases add 7,822 cycles to the directed run. ``victim_config_read``
  takes 7,153 for its three set-ups, and ``victim_move`` 612 more than
  before (3,877).
- ``victim_config_read`` checks only base low, in bank 1. A copy from the
  buffer that loses another field in a configuration access is caught only
  where a case happens to meet it.
- The bank's 0, 2, 21 and 27 and control 96 and 97, the top's 0, 7, 17
  and control 97, and the scheduler's 4, 6, 15, 27 and control 108 stay
  survivors as runs 032, 033 and 037 left them. The README's Open list
  still names the bank's control 99 and the top's 10.
