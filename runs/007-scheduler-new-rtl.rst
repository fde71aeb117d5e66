007: the scheduler from its new RTL
===================================

After the weights and activation changes (commit 5446e9d) the scheduler
has 23,114 cells against its estimate of 15,000, and its outline at 64% is
137.1 x 43.2 um (it was 111.2 x 43.2). Each of its two scan chains has
1,641 flops.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
   * - global route
     - -3.6
     - +10.2
     - 0.200
     - --
   * - detailed route
     - +1.6
     - +10.6
     - --
     - 0

Figures are the flow's own timer at SS. GDS, the abstract and the timing
views of each corner were written. No sign-off run on this layout yet.
