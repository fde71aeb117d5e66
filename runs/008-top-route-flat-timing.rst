008: the top routed, and flat timing across the levels
======================================================

The top was floorplanned from the partitions' real outlines (bank of run
006, scheduler of run 007), placed, given its clock tree, routed and
extracted, and merged to GDS with both partitions. Its die is 513.3 x
302.9 um (1.69 to 1): the bank's 116.3 um width sets the width, and the
margins beside the outer banks are at their 6 um minimum. At the earlier
100.4 um bank the same rules give 1.52 to 1, and 1.6 to 1 needs a 108.9 um
bank.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - Hold (ps)
     - Other
   * - placement
     - +80.7
     - -6.4
     - 25,506 instances
   * - clock tree
     - +44.2
     - +10.0
     - 326 clock buffers, bank clock pins within 7.6 ps
   * - global route
     - +66.0
     - +1.1
     - overflow 0.001 a um2, no hard overflow
   * - detailed route
     - +75.5
     - +1.7
     - no violation, 3.0% SLVT

The first tree left the four bank clock pins 25 ps apart, which put the
core-clock skew across partitions at 129 ps. Each pin's leaf buffer is now
sized from the insertion delay in its partition's view, and the pins sit
within about 10 ps.

Flat timing (``make flat-timing``) read every level's routed netlist and
extracted parasitics, each partition's by its instance path, one corner a
session:

::

  corner ss  setup_wns_ps 1.6    hold_wns_ps 12.7   (worst setup in u_sched)
  corner ff  setup_wns_ps 245.1  hold_wns_ps 1.7    (worst hold at top registers)
  boundary   setup +445 to +499 ps, hold +80 to +201 ps at SS

``make clock-skew`` gave 83.7 ps at SS and 80.0 ps at FF, the latest
register in ``u_bank3`` and the earliest in ``u_sched``, against 120 ps.
The top holds about 6,900 hold buffers: the partition views read hold at
the boundary about +10 ps where flat timing reads +80 ps or more, so the
views are pessimistic there.

The bank in this run predates the victim-buffer fix of commit 21cd029, so
flat timing and skew must be repeated once the bank is routed again. No
sign-off run has been made on the top. The IR estimate of the top's own
cells is 1.08% (limit 2%).
