035: the bank at 34 cache entries
==================================

Run 001 kept ``CACHE_ENTRIES`` at 32 as "the value within 8 to 40 nearest
64,000", on counts of 31,165 cells at 8, 59,315 at 32 and 67,701 at 40. Its
own figures did not support the choice: 40 entries were nearer 64,000 than
32 (3,701 cells off against 4,685), and at about 1,100 cells an entry the
nearest value lay between them. The choice was made again on the RTL of
commit f4cd9e6 with ``scripts/cache_entries_sweep.sh``, which synthesizes
the bank at each value with only the parameter's default changed:

::

  entries     cells  off_64000
  32          60814       3186
  33          62596       1404
  34          63952         48
  35          64940        940
  36          65710       1710
  37          67392       3392
  40          70362       6362

``CACHE_ENTRIES`` is now 34 (commit 086118a), 48 cells under the
specification's estimate of 64,000 a bank. Nothing else in the bank changed.
At 34 entries the bank's synthesis estimate misses the clock by 19 ps (2.1%),
as it did at 32 (20 ps). The bench passes every run on the new RTL
(``signoff run signoff/txq_bank.toml --only design,bench``).

Layout at the new size
----------------------

The bank keeps the specification's 62% starting utilization (9,880 um² of
cells after the scan swap over 15,939 um² of free rows) and grows only in
width: core 101.7 um, die 103.8 by 231.7 um (24,056 um², under the goal of
25,000 um²), against 100.5 um at 32 entries. Its chains hold 984 flops each.
The top's outline stays 484.6 by 302.9 um: the floorplan script places the
four wider banks with 11.98 um channels and gives the outer margins the
rest, 16.6 um each instead of 23.3 um. The south pin file was written again
for the new margins (``make south-pins``), 300 pins 1.488 um apart from
x = 19.836 um in the same order.

The bank was judged at placement and global route before routing:

.. list-table::
   :header-rows: 1

   * - Stage (bank, flow's timer)
     - 32 entries (run 028)
     - 34 entries
   * - placement, setup / hold
     - --
     - +7.3 / +14.5 ps
   * - clock tree, setup / hold
     - +9.8 / +10.0 ps
     - +10.8 / +10.1 ps
   * - global route, setup
     - -20.2 ps
     - -6.8 ps
   * - global route overflow
     - 353 edges, 0.016 per um²
     - 3,159 edges, 0.135 per um²
   * - detailed route
     - 0 violations
     - 0 violations, +4.1 / +10.2 ps

The congestion map put 1,600 of the 3,159 overflowing edges in the
north-east of the logic region (x 70 to 100 um, y 180 to 231 um), between
the north row of macros and the east column, where the 32-entry bank also
had its overflow. The figure stayed under the 0.24 per um² at which the
bank had routed before (run 025), so the bank went on to detailed routing,
which ended with no violation.

Flat timing across the levels on the new layouts (``make flat-timing
clock-skew``), before the scheduler changes that follow: setup at SS +4.1 ps
(inside the banks), hold +17.8 ps at SS; skew across levels 87.1 ps at SS
and 76.9 ps at FF.

Further changes on the way
--------------------------

- The top's scan chain 44 now holds only the ring clock's 132 flops (commit
  6cc2c78), since shift mode, with the two clocks unrelated, times no hold
  on a chain link between them. Its ports are timed on the ring clock
  (commit afb2952): in functional mode the flow's timer had read the
  core-clocked ``scan_in[44]`` into ring flops as a crossing (-57.5 ps).
- The partition budget check (``make budget-check``) found the scheduler's
  scan inputs over the top's 500 ps (561.9 ps for ``scan_in[3]``, the
  wire from the north edge down the channel to the strip) and five of its
  configuration outputs short of the hold budget by up to 1.9 ps (the
  scheduler's registers 28.5 ps ahead of the top's stations). The scheduler's
  scan ports now give the top 70% of the period, and the top's clock tree
  stage delays the scheduler's clock pin until it is within half a buffer's
  delay of the banks, as it does for the top's own registers.

The sign-off figures of these layouts are in run 036.
