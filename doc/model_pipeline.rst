Bank pipeline model
===================

The context bank reads a queue's context in one stage and writes it several
stages later, in three pipelines that share one cache, one victim buffer, one
miss queue and four single-port SRAM slices. We checked that protocol with a
cycle model in Murphi (``model/murphi/bank_pipeline.m``) before writing the
RTL. One rule of the model is one clock cycle. Inside it every stage reads the
registers as they were before the edge, and every write takes effect at the
edge, as in the RTL. ``make model`` runs it (target ``model-pipeline`` in
``model/murphi/model.mk``) with rumur, its C compiled with ``-O2 -mcx16``.

What is modelled
----------------

- The doorbell and completion pipelines: stage 0 looks up, stage 1 reads the
  entry, the victim buffer or the victim being evicted, stage 2 writes.
- The dequeue pipeline at a fixed latency: stage 0 looks up, stage 1 reads,
  the last stage releases. A miss that finds no victim returns ``RETRY``.
- The cache entries with their states (invalid, fill pending, fill on its
  way, valid) and dirty bits, and the locks of the entries that an operation
  in flight holds.
- The four-entry victim buffer (free, data due at the next edge, full), two
  entries of which the doorbell and completion pipelines may not take. An
  entry may drain from the cycle after its victim was chosen, and it counts
  as free again in the cycle of its drain.
- The miss queue in order, with replay from its head once the entry is valid,
  later operations on a queue waiting behind the earlier ones, and a dequeue
  that takes over a fill still waiting for its SRAM slot.
- The SRAM slice schedule, fixed one cycle ahead: the dequeue's read, then one
  miss-queue fill, then drains of the victim buffer.
- The order doorbell, completion, dequeue within a cycle, and the merging of
  each cycle's writes into every copy in flight.
- The release count, tokens and stamp forwarded between operations of one
  queue in flight, the refill with the stamp, and the scrubber in the empty
  decision slots with its budget of scrubs a tick.
- The activation held until the dequeues in flight have given their outcome,
  and an abstract scheduler: A and D sets, decisions for queues of A only, no
  decision in the slots after a tick, the sweep of D at the tick, outcome
  before activation in one cycle.

Properties
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Property
     - Meaning
   * - ownership: one copy of each context
     - At most one cache entry and one victim buffer entry per queue, never a
       valid entry and a buffer entry together.
   * - ownership: a victim has no operation in flight
     - An entry given to another queue is held by no operation.
   * - data: the owner's copy holds every applied update
     - The copy at rest (entry, buffer or SRAM row) equals a reference that
       applies each operation where it takes effect. A stale SRAM row is
       undefined, so reading it fails the check.
   * - data: a drain writes a full buffer entry
     - A drain that was scheduled while the entry's data was still due finds
       the data in the buffer.
   * - no release beyond the posted descriptors, the tokens, the ring end
     - Each release, against the reference.
   * - no lost doorbell: an idle queue has nothing posted
     - The reference's active bit, which follows the bank's decisions, is
       set whenever work is posted.
   * - scheduler holds every active queue
     - An active queue is in A or D or has an activation on its way.
   * - stamp within half the wrap
     - The rate-limited queue was refilled within half the stamp's wrap.
   * - the bank drains (liveness)
     - From every state, a state with no doorbell in flight and nothing
       posted can be reached.

Sizes and what is left out
--------------------------

The model runs in two checks of one file, selected by the constant
``FOCUS``. Each is at the smallest size at which the operations still meet.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Model
     - Design
   * - Queues, slices
     - 2, both in one slice
     - 1,024, 4 slices
   * - Cache entries
     - 1
     - ``CACHE_ENTRIES`` (8 to 40)
   * - Victim buffer, held for dequeues
     - 4, 2
     - 4, 2
   * - Miss queue
     - 2
     - 4
   * - Dequeue stages
     - 3 (lookup, read, release)
     - 8
   * - SRAM read to entry fill
     - 1 cycle
     - 2 cycles
   * - Release limit, ring, indices
     - 2, ring of 2, modulo 4 (queue 0); ring of 1, modulo 2 (queue 1)
     - 8, 2 to 32,768 entries, modulo 2^16
   * - Rate, burst, stamp
     - 1, 2, modulo 4
     - profile, 8-bit stamp
   * - Scrubs a tick
     - 2
     - 8

Left out: configuration accesses, the owner and enable checks and the
doorbell's ring-size drop, the completion checks (a completion toggles one
bit), the profile SRAM, the reset walk and the credits. The RTL computes the
refill and the ring distance in the stages before the release and corrects
them for a release in flight. The model computes them at the release from the
merged copy, so that split is left to the RTL's tests. Focus 0 has no ticks and
no rate-limited queue, and only queue 1 gets completions. Focus 1 has
no completions. Both checks assume that a tick comes only after the scrubs of
the tick before have been done (see the findings).

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 30 20 16 14 20

   * - Run
     - Switches
     - States
     - Time
     - Result
   * - resources
     - ``FOCUS`` 0
     - 28,520
     - 3 s
     - pass
   * - arithmetic
     - ``FOCUS`` 1
     - 763,757
     - 80 s
     - pass
   * - dr01
     - ``DR01`` 1
     - 1,211
     - under 1 s
     - the bank drains: violated
   * - dr02
     - ``DR02`` 1
     - 331
     - under 1 s
     - ownership: a victim has no operation in flight
   * - dr07
     - ``DR07`` 1, ``FOCUS`` 1
     - 3,102
     - under 1 s
     - no lost doorbell

Times are on three threads of this machine. Each pre-review switch restores the
plan before the design review: ``DR01`` a victim buffer of two entries, both
held for dequeue misses; ``DR02`` a dequeue that takes a victim whatever it
holds, where the design returns ``RETRY``; ``DR07`` a dequeue that reads the
producer index before a doorbell of the same cycle.

What the model found
--------------------

- A scrub that wrote back the whole group of fields it releases (fetch,
  active, tokens, stamp) put back a stale active bit over a doorbell's
  activation of the same cycle, and the queue stayed idle with posted work. A
  scrub now writes the tokens and the stamp alone.
- With one entry, a stream of doorbells and completions can hold every entry,
  so that a scrub finds no victim. The stamp of a queue then aged past half
  its wrap within three ticks. The scrubber therefore keeps a budget of scrubs
  a tick and tries a scrub that found no victim again in the next empty slot.
  The model assumes the budget is spent before the next tick. The design meets
  that only while some entry is free of operations in flight in the slots
  after a tick, which holds at 32 entries and is not certain at 8.
- An early version of the model let the host post more descriptors than the
  ring holds, which made the indices alias. That was a fault of the model, and
  the host there now posts only while the ring has room.
- The first drain rule, in the model and the RTL alike, held back every buffer
  entry that a stage 0 lookup matched. A doorbell and a completion that waited
  for a victim with their own queues in the buffer then held two entries that
  never drained, and with two entries free neither pipeline may evict a dirty
  entry, so the bank stopped for good. This needs two queues in the buffer
  and a third in the cache entry, which the two queues of the checks above
  cannot reach, and the bench found it first. With three queues (focus 0) the
  old rule fails "the bank drains" after 1,110,971 states and the new one
  passes. With the drain timing of rule 9 and the free count of rule 7 that
  check passes in 502,699 states, 105 s on three threads. That size is not
  part of ``make model``.

Rules decided here
------------------

Each of these is a rule of the design that the specification states or
should state:

1. Within one cycle the order is doorbell slot, completion, dequeue. The
   dequeue sees a same-cycle doorbell's producer index and active bit.
2. Every operation sees every write of the cycles before it.
3. A scrub writes only the tokens and the stamp.
4. The decision that arrives with a tick uses the old tick count. A refill
   forwarded from an earlier release of the same queue adds the rate once when
   the two tick counts differ, and nothing when they are equal.
5. A doorbell or completion for a queue whose fill is pending, or that has
   operations waiting, joins the miss queue behind them. Only the head of the
   miss queue replays.
6. A dequeue that finds its queue's fill still waiting for its SRAM slot reads
   the SRAM itself and fills the entry for the waiting operations.
7. A victim is an invalid entry, else a clean one, else a dirty one with room
   in the victim buffer. The RTL also puts the entry of a queue that is not
   active, clean or dirty, with the invalid ones. The model has no active
   bit and leaves that preference out. The doorbell and completion pipelines take a dirty
   victim only while three buffer entries are free. An entry that drains in
   that cycle counts as free, since a new victim is written at the edge after
   the drain has read the old one.
8. A dequeue miss without a victim returns ``RETRY``. A scrub without a victim
   is tried again in the next empty slot.
9. Each slice's use is fixed one cycle ahead: the dequeue's read first, then
   one miss-queue fill, then drains. An entry whose data is due at the edge
   may be scheduled, since its drain comes a cycle later. A buffer entry
   drained in a cycle is gone for that cycle's lookups, so their fill reads
   the SRAM after the drain. Only a dequeue's match holds a buffer entry back
   from its drain, and only for that cycle.
10. A fill from the victim buffer moves the copy. The buffer entry is freed
    and the cache entry is dirty.
11. An activation leaves the bank no earlier than eight cycles after its
    doorbell's write, when the outcome of every dequeue then in flight is out.
12. The RTL chooses a dequeue's victim at stage 0 among the entries that are
    usable in that cycle: not held by an operation in flight or a waiting miss,
    not named by a doorbell or completion lookup of the cycle, and invalid,
    clean, or dirty with room in the victim buffer. It chooses the doorbell
    and completion pipelines' victim one cycle ahead and checks it at stage
    0 in the same way; a doorbell or completion whose candidate fails that
    check waits a cycle. The model chooses in the same cycle, so it does
    not cover that timing.
13. A decision that reaches a bank during the reset walk returns ``RETRY``.
14. The scrubber has a budget of eight scrubs a tick and uses the first empty
    slots after the tick. A scrub that finds no victim is tried again in the
    next empty slot, so the eight local indices of a tick may spill past the
    eight slots that follow it.

Test scenarios
--------------

Each counterexample becomes a test, driven through the top ports.

``mc_dr01_victims_held``
  Set up 33 queues of bank 0 and ring a doorbell for each of 32 of them, so
  that every cache entry of the bank is dirty. Let the scheduler empty them
  all (every outcome ``EMPTY``). Then ring the 33rd queue. Its activation and
  its fetch request must follow, with no other traffic in the bank.

``mc_dr02_one_slice``
  Set up 48 queues of bank 0 with ``qid[3:2]`` equal to 0 and post work on all
  of them, so that decisions miss on every cycle in one slice. Some outcomes
  are ``RETRY``, counted in ``0x2403``. Every descriptor is fetched exactly
  once, in order.

``mc_dr07_same_cycle``
  Leave one queue with its last descriptors in flight in a decision that will
  return ``EMPTY``, and ring a doorbell for it so that the doorbell reaches
  the bank in each cycle of a window of twelve around that decision, one run
  per cycle. In every run the new descriptors are fetched. Either the
  decision counts them or a later decision of the queue does.

``mc_scrub_activation``
  After a tick, ring a doorbell for an idle queue that the scrubber visits in
  the eight empty slots after that tick. Repeat with the doorbell in each of
  those slots. The queue is activated and served every time.
