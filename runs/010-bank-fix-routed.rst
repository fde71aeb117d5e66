010: the bank with the victim-buffer fix, routed
================================================

The fix of commit 21cd029 gave a netlist of 59,398 cells (was 60,837) and a
115.8 x 231.7 um outline at 50%. Placed at the old density of 0.68 it
overran global route by more than the routing stage allows, or just under
it, and did not route:

.. list-table::
   :header-rows: 1

   * - Placement density, threads
     - Overflow (edges a um2)
     - WNS at global route (ps)
     - Detailed route
   * - 0.68, 4 threads
     - 0.515
     - --
     - refused by the stage
   * - 0.68, 8 threads
     - 0.483
     - -35.2
     - gave up, 47,581 violations
   * - 0.58, 4 threads
     - 0.533
     - --
     - not run
   * - 0.55, 4 threads
     - 0.379
     - -1.2
     - 0 violations, 27 minutes

The overflow gathers over the cache entries in the middle of the logic
region, so spreading the cells evenly at 55% is the fix that the
congestion map calls for. The figures at 0.58 and 0.55 show that the
overflow also moves by about 0.1 from one placement to the next, so the
layout has little margin at 50% utilization.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - Hold (ps)
     - Other
   * - global route
     - -1.2
     - +8.5
     - overflow 0.379, no hard overflow
   * - detailed route
     - +1.7
     - +10.1
     - 0 violations, 10.5% SLVT, 56.9% utilization

Figures are the flow's own timer at SS. This is the bank that the top of
run 011 and the whole sign-off run of the bank use.
