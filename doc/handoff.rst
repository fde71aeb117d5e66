Hand-off
========

Chip integration gets liffey-txq as three hardened levels: the top ``liffey_txq`` and its two
partitions ``txq_bank`` (placed four times) and ``txq_sched``. Every file comes from the routed
layout of its level. ``make handoff HANDOFF_RUN=NNN`` collects them in ``build/handoff/``, one
folder for each level, after a ``make signoff`` of run NNN, and ``make handoff-check`` reads the
top's views back.

Contents
--------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``LEVEL.gds``
     - Layout, with the partitions' layouts merged into the top's
   * - ``LEVEL.lef``
     - Abstract. Every layer that the level uses is blocked over its whole outline, so the
       partitions block M1 to M6 and the top M1 to M9.
   * - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - Timing views, each written in a session of its corner alone, from constraints without
       driving cells. The top's views contain the partitions' views of the same corner.
   * - ``LEVEL.v``, ``LEVEL_physical.v``
     - Final netlist without and with the physical-only cells (fillers, taps)
   * - ``LEVEL.spef``
     - Extracted parasitics of the level's own wires
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - Constraints of each mode as the timer read them on the routed level, with the register
       that the port delays refer to resolved by name
   * - ``LEVEL_pins.txt``
     - Every signal pin of the routed layout
   * - ``liffey_txq/south_pins.txt``
     - The south-edge pins for the DMA neighbour
   * - ``liffey_txq/budget_table.rst``, ``liffey_txq/budgets/``
     - The port budget table and the budget check's reports
   * - ``liffey_txq/flat/``
     - Flat timing reports in both modes at both corners
   * - ``MANIFEST.tsv``
     - Each file with its level, the commit of the checkout that wrote the folder, the run, its
       time of writing, size and SHA-256

The partitions' abstracts and timing views are the ones the top was built with, copied from the
flow. The hand-off refuses a flat timing or budget report that is older than any routed layout.

Pin files
---------

A pin file has one line for each pin: its edge, name, direction, layer, order on the edge, and
the x and y of its centre in um from the die's lower left corner. Order counts west to east on
the south and north edges and south to north on the west and east edges.

The south-edge table is written by the same run of ``flow/liffey_txq/south_pins.py`` as the Tcl
that places those pins, from one list, and both are committed. ``make south-pins-check`` holds
the routed top to the table (name, direction, layer, order and place within 0.5 nm) and to the
DMA neighbour's order: ``db0_*`` to ``db3_*``, then ``cpl_*``, then ``req_*``, west to east.

Port budgets
------------

``make budget-check`` splits the worst setup and hold path through each partition pin in flat
timing into the top's segment and the partition's own. A pin's arrival is that of the net's
driver, so the wire across the boundary counts to the receiving side. Both segments are measured
from the register that the partition's own constraints refer to (the register nearest the mean
clock arrival of the partition), paired with the clock edge on the same side of the analysis as
a timer's common-path credit would pair them. The budgets are read from the constraints written
for each partition in each mode: 500 ps of 909 in the functional mode and 5,500 ps of 10,000 in
scan shift for the top (636 and 7,000 ps on the scheduler's scan ports), the rest of the period less the uncertainty for the partition, and 0
for hold. A port that has no load on the receiving side is listed, not timed.

Read-back
---------

``make handoff-check`` reads the top's netlist without physical-only cells, its SPEF and SDC,
and the partitions' abstracts and timing views from the hand-off folder alone, in a fresh session
of the open timer for each mode at SS, TT and FF. It fails on any warning while reading other
than those about the kit's own Liberty files, on an instance without a timing view, on a net with
loads but no parasitics, and on a run that times nothing. It does not check the GDS, the
partitions' own netlists and parasitics, or slack against any limit.

Known limits
------------

- The partitions' timing views are written with the functional constraints only.
- In scan shift the open timer leaves 3,576 endpoints unconstrained in the read-back, the scan
  inputs of the top's own flops and the partitions' ``scan_in`` pins. The router's timer, on the
  same files, leaves only the 20 that flat timing also lists.
- The timing view writer leaves out path exceptions with ``-through`` or ``-to``, so the top's
  view may be tighter than its constraints.
- The manifest records the commit of the checkout that wrote the folder. The files are of that
  commit only when the build folder was made from it by ``make signoff``.
