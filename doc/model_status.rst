Status protocol model
=====================

The status protocol carries a queue between the banks and the scheduler's
bitmaps. A bank activates a queue on the ``act_*`` lane, the scheduler
decides it, and the bank answers each decision with one outcome on the
``oc_*`` lane. The scheduler keeps the active set A and the deferred set D as
words of two register files, holds the words it is working on in flops, and
moves deferred queues back to A at each refill tick. ``model/murphi/status.m``
is a Murphi model of this exchange, written before the scheduler's RTL and
kept in step with it. ``make model-status`` checks it with Rumur.

What is modelled
----------------

The model is one scheduler clock cycle a rule, with the banks, the lanes and
the request FIFO as rules of their own that fire between cycles in any order.

- The bank's view of each queue: active, posted work, and tokens for a
  rate-limited queue. A decision is served when it reaches the bank, as the
  bank's rules order it: ``NULL`` if the queue is not active, ``RETRY`` as a
  free choice, otherwise one descriptor is released and the outcome is
  ``EMPTY``, ``DEFER`` or ``KEEP``.
- The decision lane and the outcome lane as ordered queues. Their latency is
  left free, so every interleaving of outcomes with doorbells, activations
  and scheduler cycles is covered, beyond the fixed latency of the design.
- The ``act_*`` lane with its credits. An activation records how many
  outcomes were in the outcome lane when it was sent, and reaches the
  scheduler no earlier than the last of them. It may arrive in the same
  cycle, which is the case the design orders outcome first.
- The bank's activation buffer. A bank whose buffer is full holds back a
  doorbell that would activate an idle queue.
- The scheduler's lane buffer, its table of pending words and the
  activation register. The buffer head joins the table entry of its word,
  which returns its credit, and one entry moves to an empty register with
  the bits merged in that cycle. Which entry moves is a free choice. The
  model lets an activation pass the buffer, the table and the register in
  the cycle it arrives, which the RTL does in three cycles, so that an
  activation can still meet an outcome of its queue in one cycle.
- The scheduler's A and D register files, each with one read and one write a
  cycle. A read returns the word as it was at the start of the cycle. The
  summaries, the scan slot with its pointer, the pool, the request credits
  and the refill sweep are modelled as the RTL has them. The A write port
  serves the sweep, then an activation, then a write-back, and the
  write-back goes ahead of the activation when the pool is full.
- A free input each cycle that holds decisions back. It stands for
  ``profile_hold``, the scrub slots after a tick and the want of a request
  credit at the top's FIFO. A second free input stalls the sweep for a
  cycle, which covers every spacing of its stages.

What is left out
----------------

- One host, so the weighted round robin and the order of scan word changes
  are not modelled. The hosts share nothing in the protocol but the pool
  and the A ports, which one host already contends for.
- One lane, so the table never takes two activations in one cycle. Merging
  into an entry, and the issue of an entry in the cycle of a merge, are
  covered.
- The RTL lets a write-back go ahead of an activation when at most one of
  its 20 pool entries is free. With a pool of two (one in ``deep``) the
  model uses a full pool instead, so that both orders of the port occur.
- The RTL picks a host's next word one cycle before the change and checks
  the word's summary bit again in the change cycle. The model picks and
  changes in one cycle.
- A decision releases one descriptor. Ring ends, the cap of eight and
  partial releases change only the counts.
- Tokens refill to a burst of one at each tick, and the tick can come at any
  cycle in which the sweep is idle. The period's length and the bank's
  arithmetic are not modelled.
- Completions, configuration accesses, queue disable and reset.
- The RTL marks a resident word as changed on every hit, the model only when
  a bit changes. The RTL can write back a word the model keeps. That costs a
  write, never a bit.

Sizes
-----

These are the smallest sizes at which the requests meet: two words, so that
a word can be swapped from the pool and read back, two queues in one word,
so that a stale bit and a live bit share it, and a pool of two, so that a
second copy can be made in the fault that allows it.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Item
     - Size
     - Note
   * - Queues
     - 3
     - q0 and q1 in word 0, q2 in word 1
   * - Rate-limited queues
     - 1
     - q0, burst 1
   * - Words, bits a word
     - 2, 2
     - word 1 has one queue
   * - Pool
     - 2
     - beside one scan slot
   * - Request credits
     - 1 (design), 2 (deep)
     -
   * - Activation credits
     - 1
     -
   * - Posted descriptors
     - q0 up to 2, q1 and q2 up to 1
     - q0 needs 2 to return ``DEFER`` with work left
   * - Bank activation buffer
     - 2
     -
   * - Pending table
     - one entry a word
     - the RTL has four entries for 64 words

With two request credits and a rate-limited queue the state space grew past
5 million states without an end in five minutes on two threads. Two credits
are therefore checked in a second run (``deep``) with every queue unlimited,
so nothing is deferred and the sweep never runs, one descriptor at most
posted on each queue, a pool of one, and no liveness check. Since the
pending table and the activation register came in, ``deep`` also holds one
activation in the bank's buffer instead of two, and moves the lowest pending
word to the register instead of any, which kept it under five minutes. Two
decisions of one queue in flight meet activations, swaps, releases and
exits there, but not the sweep. One credit with the sweep, the liveness
check and a free choice of pending word is the ``design`` run.

Properties
----------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Name
     - Check
   * - ``one_copy``
     - A word is held at most once among the scan slot and the pool.
   * - ``no_lost_activation``
     - A queue that its bank holds active is in A or D as the scheduler
       will next see them, held by the sweep between its read and its
       apply, or has an activation or a ``DEFER`` outcome on its way.
   * - ``resident_has_summary``
     - A resident word has its summary bit set.
   * - ``no_stale_bit``
     - Every A bit that the scheduler will next see was put there by an
       activation or the sweep and not cleared since by an outcome.
   * - ``request_credits_conserved``
     - Free credits, decisions and outcomes in flight and requests in the
       FIFO add up to the credit count.
   * - ``activation_credits_conserved``
     - The bank's credits, activations in flight and the scheduler's buffer
       add up to the credit count.
   * - ``queues_drain`` (liveness)
     - From every state a state is reachable in which every queue is idle.
       A queue lost from both sets stays active for good and fails it.
   * - Assertions in the rules
     - An outcome for a word that is not resident, an outcome with no
       decision in flight, an outcome in a word's read window, a second
       write-back in one visit, a decision without a credit, and a credit
       returned twice are errors.

Deadlock detection is Rumur's default, a state with no move out of it.

Results
-------

Rumur v2025.02.02, two threads, the verifier compiled with ``-O2 -mcx16``.
The whole of ``make model-status`` took 4 minutes 14 seconds. A fault run
passes only when the verifier stops with the invariant named, and the target
was seen to fail when a fault was given the wrong invariant and when the
design was run as a fault.

.. list-table::
   :header-rows: 1
   :widths: 20 18 22 20 20

   * - Run
     - Switch
     - Result
     - States
     - Time
   * - ``design``
     - none
     - no error
     - 151,718
     - 21 s
   * - ``deep``
     - none
     - no error
     - 1,727,164
     - 138 s
   * - ``dr05``
     - 1
     - ``no_lost_activation``
     - 3,711
     - under 1 s
   * - ``dr06_window``
     - 2
     - ``no_lost_activation``
     - 210
     - under 1 s
   * - ``dr06_reread``
     - 3
     - ``resident_has_summary``
     - 627
     - under 1 s
   * - ``dr07``
     - 4
     - ``no_lost_activation``
     - 822
     - under 1 s
   * - ``case1``
     - 5
     - ``no_lost_activation``
     - 20,644
     - 1 s
   * - ``case3``
     - 6
     - ``no_stale_bit``
     - 41,152
     - 2 s
   * - ``merge``
     - 7
     - ``no_lost_activation``
     - 163
     - under 1 s

Decisions the model fixed
-------------------------

Each of these is a rule that the specification states.

- The sweep clears a word's D summary bit in the cycle it reads the word,
  instead of writing the bits it read back to zero. A ``DEFER`` from that
  cycle on finds the summary bit clear and writes the whole D word with only
  its own bit set, and its set of the summary bit wins over the sweep's
  clear. The queue therefore stays in D for the next tick, which is the fix
  for the second review's case 1, and D needs no write port for the sweep.
- The first ``DEFER`` into a D word whose summary bit is clear writes the
  whole word, since the register file's copy is stale (also after reset,
  when it is unknown).
- The read of a new scan word is issued in the cycle of the change. An
  activation or a sweep write of that word in the same cycle still goes to
  the register file, so the RTL merges it into the new scan word. Later
  updates in the read window merge into the arriving data.
- In the change cycle the target word's summary bit is checked again. If it
  was cleared since the word was picked, the change is dropped and the host
  picks again, since the register file's copy is stale.
- A scan word that is zero and is its host's only marked word is moved to
  the pool, where it leaves and clears its summary bit. Without this it
  would keep its summary bit set for good.
- At most one pool word leaves a cycle. A word that an activation or the
  sweep hits in a cycle, or that a host swaps in, does not leave in that
  cycle.
- The A write port serves the sweep first, then an activation, then a
  write-back, and a write-back goes first only when the pool is nearly
  full. An activation for a resident word needs no port and is never held
  back.
- A pending word that leaves the table in the cycle in which another
  activation merges into it takes that activation's bit along. Without this
  the bit is lost (fault ``merge``).
- An outcome always finds its word resident, since a word stays resident
  until its last outcome. An outcome for any other word is an error.
- A bank can hold several activations of one queue at once: the queue runs
  empty, a doorbell activates it, and a second decision already in flight
  empties it again before the first activation has been sent. The bank's
  activation buffer must hold them, or hold doorbells back when it is full.

Counterexamples
---------------

Each fault switch restores one earlier behaviour. The verifier's shortest
trace is given as a scenario that the testbench replays through the top's
ports. Queue names are global: q0 = 0x000 (host 0, bank 0, word 0, bit 0),
q1 = 0x001 (bank 1, word 0, bit 1) and q2 = 0x040 (bank 0, word 1). q0 uses
a rate-limited profile with rate 1 and burst 1, q1 and q2 an unlimited one.
The tick period is set to 64 for these cases. Where a case needs two events
to meet in one cycle, the bench repeats it with the second event moved by
one cycle at a time over the window given, so that one of the runs hits the
cycle. Every case ends with all doorbells' descriptors fetched and every
queue's active bit (``+2`` bit 30) clear.

``mc_dr05_sweep_resident`` (DR-05, ``no_lost_activation``)
  q0 has two descriptors posted. It is decided, releases one and is
  deferred while word 0 stays resident (the verifier keeps it in the pool;
  the bench keeps q1 busy with 64 descriptors so that host 0 keeps
  rescanning word 0). At the next tick the sweep reads q0's D word. The old
  design set q0's bit in the register file copy of word 0, which the
  resident copy then overwrote. Pass: q0's second descriptor is fetched
  after the tick.

``mc_dr06_window`` (DR-06, ``no_lost_activation``)
  q0 is activated and word 0 is written to A while not resident. q1's
  doorbell is placed so that its activation reaches the scheduler in the
  cycle that word 0 is read; the bench moves it over 0 to 20 cycles after
  q0's doorbell. The old design wrote q1's bit to the register file, under
  the read, and the arriving word lacked it. Pass: q1's descriptor is
  fetched.

``mc_dr06_reread`` (DR-06, ``resident_has_summary``)
  q0 has one descriptor. It is decided and returns ``EMPTY``, so word 0 is
  zero and leaves the pool, clearing its summary bit. In that same cycle
  host 0 reads word 0 again (the old design looked it up nowhere). The read
  returns q0's stale bit, and the word is resident without its summary bit,
  so a later write-back of it is never read. The bench then rings q1 while
  word 0 is resident. Pass: q1's descriptor is fetched, and q0 gets no
  decision after its ``EMPTY`` beyond those already in flight.

``mc_dr07_same_cycle`` (DR-07, ``no_lost_activation``)
  q0 has one descriptor. It is decided and returns ``EMPTY``. A second
  doorbell for q0 reaches the bank just after the dequeue, so that the
  activation reaches the scheduler in the cycle of the ``EMPTY`` outcome;
  the bench moves the doorbell over 0 to 16 cycles after the first request
  leaves on ``req``. Applied activation first, the outcome cleared the new
  bit. Pass: the second doorbell's descriptor is fetched.

``mc_case1_late_defer`` (second review, case 1, ``no_lost_activation``)
  q0 has two descriptors. It is decided and deferred. At the next tick the
  sweep reads q0's D word and puts q0 back in A; q0 is decided and deferred
  again before the sweep's clear of that D word. The old design cleared
  every bit it had read, so q0 left both sets. The bench stretches the
  sweep by deferring queues in 32 other words of host 1 (qid 64 to 2047 in
  steps of 64, rate-limited, each with two descriptors) so that q0's clear
  comes late. Pass: q0's second descriptor is fetched after the following
  tick.

``mc_case3_stale_bit`` (second review, case 3, ``no_stale_bit``)
  q1 is activated and written into word 0, then decided and emptied while
  q0 is deferred, so word 0 becomes zero and leaves with its summary bit
  clear; the register file still holds q1's old bit. At the tick the sweep
  applies q0 to word 0, which is not resident. A masked write would bring
  q1's stale bit back and cost a decision that returns ``NULL``. Pass: after
  the tick no decision for q1 leaves the scheduler (lane 1 of
  ``u_sched.dq_*``), and the scheduler's decision counter rises by q0's
  decisions only.

``mc_merge_issue`` (pending table, ``no_lost_activation``)
  q2, q1 and q0 are activated in that order. q2's word 1 goes to the
  activation register, q1 opens the pending entry of word 0, and q0's
  activation merges into that entry in the cycle in which the entry moves
  to the register. A register loaded with the entry's bits from before the
  merge drops q0's bit. The bench rings q2, q1 and q0 (lanes 0, 1 and 0)
  and moves q0's doorbell over 0 to 8 cycles after q1's. Pass: q0's
  descriptor is fetched.
