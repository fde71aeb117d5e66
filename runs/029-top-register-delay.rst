029: the top's registers delayed to the banks
=============================================

Run 028 measured 121.4 ps of skew across levels at SS, over the limit of
120 ps. The tree builder put the top's own registers at 585 to 627 ps and
the latest bank register at 706 ps (flat arrivals). All the top's 6,071
registers hang below one tree buffer (``clkbuf_4_0__f_core_clk``) that
clocks no bank, so the top's clock tree stage (commit dada652) now puts
BUFx4 delay buffers in front of that buffer until the mean late arrival
of the top's registers is within half a buffer's delay (15 ps) of the
banks' mean, both estimated at SS. One buffer took the top's mean from
600.6 to 634.9 ps. The scheduler's own step, which follows it, then needs
one delay buffer instead of two. The bank and scheduler layouts are those
of run 028.

::

  top registers, round 0: mean 600.6 ps, 40.4 ps ahead of the banks', behind clkbuf_4_0__f_core_clk
  top registers, round 1: mean 634.9 ps, 6.1 ps ahead of the banks', behind clkbuf_4_0__f_core_clk
  scheduler clock pin, round 0: registers 34.3 ps ahead of the banks'
  scheduler clock pin, round 1: registers 0.9 ps ahead of the banks'

Flat arrivals at SS after the change (``make flat-timing clock-skew``), ps:

::

  level        registers      min     mean      max
  liffey_txq       6071    620.3    640.5    663.4
  u_bank0          9515    635.3    649.1    682.5
  u_bank1          9515    638.3    652.1    685.4
  u_bank2          9515    657.7    671.5    704.8
  u_bank3          9515    659.6    673.4    706.7
  u_sched          3284    640.2    648.0    682.9
  skew across levels 86.5 ps (latest register in u_bank3, earliest in liffey_txq), within the 120 ps limit
  skew across levels 82.2 ps (latest register in u_bank3, earliest in liffey_txq), within the 120 ps limit

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 028
     - Now
   * - skew across levels, SS
     - 121.4 ps
     - 86.5 ps
   * - skew across levels, FF
     - 100.1 ps
     - 82.2 ps
   * - flat setup, SS (func)
     - +0.9 ps
     - +0.9 ps
   * - flat hold, SS and FF (func)
     - +22.1 and +10.1 ps
     - +22.1 and +10.1 ps
   * - top, flow's timer after routing
     - +86.2 / +15.7 ps
     - +86.6 / +15.6 ps

The slacks named in flat timing are those of paths inside the banks, which
the change does not touch. The paths between levels keep at least 30 ps of
hold at FF and more than 400 ps of setup at SS.

A clean checkout of commit 94ee31f (this change and the bench of run 030)
gave the same figures in ``make test``: 32 passed, 0 failed, in 22 minutes
51 seconds with an empty HOME.

Sign-off of the top
-------------------

``signoff run -j 6 --record signoff/liffey_txq.toml`` on a clean checkout
of commit 94ee31f, with the layouts of this run, passed every check but
one in 88 minutes (largest process 22 GB):

::

  PASS  drc          3 of 3 items passed, 5302 s
  FAIL  levels       0 of 2 items passed, 0 s
          fail txq_bank: no run of its own has judged this GDS; see 'signoff help levels'
          fail txq_sched: no run of its own has judged this GDS; see 'signoff help levels'
  SIGNOFF FAIL liffey_txq (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

Without those runs it also took the partitions' power from their Liberty
views alone (8.7 mW for the whole top), so its power and drop figures are
not used. The build folder of this run held no sign-off runs of the
partitions, and
the partitions' GDS files had been merged again from the same layouts, so
that only the date in their headers differed from those that run 028
judged. The partitions' GDS files and sign-off runs of run 028 were put in
the build folder, the top's GDS was merged again from them, and the levels
check alone then passed. The whole run was started again on these files
with ``-j 10``:

::

  PASS  drc          3 of 3 items passed, 3580 s
          note: the deck ran on 304 of the die's 1519 windows; --seed draws others
  SIGNOFF PASS liffey_txq: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

It took 60 minutes with ``-j 10`` (largest process 22 GB). Setup +89.4 ps, hold
+14.9 ps, static drop 1.58% (limit 2%) with each partition at the power of
its own run, 279.5 mW on the workload window. The IR split on this top
(``make ir-split``) gives 2.300% on the worst path.

The project's checks on this layout (``make xprop xprop-layout
scan-shift slvt-share levels-check ir-split``), with the partitions' final
netlists:

::

  XPROP_CHECK PASS: RTL
  XPROP_CHECK PASS: netlist
  SCAN_SHIFT PASS: txq_bank, 10 chains
  SCAN_SHIFT PASS: txq_sched, 4 chains
  SCAN_SHIFT PASS: liffey_txq, 52 chains
  SLVT_SHARE PASS                       (8.49% in all, top 4.06%)
  LEVELS_CHECK PASS
  IR_SPLIT PASS                         (worst path 2.300%)

What this run did not cover
---------------------------

The bank and the scheduler were not run through the sign-off command
again. Their layouts are those of run 028, built from the same RTL,
constraints and flow, and their bench, coverage and mutant checks passed
with the bench of run 030 on their own (run 030).
