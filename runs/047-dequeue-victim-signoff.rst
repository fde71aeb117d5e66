047: the dequeue's victim chosen in its own cycle, and make signoff
==================================================================

With more busy queues than cache entries the block missed the throughput
of the liffey_txq interface (Throughput section): with 64 busy queues a
bank, spread over the bank's four slices, it sent 978.5 to 980.8 requests
per 1,000 cycles against 990 (run 045), with about 2% of the decisions
returning ``RETRY``.

Cause
-----

A dequeue miss had a single victim candidate, chosen a cycle ahead. Stage 0
rejected it when a lock or a waiting miss held its entry, or when a doorbell
or completion lookup of the same cycle named its queue, and the decision
then returned ``RETRY`` although other entries were free. With more busy
queues than entries every entry belongs to a busy queue that doorbells and
completions keep touching, so the one candidate was often in use.

Mend
----

Commit be42bf2: the dequeue chooses its victim in stage 0 among every entry
that is usable in its cycle, that is outside the lock vector (every lock and
waiting miss of the cycle), not matched by a doorbell or completion lookup
of the cycle, and invalid, clean, or dirty with room in the victim buffer,
in the order of preference of run 045 (invalid or not active first, then
clean, then dirty). It leaves the doorbell and completion pipelines'
candidate, still chosen a cycle ahead, to them while another entry is
usable, and takes it otherwise. A dequeue miss now returns ``RETRY`` only
when no entry can take it. The flag for an empty candidate is read from the
entry states rather than from the choice, which took its path from -0.9 ps
to a met slack at placement in the first trial layout.

``make bench-throughput`` (20,000 cycles after 4,000 of warm-up, four
seeds each; CI now runs both workloads):

========================  ==============================  ==============================
Busy queues               Before (RTL of run 045)         After (commit be42bf2)
========================  ==============================  ==============================
32 a bank (128 queues)    998.4 requests, no ``RETRY``    998.4 requests, 7,987.2
                                                          descriptors, no ``RETRY``
64 a bank (256 queues)    978.5 to 980.8 (run 045); 980.8 998.8 requests, 7,990.4
                          and 363 ``RETRY`` at seed 1,    descriptors, no ``RETRY``, at
                          a fail                          each seed
========================  ==============================  ==============================

With 128 and 256 busy queues a bank (seeds 1 and 2) the block sent 998.4 to
998.8 requests per 1,000 cycles. The single-slice run sends 830 requests per
1,000 cycles (818 in run 045) and still counts ``RETRY`` outcomes, since its
misses wait for one slice. The specification's Throughput section returns
to its figure for work spread over many queues, without the limit of 36
busy queues a bank.

Bench and proofs
----------------

- The top's mutant 10 (bit 104 of the victim data stuck at 1 in
  ``u_bank1``'s doorbell-slot view) survived the first function run of the
  new RTL. It had been caught in run 045 by one doorbell-slot read from the
  victim buffer in the single-slice run. The directed run's
  ``victim_config_read`` case, which is meant to make that read, had made
  none since the victim choice of run 045 (a scratch monitor on the
  doorbell slot's action counted no victim read of its queue, on the RTL of
  run 045 and on the new one): its disabled queues were chosen as victims
  before the read queue. The case now leaves the read queue dirty in the top
  entry and sends a burst of 24 doorbells to new queues of its slice a set
  delay after the ring edge that drives the read (commit fffa52a). At
  bench seeds 1 to 4, delays 1 to 3 of the tries 0 to 6 found the read queue
  in the buffer, and with mutant 10 the run fails on ``victim_config_read:
  base low: read 1a5a5000 ... expected 0a5a5000``.
- The bank's draw numbers the mutant of entry 23's dirty logic 26 (27 in
  run 045). Its induction proof, the top's 0 and the scheduler's 15 were
  run again on the new RTL and prove (115, 125 and 587 s).
- The bank's bad case for those proofs found no counterexample in 30
  minutes of bounded model checking to depth 4, where the RTL of run 045
  gave one in 43 s: the dequeue's choice now reads every dirty bit in the
  same cycle, and each step asks the solver to prove the two copies'
  choices equal. The search now runs random simulation of the same model
  beside it (commit eddf19c); the bank's bad case ends in a counterexample
  on the miter's dirty-bit assertion at step 3 in 35 s, and the scheduler's
  in 33 s.

Layout
------

Every level was laid out anew in the run below; the scheduler's layout came
out as in run 045. No ECO or metal change was needed. The bank's own setup
margin rose from +8.7 to +16.4 ps; its worst paths in the flow's final
report (+1.4 ps) run from the dequeue's stage-1 entry to its stage-2 data
and from the completion pipeline to the cache's clock gates, not through
the new choice.

Run
---

One ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of commit
fffa52a, in 2 h 35 min beside other runs::

  SIGNOFF PASS txq_sched: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS txq_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS liffey_txq: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every project check of the call passed::

  XPROP_CHECK PASS: RTL
  XPROP_CHECK PASS: netlist
  SCAN_SHIFT PASS: liffey_txq, 52 chains
  SLVT_SHARE PASS                       (13.65% in all)
  IR_SPLIT PASS                         (worst path 2.162%)
  LEVELS_CHECK PASS
  FLAT TIMING func ss: MET with extracted parasitics on every loaded driver and every endpoint constrained or listed
  FLAT TIMING func ff: MET with extracted parasitics on every loaded driver and every endpoint constrained or listed
  FLAT TIMING shift ss: MET with extracted parasitics on every loaded driver and every endpoint constrained or listed
  FLAT TIMING shift ff: MET with extracted parasitics on every loaded driver and every endpoint constrained or listed
  drivers without a load 444 liffey_txq 32 u_bank0 102 u_bank1 102 u_bank2 102 u_bank3 102 u_sched 4 (no wire, so no parasitics)
  BUDGET CHECK: PASS, every partition port within its budget in func and shift at ss and ff
  skew across levels 79.5 ps (latest register in u_bank0, earliest in liffey_txq), within the 120 ps limit
  skew across levels 68.4 ps (latest register in u_bank2, earliest in liffey_txq), within the 120 ps limit
  PIN CHECK: PASS, 300 south-edge pins in the neighbour's order and as in the pin file
  IR_SPREAD PASS                        (VSS 0.770%, VDD 0.817%)

``make handoff HANDOFF_RUN=047`` and ``make handoff-check`` then passed in
the same checkout (72 files, HANDOFF READ-BACK: PASS).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 045
     - Run 047
   * - Bank, setup and hold (sign-off)
     - +8.7, +8.0 ps
     - +16.4, +8.2 ps
   * - Scheduler, setup and hold (sign-off)
     - +13.0, +12.1 ps
     - the same
   * - Top, setup and hold (sign-off)
     - +94.2, +13.0 ps
     - +82.1, +14.7 ps
   * - Flat func SS setup, SS hold, FF hold
     - +6.6, +24.7, +8.1 ps
     - +10.0, +24.7, +8.2 ps
   * - Skew across levels, SS and FF
     - 70.5, 76.2 ps
     - 79.5, 68.4 ps
   * - Least budget margin, top setup (SS) and hold (FF)
     - +127.6, +3.8 ps
     - +60.4 (``u_sched`` ``scan_in[3]``), +12.8 ps (``u_bank0``
       ``cfg_rdata[21]``)
   * - Drop: bank, scheduler, top VSS and VDD (sign-off)
     - 0.26%, 0.55%, 1.61%, 1.50%
     - 0.30%, 0.55%, 1.61%, 1.48%
   * - Bank cells (synthesis), power; top power
     - 64,681, 62.2 mW; 278.1 mW
     - 64,753, 62.4 mW; 279.1 mW
   * - SLVT share: bank, scheduler, top, in all
     - 11.1%, 7.7%, 4.0%, 10.4%
     - 14.9%, 7.7%, 3.2%, 13.65%
   * - Mutants, all and control: bank, scheduler, top
     - 26/18, 26/19, 26/19
     - 27/17, 26/19, 26/19
   * - Requests per 1,000 cycles, workload run
     - 998.8
     - 998.8

The bank's survivors in this draw are 0, 2 and 26 (26 proved) and control
98, 99 and 100; 98 and 99 are run 045's control 97 and 98. Control 100
holds ``state[e] == ENTRY_PENDING`` at 1 in the dequeue's pending-hit test,
so a dequeue that finds its queue's fill already on its way reads the SRAM
again as for a fill still waiting. Read from the RTL, that repeats a read
whose data the entry takes anyway; it has no case and no proof.

What stays open
---------------

- The bank's control 100 and the other survivors listed in the README.
- The scheduler's all draw and the top's meet their bar of 26 of 30 with
  no margin; the scheduler's 29 is still caught with the tick periods tuned
  on the RTL of run 045.
- The ``victim_config_read`` case rests on the ring and doorbell latencies
  and on the victim order of this RTL; it meets the buffer at three of its
  seven delays.
- The bad-case search of the bank's induction rests on random simulation;
  bounded model checking alone gave no answer in 30 minutes.
- No ``--release`` run was made.
