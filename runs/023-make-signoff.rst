023: make signoff in one call, every level passes
=================================================

``make signoff SIGNOFF_ARGS=--record`` (``SIGNOFF_JOBS`` 6) on a clean
checkout of commit edc16ba, with an empty HOME and an empty build folder.
It built every level from its sources to GDS and the partitions' views (17
minutes), ran the sign-off command on the bank and the scheduler side by
side and on the top after them, and then the project's checks. The whole
call took 2 hours 41 minutes, on a machine shared with a bench run and CI
for part of it. This is the first single call that gives SIGNOFF PASS at
every level since the top's grid change of run 022.

::

  SIGNOFF PASS txq_sched: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
  SIGNOFF PASS txq_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
  PASS  drc          3 of 3 items passed, 5847 s
          note: the deck ran on 323 of the die's 1612 windows; --seed draws others
  PASS  levels       2 of 2 items passed, 0 s
  SIGNOFF PASS liffey_txq: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every figure that ``--record`` wrote equals the one that runs 021 and 022
left in ``runs/signoff.csv``, which is therefore unchanged. The layouts are
the same, figure for figure, as those of the earlier builds.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``txq_bank``
     - ``txq_sched``
     - ``liffey_txq``
   * - setup slack, SS
     - +19.9 ps
     - +11.1 ps
     - +82.1 ps
   * - hold slack
     - +9.5 ps
     - +8.8 ps
     - +12.8 ps
   * - power on the workload window
     - 63.2 mW
     - 21.5 mW
     - 283.0 mW
   * - static IR drop (limit)
     - 0.34% (1%)
     - 0.72% (1%)
     - 1.66% (2%)
   * - DRC windows, violations
     - 58 of 288, none
     - 36 of 70, none
     - 323 of 1,612, none

Project checks
--------------

Run by the same call after the sign-off runs, on the same layouts:

::

  XPROP_CHECK PASS: RTL
  XPROP_CHECK PASS: netlist
  SCAN_SHIFT PASS: liffey_txq, 50 chains
  SLVT_SHARE PASS                       (11.79% in all)
  IR_SPLIT PASS                         (worst path 2.383%)
  FAIL txq_bank starting utilization 50.0%, target 62% within 1 point
  LEVELS_CHECK FAIL
  FLAT TIMING func ss: MET with extracted parasitics at every level
  FLAT TIMING func ff: MET with extracted parasitics at every level
  FLAT TIMING shift ss: MET with extracted parasitics at every level
  FLAT TIMING shift ff: MET with extracted parasitics at every level
  skew across levels 69.3 ps (latest register in u_bank3, earliest in u_sched), within the 120 ps limit
  skew across levels 61.9 ps (latest register in u_bank3, earliest in u_sched), within the 120 ps limit

Scan shift also passed on the bank (10 chains) and the scheduler (2 chains)
alone. Flat timing gave +1.6 ps of setup and +20.9 ps of hold at SS, and
+10.2 ps of hold at FF, in the func mode. The levels check fails on the
bank's starting utilization alone, as ``signoff/pending`` lists, so the make
call ended with an error, and the design is not signed off.

What this run did not cover
---------------------------

The bench case of run 024 came after this commit. Its bench, coverage and
mutant checks ran at every level on their own (run 024); the rest of this
run does not depend on the bench.
