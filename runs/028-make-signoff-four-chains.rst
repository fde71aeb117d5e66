028: make signoff with four scheduler chains
============================================

The scheduler's two scan chains held 1,641 flops each, against the plan's
limit of about 1,000, because the scheduler synthesizes to about 23,000
cells and 3,282 flops where the plan estimated 15,000 cells. Commit 9d6b073
widens the scheduler's scan ports to 4 bits and the top's to ``[51:0]``
(banks 39 to 0, scheduler 43 to 40, the top's own chains 51 to 44). The
layout flow stitches four chains in the scheduler and starts the top's own
chains at port 44, and the floorplan check expects four scheduler chains.
The scheduler's chains now hold 820 and 821 flops.

``make signoff SIGNOFF_ARGS=--record`` (``SIGNOFF_JOBS`` 6) then ran on a
clean checkout of commit 46b1ab5, with an empty HOME and an empty build
folder. It built every level from its sources (about 4 minutes), ran the
sign-off command on the bank and the scheduler side by side and on the top
after them, and then the project's checks. The call took 2 hours 21
minutes, with the largest process at 21 GB. A bench run of 3 cores went
beside it.

::

  SIGNOFF PASS txq_sched: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
  SIGNOFF PASS txq_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
  PASS  drc          3 of 3 items passed, 5148 s
          note: the deck ran on 304 of the die's 1519 windows; --seed draws others
  PASS  levels       2 of 2 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s
  SIGNOFF PASS liffey_txq: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

This is the first sign-off run of the top on the final floorplan (the bank
at 62%, the die at 484.6 by 302.9 um).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``txq_bank``
     - ``txq_sched``
     - ``liffey_txq``
   * - setup slack, SS
     - +13.2 ps
     - +13.7 ps
     - +87.8 ps
   * - hold slack
     - +8.5 ps
     - +10.4 ps
     - +15.4 ps
   * - power on the workload window
     - 62.5 mW
     - 20.8 mW
     - 279.5 mW
   * - static IR drop (limit)
     - 0.21% (1%)
     - 0.72% (1%)
     - 1.58% (2%)
   * - synthesized cells
     - 60,805
     - 22,621
     - 12,003

Project checks
--------------

Run by the same call after the sign-off runs, on the same layouts:

::

  XPROP_CHECK PASS: RTL
  XPROP_CHECK PASS: netlist
  SCAN_SHIFT PASS: txq_bank, 10 chains
  SCAN_SHIFT PASS: txq_sched, 4 chains
  SCAN_SHIFT PASS: liffey_txq, 52 chains
  SLVT_SHARE PASS                       (8.48% in all)
  IR_SPLIT PASS                         (worst path 2.300%)
  LEVELS_CHECK PASS
  FLAT TIMING func ss: MET with extracted parasitics at every level
  FLAT TIMING func ff: MET with extracted parasitics at every level
  FLAT TIMING shift ss: MET with extracted parasitics at every level
  FLAT TIMING shift ff: MET with extracted parasitics at every level
  skew across levels 121.4 ps (latest register in u_bank3, earliest in liffey_txq), OVER the 120 ps limit
  skew across levels 100.1 ps (latest register in u_bank3, earliest in liffey_txq), within the 120 ps limit

The skew across levels at SS failed, so the call ended with an error.
Flat timing gave +0.9 ps of setup and +22.1 ps of hold at SS and +10.1 ps
of hold at FF.

Cause
-----

The flat arrivals at SS (ps) show the top's own registers about 50 ps
ahead of the banks':

::

  level        registers      min     mean      max
  liffey_txq       6071    585.0    604.1    626.8
  u_bank0          9515    637.3    651.1    684.4
  u_bank1          9515    637.0    650.8    684.1
  u_bank2          9515    657.1    670.9    704.2
  u_bank3          9515    659.2    673.0    706.4
  u_sched          3284    638.1    645.8    680.8

On this placement the tree builder reached ``u_bank2`` and ``u_bank3``
about 60 ps after ``u_bank0`` and ``u_bank1``, whose pins therefore got
three delay buffers to match them. The top's registers stayed where the
tree builder put them, so the latest bank register came 121.4 ps after
the earliest top register. Run 029 changes the top's clock tree stage.

What this run did not cover
---------------------------

The bench cases of run 030 came after this commit, so the bench, coverage
and mutant figures here are of the earlier bench.
