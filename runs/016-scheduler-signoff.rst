016: the scheduler signed off whole again
=========================================

The scheduler of run 007 (unchanged RTL) was laid out again on this
machine, to the picosecond of run 007, and run whole through the sign-off
command, so that the top's levels check has a run of it on the current GDS.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 009
     - Now
   * - setup slack, func, SS
     - +11.1 ps
     - +11.1 ps
   * - hold slack, func, FF
     - +8.8 ps
     - +8.8 ps
   * - static IR drop (limit 1%)
     - 0.72%
     - 0.72%
   * - power on the workload
     - --
     - 17.5 mW
   * - lines and branches covered
     - 100%, 100%
     - 100%, 100%
   * - mutants caught, all / control
     - 20 of 30 / 14 of 20
     - 19 of 30 / 14 of 20

Every check passed except the mutant bar (at least 26 of 30) and the
pending row for the record, which the run now wrote. The scheduler's RTL
is unchanged, but the bench now runs against the bank with the victim
buffer change, and one mutant fewer is caught than in run 009. The
survivors include pool words that the runs reach rarely (for example
``u_pool.g_entry[12].u_word.changed`` stuck at 1) and reset values of
counters that no port shows.
