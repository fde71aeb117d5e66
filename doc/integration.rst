liffey-txq integration notes
============================

liffey-txq is the send-queue context and transmit scheduler of the NIC. The
chip sees one hard block, ``liffey_txq``, 484.6 by 302.9 um. Inside it the
context bank ``txq_bank`` (104.4 by 231.7 um, 34 cache entries) is placed
four times (``u_bank0`` to ``u_bank3``, all in R0, 11.97 um apart) and the
scheduler ``txq_sched`` (136.3 by 43.2 um) once (``u_sched``). Both
partitions are hardened on their own and enter the top as abstracts. The
block runs on ``core_clk`` at 909 ps and keeps its register ring node on a
5 ns ``ring_clk``. It has one supply pair, VDD and VSS, in one always-on
domain.

These notes give what the chip team needs to place, connect, time, power and
test the block. Behaviour at the ports is in the liffey_txq interface. Sizes,
budgets and the floorplan are derived in the liffey-txq plan.

Run 047 is one ``make signoff`` call on a clean checkout of commit fffa52a.
Every figure below is of its layouts and reports unless another run is
named. Both partitions and the top were laid out in that call. The run gave
SIGNOFF PASS at every level (the bank, the scheduler and the top), and every
project check in the same call passed, so the block is signed off on these
layouts.

Clocks
------

============  ==========  =====  ===============================================
Pin           Functional  Shift  Reaches
============  ==========  =====  ===============================================
``core_clk``  909 ps      10 ns  every register but the ring side of the ring
                                 node, both partitions and their SRAMs
``ring_clk``  5 ns        10 ns  the ring side of the ring node, next to its pin
============  ==========  =====  ===============================================

The two clocks are asynchronous in functional mode. Uncertainty is 27 ps for
setup and 8 ps for hold on both, with 5% early and late derates on every cell
and net. The ring crossing uses two-flop synchronizers on the handshake lines
and holds its data bus stable while they settle.

The top's clock tree starts at the ``core_clk`` pin on the west edge and
balances the top's own registers against the insertion delay of each
partition, which the partition's Liberty view gives at its clock pin. The
partitions build their own trees. The flat arrivals of ``core_clk`` at SS
are:

==========================  ==========  ========  ==============  ======
Level                       Registers   Earliest  Mean            Latest
==========================  ==========  ========  ==============  ======
top's own                   6,071       655.3     671.0           694.4
``u_bank0`` to ``u_bank3``  9,820 each  684.8     696.1 to 706.1  734.8
``u_sched``                 3,284       687.8     696.6           730.9
==========================  ==========  ========  ==============  ======

Arrivals are late arrivals in ps after the pin, and the registers include the
SRAMs' clock pins. The skew across levels is 79.5 ps at SS, from the
earliest of the top's own registers to the latest in ``u_bank0``, and 68.4 ps
at FF, from the earliest of the top's own registers to the latest in
``u_bank2``, against the specification's 120 ps. In the top's sign-off
``ring_clk`` reaches the ring node's 132 registers 101.6 to 105.0 ps after its
pin at SS.

Note that every I/O delay of the block refers to the clock at one of the
block's registers, the one whose arrival is nearest the mean arrival, and not
to the clock pin. The chip's tree must therefore clock the neighbour's port
registers at about the mean arrival of the block's port registers. In the
top's sign-off the 298 core port registers are clocked on average 630 ps
after the ``core_clk`` pin at SS, 453 ps at TT and 351 ps at FF, each
within 23.3 ps of that mean at SS, where the sign-off command allows 45 ps.
The 124 ring port registers are clocked 102.9 ps after the ``ring_clk`` pin
at SS, within 2.0 ps. The flat arrivals in the table above are late arrivals,
with the 5% derate, over every register.

Resets
------

Both resets are active low and may be asserted at any time, with both clocks
running. Each pin passes through a two-flop synchronizer in its own clock
domain into a reset register, which is the root of that domain's reset tree.
In functional mode the raw pin reaches only the synchronizer's first stage,
so assertion and release both take three edges of the pin's own clock to reach
the reset register. The flops have no asynchronous reset, so the reset is
synchronous from the reset register on. The core reset reaches the partitions
through the stations of the strip (one station for ``u_bank0``, two for
``u_bank1``, ``u_bank2`` and ``u_sched``, three for ``u_bank3``) and then
through the partition's own boundary and reset registers.

==============  ==============  ================================================
Pin             Minimum length  After release
==============  ==============  ================================================
``core_rst_n``  64 ns           Each bank writes the 256 rows of its SRAMs.
                                ``dbH_ready`` and ``cpl_ready`` rise 256 to 300
                                ``core_clk`` cycles after the pin.
``ring_rst_n``  64 ns           The node takes requests again once its core
                                side is idle, at the earliest 3 ``ring_clk``
                                cycles after the pin.
==============  ==============  ================================================

The minimum lengths are derived in the liffey_txq interface, section Resets,
Minimum reset length. The longest chain that a reset must clear is the ring
reset's abort of the four-phase handshake between the ring node and the core.
While the core is in reset no port accepts a transfer, and ``dbH_ready``,
``cpl_ready`` and ``req_valid`` are low. The ports show a reset within 5
cycles of the pin's fall, and a transfer taken in those cycles is lost. The
resets run of the testbench measured 4 cycles for both pins and 278 cycles
from the rise of ``core_rst_n`` to ``dbH_ready``.

The reset pins may be driven asynchronously. Inside the block the
constraints bound each reset pin to one period of its clock from the pin to
its first register (``set_max_delay`` without clock latency) and check no
hold on it. That register is the synchronizer's first stage in functional
mode and the reset register in test mode.

In test mode (``test_mode`` at 1) each pin reaches its reset register past
the synchronizer, through an AND with ``test_mode`` whose output net is kept
through synthesis. The reset register then follows the pin at the next edge
and the top's port registers one edge later. In functional mode
``test_mode`` must be 0, and the AND then holds the raw pin away from the
reset register. The crossing check of the sign-off command passes both reset
pins as a reset scheme in functional mode.

Pins
----

The block has 538 signal pins: 300 on the south edge, 132 on the west edge
and 106 on the north edge. The east edge has none. Every pin is 24 nm wide
and 0.5 um long, on a routing track. Every input is timed with a
``BUFx2_ASAP7_75t_R`` driver and every output with a 4 fF load, and minimum
external delays are 0 on every port.

South edge
~~~~~~~~~~

All wide interfaces leave on the south edge, west to east in the DMA
neighbour's order. Within each group the order is ``valid``, ``ready``, then
``data`` from bit 0 up. The pins are on M5, 1.488 um apart (31 tracks), from
x = 19.836 um.

=========  ====  ============================  ======================
Group      Pins  Centres, x in um              External delay, max
=========  ====  ============================  ======================
``db0_*``  34    19.836 to 68.940              400 ps
``db1_*``  34    70.428 to 119.532             400 ps
``db2_*``  34    121.020 to 170.124            400 ps
``db3_*``  34    171.612 to 220.716            400 ps
``cpl_*``  34    222.204 to 271.308            450 ps
``req_*``  130   272.796 to 464.748            360 ps
=========  ====  ============================  ======================

The pin file is generated from the ports of the top's RTL for one die width,
and the pin stage refuses a file written for another width. The pins are
centred on the die, so their x positions move with every change of the die's
width. The DMA neighbour must take its positions from the pin file of the run
that is handed off, not from the table above.

West and north edges
~~~~~~~~~~~~~~~~~~~~

The ring ports, both clocks and both resets stand on M4 at the south end of
the west edge, beside the ring node, 0.288 um apart. From south to north they
are ``ring_in_slot[0]`` to ``[63]`` (from y = 1.980 um), ``ring_out_slot[0]``
to ``[63]``, ``ring_clk``, ``ring_rst_n``, ``core_clk`` and ``core_rst_n``
(y = 39.708 um). The ring slots have 2.0 ns of external delay on
``ring_clk``, inputs and outputs.

The scan ports stand on M5 on the north edge. A bank's ``scan_in`` and
``scan_out`` bits sit straight above that bank's own scan pins. The
scheduler's and the top's chains, ``scan_en`` and ``test_mode`` sit above the
channels and margins beside the banks. Scan inputs and outputs have 20% of
their clock's period as external delay, on ``ring_clk`` for ``scan_in[44]``
and ``scan_out[44]`` and on ``core_clk`` for the others. In shift mode the
functional ports keep their functional external delays.

Partition budgets
-----------------

Every partition port is captured in a flop at the partition boundary or comes
from one, and the top registers it again in a station of the strip. A port
path therefore has one partition segment and one top segment in one period.
The top keeps 55% of the period (500 ps) as external delay on each side of
every bank and scheduler port, inputs and outputs alike, except the
scheduler's scan ports, where it keeps 70% (636 ps) for the wire from the
north edge. The partition keeps the rest, 382 ps after the uncertainty (246
ps on the scheduler's scan ports). In shift mode the same shares are 5.5 and
7 ns. One bank budget serves all four placements, because every bank meets
the strip along its south edge in the same geometry.

The derivation is in the liffey-txq plan, section Partition port budget. The
project's budget check (``make budget-check``) splits each port path of flat
timing into the two segments and fails on any overrun. It passes in both
modes at SS and FF. The tightest top segment is the scheduler's
``scan_in[3]``, 575.6 ps of 636 at SS, and the tightest partition segment is
the same port inside the scheduler, 188.6 ps of 246. The least hold margin is
12.8 ps, on the top's side of ``u_bank0``'s configuration read data
(``cfg_rdata[21]``) at FF. The figures of every port group are
tabled in Partition port budgets.

The bank's clock pin is budgeted at 60 ps of transition at SS (run 034).
The clock tree stage keeps a leaf buffer of the tree builder as a bank pin's
driver only within 10 um of the pin, and otherwise places a new buffer next
to the pin. Every bank pin is driven from beside it, by a
``BUFx5_ASAP7_75t_R`` at ``u_bank0``, a ``BUFx12_ASAP7_75t_R`` at ``u_bank1``
and ``u_bank2`` and a ``BUFx3_ASAP7_75t_R`` at ``u_bank3``. At SS the top's
tree reaches the four pins 329.2 to 339.2 ps after the ``core_clk`` pin, with
13.5 to 15.6 ps of transition (15.6 ps at ``u_bank0``), within the budget.
The worst slew that the sign-off command reads at SS is 154.8 ps, at the
input of a buffer on a long wire of the top (``wire11472/A``), against the
320 ps limit.

Power
-----

The grid runs from the bumps down to the cell rails in two parts. The top's
part ends at the partitions' M6 supply pins, where the partition's part
starts. A pitch below is that of one VDD and one VSS strap.

==========  ==============  ==========  ===========  ==============================
Level       Layer           Width (um)  Pitch (um)   Extent
==========  ==============  ==========  ===========  ==============================
partition   M1, M2          0.018       rows         rails under every row
partition   M5              0.12        2.7          whole partition, over the SRAMs
bank        M6              0.288       5.4          whole partition, supply pins
scheduler   M6              0.288       2.7          whole partition, supply pins
top         M1, M2, M5, M6  as above    M6 at 2.7    strip and channels only
top         M7              0.544       5.4          whole die, to the partitions'
                                                     M6 pins
top         M8              1.6         6.25         whole die
top         M9              1.6         25           whole die, supply pins
==========  ==============  ==========  ===========  ==============================

The block's supply pins are its M9 straps, 19 for VDD and 20 for VSS. M8
runs at a quarter of the M9 pitch because of the scheduler, which draws
20.7 mW in 136 by 43 um.

We assumed bumps on a square grid of 50 um for each rail. VDD bumps start a
quarter pitch north of the die's south edge. VSS bumps sit half a pitch north
of VDD's, on the VSS strap nearest half a pitch east, so that each rail has a
row of bumps over the strip. Each bump feeds the M9 strap of its rail under
its 16 um pad at three points, 5.3 um apart. The sign-off command feeds each
supply at these points, 60 bumps and 180 points for each rail, which the
power grid stage writes into the top's sign-off configuration.

The static IR-drop limit of 3% per rail is shared between the levels, since
their drops add. The top takes 2% (M9 down to the partitions' M6 pins) and
each partition 1% (M6 down to M1).

=============================  ============  ===============  ===
Level                          Drop (limit)  Power, workload  Run
=============================  ============  ===============  ===
``txq_bank``                   0.30% (1%)    62.4 mW each     047
``txq_sched``                  0.55% (1%)    20.7 mW          047
``liffey_txq``                 1.61% (2%)    279.1 mW in all  047
worst path, top and partition  2.16% (3%)                     047
=============================  ============  ===============  ===

Power is taken at the typical corner over the measured window of the
workload run. The SRAMs count at the specification's figures (3.0 mW for each
256x128, 1.2 mW for each 256x32 or 256x34 and 0.9 mW for each 64x64). The
top's worst drop is 11.3 mV on VSS (1.61%) at ``u_sched`` (x 242.3, y 33.3
um) and 10.4 mV on VDD (1.48%) at ``u_bank2`` (x 300.4, y 182.6 um), against
the typical supply of 0.7 V. The worst path in the table is the top's worst
drop plus the larger partition drop, 1.615% and 0.548% (``make ir-split``).
Through a bank the path reaches 1.78% on VDD, the top's 1.48% at ``u_bank2``
and the bank's own 0.30%.

The sign-off command loads each hardened partition at one node of each of its
M6 supply pin straps. The scheduler draws 3.5 W/mm² against the bank's 2.6,
so its straps run at 2.7 um, half the bank's pitch, to halve the current that
each node carries. The project's own analysis, ``make ir-spread``, runs in
``make signoff`` after the top's sign-off. It takes the same power and bumps
and spreads each partition's current over the nodes of its supply pins. It
reads 0.82% on VDD (5.72 mV, at ``u_bank1``) and 0.77% on VSS (5.39 mV),
within the top's 2%.

Layers
------

==========  ============================  =============================  ==========================
Level       Signals                       Signal pins                    Supply
==========  ============================  =============================  ==========================
partitions  M1 to M6, routed from M2      M5                             M1, M2, M5, M6 (pins)
top         M2 to M7, M7 vertical over    M5 south and north, M4 west    M1, M2, M5 to M9 (pins)
            the partitions
==========  ============================  =============================  ==========================

Each partition's abstract blocks M1 to M6 whole over its outline, so the top
routes only M7 over a partition. The top has no signal wire on M8 or M9 and
uses nothing above M9. V9 and the Pad layer are free for the chip's bump
connection. The top's abstract blocks M1 to M9 whole, so the chip routes
no signal over the block.

Scan
----

Every flop is a scan flop, swapped in after the floorplan and stitched by
location after a first global placement. There are 52 chains, and bank ``b``
uses bits ``10b+9`` to ``10b``.

=================================  ============  ======  =======================
``scan_in`` and ``scan_out`` bits  Level         Chains  Flops a chain
=================================  ============  ======  =======================
9 to 0                             ``u_bank0``   10      981 or 982
19 to 10                           ``u_bank1``   10      981 or 982
29 to 20                           ``u_bank2``   10      981 or 982
39 to 30                           ``u_bank3``   10      981 or 982
43 to 40                           ``u_sched``   4       820 or 821
44                                 top's own     1       132, ``ring_clk`` only
51 to 45                           top's own     7       867 or 868
=================================  ============  ======  =======================

The chains hold 48,729 flops. Chain 44 holds the 132 flops of the ring
clock and nothing else, and its two ports are timed on ``ring_clk``, so no
chain links the two clocks and shift needs no timing between them. The scan
flops have an inverting output, and the flow ends a chain with an inverter
where needed, so no chain inverts the shifted data at ``scan_out``.

To shift:

- Hold ``test_mode`` and ``scan_en`` at 1 and run both clocks at 10 ns.
  ``scan_en`` enables every clock gate and holds every SRAM's enable and write
  off, so shifting changes no memory.
- ``test_mode`` takes both reset pins past their synchronizers, so the reset
  registers follow the pins at the next edge. The scan shift simulation
  holds both reset pins high.
- A chain is loaded or unloaded in as many cycles as it has flops, 982 cycles
  (9.82 us) for the longest.

The scan shift simulation shifted data without error through all 52 chains
of the routed netlists, with one clock driving both clock pins.

Timing views and corners
------------------------

======  =============  ===========================================================
Corner  Cells          Used for
======  =============  ===========================================================
SS      0.63 V, 100 C  setup and hold in both modes, port budgets, skew
TT      0.7 V, 25 C    power, IR drop and clock slew
FF      0.77 V, 0 C    setup and hold in both modes, port budgets, skew
======  =============  ===========================================================

The modes are ``func`` and ``shift``, both analysed at SS and FF with
extracted parasitics and 5% OCV. One set of extraction rules serves every
corner, so the wires are the same at SS, TT and FF.

The Liberty view of each level is written for each corner in a session that
has only that corner's libraries, since a session with several corners gave
the fast view the slow clock-to-output. Views are written from constraints
without the port driver, because the view writer would count the driver into
every arc.

The SRAMs (``fakeram_256x128``, ``fakeram7_256x32``, ``fakeram7_256x34`` and
``fakeregfile_64x64``) have a typical view only, and it is used at every
corner. The constraints derate the SRAMs' arcs by 10% early and late, so the
256x128's clock-to-output of 218 ps is timed as 240 ps at SS. Every SRAM
output is registered at the macro, so no partition port sees an SRAM arc.
Every slack that passes through an SRAM, and each level's Liberty view at SS
and FF, is an estimate.

Flat timing extracts every routed level as the sign-off does (run 034).
The Liberty views and the SPEF of the hand-off come from the router's own
extraction, which gives about 8% more wire capacitance. Inside the bank that
was about 12 ps pessimistic for setup at SS and 1.7 ps optimistic for hold at
FF (run 034).

Flat timing fails on a driver with loads but without extracted parasitics,
and on an unconstrained endpoint that it does not list. Every loaded driver
is annotated at both corners and in both modes. The 444 drivers without a
load (102 in each bank) have no wire to annotate.

Flat timing in functional mode:

==============  ==========  ========  =========
Figure          Registers   SS        FF
==============  ==========  ========  =========
setup           banks       +15.6 ps  +355.5 ps
setup           top's own   +53.4 ps  +243.3 ps
setup           scheduler   +10.0 ps  +339.3 ps
hold            banks       +27.0 ps  +8.2 ps
hold            top's own   +38.7 ps  +14.2 ps
hold            scheduler   +24.7 ps  +12.1 ps
==============  ==========  ========  =========

Shift mode is met at both corners, with +7,250.7 ps of setup at SS and
+8.2 ps of hold at FF. The sign-off command gives the top +82.1 ps of setup
and +14.7 ps of hold on the partitions' Liberty views, the bank +16.4 and
+8.2 ps and the scheduler +13.0 and +12.1 ps, in both modes at SS, TT and
FF.

Hand-off views
--------------

``make handoff`` collects the views of every level into ``build/handoff/``,
copying what the flow has already built. A manifest lists each file with its
level, the commit and the run that made it. The hand-off notes describe the
files and how they are read back.

============  ==================================================================
View          Content
============  ==================================================================
GDS           each level. The top's GDS holds the partitions' layouts.
Abstract LEF  each level, every layer that the level uses blocked whole
Liberty       each level at SS, TT and FF, one corner a session
Netlists      each level's final netlist, with and without physical-only cells
SPEF          each level's extracted layout, from the router's extraction
SDC           each level, one for ``func`` and one for ``shift``
Budgets       the partitions' port budgets and their measured table
Pin files     the south-edge pin file for the DMA neighbour (pin, direction,
              layer, x and y, order on the edge) and the pins of each partition
Flat timing   the whole block with extracted parasitics at every level, at SS
              and FF, in both modes
============  ==================================================================

Note that the repository's constraints pick their mode from the
``SIGNOFF_MODE`` environment variable and take their reference register from
a procedure that the sign-off command installs (``at_mean_arrival``). The
chip team should read the per-mode SDC of the hand-off.

Known limitations
-----------------

These were not checked, or rest on a model that the chip team should know.

- Static IR drop was measured at the assumed bumps, and the chip's bump map
  must be held to that model.
- The resets run measured the ports' reset 4 cycles after a fall half a
  cycle before an edge. A fall that the synchronizer's first stage misses
  reaches the ports at the fifth edge, which simulation cannot show.
- The SRAM views are typical only and derated by 10% at every corner. SRAM
  timing at SS and FF is not characterized.
- One set of extraction rules serves every corner, and no RC corner spread is
  analysed. The Liberty views and the SPEF of the hand-off come from another
  extraction than the sign-off's.
- Only static IR drop was analysed. Dynamic IR drop was not analysed.
  Current density and electromigration were not judged, since the kit's LEF
  has no current limits.
- Antennas were not checked at any level, because the kit has no antenna
  rules. This includes the partitions' abstracts and the top's wires that
  reach the partitions' pins.
- The sign-off DRC deck ran on a sample of windows (53 of the bank's 264,
  36 of the scheduler's 70 and 304 of the top's 1,519), and markers of the
  rules that stock blocks break too were not judged.
- The kit has no LVS deck. The sign-off command traced the GDS's metal and
  vias to the cells' pins and extracted no devices. At the top the partitions
  were traced to their pins and not checked inside.
- Clock-domain crossings were checked for structure only, in functional mode.
  Shift mode was not searched, since only the chains move there. Data
  stability and pulse widths at the crossings are left to the testbench. No
  reset-domain crossing analysis beyond this was run.
- The minimum reset length is a rule for the chip, and no timing check
  covers it.
- Flat timing leaves some endpoints unconstrained and passes them only
  because its list names them: the synchronizers' first stages, in shift
  mode the reset registers, and bits 31 to 28 of the four doorbell inputs,
  which are reserved and read by no logic. Only the top's sign-off times the
  one-period bound on the reset pins.
- Only shift is a timed test mode. Capture with ``test_mode`` at 1 and
  ``scan_en`` at 0 is not analysed, no ATPG was run and there is no fault
  coverage figure. The equivalence check compares the netlists with
  ``scan_en`` at 0 only, and the scan shift simulation runs without cell
  delays.
- The skew across levels, flat timing and the port budgets are the project's
  own checks. The sign-off command times the top on the partitions' Liberty
  views.
