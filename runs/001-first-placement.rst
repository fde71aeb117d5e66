001: first placement of every level
===================================

The first full-size netlists of the three levels were synthesized and placed
with the scan flops swapped in and the clock gates present.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells (synthesis)
     - Estimate
     - Placed WNS
     - Utilization
   * - txq_bank (32 cache entries)
     - 59,315
     - 64,000
     - +4.2 ps
     - 62.9% of the free area
   * - txq_sched
     - 18,478
     - 15,000
     - +21.6 ps
     - 68.5%
   * - liffey_txq (own cells)
     - 12,016
     - 35,000
     - +57.5 ps
     - --

- ``CACHE_ENTRIES`` stays at the planned 32: 59,315 cells is the value
  within 8 to 40 nearest 64,000 (8 entries gave 31,165 and 40 gave 67,701).
- The top is smaller than its estimate. Its flop count (6,203) is near the
  plan's, but it holds far less combinational logic than the plan assumed,
  and no logic is added to reach a size.
- The scheduler is 23% over its estimate and its two scan chains hold about
  1,300 flops each, above the plan's 1,000. Its start utilization is 68.5%
  after the scan swap against 64%: the outline was sized from the netlist
  before the swap.
- The top's placement used an earlier scheduler outline, and the current
  one overlaps ``u_bank1`` and ``u_bank2`` by 2.064 um. The top floorplan has
  to be redone from the scheduler's current abstract.
- At the top, hold at placement is -11.0 ps before any hold repair.
- The top's own grid drops 0.93% on VDD at its cells with bump sources on a
  50 um grid (an estimate with partition powers from the plan).

Not run: extraction, the partitions' clock trees at the top, flat timing.

Repeated from a clean checkout by the CI script, the bank placed at
+17.9 ps setup and +15.2 ps hold: the placement figures move by some 10 ps
between netlists of the same RTL series, so a placed slack this close to
zero is no margin.
