025: the bank at 62%, placed with the placer's routability mode
===============================================================

The bank had been laid out at 50% since run 005, where six placements at
the specification's 62% overran global route by 0.70 to 0.89 edges a um²
and the router gave up. This run finds the cause, lays the bank out at
62% on the frozen RTL and rebuilds the scheduler and the top around it.

Cause
-----

Every placement stage called ``global_placement -timing_driven
-routability_driven -skip_io``. The ports are placed in the pins stage
before, so ``-skip_io`` had nothing to do, but in this placer it also
turns the timing-driven and routability-driven modes off. No level had
ever been placed with them, so nothing made room for wires over the
cache entries, where run 005 saw the overflow.

We did not see this at first and worked on the wiring itself. All trials
below are the bank at 62% taken to global route at 4 threads, with the
flow's own timer at SS on global-route parasitics. Overflow is overrun
gcell edges a um² against the routing stage's limit of 0.5.

.. list-table::
   :header-rows: 1

   * - Trial
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - Area (um²)
   * - frozen RTL, as run 005 left the flow
     - -62.4
     - -3,552
     - -5.2
     - 0.879
     - 10,771
   * - M5 straps at 5.4 um and M6 at 10.8 um, not 2.7 and 5.4
     - -60.1
     - -837
     - -11.1
     - 0.635
     - 10,691
   * - as above, with a trial cache (see below)
     - -39.5
     - -638
     - +5.0
     - 0.245
     - 9,812
   * - trial cache, straps as built
     - -131.0
     - -1,784
     - -2.6
     - 0.586
     - 9,838
   * - frozen RTL, straps as built, without ``-skip_io``
     - -11.4
     - -16.5
     - +5.5
     - 0.040
     - 10,430

A count of the nets named in the congestion markers of the first trial
put a third of them on the per-entry write controls of the cache (each
entry's selects, fanned out to its 140 bits, which the placer spreads over
the logic region bit by bit) and a fifth on the read ports' decoded
selects. The trial cache had a clock gate for each field group of an
entry, so that the controls need not select the entry's own value, and
read ports that select within groups of four entries before selecting
the group. A random comparison of the trial cache against the frozen one
over 10^6 cycles found no difference, and it failed on two seeded faults.
With wider strap pitches it brought global route to 0.245, but the router
still gave up with 1,314 violations in a 30 by 40 um area at the middle of
the cache, where the buffer trees of the broadcast nets start. Reading what
each placement option does then turned up ``-skip_io``.

Without it the frozen RTL, on the power grid as built, reaches 0.040, and
the router closes with no violation in 82 seconds. Neither the trial cache
nor the wider straps is taken: the RTL stays frozen and the grid is
unchanged. The trial cache and the comparison were scratch work and are not
kept.

Fix
---

- Both placement scripts (the partitions' and the top's) call
  ``global_placement`` without ``-skip_io``. The scan stage's first
  placement keeps it, since only the flops' places are wanted from it.
- The bank's utilization is 0.62, with the cells spread to 0.66, just
  above what cells and taps fill of the free rows after the scan swap.
- The first sign-off run of this bank failed its static IR drop at 1.59%
  of VDD (limit 1%, run 023 had 0.34%) on one row under the west column,
  and had no more than 0.3% anywhere else. The M5 straps stop at a macro's
  halo, so the VDD rail shared by the two rows just under a macro's south
  edge is strapped only beyond the macro's sides, 17 um away under the
  column, and the timing-driven placement put the activation FIFO's busy
  flops there, next to their ports. The bank's placement now keeps those
  two rows free under the macros that stand against the core's west and
  east edges, whose rail stubs are strapped at one end only (a hard
  blockage, with the taps and end caps that stood there taken out). Under
  every macro it took a tap that a short row piece of the north row needed
  (run 026). This is done in the placement stage,
  so the floorplan, the pins and the bank's abstract do not change. A
  trial that cut the rows in the floorplan instead moved some of the
  bank's pins by one slot, which the top would have had to follow.
- The die follows the narrower banks. Its outer margins now take the width
  that the 1.6 to 1 aspect asks, so the die is 484.6 by 302.9 um with 23.3
  um beside the outer banks, and the south pin file is written again for
  that width.

Results
-------

Layout figures are the flow's own, at SS, after detailed routing with
extracted parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (run 023)
     - Now
   * - Bank utilization, outline
     - 50%, 116.4 x 231.7 um
     - 62%, 100.5 x 231.7 um
   * - Bank placed utilization of free rows
     - 54.6%
     - 67.1%
   * - Bank global route overflow
     - 0.385
     - 0.016
   * - Bank routed WNS, hold, violations
     - +4.0, +10.2 ps, 0
     - +0.9, +10.1 ps, 0
   * - Bank detailed route time
     - 911 s
     - 73 s
   * - Scheduler routed WNS, hold, violations
     - +1.6, +10.6 ps, 0
     - +13.6, +12.6 ps, 0
   * - Die
     - 513.5 x 302.9 um, 1.70 to 1
     - 484.6 x 302.9 um, 1.60 to 1
   * - Channels between partitions
     - 11.982 and 12.000 um
     - 11.970 and 12.000 um
   * - Top routed WNS, hold, violations
     - +76.2, +13.2 ps, 0
     - +117.6, +16.1 ps, 0

The figures are those of the final layouts, with the rows kept free under
the bank's columns and the top's clock tree of run 026. The floorplan and
scan check passes at both partitions, the bank at 67.1% of the free rows
against its 62% target. The sign-off runs on these layouts are run 026.
