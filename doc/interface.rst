liffey_txq interface
====================

liffey_txq holds the send-queue contexts of 4,096 queues, 1,024 for each of
four hosts, and decides once a cycle which queue fetches its next
descriptors. Hosts ring doorbells with a new producer index. The block keeps
each queue's ring base, size, indices, owner and rate profile, sends the DMA
engine one fetch request of up to eight 16-byte descriptors per decision,
and takes the DMA engine's completions back. A register ring in its own
clock domain reads and writes every context, profile, counter and setting.
Inside, four context banks (``u_bank0`` to ``u_bank3``) each own 1,024
queues, a scheduler (``u_sched``) keeps the active and deferred queues and
picks across hosts by weighted round robin, and the top holds the host
FIFOs, the crossbars, the request FIFO and the ring node. This document
gives what is seen at the ports and registers, and is enough to write a
testbench and a reference model from. The partitions and the floorplan are
in the plan.

Ports
-----

A transfer on a valid/ready pair takes place at a rising edge of its clock
where both are high. A sender holds valid and data stable until the
transfer. Ready may go low at any time.

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 10 55

   * - Port
     - Dir
     - Width
     - Clock
     - Use
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 909 ps (1.1 GHz)
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, active low, may be asserted at any time, synchronized inside
   * - ``ring_clk``
     - in
     - 1
     -
     - Ring clock, 5 ns (200 MHz), asynchronous to ``core_clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - Ring reset, active low, may be asserted at any time, synchronized in the ``ring_clk`` domain
   * - ``dbH_valid`` (H = 0 to 3)
     - in
     - 1
     - core
     - Doorbell from host H
   * - ``dbH_ready``
     - out
     - 1
     - core
     - Host H's doorbell FIFO has room and the core is ready
   * - ``dbH_data``
     - in
     - 32
     - core
     - Doorbell word
   * - ``cpl_valid``
     - in
     - 1
     - core
     - Completion from the DMA engine
   * - ``cpl_ready``
     - out
     - 1
     - core
     - Completion taken
   * - ``cpl_data``
     - in
     - 32
     - core
     - Completion word
   * - ``req_valid``
     - out
     - 1
     - core
     - Fetch request to the DMA engine
   * - ``req_ready``
     - in
     - 1
     - core
     - DMA engine takes the request
   * - ``req_data``
     - out
     - 128
     - core
     - Request word
   * - ``ring_in_slot``
     - in
     - 64
     - ring
     - Ring slot arriving from the previous node
   * - ``ring_out_slot``
     - out
     - 64
     - ring
     - Ring slot to the next node, one ``ring_clk`` cycle later
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     -
     - Test mode, 0 in functional mode
   * - ``scan_in``
     - in
     - 52
     - shift
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 52
     - shift
     - Scan chain outputs

Queue numbering
---------------

A global queue number is 12 bits, ``q = {host[1:0], qid[9:0]}``. The host
part names the host whose share of the scheduler the queue uses. Which host
port may ring the queue is the separate owner field of its context.

- Bank ``b = qid[1:0]``, so each host's queues spread over all four banks.
- Local index in the bank ``li = {host, qid[9:2]}`` (10 bits). Back from a
  bank, ``q = {li[9:8], li[7:0], b}``.
- Indices (producer, fetch, completion) are free-running 16-bit counters.
  A ring has ``2^size`` entries, with ``size`` from 1 to 15.
- Posted (not yet fetched) = ``producer - fetch`` mod 2^16.
- Outstanding (fetched, not completed) = ``fetch - completion`` mod 2^16.
- Entries to the ring end = ``2^size - (fetch mod 2^size)``.
- A descriptor is 16 bytes. The descriptor at index ``i`` is at
  ``ring_base + ((i mod 2^size) << 4)``. The ring base is 4 KiB aligned,
  and only its bits 63:12 are stored.

Field layouts
-------------

Doorbell word (``dbH_data``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 15:0
     - New producer index
   * - 27:16
     - Global queue ``q``
   * - 31:28
     - Reserved, ignored

Completion word (``cpl_data``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 11:0
     - Global queue ``q``
   * - 14:12
     - Descriptor count minus one (1 to 8 descriptors)
   * - 15
     - DMA error
   * - 31:16
     - Index of the first descriptor completed

Request word (``req_data``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 63:0
     - Byte address of the first descriptor
   * - 75:64
     - Global queue ``q``
   * - 79:76
     - Descriptor count, 1 to 8
   * - 95:80
     - Index of the first descriptor
   * - 97:96
     - Owner host of the queue
   * - 127:98
     - Reserved, driven 0

Ring slot (``ring_in_slot``, ``ring_out_slot``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 63
     - Valid
   * - 62
     - Response (0 request, 1 response)
   * - 61
     - Write (0 read, 1 write)
   * - 60:56
     - Node. This block is node 1.
   * - 55:32
     - Configuration address (24 bits, a word address)
   * - 31:0
     - Data: write data in a write request, and in a response the read data, or for a write the data of the request

Configuration registers
-----------------------

Every register is a 32-bit word at a 24-bit word address. Bits 23:20 select
the target and bits 19:0 are the local address. Bits that a table does not
name read 0 and ignore writes. Unmapped addresses read 0 and ignore writes.
Every access, mapped or not, gets exactly one response.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits 23:20
     - Target
   * - 0 to 3
     - Bank ``b``
   * - 4
     - Scheduler
   * - 5
     - Top
   * - 6
     - All banks: a write goes to all four, a read returns bank 0's register
   * - 7 to 15
     - Unmapped

Bank registers
~~~~~~~~~~~~~~

The queue registers of local index ``li`` start at ``li * 8``. For example
queue ``q = 0x805`` (host 2, qid 5) is in bank 1 at ``li = 0x201``, so its
register ``+2`` is at ``0x10100A``. Offsets 6 and 7 of each queue and bank
local addresses above 0xFFFF are unmapped.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Local address
     - Content
     - Access
   * - ``li*8 + 0``
     - [31:12] ring base bits 31:12
     - read, write
   * - ``li*8 + 1``
     - [31:0] ring base bits 63:32
     - read, write
   * - ``li*8 + 2``
     - [3:0] size, [9:8] owner, [23:16] profile, [30] active, [31] enable
     - read, write (active is read only)
   * - ``li*8 + 3``
     - [15:0] producer, [31:16] fetch
     - read, write for set-up
   * - ``li*8 + 4``
     - [15:0] completion
     - read, write for set-up
   * - ``li*8 + 5``
     - [15:0] tokens, [23:16] stamp
     - read, write for set-up
   * - ``0x2000 + p*2 + 0``
     - Profile ``p`` (0 to 255): [15:0] rate in descriptors per tick, [31:16] burst
     - read, write (a write commits the row with the staged mode)
   * - ``0x2000 + p*2 + 1``
     - Profile ``p``: [1:0] mode
     - a write stages the mode, a read returns the row's mode
   * - ``0x2400``
     - Doorbells dropped
     - counter
   * - ``0x2401``
     - Completions dropped
     - counter
   * - ``0x2402``
     - Completions taken with the DMA error bit
     - counter
   * - ``0x2403``
     - ``RETRY`` outcomes
     - counter

Profile mode 0 is unlimited, mode 1 is rate-limited, and modes 2 and 3 act as
1 but read back as written. Each bank has one staged-mode register (reset 0).
A write to ``+1`` of any profile sets it, and a write to ``+0`` of profile
``p`` writes rate, burst and the staged mode into row ``p``. The staged mode
keeps its value after the commit. Every bank holds its own copy of the 256
profiles, and a queue uses the copy in its bank, so profiles are written
through target 6. A write to one bank's profile changes that copy alone.

Scheduler registers
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Local address
     - Content
     - Access, reset
   * - ``0x0000`` to ``0x0003``
     - [7:0] weight of host 0 to 3
     - read, write, 1
   * - ``0x0004``
     - [15:0] refill tick period in ``core_clk`` cycles
     - read, write, 6400
   * - ``0x0010``
     - Decisions made
     - counter
   * - ``0x0011``
     - [4:0] request credits free, 0 to 24
     - read only, 24

Top registers
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Local address
     - Content
     - Access, reset
   * - ``0x0000``
     - Doorbells taken on the four ``dbH`` ports
     - counter
   * - ``0x0001``
     - Requests taken on ``req``
     - counter
   * - ``0x0002``
     - Scratch
     - read, write, 0

Every counter is 32 bits, counts up by one for each event, stops at
0xFFFFFFFF, reads 0 after reset, and is cleared by any write. An event in
the same cycle as the clearing write may or may not be counted.

Normal operation
----------------

Queue set-up
~~~~~~~~~~~~

A queue is set up while it is disabled. Software writes its base (``+0``,
``+1``), its size, owner and profile with enable clear (``+2``), its producer
and fetch index (``+3``), its completion index (``+4``) and its tokens and
stamp (``+5``), and then writes ``+2`` again with enable set. Enabling a
queue does not activate it, even when it has posted work. The next doorbell
does. Every operation that reaches the ports after a write's response has
left the ring node sees that write.

Doorbell
~~~~~~~~

Each host port has an eight-entry FIFO behind a pin register. Doorbells of
one port are applied in the order they were taken. Doorbells of different
ports meet at the banks in an order that is free, and so do a doorbell and
a completion of one queue. A doorbell for queue ``q`` with producer index
``p``, taken on port H, is applied in bank ``q[1:0]``:

1. If the queue is disabled, or its owner is not H, the doorbell is dropped
   and counted in the bank's ``0x2400``.
2. If ``p - completion`` mod 2^16 is larger than ``2^size`` (the host would
   overwrite descriptors that the DMA engine has not completed), or
   ``p - fetch`` mod 2^16 is larger than ``p - completion`` mod 2^16 (the
   producer index moved behind the fetch index), the doorbell is dropped and
   counted in ``0x2400``.
3. Otherwise the producer index becomes ``p``. A producer index that moves
   backwards but stays at or ahead of the fetch index is taken as given.
4. If the queue was not active and its posted count is now above zero, it
   becomes active and the bank sends an activation to the scheduler.

The top counts every doorbell taken on a ``dbH`` port in its ``0x0000``,
including those that a bank drops later.

Scheduling
~~~~~~~~~~

The scheduler keeps an active set (A) and a deferred set (D) of queues. An
activation puts a queue into A. The scheduler makes at most one decision a
cycle, for one queue of A, when a request credit is free and no empty slot
is due. Each decision goes to the queue's bank, which answers with one
outcome. The outcome is internal, but it decides what the scheduler does
with the queue:

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Outcome
     - Bank's condition
     - Scheduler
   * - ``KEEP``
     - Work is left and the queue may go on
     - leaves the queue in A
   * - ``EMPTY``
     - No posted work is left, and the bank clears active
     - removes it from A
   * - ``DEFER``
     - Work is left but a limited queue has no tokens left
     - moves it from A to D
   * - ``NULL``
     - The queue was not active or not enabled
     - removes it from A
   * - ``RETRY``
     - The bank could not read the context in time (see Throughput)
     - leaves it in A

Hosts share the decisions by weighted round robin, in rounds. At the start
of a round each host is allowed ``weight`` decisions, except that a host
which has queues in A and decisions left from the round before keeps that
count. In each cycle the decision goes to a host that has a queue ready to
decide and decisions left. Among several such hosts it goes to the one with
the most decisions left, and among equals to the first in the order 0, 1,
2, 3 after the host decided last. A round ends, and the next one starts in
the same cycle, when no host with a queue ready has decisions left.

A host has no queue ready for one or two cycles each time its scan moves
to a new bitmap word. Another host takes those cycles, while the waiting
host keeps its count, and of the hosts waiting for a new word the one with
the most decisions left gets it first. So no host gets more than
``weight`` decisions in a round, and while every host with work has a
queue ready in most cycles, each host's share of the decisions is its
weight over the sum of the weights of the hosts with work. A host whose
queues of A lie one to a word can take one decision in three cycles, or one
in two while its next word is still resident in the pool, and the other
hosts share the rest. Hosts with weight 0 are served, one decision each in
the same order, only while no host with a weight above 0 has queues in A.

Within one host the scheduler takes its queues in increasing ``qid`` order
and wraps around, so every queue of A is decided once in each pass over the
host's queues. A queue stays in A while its
decisions are in flight, so it can be decided again before the outcome of
its last decision is back. The extra decisions of a queue that has run empty
return ``NULL`` and release nothing.

Dequeue and release
~~~~~~~~~~~~~~~~~~~

A decision for queue ``q`` is served in its bank in this order:

1. If the queue is not enabled or not active, the outcome is ``NULL`` and
   nothing changes.
2. The bucket is refilled (next section) and the stamp set to the bank's
   tick count. This is done in every mode.
3. The bank releases ``n = min(8, posted, entries to the ring end, tokens)``
   descriptors. The tokens term applies in rate-limited mode only.
4. If ``n > 0`` the bank sends one fetch request with address
   ``ring_base + ((fetch mod 2^size) << 4)``, queue ``q``, count ``n``,
   first index ``fetch`` and the queue's owner. The fetch index then grows by
   ``n``, and in rate-limited mode the tokens fall by ``n``.
5. The outcome is ``EMPTY`` if the posted count is now 0 (the bank clears
   active), ``DEFER`` if work is left in rate-limited mode with no tokens
   left, and ``KEEP`` otherwise.

A request therefore never crosses the ring end, and a ring end splits a run
of descriptors into two requests. The requests of one queue leave on
``req`` in decision order, and each starts at the index where the one before
it ended. No descriptor is fetched twice or skipped.

Rate limiter
~~~~~~~~~~~~

The scheduler sends a refill tick every ``period`` cycles (register
``0x0004``, reset 6400). The first tick comes ``period`` cycles after the
scheduler leaves reset, a few cycles after ``core_rst_n`` rises. A period of
0 acts as 1, and with a period of 8 or less no decision is made. The tick
travels to the banks with the decisions, so every decision made after a tick
refills with the new tick count. A decision in the tick's own slot still
refills with the old count. Each bank counts ticks in an 8-bit tick
count ``T``, 0 after reset.

- Refill: ``tokens = min(burst, tokens + rate * ((T - stamp) mod 256))``,
  then ``stamp = T``. The rate is in whole descriptors per tick. In
  rate-limited mode a rate of 0 acts as 1. Rates below one descriptor per
  tick are not supported. A limited queue with burst 0 releases nothing.
- A second refill within one tick adds nothing. A bucket above its burst
  (after a write of ``+5`` or of a smaller burst) is cut to the burst by its
  next refill.
- The token scrubber keeps the stamp from wrapping. After each tick every
  bank applies the refill to the next eight local indices, in increasing
  order from 0 after reset and wrapping at 1,023, whatever their state. It
  uses empty decision slots, first the eight after the tick. A scrub that
  misses the cache and finds no free victim is tried again in a later empty
  slot. It releases nothing, writes only tokens and stamp, and sends no
  outcome. With a period above 8, and while a victim is free in the slots
  after a tick, each queue is therefore refilled at least once every 128
  ticks, less than half the 256-tick wrap of the stamp.
- Since a refill over a longer time equals the refills over its parts,
  the scrubber never changes a queue's tokens at the moment they are
  spent. An idle queue gains ``rate`` tokens each tick up to its burst, as
  if it had been refilled at every tick. With a period of 4 or less the
  scrubber's pass over the 1,024 queues takes 256 ticks or more, and the
  tokens of a queue that stays idle through that stretch are free, up to
  its burst.
- A rate-limited queue therefore releases, between any two moments, at most
  its tokens at the first plus ``rate`` times the ticks between them. After
  a ``DEFER`` the queue waits in D for the next tick.

Refill sweep
~~~~~~~~~~~~

At each tick the scheduler sweeps D and moves every queue in it back to A,
within 128 cycles of the tick. Because the rate is at least one descriptor
per tick, a swept queue whose burst is at least one has at least one token
and releases at least one descriptor when it is decided. A queue deferred
after the sweep has read its word stays in D until the next tick (see
Requests that meet).

Requests and the credit loop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The scheduler holds 24 request credits. A decision spends one. The credit
comes back with the decision's outcome when it released nothing, and
otherwise when its request leaves the 24-entry request FIFO on ``req``.
At most 24 requests are therefore held inside the block, the request FIFO
never overflows, and while ``req_ready`` is low the scheduler stops once the
credits are spent. Requests leave on ``req`` in decision order, at most one a
cycle. Register ``0x0011`` of the scheduler reads the free credits, 24 when
nothing is in flight.

Completions
~~~~~~~~~~~

The DMA engine returns one or more completions for each request, in index
order within a queue. A completion for queue ``q`` with ``c`` descriptors
and first index ``i`` is applied in bank ``q[1:0]``:

1. It is dropped and counted in ``0x2401`` if the queue is disabled, if
   nothing is outstanding, if ``i`` is not the completion index, or if ``c``
   is larger than the outstanding count.
2. Otherwise the completion index grows by ``c``. If the DMA error bit is
   set, the completion is also counted in ``0x2402``. The queue stays
   enabled.

A dropped completion is counted in ``0x2401`` only. The completion index is
bookkeeping and does not limit the release.

Configuration over the ring
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every slot passes through the node in one ``ring_clk`` cycle. The node holds
one request at a time.

- A request slot for node 1 (valid 1, response 0, node 1) that arrives while
  the node is idle is taken, and an all-zero slot goes on in its place.
- A request for node 1 that arrives while the node is busy goes on
  unchanged, and the master retries it. The node is busy from taking a
  request until its response has left and the handshake with its core side
  has returned to idle.
- Every other slot goes on unchanged.
- When the answer is back from the core, the node puts the response into the
  first empty slot (valid 0) that arrives. The response has valid 1,
  response 1, the request's write bit and address, node 1, and the read
  data, or for a write the data of the request.
- The response leaves within 200 ``ring_clk`` cycles (1 us) of taking the
  request, counting a wait for the reset walk, provided that an empty slot
  arrives. A master treats a request without a response after that time as
  lost.

On the core side the accesses are carried out one at a time. A profile
access of any target, read or write, holds the scheduler's decisions until
all the banks involved have answered, so that the profile store is free. A
profile write under full load therefore costs about 20 decision slots.

Throughput
~~~~~~~~~~

- One decision a cycle, each releasing up to eight descriptors. The cycles
  without a decision are the eight after each tick (0.125% at the reset
  period), the ones held for profile accesses, and the ones without a free
  credit or a queue in A. With every host posting eight descriptors a
  doorbell, the DMA engine always ready and work spread over many queues,
  the block sends at least 990 requests and 7,920 descriptors per 1,000
  cycles.
- One doorbell a cycle in aggregate, when the doorbells spread over the four
  banks, also when nearly every doorbell misses the cache. Under the load
  of the first item the host ports take at least 990 doorbells per 1,000
  cycles. A bank takes at most one doorbell a cycle.
- One completion a cycle, also when nearly every completion misses the
  cache.
- Traffic confined to one SRAM slice (one bank and one ``qid[3:2]``, 256
  queues) with more active queues than the bank's 34 cache entries runs at
  about 830 requests per 1,000 cycles. Its misses wait for the one slice,
  so at times no cache entry can take a new miss, and such a decision
  returns ``RETRY``, which releases nothing, leaves the queue in A and is
  counted in the bank's ``0x2403``. No descriptor is lost or repeated.
- ``RETRY`` answers a dequeue miss only when no cache entry can take it:
  each entry is being filled, held by an operation in flight or a waiting
  miss, named by a doorbell or completion lookup in the miss's cycle, or
  dirty while the victim buffer is full. It also answers a decision that
  reaches a bank during its reset walk, and a decision whose queue's
  ``+2`` is written while it is in the bank (the write's response leaves
  the bank 4 to 8 cycles after the decision enters it).

Requests that meet
------------------

Each row gives the outcome, or says that the order is free, where two
operations meet on one queue or one resource.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Meeting
     - Outcome
   * - Doorbell, completion and decision for one queue in one cycle at its bank
     - Applied in the order doorbell, completion, dequeue. The dequeue sees
       the doorbell's producer index and active bit, so its release and its
       ``EMPTY`` test count the doorbell's descriptors, and the doorbell
       sends no activation when it finds the queue active.
   * - Any two of them in consecutive cycles
     - Every operation sees all the updates of the cycles before it.
   * - Configuration access and doorbell at one bank
     - A configuration access takes the doorbell's slot, so the two never
       meet in one cycle. Their order at the bank is free.
   * - Two decisions of one queue in flight
     - The later one sees the earlier one's release, fetch index, tokens
       and stamp, as if the first had finished. Their requests leave in
       order.
   * - Decision and scrub of one queue in flight
     - Their refills combine as one. Tokens at each release are as if the
       scrub had not happened.
   * - Doorbell on a queue whose ``EMPTY`` outcome is still in flight
     - The bank has cleared active, so the doorbell activates the queue. The
       activation reaches the scheduler no earlier than the outcome of any
       decision of that queue that was in the bank when the doorbell took
       effect.
   * - Activation and outcome of one queue at the scheduler in one cycle
     - The outcome is applied first, so the queue ends in A.
   * - ``DEFER`` of a queue after the sweep has read its D word, up to and
       including the cycle in which the sweep clears that word
     - The sweep leaves the queue's D bit set, and the queue waits in D for
       the next tick. Without this the queue would leave both sets while its
       bank holds it active, and would never be decided again.
   * - Sweep of a deferred word whose A word is not held by the scheduler
       and is marked empty
     - The sweep writes the whole A word, with the deferred bits set and
       every other bit clear. Stale bits of an emptied word cannot come
       back.
   * - First ``DEFER`` into a D word that is marked empty
     - It writes the whole D word, for the same reason.
   * - Profile access while decisions use the profile
     - Decisions are held while the access waits. A decision already in the
       bank uses the old or the new row, which is free. Every decision made
       after the response uses the new row.
   * - Write to a queue's ``+2`` with operations in flight
     - A doorbell, completion or decision that reaches the bank after the
       write uses the new size, owner, profile and enable. For one already
       in the bank the order is free, and each is served wholly with the
       old or wholly with the new set-up. A decision that the write meets
       late in the bank returns ``RETRY`` and is decided again. Clearing
       enable clears active, later decisions return ``NULL`` and later
       doorbells and completions are dropped and counted. Requests already
       made leave normally.
   * - Write to ``+0``, ``+1``, ``+3``, ``+4`` or ``+5`` of an enabled queue
     - Free. A doorbell, completion or decision in flight may overwrite the
       written field. These writes are for set-up, with the queue disabled
       and no operation for it in flight.
   * - Configuration read of a queue or a counter with operations in flight
     - Returns the value before or after each operation in flight, which is
       free.
   * - Doorbell and completion that miss the cache while every entry of
       their bank holds changes not yet written back
     - Each waits in its pipeline until the victim buffer has room for the
       evicted entry. The buffer drains to the SRAM in any cycle in which no
       decision reads that slice, even while a waiting operation's own
       queue is in it, so neither waits for good. Later doorbells or
       completions of that bank wait behind the one of their own kind.
   * - Doorbells of two host ports for one bank in one cycle
     - The bank takes one, round robin over the ports. The others wait in
       their FIFOs.
   * - Doorbells of two host ports for one queue
     - Only the owner's port is taken, so a queue's doorbells keep the order
       of its owner's port.
   * - Weight or tick period write under load
     - A weight takes effect when the host's count is next set at the
       start of a round, and a tick period within a few cycles.
   * - Request credits and a stalled DMA engine
     - Decisions stop when the 24 credits are spent. Nothing is lost, and
       decisions resume as requests leave.

Errors
------

.. list-table::
   :header-rows: 1
   :widths: 45 35 20

   * - Condition
     - Effect
     - Counted in
   * - Doorbell from a port that is not the queue's owner
     - Dropped
     - bank ``0x2400``
   * - Doorbell for a disabled queue
     - Dropped
     - bank ``0x2400``
   * - Doorbell more than ``2^size`` ahead of the completion index, or behind
       the fetch index
     - Dropped, producer index unchanged
     - bank ``0x2400``
   * - Completion for a disabled queue
     - Dropped
     - bank ``0x2401``
   * - Completion with nothing outstanding
     - Dropped
     - bank ``0x2401``
   * - Completion whose first index is not the completion index
     - Dropped
     - bank ``0x2401``
   * - Completion of more descriptors than are outstanding
     - Dropped
     - bank ``0x2401``
   * - Completion with the DMA error bit, otherwise valid
     - Applied
     - bank ``0x2402``
   * - Decision for a disabled or idle queue
     - ``NULL``, nothing released
     - none
   * - Configuration access to an unmapped address
     - Reads 0, write ignored, normal response
     - none

Resets
------

Both clocks run during reset. Each pin is asserted and released through a
two-flop synchronizer and a reset register, so a reset reaches its reset
register 3 cycles of its own clock after the pin falls or rises. It takes
effect at the ports within 5 cycles of the fall, and a transfer taken in
those cycles is lost in the reset. ``test_mode`` bypasses the
synchronizers.

Core reset alone
~~~~~~~~~~~~~~~~

- ``dbH_ready``, ``cpl_ready`` and ``req_valid`` are low. The host FIFOs,
  the request FIFO and every request, decision and doorbell in flight are
  emptied. A request held in the request FIFO is not sent.
- Every register takes its reset value: bank counters 0, tick count 0,
  scrub pointer 0, staged mode 0, weights 1, tick period 6400, credits 24,
  top counters and scratch 0. A and D are empty.
- After ``core_rst_n`` rises, each bank writes all 256 rows of its nine
  SRAMs. Every queue is then disabled and idle with every field 0, and every
  profile and token word is 0. ``dbH_ready`` and ``cpl_ready`` stay low until
  every bank has finished. The time from the rise of ``core_rst_n`` to
  ``dbH_ready`` high is at least 256 and at most 300 ``core_clk`` cycles.
  It is made up of 3 cycles in the synchronizer and the reset register,
  about 6 to reach the banks, 256 for the walk, 8 while the banks return
  their doorbell credits, and about 3 back to the ports. The resets run
  measures it.
- Completions for requests made before the reset arrive at disabled queues,
  and are dropped and counted in ``0x2401`` of their bank.
- A configuration request that arrives within 3 ``ring_clk`` cycles after
  the core reset takes effect may be taken and dropped with no response.
  Later ones go on unchanged while the core is in reset, and the master
  retries them. A request that the node holds when the core reset arrives
  is answered if the core's answer is already back at the ring side, and is
  dropped otherwise, with no response.
  Requests taken during the walk are carried out after it. The bench
  accepts a response or none for a request in flight at the reset, and
  after the reset every register holds its reset value.

Ring reset alone
~~~~~~~~~~~~~~~~

- The node drops the request it holds and sends no response. Slots go on
  unchanged, and none is taken while the ring side is in reset.
- The core side finishes an access that it has begun and its answer is
  ignored. A write taken just before a ring reset may or may not take
  effect.
- After the reset ends the node takes requests again once its core side is
  idle and its reset register has released, 3 ``ring_clk`` cycles after the
  pin rises. Until then requests for node 1 go on unchanged.
- Doorbells, completions, decisions and requests go on undisturbed.

Both resets behave as each one alone, together.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

Each reset must stay asserted for at least 64 ns, which is at least 70
``core_clk`` cycles and 12 ``ring_clk`` cycles. Its longest chain is the
abort of the four-phase handshake between the ring node and the core.

.. list-table::
   :header-rows: 1
   :widths: 70 15 15

   * - Core reset, step
     - Cycles
     - ns
   * - Core synchronizer and reset register, three flops from the pin
     - 3 core
     - 2.7
   * - Core-in-reset indication crosses to the ring side
     - 3 ring
     - 15.0
   * - Ring side drops the request and lowers its request line
     - 1 ring
     - 5.0
   * - Core side sees the request line low, so that it starts no stale
       access when it leaves reset
     - 3 core
     - 2.7
   * - Total
     -
     - 25.4

The reset distribution to the partitions (the top's reset register, up to
two strip stations, the partition's station, boundary and reset registers,
about 6 cycles after the synchronizer) runs in parallel with this chain and
takes about 9 ns.

.. list-table::
   :header-rows: 1
   :widths: 70 15 15

   * - Ring reset, step
     - Cycles
     - ns
   * - Ring synchronizer and reset register, three flops from the pin, then
       the node's request line goes low
     - 4 ring
     - 20.0
   * - Core side sees the request line low and drops or finishes its access
     - 3 core
     - 2.7
   * - Ring side sees the acknowledge low
     - 3 ring
     - 15.0
   * - Total
     -
     - 37.7

The ring reset's chain is the longer one. We require 64 ns, which covers
it with a spare sample at each of its three synchronizers (48.6 ns) and
leaves about 15 ns more. A core access that waits for the walk can outlast
a ring reset, which is why the node also waits for its core side to be
idle.

Scan and test mode
------------------

- In functional mode ``scan_en`` and ``test_mode`` are 0.
- In shift mode both clocks run at 10 ns with ``scan_en`` and ``test_mode``
  at 1. ``scan_en`` enables every clock gate and holds every SRAM's enable
  and write off, so shifting changes no memory.
- ``test_mode`` bypasses both reset synchronizers, so the resets act at the
  next clock edge.
- There are 52 chains. Bank ``b`` uses ``scan_in`` and ``scan_out`` bits
  ``10b+9`` to ``10b``, the scheduler bits 43 to 40 and the top bits 51 to
  44. A chain holds at most about 1,000 flops. The scan flops have an
  inverting output, and the layout flow adds an inverter at the end of a
  chain with an odd number of inversions, so no chain inverts the shifted
  data at ``scan_out``.
- The chains are stitched in the layout flow, and each chain's length is
  recorded by the scan shift simulation. In the RTL the chains are not
  stitched and ``scan_out`` is 0.
