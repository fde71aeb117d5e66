009: whole sign-off run of the scheduler on its new RTL
=======================================================

The layout of run 007 (RTL of commit 5446e9d) went through every check of
the sign-off command, with the bench as committed after it, and
parasitics that the command extracts.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 004
     - Run 009
   * - cells (synthesis)
     - 18,473
     - 23,108
   * - setup slack, func, SS
     - +8.7 ps
     - +11.1 ps
   * - hold slack, func, FF
     - +7.8 ps
     - +8.8 ps
   * - clock latency, SS
     - 204 ps
     - 213 ps
   * - clock skew
     - 26.9 ps
     - 28.1 ps
   * - static IR drop
     - 0.72%
     - 0.72% (limit 1%)
   * - DRC violations
     - 0
     - 0
   * - power on the workload
     - 16.7 mW
     - 17.5 mW

Every check passed on its own items except these:

::

  mutants    all: 20 of 30 caught (1 proved equivalent), at least 26 needed;
             control: 14 of 20, passes
  structure  17 unread inputs: cfg_wdata[16] to cfg_wdata[31], test_mode
  record     runs/signoff.csv has no row for txq_sched

The unread inputs are now listed with their reason: the configuration bus
is 32 bits wide at every target and the scheduler's registers use bits 15:0,
and its reset comes synchronized from the top, so ``test_mode`` has nothing
to bypass there. The rest of the failing items were rows of the pending
list that named every level, which now name the bank and the top only.
The mutant survivors are mostly pool words that the runs reach rarely and
reset values that no port shows.
