005: the bank does not route at 62%
===================================

The bank (RTL of commit 66c57f7, 60,837 cells) was placed at the
specification's starting utilization of 62% in a 100.4 x 231.7 um outline
and taken to global route in six variants, at 4 threads. Figures are the
flow's own timer at SS on global-route parasitics; overflow is overrun
gcell edges a um2, against the routing stage's limit of 0.5.

.. list-table::
   :header-rows: 1

   * - Variant
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - Area (um2)
   * - five small macros in one north row (baseline)
     - -120.1
     - -343.5
     - -25.2
     - 0.698
     - 10,628
   * - east 256x32 flush east, one site of padding on the cache entries,
       routability-driven placement, useful skew in the tree
     - -366.0
     - -368,215
     - -21.7
     - 0.823
     - 10,649
   * - as above, column 256x32 at the south end as in the plan
     - -22.7
     - -587.7
     - -11.2
     - 0.811
     - 10,824
   * - east 256x32 flush east only
     - -248.5
     - -105,782
     - -38.9
     - 0.817
     - 10,608
   * - column 256x32 at the south end only
     - -72.0
     - -1,394
     - -4.4
     - 0.887 or more
     - 10,959
   * - 41 copies of the clock gates, non-default rule on the root only
     - -313.3
     - -226,152
     - -26.7
     - 0.887 or more
     - 10,548

The baseline was also taken through detailed routing: the router gave up
after six rounds with 93,122 violations, mostly shorts on M3 and M5, and
extraction refused 10,399 faults. A trial at 55% gave up with 57,485. This
is also the cause of the 14,797 opens and shorts that an earlier routed
bank showed on extraction: that route had not closed.

Congestion sits in the middle of the logic region (x 30 to 70 um, y 50 to
130 um), where the cache entries are placed, and binds on the vertical
layers (M3 at 79% of its tracks, M5 at 69%). About 40% of the wire length
is buffered broadcast nets of 9 to 32 pins: the four fill ports and two
update buses into every entry, each entry's write controls and the selects
of the three read ports. The placer spreads each entry's 140 flops over
about 55 x 145 um, which keeps the read multiplexers short and stretches
every per-entry control across the region. Placement and clock settings
moved overflow only within 0.70 to 0.89. A real cut needs fewer buses
into the entries, which is an RTL change.

Putting each column's 256x32 at the south end, as the plan drew it, gave
the worst congestion, since it brings those macros' pins and registers
into the ports and pipelines. The 256x32 stays at the north end of its
column, in line with the north row.

Decision: the bank is laid out at 50% (run 006), and the miss of the 62%
target is listed with these figures.
