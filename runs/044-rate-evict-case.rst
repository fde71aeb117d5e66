044: held buckets pushed out of the cache, for the bank's mutant 11
===================================================================

Since the victim choice keeps the entries of active queues, the rate run's
saturated phase held about a dozen active queues a bank, well under the 34
cache entries. A deferred rate-limited queue then stayed in the cache, and
no run read its tokens back from the token SRAM. The bank's mutant 11
(``~scan_en`` inverted in the enable of slice 3's token SRAM, which is then
never enabled) passed every run, and the bank's all draw fell to 25 of 30
against its bar of 26. The RTL and the mutant draw are unchanged.

Change
------

Commit f68e842 extends the saturated phase of ``test=rate_limit``:

- 36 more local indices of hosts 0 to 2 join the busy queues in every bank,
  so each bank holds 42 or more active queues. The busy queues keep 32
  descriptors ahead instead of 192, so the drain after the phase stays
  short.
- One idle rate-limited queue (rate 1, burst 48) on every slice of every
  bank gets a full bucket through ``+5`` while it is disabled. After two
  ticks under the busy queues its entry has been evicted, since idle
  entries go first, and ``+5`` must read 48 tokens and 0 in bits 31:24.
- Each of these queues then gets 52 descriptors, which must all be fetched
  within the 12-tick window, while the rate bound checks every release.

Under the mutant the full rate run fails first on the original limited
queues, which are now evicted while deferred and come back with a full
bucket::

  ERROR at 6437.083 ns, core cycle 7082: queue 3278 (profile 3: rate 8 burst 32) fetched 56 descriptors in 281 cycles, at most 48 allowed

In a scratch copy without those queues' posts the read-back fails in every
bank on slice 3, with all-ones and with random SRAM contents::

  ERROR at 7556.372 ns, core cycle 8313: rate_limit: tokens of idle queue 3884 after its entry was evicted: read 00ffffff from 001e5d, expected 00000030

A scratch copy that writes the bucket as 0 fails both new checks (reads of
``00000000``, and "fetched 32 of 52 descriptors"). The run caught the
mutant at bench seeds 1 to 4, each from zero, all-ones and random starts,
and passed at all of them without it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Bank all draw
     - 25 of 30
     - 26 of 30
   * - Bank control draw
     - 18 of 20
     - 18 of 20
   * - Rate run length
     - 31,124 cycles
     - 31,091 cycles
   * - Rate run, CPU time beside the other runs
     - 3.37 s
     - 3.37 s
   * - All nine runs, CPU time under the same load
     - 47.6 s
     - 44.1 s

The nine runs took 37.2 s alone before the change. Under the sign-off
command's bench check after it, with two other levels building beside it,
they took 42 s, which the before-and-after pair above attributes to load.

Control 98
----------

Control 98 (``dequeue_allocate`` stuck at 1 in ``!dequeue_allocate``)
never marks a pending fill as issued when a decision takes it over. The
entry stays pending until the decision's own fill lands three cycles
later, so the miss queue can issue a second SRAM read for it in that time.
A probe in a scratch copy counted 33 takeovers in the single-slice run, 16
in the workload run and 4 in the directed run. A second read followed at
one, two or three cycles. A read issued one or two cycles after the
takeover lands before the replayed operation writes the entry. One issued
at three cycles lands in the same cycle as that write, and the fill
overwrites it. All such cases in the runs were doorbells of busy
queues, whose next doorbell restored the producer index. A catch needs a
completion, or a queue's last doorbell, in that position, with the slice
busy in the two cycles after the takeover and free in the third. We have no
case for it yet, and the control draw keeps 18 of 20 against its bar of 14.

Top
---

The top's mutant run on the same commit gives 25 of 30 in the all draw,
one below its bar of 26, and 19 of 20 in the control draw. Beside 0, 7 and
17, which are proved equal to the RTL (runs 037 and 041), two survive:

- 5, ``(state[e] == ENTRY_VALID) && !active[e]`` inverted in the victim
  choice of ``u_bank2``'s update pipelines
- 21, ``doorbell_groups[4]`` inverted in the write of entry 20 of
  ``u_bank3``, which then takes no completion index from a write of ``+4``

Both pass all nine runs of the bench from before this change as well,
built against the same mutated top, so the case did not lose them. Run 043
gave the top 27 of 30, on the RTL before the victim choice and the
``RETRY`` on a late ``+2`` write. We list the miss in ``signoff/pending``
and have no case for either yet.
