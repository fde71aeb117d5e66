022: the top on the denser M8 mesh
==================================

The top of run 021 with its M8 straps at 6.25 um instead of 12.5 um (commit
cf3a0ef), built again by make from its floorplan in the checkout of run 021,
on the partitions' layouts, views and runs of that run, and judged whole by
``signoff run --record signoff/liffey_txq.toml``. With the partitions' runs
of run 021, every level now has SIGNOFF PASS on the same GDS and RTL. The
project's checks ran on this layout.

::

  PASS  ir           2 of 2 items passed, 1091 s
  PASS  drc          3 of 3 items passed, 4149 s
          note: the deck ran on 323 of the die's 1612 windows; --seed draws others
  PASS  levels       2 of 2 items passed, 0 s
  SIGNOFF PASS liffey_txq: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 021
     - Run 022
   * - static IR drop of the top's grid, VDD (limit 2%)
     - 2.12%
     - 1.66%
   * - setup slack, func, SS
     - +73.5 ps
     - +82.1 ps
   * - hold slack, FF
     - +13.3 ps
     - +12.8 ps
   * - power on the workload window, partitions included
     - 283.0 mW
     - 283.0 mW
   * - IR split, worst path (limit 3%)
     - not run
     - 2.38% (top 1.66%, scheduler 0.72%)
   * - flat timing, func SS setup / hold, FF hold
     - not run
     - +1.6 / +20.9 / +10.2 ps (shift mode met too)
   * - core-clock skew across levels, SS / FF (flat)
     - not run
     - 69.3 / 61.9 ps

The M8 change moves no signal wire: the top routes on M1 to M7, and the
flow's own final report gave +79.8 ps of setup and +13.1 ps of hold, with no
unrouted net. Flat timing is the same as in run 018, to the tenth of a ps.

The project's checks on this layout: the four-state runs on the RTL and on
the netlist, scan shift through all 62 chains, the SLVT share (11.79% in
all) and the IR split pass, and flat timing is met in both modes at both
corners. The levels check fails on the bank's starting utilization alone
(50.0% against 62%), as listed.
