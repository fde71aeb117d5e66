liffey-txq plan
===============

liffey-txq holds the send-queue contexts of 4,096 queues (1,024 for each of
four hosts) and decides once a cycle which queue fetches its next
descriptors. It is built in ASAP7 at 1.1 GHz (909 ps at the SS corner,
0.63 V, 100 C) as a top level ``liffey_txq`` with two hardened partitions,
the context bank ``txq_bank``, placed four times, and the scheduler
``txq_sched``. This plan is the project's specification of levels, units,
budgets and floorplan. What is seen at the ports and registers is in the
interface specification. Every area and cell figure below is an estimate
until synthesis gives counts, and every figure that rests on the SRAMs'
typical-only models is an estimate as well.

Levels and instances
--------------------

.. list-table::
   :header-rows: 1
   :widths: 22 22 16 16 24

   * - Level
     - Module and sign-off name
     - Instances
     - Cells (estimate)
     - Macros
   * - Top
     - ``liffey_txq``
     - 1
     - 35,000 of its own
     - none
   * - Context bank
     - ``txq_bank``
     - ``u_bank0`` to ``u_bank3``
     - 64,000 each
     - 4 fakeram_256x128, 4 fakeram7_256x32, 1 fakeram7_256x34
   * - Scheduler
     - ``txq_sched``
     - ``u_sched``
     - 15,000
     - 2 fakeregfile_64x64

The only parameter is ``CACHE_ENTRIES`` of ``txq_bank`` (planned 32,
accepted 8 to 40; set to 34, whose synthesized count is nearest the
bank's 64,000 cells, as built below), and the top instantiates the banks without overriding it. Memories,
clock gates and synchronizers sit behind the wrappers ``txq_sram_256x128``,
``txq_sram_256x32``, ``txq_sram_256x34``, ``txq_rf_64x64``,
``txq_clock_gate`` and ``txq_sync``.

Units
-----

Top
~~~

- Pin registers on every core port.
- Doorbell FIFOs, one for each host, 8 entries, registered at the pins.
- Doorbell crossbar, 4 by 4. Each bank input picks round robin among the
  FIFO heads that target it, with 8 doorbell credits for each bank.
- Completion router. The queue field selects the bank, one completion a
  cycle, with 8 completion credits for each bank.
- Request arbiter and the 24-entry request FIFO in front of ``req_*``. The
  top puts the bank number into the queue field. A request leaving the FIFO
  returns a credit to the scheduler (``credit_return``).
- Pipeline stations. Every partition port is registered on the partition
  side and again in a station of the top directly south of the partition.
  Runs along the strip get one more station each 150 um. Stations are padded
  so that every bank sees the same latency to and from the scheduler and the
  arbiter, so requests reach the arbiter in decision order.
- Register ring node, node 1, in the ``ring_clk`` domain. A request crosses
  into the core by a four-phase handshake with held data in both directions
  and becomes an access on the core-side configuration bus, which reaches
  every bank, the scheduler and the top's registers through the stations.
  The bus carries one access at a time and raises ``profile_hold`` to the
  scheduler for every profile access until all the banks involved have
  answered.
- Reset synchronizers for both resets, with the synchronized core reset
  distributed to the partitions through the stations.

Context bank
~~~~~~~~~~~~

Each bank owns 1,024 queues at local index ``li = {host, qid[9:2]}``. The
low two bits of ``li`` pick one of four SRAM slices and the rest is the row.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Store
     - Macros
     - Content
   * - Context
     - 4 x 256x128
     - [51:0] base bits 63:12, [55:52] size, [71:56] producer, [87:72]
       fetch, [103:88] completion, [105:104] owner, [113:106] profile, [114]
       enable, [115] active, [127:116] 0
   * - Tokens
     - 4 x 256x32
     - [15:0] tokens, [23:16] stamp, [31:24] 0
   * - Profiles
     - 1 x 256x34
     - [15:0] rate, [31:16] burst, [33:32] mode

- The macros are single-port, with a 218 ps clock-to-output, and their read
  data is registered at the macro before use.
- The context cache holds ``CACHE_ENTRIES`` entries of context and tokens,
  fully associative on ``li``, write-back, in flops with a clock gate for
  each entry and three read ports, one for each pipeline.
- The doorbell pipeline writes the producer index and sets active. The
  completion pipeline writes the completion index. The dequeue pipeline
  writes the fetch index, tokens, stamp and clears active. Configuration
  accesses take the doorbell pipeline's slot.
- Operations on one queue in one cycle take effect in the order doorbell,
  completion, dequeue, and every pipeline sees all the updates of the cycle
  before.
- Doorbell and completion misses wait in a four-entry miss queue with
  pipelined fills. Later operations go on, and an operation on a queue whose
  fill is pending waits behind it.
- Dirty victims go to a four-entry victim buffer, two of whose entries are
  held for dequeue misses. It drains to its SRAM in any cycle that the
  dequeue pipeline does not use there, and a fill of a queue in the buffer
  reads it from there. An entry drains at the earliest in the cycle after
  its victim is chosen and can take a new victim in the cycle of its drain,
  so one entry can take a victim every second cycle. With every doorbell,
  completion and dequeue missing, a bank evicts about 0.7 entries a cycle,
  and the three free entries that a doorbell or completion miss needs are
  then there in about three cycles of four.
- A decision passes nine registers in the bank, hit or miss: the boundary
  register, the seven stages of the dequeue pipeline and the outcome
  register. The pipeline never stalls. Its SRAM reads come first. A miss
  takes as its victim an invalid entry or the entry of a queue that is not
  active when there is one, else a clean entry, else a dirty one, so the
  entries that scrubs of idle queues bring in are the first to go. A
  dequeue that gets neither its read slot nor a victim returns ``RETRY`` at
  the same latency. The refill increment and the ring-end distance are
  prepared ahead, and a dequeue of the same queue still in the pipeline
  forwards its release count and stamp into them.
- The profile SRAM is written in the first cycle whose profile-read stage
  holds no dequeue or scrub. Only then does the bank answer the access.
- The token scrubber refills eight queues in the eight empty decision slots
  after each tick, in order of ``li``, through the dequeue pipeline with its
  forwarding. It releases nothing and sends no outcome.
- After a core reset the bank writes the 256 rows of its nine SRAMs to 0
  (every queue disabled and idle), then returns its 8 doorbell and 8
  completion credits, one a cycle.

Scheduler
~~~~~~~~~

- Active (A) and deferred (D) bitmaps, each a 64x64 two-port register file
  with a write mask. A word is ``{host, qid[9:6]}`` and a bit ``qid[5:0]``.
- Per-host summaries in flops, 16 bits for each bitmap, one bit for each
  word that may hold a set bit.
- A scan word with a pointer for each host and a pool of 20 more resident
  words shared by the hosts. A word stays resident until every decision
  taken from it has its outcome, and outcomes and activations for a
  resident word change only the flops.
- One copy of each word. The pool is looked up before A is read, a word is
  resident from the cycle its read is issued, and updates in the read window
  merge into the arriving data. A word leaving the pool is written back only
  if it changed and is not zero. A zero word clears its summary bit, and the
  next write to a word whose summary bit is clear writes the whole word.
  A set of a summary bit wins over a clear in the same cycle.
- Find-next-set for each host, and weighted round robin across hosts with
  8-bit weights, in rounds of ``weight`` decisions for each host. A host
  that is between scan words keeps the decisions it has left, and the host
  with the most left gets the next change of scan word.
- Activations. Each lane's buffer of four (one for each credit) passes one
  activation a cycle into a table of four pending words, each a word number
  and a 64-bit mask. An activation for a word already in the table merges
  into its entry, so every lane moves on in the same cycle. One entry a
  cycle moves to the activation register, with the bits merged in that
  cycle, and is applied as one activation of all its bits.
- Outcome handling. ``EMPTY`` and ``NULL`` clear the A bit, ``DEFER`` clears
  A and sets D, ``KEEP`` and ``RETRY`` leave it. An outcome is applied before
  an activation of the same queue in the same cycle.
- Refill sweep at each tick. It reads each deferred word and applies it as
  an activation of its bits, into the resident copy when there is one, as a
  masked write that sets the summary bit when the A summary bit is set, and
  as a whole-word write (deferred bits set, all others clear) when the word
  is neither resident nor marked. It clears in D only the bits it read,
  less every bit that a ``DEFER`` has set again after the read, up to and
  including the cycle of the clear. It has priority on the A write port, at
  most 64 write cycles a tick.
- 24 request credits. No decision in the 8 cycles after each tick, nor
  while ``profile_hold`` is high. The tick period is a 16-bit register,
  6,400 cycles after reset. Shorter periods are for tests, and the sweep's
  write budget does not hold for them.
- Four activation credits for each bank lane. The credit returns when the
  activation enters the pending table.
- The A write port serves the sweep first, then an activation that needs
  the port, then a write-back. A write-back goes ahead of the activation
  only when at most one pool entry is free, so that the pool never fills
  with words that wait for the port.

Partition interfaces
--------------------

Every partition input is captured in a flop at the partition boundary and
every output comes from a flop, and the top registers each again in its
station. The lanes have no backpressure except where credits are named.

.. list-table:: txq_bank ports (besides core_clk, core_rst_n, scan_en, test_mode, and scan_in, scan_out of 10 bits)
   :header-rows: 1
   :widths: 18 7 7 68

   * - Port
     - Dir
     - Width
     - Use
   * - ``db_valid``, ``db_host``, ``db_queue``, ``db_producer``
     - in
     - 1, 2, 10, 16
     - Doorbell with the port it came on and the local index
   * - ``db_credit``
     - out
     - 1
     - One pulse for each doorbell slot freed, 8 after the walk
   * - ``cpl_valid``, ``cpl_queue``, ``cpl_count``, ``cpl_error``, ``cpl_index``
     - in
     - 1, 10, 3, 1, 16
     - Completion (count minus one)
   * - ``cpl_credit``
     - out
     - 1
     - As ``db_credit``
   * - ``dq_valid``, ``dq_queue``, ``dq_tick``
     - in
     - 1, 10, 1
     - Decision, and the tick pulse, the same on all four lanes
   * - ``oc_valid``, ``oc_queue``, ``oc_code``, ``oc_released``
     - out
     - 1, 10, 3, 1
     - One outcome for each decision (0 ``KEEP``, 1 ``EMPTY``, 2 ``DEFER``,
       3 ``NULL``, 4 ``RETRY``), and whether a request was sent
   * - ``act_valid``, ``act_queue``
     - out
     - 1, 10
     - Activation
   * - ``act_credit``
     - in
     - 1
     - One pulse for each activation slot freed, 4 credits after reset
   * - ``rq_valid``, ``rq_address``, ``rq_queue``, ``rq_count``, ``rq_index``, ``rq_owner``
     - out
     - 1, 64, 10, 4, 16, 2
     - Fetch request, in the cycle of its outcome
   * - ``cfg_valid``, ``cfg_write``, ``cfg_address``, ``cfg_wdata``
     - in
     - 1, 1, 16, 32
     - Configuration access
   * - ``cfg_rvalid``, ``cfg_rdata``
     - out
     - 1, 32
     - One response for each access

.. list-table:: txq_sched ports (besides core_clk, core_rst_n, scan_en, test_mode, and scan_in, scan_out of 4 bits)
   :header-rows: 1
   :widths: 18 7 7 68

   * - Port
     - Dir
     - Width
     - Use
   * - ``dq_valid``, ``dq_queue``, ``dq_tick``
     - out
     - 4, 40, 4
     - Decision lanes, lane ``b`` to bank ``b`` at bits ``10b+9`` to ``10b``.
       Lanes 0 and 1 leave on the west side, 2 and 3 on the east side.
   * - ``oc_valid``, ``oc_queue``, ``oc_code``, ``oc_released``
     - in
     - 4, 40, 12, 4
     - Outcome lanes
   * - ``act_valid``, ``act_queue``
     - in
     - 4, 40
     - Activation lanes
   * - ``act_credit``
     - out
     - 4
     - Activation credits
   * - ``credit_return``
     - in
     - 1
     - A request left the request FIFO
   * - ``profile_hold``
     - in
     - 1
     - No decision while high
   * - ``cfg_valid``, ``cfg_write``, ``cfg_address``, ``cfg_wdata``
     - in
     - 1, 1, 16, 32
     - Configuration access
   * - ``cfg_rvalid``, ``cfg_rdata``
     - out
     - 1, 32
     - One response for each access

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Clock
     - Period
     - Reaches
   * - ``core_clk``
     - 909 ps
     - everything but the ring side of the ring node
   * - ``ring_clk``
     - 5 ns
     - the ring node only, asynchronous to ``core_clk``
   * - both, shift mode
     - 10 ns
     - every scan flop, with ``scan_en`` and ``test_mode`` at 1

The modes are ``func`` and ``shift``, analysed at the slow (SS) and fast
corners. The ring crossing uses ``txq_sync`` two-flop synchronizers on the
handshake lines and a data bus held stable while they settle. Each reset is
synchronized in its own domain and distributed as a synchronous reset,
since the ASAP7 scan flops have no asynchronous reset. ``test_mode``
bypasses the reset synchronizers. The reset lengths are derived in the
interface specification.

Status loop budget
------------------

A decision's outcome must reach the bitmaps within 16 cycles (the
requirements, section Known risks). The loop is counted in register stages,
from the scheduler's decision register to the update of the resident word.
A decision made in cycle 0 enters the decision register at the end of that
cycle, the bank's boundary register 3 edges later and the bank's outcome
register 8 edges after that. The resident word takes the outcome at the end
of cycle 15, so decisions from cycle 16 on see it.

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - Step
     - Cycles
   * - Decision register in the scheduler
     - 1
   * - Strip, with one station, to the bank's station
     - 2
   * - Bank boundary register, seven dequeue stages (tag match, fill or
       hit, profile read, arithmetic, release) and outcome register
     - 9
   * - Bank station and strip back to the scheduler
     - 2
   * - Scheduler boundary register
     - 1
   * - Update of the resident word
     - 1
   * - Total, hit or miss
     - 16

The loop meets the 16 cycles with none to spare. It holds only because
every lane has just two stations each way, since the lanes to ``u_bank0``
and ``u_bank1`` leave the scheduler's west side and the others its east
side. The loop also sizes the pool. If every decision changes word, 16
words have decisions in flight. The pool holds 20 words beside the four
scan words, so that it keeps room for the words that wait for a write-back
while activations have the A port. With 16 words the pool was full in most
cycles of the ``workload`` run, and write-backs took the port from
activations.

Request credit budget
---------------------

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - Step
     - Cycles
   * - Decision register
     - 1
   * - Strip to the bank's station
     - 2
   * - Bank, the request leaving in its output register with the outcome
     - 9
   * - Bank station and the merge station beside the arbiter, the same
       count for every bank
     - 2
   * - Write into the request FIFO
     - 1
   * - FIFO head to the ``req_*`` register and the ``credit_return``
       register, with ``req_ready`` high
     - 1
   * - ``credit_return`` station on the strip
     - 1
   * - Scheduler boundary register
     - 1
   * - Credit count
     - 1
   * - Total
     - 19

With 24 credits against a 19-cycle loop, the scheduler keeps one decision a
cycle while the DMA engine is ready, with 5 credits to spare. A decision
that releases nothing returns its credit over the 16-cycle status loop. The
request FIFO has 24 entries, as many as there are credits, so it cannot
overflow.

Floorplan
---------

Data flows north to south. The four banks stand as columns side by side,
``u_bank0`` at the west, all in R0 and 12 um apart, and each meets the top
strip along the south edge directly. No bank's wires cross another bank, and
all four see one pin and budget geometry.

Sizes
~~~~~

The sizes follow from the cell estimates at the starting utilizations (62%
for the banks, 64% for the scheduler), counting standard cells and macros
over the outline. For the standard cells we take 0.3645 um² for each flop
(SDFHx1) and a mean of 0.075 um² for every other cell.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Bank item
     - Estimate
   * - Flops, about 8,200
     - 2,990 um²
   * - Other cells, about 55,800
     - 4,185 um²
   * - Macros, 4 x (16.72 x 84) + 4 x (8.36 x 42) + 8.93 x 42
     - 7,397 um²
   * - Total
     - 14,571 um²
   * - Outline at 62%
     - 23,500 um²

The bank's aspect follows from the die's. With the banks 12 um apart and 6
um from the die's east and west edges, the die is ``4W + 48`` um wide, and
with the strip, the 12 um channel above it and 4 um at the north edge it is
``H + 56`` um high. At 1.6 to 1 and ``W x H = 23,500`` this gives ``H`` of
about 230 um and ``W`` of about 102 um. We take 232 by 101 um (23,432 um²,
62.2%), which leaves 22 um beyond the 210 um macro column for halos and the
port flops at the south end.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Scheduler item
     - Estimate
   * - Flops, about 2,000
     - 729 um²
   * - Other cells, about 13,000
     - 975 um²
   * - Macros, 2 x (8.36 x 28)
     - 468 um²
   * - Outline at 64%
     - 3,390 um²
   * - At the register files' height of 28 um
     - about 120 by 28 um

The top's own cells (about 6,600 flops and 28,400 other cells) take about
4,540 um², 30% of the strip beside the scheduler. The strip's height is set
by the wiring that passes the scheduler, not by its cells (see Strip
wiring).

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Object
     - Size (um)
     - Place (um, lower left, die origin at the south-west)
   * - Die
     - 452 x 288 (1.57 to 1)
     - 0, 0
   * - Top strip
     - 452 x 40
     - 0, 0
   * - ``u_sched``
     - about 120 x 28
     - centred at x 226, y 12
   * - ``u_bank0`` to ``u_bank3``
     - 101 x 232 each
     - x 6, 119, 232, 345, y 52

The die is 4 x 101 + 3 x 12 + 2 x 6 = 452 um wide and 232 + 12 + 40 + 4 =
288 um high. The scheduler sits at the top of the strip within 12 um of
``u_bank1`` and ``u_bank2``, and buses pass it in the 12 um band between it
and the banks and in the 12 um band between it and the pins. The strip
holds the pin registers, doorbell FIFOs, crossbar and ring node at the
west, the completion router in the middle, the request arbiter and FIFO at
the east under ``u_bank2`` and ``u_bank3``, and a station under each bank.

As built
~~~~~~~~

These are the sizes of the current RTL, as run 047 built it. The synthesized netlists differ from
the estimates, so the outlines below replace the sizes above. Cells are the
synthesized count, cell area is after the scan swap and macro area comes
from the LEFs. Each outline follows from the starting utilization in the
last column.

.. list-table::
   :header-rows: 1
   :widths: 16 14 18 16 20 16

   * - Level
     - Cells
     - Cell area (um²)
     - Macro area (um²)
     - Outline (um)
     - Utilization
   * - ``txq_bank``
     - 64,762
     - 9,956
     - 7,398
     - 104.4 x 231.7
     - 62%
   * - ``txq_sched``
     - 22,623
     - 3,345
     - 468
     - 136.3 x 43.2
     - 64%
   * - ``liffey_txq``
     - 12,034 own
     - 3,394 (placed)
     - 102,612 (partitions)
     - 484.6 x 302.9
     - not set

``CACHE_ENTRIES`` is 34. The bank's synthesized count at each value from 32
to 37 and at 40 is in run 035: 34 entries give 63,952 cells, the count
nearest the estimate of 64,000 (32 gave 60,814 and 35 gave 64,940).

The bank's core is 102.2 um wide (9,956 um² of cells over 16,062 um² of
free area, plus the macros, on the 229.5 um core height). The die is taller
than the 288 um above because the scheduler is 23% larger than its
estimate, which raises the strip to 55 um with its two 12 um bands. The top's
outline is fixed at 484.6 by 302.9 um, 1.6 to 1. Four banks and three
channels take 453.4 um of its width, and the margins beside the outer banks
take the rest, 15.5 um at the west and 15.7 um at the east.

Bank macros
~~~~~~~~~~~

The fakerams have their pins on one long edge, so the bank's macros need
4 x 84 + 5 x 42 = 546 um of pin edge. The bank's west and east edges give
2 x 232 = 464 um, which is too little.

- Each of the west and east edges holds a column of two 256x128 and one
  256x32, 2 x 84 + 42 = 210 um, with its pins facing the logic (MY at the
  west, R0 at the east, since the pins are on the macro's west edge). The
  columns give 420 um of edge.
- The other two 256x32 and the 256x34 (126 um of edge) stand in a row at
  the north end of the logic region, in R0, each with a 6 um pin channel on
  its west side. The row is 3 x 6 + 2 x 8.36 + 8.93 = 43.65 um wide and 42
  um high.
- The logic region between the columns is 101 - 2 x 16.72 = 67.56 um wide.
  Less the north row it gives about 13,840 um² of rows for about 7,170 um²
  of cells, with the cache and pipelines in the middle and the ports on the
  south edge.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - Edge
     - Pins, in order
     - Where
   * - South
     - ``db0_*``, ``db1_*``, ``db2_*``, ``db3_*`` (136), then ``cpl_*`` (34),
       then ``req_*`` (130), west to east, in the DMA neighbour's order
     - doorbells under the FIFOs at the west, completions near the middle,
       requests under the arbiter at the east
   * - West, southern part
     - ``ring_in_slot``, ``ring_out_slot``, ``ring_clk``, ``ring_rst_n``,
       ``core_clk``, ``core_rst_n`` (132)
     - beside the ring node. At 8 M4 tracks (0.384 um) they take about 51
       um, so they fit beside the strip and the channel above it, and no
       ring wire runs along ``u_bank0``.
   * - North
     - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - each chain's pins above its partition

South and north pins are on M5 and west pins on M4. Bank and scheduler ports
face the strip, scan ports excepted.

Strip wiring
~~~~~~~~~~~~

The scheduler blocks M1 to M6 over its outline, so east-west wires cross its
column only in the two 12 um bands. We count about 436 of them: doorbells
to ``u_bank2`` and ``u_bank3`` and their credits (60), the configuration bus
and its responses (118), completions to one side of the router (62),
requests of ``u_bank0`` and ``u_bank1`` to the arbiter (194) and the
scheduler's ``credit_return`` and ``profile_hold`` (2). The two bands give
2 x (250 M4 + 187 M6) = 874 horizontal tracks, so the crossing uses about
half of them. We check this at the top's first global route.

Layers
------

- Partitions route on M1 to M6, and their pins are on M5 and M6.
- The top routes on M1 to M7, with M7 vertical over the partitions.
- M8 and M9 carry only power.

Power grid
----------

- Partitions have M1 rails and M5 and M6 straps. The M5 straps cross the
  SRAMs' M4 supply pins, and the partitions' supply pins are on M6.
- The top adds M7 straps at 5.4 um, an M8 mesh at 6.25 um and an M9 mesh at
  25 um, fed at the bumps, modelled as source points on a 50 um grid for each
  rail. The M8 pitch is set by the scheduler, which draws 21.5 mW on the
  workload in 110 by 28 um.
- The static IR-drop limit of 3% per rail is shared between the levels,
  since their drops add. The top takes 2% (M9 down to the partitions' M6
  pins) and each partition 1% (M6 down to M1).
- For IR analysis the SRAMs draw 3.0 mW for each 256x128, 1.2 mW for each
  256x32 or 256x34 and 0.9 mW for each 64x64, so 18.0 mW in each bank and
  1.8 mW in the scheduler.

Timing budgets
--------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Item
     - Figure
   * - Uncertainty
     - setup 27 ps, hold 8 ps
   * - Derates
     - 5% early and late on cells and nets, 10% on the fakerams, which have
       a typical view only
   * - SRAM read
     - 218 ps clock to output, 240 ps with the derate, registered at the
       macro
   * - Doorbell ports
     - 400 ps external, inputs and outputs
   * - Completion ports
     - 450 ps external, inputs and outputs
   * - Request ports
     - 360 ps external, inputs and outputs
   * - Ring ports
     - 2.0 ns on ``ring_clk``
   * - Port driver and load
     - BUFx2_ASAP7_75t_R, 4 fF
   * - Partition ports
     - 500 ps external (55% of the period) on every bank and scheduler port,
       inputs and outputs, but 636 ps (70%) on the scheduler's scan ports
   * - Core-clock skew across partitions
     - 120 ps
   * - SLVT cells
     - at most 35% of cells at each level and in total

Partition port budget
~~~~~~~~~~~~~~~~~~~~~

Every partition port runs between a flop at the partition boundary and a
flop in the top's station, so a port path has one partition segment and one
top segment in one period. We give the top 500 ps (55% of the period) as
external delay on each partition port, which leaves the partition 382 ps
(909 less 500 less the 27 ps uncertainty) for its own segment. The
partition's segment is a flop and a short route to the pin, about 120 ps for
an output (100 ps clock to output at SS and 20 ps of route) and about 60 ps
for an input (20 ps of route and 40 ps setup).

The top's segment depends on where the bank stands. Each bank's ports lie
on the south edge of its logic region, 18.7 um in from either side, and its
station is in the strip. ``u_bank1`` and ``u_bank2`` have the scheduler
under part of their port edge, so their stations stand beside it. We take
about 1 ps per um for a buffered route on M4 to M6 at SS, an estimate to
check at placement. For a bank input the top's segment is the station's
clock to output (100 ps), the route, and the skew across partitions (120
ps). For a bank output it is the route, the station's setup (40 ps) and the
skew, which is shorter.

.. list-table::
   :header-rows: 1
   :widths: 14 22 30 14 20

   * - Bank
     - Port edge, x (um)
     - Station
     - Longest route (um)
     - Top segment, input (ps of 500)
   * - ``u_bank0``
     - 24.7 to 88.3
     - strip below, x 25 to 88
     - 24
     - 244
   * - ``u_bank1``
     - 137.7 to 201.3
     - strip west of the scheduler, x 138 to 166
     - 60
     - 280
   * - ``u_bank2``
     - 250.7 to 314.3
     - strip east of the scheduler, x 286 to 314
     - 60
     - 280
   * - ``u_bank3``
     - 363.7 to 427.3
     - strip below, x 364 to 427
     - 24
     - 244

The one bank budget therefore holds at all four placements, with at least
220 ps to spare at the worst (``u_bank1`` and ``u_bank2``). The scheduler's
ports take the same 500 ps, and its stations lie directly beside its west,
east and south edges. Its scan ports are the exception: the top's scan ports
are on the north edge, and the wire from there down the channel between
``u_bank1`` and ``u_bank2`` to the strip took the top's segment to 562 ps at
SS (run 035), so the top keeps 70% of the period (636 ps) on them, and the
scheduler, whose first and last flops of a chain stand at its pins, the
rest. A run along the strip between two top stations (at
most 150 um) has the whole period less the uncertainty, about 320 ps used.

Clock tree
----------

- Each partition builds its own ``core_clk`` tree, and its Liberty view
  gives the insertion delay at its clock pin.
- The top's tree starts at the ``core_clk`` pin on the west edge, runs along
  the strip and balances its own sinks against the partitions' insertion
  delays, so that the skew across partitions stays within 120 ps.
- Each bank's clock pin gets a buffer of its own, sized with the other three
  for the least spread of the banks' register arrival (the pin's arrival
  plus the bank's own tree at the pin's slew), with a delay buffer in front
  of a bank that sizing leaves early. The top's own registers get delay
  buffers in front of the last tree buffer that clocks all of them and no
  bank, until their mean arrival is within half a buffer's delay of the
  banks' mean. The scheduler's tree is about 130 ps shorter than a bank's,
  so its pin gets delay buffers until its registers are clocked within one
  buffer's delay of the banks'.
- ``ring_clk`` reaches only the ring node, next to its pin.
- The fakerams' clock pins hang on the register tree of their partition.

Scan
----

- Every flop is a scan flop (SDFH, whose output inverts), swapped in after
  the floorplan and stitched by location after a first global placement.
  No chain ends on the first stage of a synchronizer.
- 52 chains with at most about 1,000 flops each.

.. list-table::
   :header-rows: 1
   :widths: 25 20 25 30

   * - Level
     - Chains
     - Flops (estimate)
     - Ports
   * - Each bank
     - 10
     - 8,200, about 820 a chain
     - ``scan_in`` and ``scan_out`` bits ``10b+9`` to ``10b``
   * - Scheduler
     - 4
     - 3,282 (measured), about 821 a chain
     - bits 43 to 40
   * - Top
     - 8
     - 6,600, about 825 a chain
     - bits 51 to 44

We planned the scheduler with 2 chains for about 2,000 flops. Synthesis
gives it about 23,000 cells against the estimate of 15,000, and 3,282 flops,
which put 1,641 on each of two chains, so it now has 4.

``scan_en`` is distributed on a buffer tree, enables every clock gate and
holds SRAM enables and writes off. Shift runs at 10 ns.

Cell types
----------

Synthesis starts from RVT and LVT cells and adds SLVT only where timing
needs it, at most 35% of the cells at each level and in total. Flops and
clock buffers are RVT.

Verification
------------

- The interface specification and a Python reference model come before the
  RTL.
- ``make model`` runs two Murphi models outside CI: ``status`` (the
  bank-to-scheduler status protocol) and ``bank_pipeline`` (the bank's
  doorbell, completion and dequeue pipelines with the cache and victim
  buffer). Their counterexamples become bench cases.
- The self-checking top-level testbench is written from the interface
  specification by an engineer other than the RTL's author. Its runs are
  ``workload``, ``resets``, ``directed``, ``dma_stall``, ``rate_limit``,
  ``single_slice``, ``ring_config``, ``errors`` and ``weights``, at most
  twelve. The ``workload`` run keeps all four hosts posting eight
  descriptors a doorbell at one doorbell a cycle over many queues with the
  DMA engine always ready, and reports decisions, descriptors and doorbells
  per 1,000 cycles against 990, 7,920 and 990.
- A scan shift simulation runs through every chain, and a short four-state
  simulation checks that no control output is unknown after reset.
