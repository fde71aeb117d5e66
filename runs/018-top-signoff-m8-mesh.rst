018: the top with the denser M8 mesh, signed off whole
======================================================

The top of run 017 with its M8 straps at 12.5 um (commit 4442b52), built
again by make and run whole through the sign-off command. It is the layout
of the README's picture.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 017
     - Run 018
   * - setup slack, func, SS
     - +87.2 ps
     - +73.5 ps
   * - hold slack, func, FF
     - +13.4 ps
     - +13.3 ps
   * - static IR drop of the top's grid (limit 2%)
     - 2.19%
     - 1.72%
   * - clock skew of the top's own registers
     - 51.2 ps
     - 40.3 ps
   * - power on the workload, partitions included
     - 255.7 mW
     - 255.7 mW
   * - DRC violations in the sampled windows
     - 0
     - 0
   * - flat timing, func SS setup / hold, FF hold
     - --
     - +1.6 / +20.9 / +10.2 ps (shift mode met too)
   * - core-clock skew across levels, SS / FF (flat)
     - 62.3 / 51.6 ps
     - 76.9 / 74.1 ps

26 checks passed. DRC is marked failed only on a pending row for it that
the run was started with, and mutants (24 of 30 on the bench before its
new cases) and levels stay open. The project's IR split passes: 1.725% at
the top, 0.335% in the bank and 0.722% in the scheduler, 2.446% on the
worst path against 3%.

With the bench's new cases, CI's mutant runs on the frozen RTL catch 26 of
30 in the bank (passes), 23 in the scheduler and 25 at the top.
