Design review
=============

The plan was reviewed before design work by working concrete cases through
it, and every fault below was shown with its failing case. The fixes are in
the plan and the interface specification. A second review of the refill
sweep and the token scrubber followed (rows SR-1 to SR-4). No bench run or
model named below had run when the table was written. Both models now pass
``make model``, and every bench run named below passes on the RTL. Entries
still marked planned have not run. Rows RT-1 and RT-2 come from
measurements of the RTL in the ``workload`` and ``ring_config`` runs and
changed the scheduler's plan. Row RT-3 comes from a stall of the RTL in the
``dma_stall`` run and changed the bank's drain rule, and row RT-4 from the bank's doorbell rate in
the ``workload`` run, which changed its drain timing. No reviewer outside
that work has checked them yet.
Bench runs are named ``test=<run>``, cases inside a run ``case=<name>``, and
the Murphi models run with ``make model``.

.. list-table::
   :header-rows: 1
   :widths: 7 36 9 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - With a victim buffer of two entries, both kept for dequeue misses,
       32 doorbells to new queues leave every cache entry of a bank dirty.
       The next doorbell miss finds no victim and stalls for good, and every
       host FIFO whose head targets that bank stops.
     - serious
     - Victim buffer of four entries, two of them kept for dequeue misses,
       draining in any cycle that the dequeue pipeline leaves its SRAM free.
     - ``make model`` (``bank_pipeline``), ``test=directed
       case=dr01_dirty_victim``
   * - DR-02
     - 256 active queues on one SRAM slice (bank 0, ``qid[3:2]`` = 0) at one
       decision a cycle miss on every dequeue. Each needs a read and a
       victim write on one single-port macro, the buffer fills, and the
       fixed-latency dequeue must stall or lose a dirty context.
     - serious
     - A dequeue that gets neither its read slot nor a victim returns
       ``RETRY`` at the fixed latency, releases nothing and stays active.
       The single-slice rate, about half a decision a cycle, is stated in
       the interface specification.
     - ``make model`` (``bank_pipeline``), ``test=single_slice``: no
       descriptor lost or repeated, rate recorded
   * - DR-03
     - A core reset clears flops only. Contexts in SRAM still say active
       while the scheduler's sets are empty, so the next doorbell sends no
       activation and the queue is never served.
     - serious
     - After a core reset each bank writes its nine SRAMs to disabled, idle
       and zero (256 cycles), and holds its doorbell, completion and
       configuration ports until then. Completions for requests from before
       the reset are dropped and counted. The reset-to-ready time is
       specified.
     - ``test=resets``: core reset alone with active queues, a doorbell
       during the walk refused, an access in the first ready cycle
   * - DR-04
     - The refill sweep used only idle A write cycles. With three hosts
       saturating the decisions the A port is busy every cycle, so a
       rate-limited fourth host stays in D for ever.
     - serious
     - The sweep has priority on the A write port, at most 64 cycles a
       tick, with a tick period of at least 6,400 cycles.
     - ``test=rate_limit``: hosts 0 to 2 saturated, host 3 limited and
       served at its rate (planned)
   * - DR-05
     - The sweep set a bit in the SRAM copy of a word that was resident in
       the pool. The pool copy later wrote back without it, or went to zero,
       and the queue was in neither set while its bank held it active.
     - serious
     - The sweep applies each deferred bit as an activation, into the
       resident copy when there is one, and clears in D only the bits it
       read.
     - ``make model`` (``status``), ``test=directed
       case=dr05_defer_resident``
   * - DR-06
     - A word could be read from A while a copy of it was resident, or while
       its own read was in flight. An activation sent to the other copy, or
       to the SRAM in the read window, was lost.
     - serious
     - One copy of each word. The pool is looked up before a read, a word is
       resident from the cycle its read issues, updates in the read window
       merge into the arriving data, and a summary set wins over a clear in
       the same cycle.
     - ``make model`` (``status``), ``test=directed case=dr06_rescan`` and
       ``case=dr06_read_window``
   * - DR-07
     - A doorbell and an emptying dequeue of one queue in one cycle. The
       doorbell found the queue active and sent nothing, the dequeue counted
       only the old descriptors, cleared active and returned ``EMPTY``, and
       the new descriptors were never fetched.
     - serious
     - The dequeue sees the producer index and active bit after a doorbell
       in the same cycle. At the scheduler an outcome is applied before an
       activation of the same queue in the same cycle.
     - ``make model`` (``bank_pipeline``, ``status``), ``test=directed
       case=dr07_same_cycle``
   * - DR-08
     - Back-to-back dequeues of one queue used a ring-end distance and a
       refill increment prepared before the first one's write. A request ran
       four entries past the ring end, and every second dequeue refilled the
       bucket to its burst.
     - serious
     - A dequeue of the same queue still in the pipeline forwards its
       release count and stamp into the prepared figures (distance less the
       earlier release, no refill within one tick).
     - ``make model`` (``bank_pipeline``), ``test=directed
       case=dr08_ring_end`` and ``case=dr08_idle_refill``
   * - DR-09
     - Doorbell and completion misses stalled their pipelines for three
       cycles or more. Over many queues nearly every doorbell misses, so a
       bank took 0.25 doorbells a cycle, exactly its share with no slack,
       and the aggregate fell below 990 a kcycle.
     - serious
     - Both pipelines go on past a miss, with a four-entry miss queue and
       pipelined fills. An operation on a queue whose fill is pending waits
       behind it.
     - ``test=workload`` over all 4,096 queues, doorbells per kcycle at
       least 990: it reaches 1,000 since the drain change of RT-4
   * - DR-10
     - A bank's macros need 546 um of pin edge. Two 232 um edge columns
       hold 420 um, and the rest did not fit inside the 1.6 to 1 outline.
     - serious
     - Two 256x128 and one 256x32 at each of the west and east edges, and
       the other three small macros in a row at the north end of the logic
       region with 6 um pin channels.
     - The bank floorplan and placement, and the floorplan check in CI.
       The placed bank puts both 256x128 of each edge in the side columns
       and all five small macros in one row across the north end, which
       differs from this fix and still needs its own review
   * - DR-11
     - A partial release reported as ``DEFER`` returned its request credit
       with the outcome and again when the request left. After 24 of them a
       DMA stall overflowed the request FIFO. The workload figure also
       counted decisions that released nothing.
     - moderate
     - The outcome carries a released bit, and the credit comes back with
       the outcome only when it is clear. The workload also reports
       descriptors per kcycle (at least 7,920).
     - ``test=dma_stall`` with rate-limited queues: no request lost or
       repeated, free credits back at 24 when idle (planned)
   * - DR-12
     - Every dequeue reads the single-port profile SRAM, so one queue
       decided every cycle kept a profile write off it for ever, and the
       ring access behind it hung.
     - moderate
     - Decisions are held while a profile access waits (``profile_hold``),
       and each bank writes its copy in the first cycle whose profile-read
       stage is empty.
     - ``test=ring_config``: profile writes under full decision load
       (planned)
   * - DR-13
     - The 8-bit token stamp wraps. A queue idle for just over one wrap
       computed a small refill and was deferred at the start of its next
       burst.
     - moderate
     - A token scrubber refills every queue at least once in half the wrap
       period. Its refill rule is set by SR-4.
     - ``test=directed case=dr13_stamp_wrap`` with a short tick period
       (planned)
   * - DR-14
     - About 6,600 top flops in 6 chains and 8,200 bank flops in 8 chains
       exceeded the chain length of about 1,000 flops. The scheduler
       later had about 23,000 cells against its estimate of 15,000, and
       its two chains held 1,641 flops each.
     - minor
     - Banks 10 chains, scheduler 4, top 8, 52 in all. The scheduler had 2
       chains until its layout measured 3,282 flops, and now has about 821
       a chain.
     - The scan shift simulation through all 52 chains (``make
       scan-shift``), and the chain lengths in the floorplan check
   * - SR-1
     - A queue with work, no tokens and two decisions in flight. The first
       ``DEFER`` moves it to D, the sweep reads its D word, sets its A bit,
       the second ``DEFER`` clears A and sets D again, and then the sweep
       clears the D bits it read. The queue is in neither set while its bank
       holds it active, and no doorbell can wake it.
     - serious
     - The sweep's clear of D leaves out every bit for which a ``DEFER``
       arrives after the sweep read the word, up to and including the cycle
       of the clear. Such a queue stays in D until the next tick.
     - ``make model`` (``status``), ``test=directed case=sr1_sweep_defer``
       (planned)
   * - SR-2
     - 3,072 queues limited to one descriptor in 100 ticks. Every sweep
       moves them back to A, 99% of them return ``DEFER`` without a
       release, and about 48% of the decision slots are lost.
     - serious
     - The rate is in whole descriptors per tick, and a limited profile has
       a rate of at least 1 (0 acts as 1), so a swept queue always has a
       token and releases. Slower rates are not supported.
     - ``test=rate_limit`` with many slow queues: decisions against
       requests show no wasted sweep retry (planned)
   * - SR-3
     - A word of A with all 64 bits stale is not resident and its summary
       bit is clear. The sweep's masked write sets one deferred bit and the
       summary bit, so the next scan reads 64 set bits and spends 63
       decisions on ``NULL``, at every tick.
     - moderate
     - When the A word is not resident and its summary bit is clear, the
       sweep writes the whole word, with the deferred bits set and all
       others clear. The first ``DEFER`` into an unmarked D word also writes
       the whole word.
     - ``make model`` (``status``), ``test=directed case=sr3_whole_word``:
       decisions less requests stay small after each tick (planned)
   * - SR-4
     - The scrubber topped idle buckets up to their burst. With burst 1,000
       and rate 1 a drained queue got 1,000 tokens it had not earned. It
       also wrote tokens and stamp through the doorbell slot beside the
       dequeue pipeline, so a prepared refill could be added twice.
     - serious
     - The scrubber uses the empty decision slots after each tick, goes
       through the dequeue pipeline with its forwarding, and applies the
       normal refill and the new stamp, eight queues a tick, every queue in
       128 ticks.
     - ``make model`` (``bank_pipeline``), ``test=directed
       case=sr4_scrub_refill``: tokens read back after idle ticks match the
       rate (planned)
   * - RT-1
     - Every doorbell of the ``workload`` run activates an idle queue in a
       word that is seldom resident. The scheduler took one activation a
       cycle over the four lanes, a write-back held the A port ahead of a
       waiting activation (10% of cycles), and the pool of 16 words was
       full with words whose decisions were in flight. The banks' activation
       lanes waited for credits in 77% of cycles, doorbells backed up into
       the host FIFOs, and decisions reached about 900 a kcycle.
     - serious
     - Activations enter a table of four pending words, one per lane a
       cycle, merged by word, and leave one word a cycle. An activation goes
       ahead of a write-back on the A port unless at most one pool entry is
       free. The pool holds 20 words.
     - ``test=workload``: the scheduler takes every activation offered (an
       activation waited for the A port in 52 of 6,390 cycles), and
       decisions reach 972 a kcycle. Doorbells (974) were then held by the
       banks, whose credits were spent in 31% to 59% of the cycles in
       which a host FIFO head asked for a bank (see RT-4).
       ``make model-status`` with the table (fault ``merge``)
   * - RT-2
     - Weights 1, 2, 3 and 4 with four queues of each host, one to a word.
       Every decision moves a host's scan to a new word, the grant passed
       on while the host waited for it, and the one change of scan word a
       cycle went round robin, so each host got 0.25 of the decisions.
     - moderate
     - Rounds of ``weight`` decisions per host. A host between words keeps
       the decisions it has left, the ready host with the most left is
       decided first, and the host with the most left changes word first.
     - ``test=ring_config``: shares within 5% of 0.1, 0.2, 0.3 and 0.4,
       and no decision for a host of weight 0 while others have work
   * - RT-3
     - Every cache entry of bank 1 held a dirty context, and a doorbell and
       a completion each missed on a queue whose context waited in the
       victim buffer. The buffer did not drain an entry that a doorbell or
       completion lookup matched, so the two waiting lookups held two of
       its four entries. With two free, neither pipeline may evict a dirty
       entry, so neither lookup moved again and the bank took no more
       doorbells.
     - serious
     - Only a dequeue's match holds a buffer entry back from draining. A
       waiting doorbell or completion lets its queue's entry drain and then
       reads the SRAM like any other miss.
     - ``test=dma_stall`` on seeds 1 to 20, of which seed 1 stalled
       before the fix. The pipeline model shows the stall only with three
       queues, more than ``make model`` checks (see Bank pipeline model)
   * - RT-4
     - Over all 4,096 queues nearly every operation misses the cache, so a
       bank evicts about 0.58 dirty entries a cycle. A victim buffer entry
       stayed taken for 3.2 cycles on average, from its choice to the edge
       after its drain, and the three free entries that a doorbell or
       completion miss needs were there in 36% of cycles. The doorbell
       pipeline waited for a victim in 51% of cycles, its input FIFO stood
       4 to 7 deep, and doorbells reached 974 a kcycle.
     - serious
     - An entry may drain in the cycle after it is chosen, while its data
       arrives, and an entry that drains in a cycle counts as free for that
       cycle's victim choice, since the new victim is written at the edge
       after the drain has read the old one.
     - ``test=workload``: 996.6 decisions, 7,972.5 descriptors and 1,000.0
       doorbells a kcycle; three free entries in 77% of cycles.
       ``make model`` with a property that every drain finds its data

Closure review
--------------

A later review read the project as an integrator would, once every level
had sign-off on its layout (runs 028 and 029), and found the rows below.
Each fault was shown from the project's own figures, reports or scripts.

.. list-table::
   :header-rows: 1
   :widths: 7 36 9 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CR-1
     - The bank was sized at 32 cache entries as "the value nearest 64,000
       cells", but the recorded counts put 40 nearer than 32, and the RTL of
       the time gave 60,814 cells at 32, 5% under the estimate a bank and
       9% under the subsystem's 305,000 cells.
     - moderate
     - ``CACHE_ENTRIES`` set to 34 from the counts at 32 to 37 and 40 on the
       current RTL (63,952 cells). The wider bank keeps 62% starting
       utilization and takes the outer margins of the fixed top outline.
     - run 035 (``scripts/cache_entries_sweep.sh``), run 036
   * - CR-2
     - Each reset pin went through a gate into the reset register in one
       flop, so a metastable capture at assertion went straight into the
       reset tree of every level, and the module's claim of asynchronous
       assertion was untrue. Both crossings were declared scheme
       ``other`` and not verified.
     - serious
     - The pin is asserted and released through the two-flop
       synchronizer; test mode still takes it to the reset register. Both
       pins are listed under scheme ``reset`` in functional mode.
     - sign-off ``crossings`` (run 036); ``test=resets`` measures the
       assertion latency at the ports and an access in the first cycle
       after each reset (run 033)
   * - CR-3
     - Ten mutants of the all draws and four of the control draws survived
       with no case, three catches rested on timing that the
       specification leaves free, and the top's mutant 7 was called
       equivalent on a proof that the project did not keep.
     - moderate
     - A case for each survivor, cases that set up the fragile catches
       directly, and re-runnable proofs where a mutant changes no port.
       Survivors that change only timing or a free choice stay listed.
     - runs 032, 033, 037, 038, 039 and 041; ``make mutant-proofs``,
       ``make mutant-inductions``
   * - CR-4
     - Flat setup at SS was +0.9 ps inside the banks where the bank's own
       sign-off gave +13.2 ps, so the bank's constraints did not describe
       the clock that the top delivers.
     - moderate
     - The cause was the extraction, not the clock: flat timing used the
       router's extraction (about 8% more wire capacitance, 12.1 ps on the
       worst bank path) and the sign-off its own. Flat timing now extracts
       each routed level as the sign-off does. The bank's clock pin is
       budgeted at 60 ps of transition at SS. A top tree of larger buffers
       clocked every level later and was not taken.
     - run 034; ``make flat-timing`` (run 036)
   * - CR-5
     - No single ``make signoff`` call had been made since the top's clock
       tree change, so no run showed every level and every project check
       passing together.
     - moderate
     - One ``make signoff`` from a clean checkout.
     - runs 036 and 040 (top open on its drop); run 042 (every level
       SIGNOFF PASS)
   * - CR-6
     - Scan chain 44 held ring-clock and core-clock flops, with eight links
       between the clocks. Shift mode times the two clocks as unrelated, so
       no hold was checked on those links, and with one tester clock on
       both pins the core side is clocked about 460 ps after the ring side
       at SS.
     - serious
     - The ring clock's 132 flops fill chain 44 alone, and its ports are
       timed on the ring clock.
     - ``make scan-shift`` through 52 chains; flat timing in shift mode
       (run 036)
   * - CR-7
     - The top's sign-off fed each supply along the full length of every M9
       strap, not at the plan's bumps, so its 1.58% drop was not the drop
       at the bumps.
     - moderate
     - Sign-off feeds VDD and VSS at the bump points that the power grid
       stage lays out, and a check keeps the copy in the configuration
       equal to them.
     - ``make bump-sources-check``; sign-off ``ir``, which passes once the
       scheduler's supply pins run at 2.7 um (run 042: 1.61% on VSS);
       ``make ir-spread`` (runs 038 and 042)
   * - CR-8
     - The partition budget check, run on the flat timing of the new
       layouts, found the scheduler's scan inputs 61.9 ps over the top's
       500 ps (the wire from the north edge to the strip) and five of its
       outputs up to 1.9 ps short of the top's hold budget.
     - moderate
     - The scheduler's scan ports give the top 70% of the period, and the
       top's clock tree stage delays the scheduler's clock pin to within
       half a buffer's delay of the banks.
     - ``make budget-check`` (run 036)
