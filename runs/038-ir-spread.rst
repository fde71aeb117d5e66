038: the top's static drop with the partitions' current spread
==============================================================

Run 036 failed the top's IR drop at 2.26% on VSS against its 2%. The worst
node is where the sign-off command loads the scheduler, and it is listed in
``signoff/pending`` as a tool row. No project analysis stood in for it. This
run adds one, ``make ir-spread``, and reads it on run 036's layout and
power. The design, its constraints and its layout flow are unchanged.

The sign-off reading, again
---------------------------

The sign-off command's IR check was run again on run 036's layout, with the
same command version (1.6d), as ``signoff run signoff/liffey_txq.toml --only
power,ir`` in the release checkout::

  fail drop/VSS: 2.2556 % (at most 2), 15.8 mV at u_sched (242.292, 31.953)
  note: static, with ideal supplies: VDD at the 180 points of power.sources; VSS at the 180 points of power.sources

The figure has not moved. Its current file shows how the scheduler's load
enters the grid. Each of the scheduler's eight VSS pin straps on M6 gets one
node at the partition's centre line (x = 242.292 um), and the whole 29.5 mA
(20.63 mW at 0.7 V) leaves through those eight nodes, 3.5 to 4.2 mA each,
along 2.3 and 3.1 um of 0.288 um M6 to the nearest M7 straps. In the
partition, the same current comes up through the M5 to M6 vias every 2.7 um
along every strap. The VDD reading (1.83%, 12.8 mV) is at the scheduler's
node as well. The worst cell of the top's own is at 8.1 mV (1.16%).

The project's analysis
----------------------

``make ir-spread`` runs the router's grid analysis on the routed top
database. It uses the per-instance power of the top's sign-off run
(``power/instances.tsv``), gives each partition the power of its own
sign-off run (62.84 mW a bank, 20.63 mW the scheduler), and feeds each rail
at the plan's 180 bump points, at 0.7 V. Layer resistances are the
platform's, per micron at each layer's minimum width, turned into sheet
resistance. M8 and M9 have no figure there and take M7's. The analysis
spreads a partition's current over the nodes of its supply pins. It fails
above the top's 2% on either rail, or when a rail's figure or its voltage
file is missing. It runs in ``make signoff`` after the top's sign-off, and
its two bad cases (``tests/cases/ir_spread_over`` at 2.29% and
``tests/cases/ir_spread_missing`` without VDD) run in CI.

On run 036's layout and power::

  instances with power: 24078
  VDD  worst   5.77 mV  0.824%
       partition   5.77 mV  0.825%  u_bank1 (184.3050, 182.5770)
       cells       5.60 mV  0.800%  rebuffer8 (290.0880, 299.9700)
  VSS  worst   5.96 mV  0.851%
       partition   5.37 mV  0.767%  u_sched (242.2920, 31.9530)
       cells       5.96 mV  0.851%  clkbuf_leaf_68_core_clk (263.7900, 8.6400)
  IR_SPREAD PASS

Its current file shows the spread. The scheduler's 29.5 mA leaves through
400 M6 to M7 via segments over the partition, none above 0.22 mA, and each
bank's 89.8 mA through 1,634, none above 0.18 mA.

The same analysis was run on each partition's own layout and power, fed at
its ports, to compare it with the sign-off command where neither has a
partition to load:

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off, VDD and VSS
     - This analysis, VDD and VSS
   * - ``txq_sched``
     - 0.71%, 0.72%
     - 0.68%, 0.93%
   * - ``txq_bank``
     - 0.22%, 0.19%
     - 0.29%, 0.25%

The analysis reads higher than the sign-off on three of the four rails and
0.03 points lower on the fourth, so on cells alone it is not the more
lenient of the two. On the top it reads the top's own cells at 0.80% and 0.85%,
against the sign-off's 0.95% and 1.16%, which include the rise of the local
ground around the scheduler's point load.

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off (run 036)
     - ``make ir-spread`` (run 036's layout)
   * - VSS worst
     - 2.26%, at the scheduler's node
     - 0.85%, at a top cell beside the scheduler
   * - VDD worst
     - 1.83%, at the scheduler's node
     - 0.82%, at bank 1's node
   * - Worst at a partition
     - 2.26%
     - 0.83%
   * - Worst path with the partition's own drop
     - 2.98%
     - 1.57% (0.85% and the scheduler's 0.72%)

Mutant proofs
-------------

The scheduler's mutant 27 (host 2's slot clock gate always enabled) had
ended undecided after 1,288 s with its mutated copy synthesized (run 033).
A proof can now take the mutated copy written as a reference like the
original and lowered to gate cells without optimization (``lowered`` in
the Makefile), so that its registers and logic stay beside the original's.
Under it ``make mutant-proof-txq_sched-27`` ends equivalent from a reset of
2 cycles in about 2 minutes, with ``scan_en`` held at 0 and registers not
paired by name. The scheduler's control 108 changes an output, and in the
same form its proof ends ``NOT-EQUIVALENT``, as ``make mutant-proof-bad``
requires.

The same form was tried on other survivors, each with 4 threads:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Setting
     - Result
   * - scheduler 15
     - 1,800 s
     - no answer at 1,676 s, no relation between the registers found
   * - scheduler 15
     - 2,400 s, unset registers coupled
     - no answer at 2,176 s
   * - bank 27 (whole bank)
     - 1,800 s
     - no answer at 1,594 s
   * - bank 27 (whole bank)
     - 2,400 s, unset registers coupled
     - no answer at 1,848 s

The bank's patches for 0, 27 and control 96 and their set-up are kept
(``make mutant-proof-txq_bank-N``), but none is proved, so they stay listed
survivors. The bank's 0 and control 96 were not run.

What stays open
---------------

- The sign-off command's reading stays a fail, and the row in
  ``signoff/pending`` stays. The project's analysis stands in for it and
  passes, but it is not the sign-off.
- The project's IR split check still reads the sign-off command's figure
  and fails on the top's share.
- The analysis spreads a partition's current evenly over its supply pin
  nodes. A partition's own hot spot, such as the scheduler's register file
  corner, is not carried to the top. That partition's own drop is judged by
  its own sign-off, and the sum of the two stays under the 3% path total.
- The power file, the partitions' power and the comparison above are all
  from run 036. The analysis has not yet been part of a whole ``make
  signoff`` call.
