045: the bank's three mends laid out, and make signoff
======================================================

Four design bugs against the liffey_txq interface and two checks weaker
than the project claimed were mended in one new layout of every level:

- Doorbell rule 2. The bank compared only ``p - fetch`` with ``2^size``,
  so fetched but uncompleted descriptors could reach twice the ring. The
  doorbell slot now compares ``p - completion`` with ``2^size`` and drops a
  producer index behind the fetch index (commit 2e12fb3). Bench: the
  errors run drops ``0x4009`` and ``0x4010`` on a ring of eight with
  completions held, and two producers behind fetch.
- A ``+2`` write that reached a decision's cache entry between its
  profile read (dequeue stage 3) and its release (stage 7) gave the
  decision a mix of both configurations, and a write that cleared enable
  in the release's own cycle left the queue active with enable clear,
  never scheduled again. Such a decision now returns ``RETRY``, with no
  release write and no request, and the scheduler decides it again with
  the new set-up (commit a75864f). The doorbell slot flags its ``+2``
  write a cycle ahead, so the mark is a flop at each stage. Bench: the
  control_writes run sweeps an enable-clearing write over a queue decided
  every cycle, and a size, owner and profile change over one decision at
  a ring end, and checks every request against one whole configuration.
- Throughput with the cache full of busy queues. The eight scrubs after
  each tick took dirty victims like dequeue misses and pushed out the
  entries of busy queues, whose next decisions returned ``RETRY``. The
  victim choice now takes an invalid entry or the entry of a queue that is
  not active first, then a clean one, then a dirty one (commit 94c46a5).
  ``make bench-throughput`` runs both workloads of the report at four
  seeds, and CI runs the 128-queue one.
- Flat timing now reads its constraint check and annotation reports
  (commits 8ca89f8 and b15a4bc). It fails on a loaded driver without
  parasitics and on an unconstrained endpoint beyond its list, and ``make
  flat-timing-bad`` shows both failing on their cases.
- The scheduler's unread-input allowance names ``cfg_wdata[16]`` to
  ``cfg_wdata[31]`` (commit 36253ab). ``make sched-waiver-bad`` leaves
  bit 15 of the tick period unread in a copy, and the sign-off's logic
  check fails on it (``unread_input ... cfg_wdata[15]``).

Layout
------

The first layout of the mended bank (a scratch build of commit 1cb484e)
met every level's own timing, but flat timing failed hold at FF by
0.7 ps on ``req_data[21]``. Flat timing refers the outputs' hold to the
register nearest the whole design's mean arrival, here a clock-gated
entry register of ``u_bank1`` at 384.2 ps late, while the top's hold
repair moves the outputs by its estimate of the mean alone. Commit
da7279b adds 10 ps to that move (``flat_hold_output_margin``); the next
layout met flat hold at +8.1 ps at FF, with ``req_data`` no longer among
the tightest. No ECO script or metal change was needed.

The bank's own sign-off setup margin fell from +24.2 ps (run 043) to
+8.7 ps. Its worst path runs from the doorbell slot's stage-2 operation
(``stage2_op[19]``) through the product for a same-cycle
stamp write to ``s6_increment_written``, which neither mend touches. In
trial layouts of each mend alone the margin was +14.7 and +15.4 ps, with
other worst paths, so we take the loss as the placement and clock tree of
a new netlist rather than added logic; it is not proved.

Bench cases that fail before the mends
--------------------------------------

Each new case was run on the RTL before its mend and after it:

- errors run: the doorbell for ``0x4009`` on a ring of eight was taken
  before; after, ``0x4009``, ``0x4010`` and two producers behind fetch are
  dropped and counted.
- control_writes run: before, ``+2`` read ``4000010c`` after an
  enable-clearing write met a decision (active 1, enable 0) at 4 or 5 of
  its 6 delays, and requests mixed two set-ups at 2 delays for the ring
  end and 2 to 3 for the profile change; after, every request follows one
  whole set-up.
- ``make bench-throughput``: with 32 busy queues a bank 988.2 to 995.4
  requests per 1,000 cycles before (2 of 4 seeds below 990), 998.4 at every
  seed after; with 64 a bank 949.4 to 966.1 before and 978.5 to 980.8
  after, still a miss.

The directed run also writes ``+4`` into every cache entry of bank 3 while
34 active queues hold them and reads each back (commit 6b134af), which
catches the top's mutant 21, and the scheduler's mutant 29 case now builds
its load at tick periods of 180, 160 and 130 cycles (commit 8dc898c),
since 150, 170 and 130 no longer caught it at seed 1 with the bank's new
victim order.

Run
---

One ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=8`` on a clean
checkout of commit 8dc898c, with an empty HOME, in 2 h 14 min beside a CI run. Its final DEFs of all three
levels equal, byte for byte, those of a scratch build of commit da7279b,
whose flat timing the figures above come from.

::

  SIGNOFF PASS txq_sched: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS txq_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS liffey_txq: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every project check of the call passed::

  XPROP_CHECK PASS: RTL
  XPROP_CHECK PASS: netlist
  SCAN_SHIFT PASS: liffey_txq, 52 chains
  SLVT_SHARE PASS                       (10.38% in all)
  IR_SPLIT PASS                         (worst path 2.159%)
  LEVELS_CHECK PASS
  FLAT TIMING func ss: MET with extracted parasitics on every loaded driver and every endpoint constrained or listed
  FLAT TIMING func ff: MET with extracted parasitics on every loaded driver and every endpoint constrained or listed
  FLAT TIMING shift ss: MET with extracted parasitics on every loaded driver and every endpoint constrained or listed
  FLAT TIMING shift ff: MET with extracted parasitics on every loaded driver and every endpoint constrained or listed
  drivers without a load 428 liffey_txq 32 u_bank0 98 u_bank1 98 u_bank2 98 u_bank3 98 u_sched 4 (no wire, so no parasitics)
  BUDGET CHECK: PASS, every partition port within its budget in func and shift at ss and ff
  skew across levels 70.5 ps (latest register in u_bank0, earliest in liffey_txq), within the 120 ps limit
  skew across levels 76.2 ps (latest register in u_bank3, earliest in u_sched), within the 120 ps limit
  PIN CHECK: PASS, 300 south-edge pins in the neighbour's order and as in the pin file
  IR_SPREAD PASS                        (VSS 0.801%, VDD 0.816%)

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 043
     - Run 045
   * - Bank, setup and hold (sign-off)
     - +24.2, +8.7 ps
     - +8.7, +8.0 ps
   * - Scheduler, setup and hold (sign-off)
     - +13.0, +12.1 ps
     - the same (layout unchanged)
   * - Top, setup and hold (sign-off)
     - +103.3, +14.3 ps
     - +94.2, +13.0 ps
   * - Flat func SS setup, SS hold, FF hold
     - +10.0, +19.1, +8.7 ps
     - +6.6, +24.7, +8.1 ps
   * - Skew across levels, SS and FF
     - 68.5, 68.2 ps
     - 70.5, 76.2 ps
   * - Least budget margin, top setup (SS) and hold (FF)
     - +83.1, +13.2 ps
     - +127.6, +3.8 ps
   * - Drop: bank, scheduler, top VSS and VDD (sign-off)
     - 0.22%, 0.55%, 1.61%, 1.52%
     - 0.26%, 0.55%, 1.61%, 1.50%
   * - Bank cells (synthesis), power
     - 63,943, 62.8 mW
     - 64,681, 62.2 mW
   * - Mutants, all and control: bank, scheduler, top
     - 26/18, 26/19, 27/19
     - 26/18, 26/19, 26/19
   * - Requests per 1,000 cycles, workload run
     - 996.9
     - 998.8

What stays open
---------------

- 64 busy queues a bank still miss the throughput figure (978.5 to 980.8
  requests per 1,000 cycles), and the specification's Throughput section
  states the 36 a bank for which 990 holds.
- The bank's own setup margin is +8.7 ps and flat timing's +6.6 ps. The
  least budget hold margin at the top fell from +13.2 to +3.8 ps (FF, the
  scheduler's ``cfg_rdata[19]``), still within its budget.
- The catch of the scheduler's 29 rests on tick periods tuned to this RTL.
- The top's mutant 5 (an inverted test in ``u_bank2``'s victim choice for
  doorbell and completion misses) has no case.
- No ``--release`` run was made, and the hand-off was not rebuilt for this
  run.
