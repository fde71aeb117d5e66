006: the bank routed at 50%
===========================

The same netlist as run 005, at 50% starting utilization: the outline is
116.3 x 231.7 um. Global route left 0.240 overrun edges a um2 (52% gave
0.505 and was not routed), and detailed routing took 88 minutes at 4
threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Violations
   * - global route
     - -27.3
     - -130.4
     - +6.5
     - overflow 0.240
   * - detailed route
     - +5.8
     - 0
     - +10.2
     - 0 (47 after the first route, cleared by the repair's reroute)

The routed layout has 56.0% utilization, 12.1% SLVT cells and no wiring
fault, and it extracts cleanly in a fresh session. Most hold buffers sit
on the scan inputs of the cache entries. The bank's outline grows by 15.9
um, so the top's die becomes about 513 um wide. No sign-off run has been
made on this layout yet, and its IR drop is not measured.
