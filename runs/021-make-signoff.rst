021: make signoff from a clean checkout
=======================================

``make signoff SIGNOFF_JOBS=6 SIGNOFF_ARGS=--record`` on a clean checkout of
commit 06a1773 (the bench of run 020, power over the workload's window). It
built every level from its sources to GDS and the partitions' views (31
minutes, the two partitions side by side), then ran the sign-off command on
the bank and the scheduler side by side and on the top after them. The
partitions' final reports were the same as those of the earlier builds of
the same sources, figure for figure.

Results
-------

::

  SIGNOFF PASS txq_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
  SIGNOFF PASS txq_sched: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
  FAIL  ir           1 of 2 items passed, 1050 s
          fail drop/VDD: 2.1204 % (at most 2), 14.8 mV at u_sched (256.713, 32.337)
  SIGNOFF FAIL liffey_txq (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults, record

Both partitions are signed off, and the top's levels check passes on their
runs. The top fails only its share of the drop. Taken over the workload's
window, the bank draws 63.2 mW (57.9 over the whole run before) and the
scheduler 21.5 mW (17.8), and the top with both 283.0 mW (255.7), so the
top's drop rose from 1.72% to 2.12%.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``txq_bank``
     - ``txq_sched``
     - ``liffey_txq``
   * - setup slack, SS
     - +19.9 ps
     - +11.1 ps
     - +73.5 ps
   * - hold slack
     - +9.5 ps
     - +8.8 ps
     - +13.3 ps
   * - power on the workload window
     - 63.2 mW
     - 21.5 mW
     - 283.0 mW
   * - static IR drop (limit)
     - 0.34% (1%)
     - 0.72% (1%)
     - 2.12% (2%)
   * - mutants, all and control
     - 26, 17
     - 26, 16
     - 26, 18
   * - DRC windows, violations
     - 58 of 288, none
     - 36 of 70, none
     - 323 of 1,612, none

Cause and fix
-------------

The worst point is the scheduler, which draws 21.5 mW in 110 by 28 um, more
than three times the bank's power density. The largest currents of the
drop's solution near it are on the M8 straps, between the M7 straps over the
scheduler and the nearest M9 straps, 12.5 um apart. Two trial layouts of the
top, each judged by ``--only power,ir`` with the partitions' runs above:

.. list-table::
   :header-rows: 1

   * - Top grid
     - Drop, VDD
   * - M8 at 12.5 um, M9 at 25 um (this run)
     - 2.12%
   * - M8 at 6.25 um, M9 at 25 um
     - 1.66%
   * - M8 at 6.25 um, M9 at 12.5 um
     - 1.27%

We took the M8 change alone (commit cf3a0ef). It leaves the M9 straps, and
the bump model on them, as the plan gives them. M8 carries no signal, so
the denser mesh costs no routing. Run 022 is the top on it.

What did not run
----------------

The make call's own shell was stopped during the top's sign-off run, by a
stop meant for a scratch build beside it. The top's run went on to its end,
but the project's checks after it (four-state runs, scan shift, SLVT share,
IR split, levels, flat timing and skew) did not run in this call. They run
on the layout of run 022.
