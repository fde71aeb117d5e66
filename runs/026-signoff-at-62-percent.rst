026: sign-off runs on the 62% layouts
=====================================

The layouts of run 025 went to the sign-off command level by level, each
run with ``-j 6`` and ``--record``. Two of the bank's runs failed and each
led to a fix in its placement, and the top's clock tree was changed after
the flat skew. No single ``make signoff`` call over the final layouts has
been made yet, and the top's sign-off run on its final layout is still to
come.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - Level
     - Layout
     - Result
   * - ``txq_sched``
     - final (placed with the placer's modes on)
     - SIGNOFF PASS, 27 checks. Setup +19.8 ps, hold +11.9 ps, drop
       0.72%, 21.3 mW.
   * - ``txq_bank``
     - first 62% layout
     - FAIL on IR drop alone: 1.59% of VDD (limit 1%) at
       ``u_activation.delay_queue[46]`` (1.9, 17.6 um), 26 checks passed.
   * - ``txq_bank``
     - two rows kept free under every macro
     - FAIL on LVS alone: one n-well without a tap at (60.7, 187.1 um), in
       a short row piece between two macros of the north row, whose tap
       had gone with the free rows. IR drop 0.27%, 26 checks passed.
   * - ``txq_bank``
     - final, free rows under the two columns only
     - SIGNOFF PASS, 27 checks. Setup +13.2 ps, hold +8.5 ps, drop 0.21%,
       62.5 mW.
   * - ``liffey_txq``
     - the final floorplan, with the clock tree and the bank before their
       last changes
     - Ended by the machine running out of memory while the bank's
       second run and the layout of the other fixes went beside it. The
       26 checks that had finished passed, IR drop, LVS, routing and
       mutants among them. DRC had not finished.

::

  SIGNOFF PASS txq_sched: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
  FAIL  ir           1 of 2 items passed, 2624 s
          fail drop/VDD: 1.5859 % (at most 1), 11.1 mV at u_activation.delay_queue[46]$_DFF_P_ (1.863, 17.55)
  FAIL  lvs          6 of 7 items passed, 315 s
          fail wells: 1 n-wells reach no tap (fill every row): 60.696,187.11 um
  SIGNOFF PASS txq_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

``runs/signoff.csv`` holds the figures of the final bank and scheduler
runs. Its top rows are still those of run 023.

Flat timing and skew
--------------------

The first flat run on these layouts, with the top's clock tree as run 023
left it, met timing everywhere but measured a skew of 182.1 ps across
levels at SS (109.5 ps at FF), from ``u_sched`` to ``u_bank0``. The
scheduler's registers were clocked 80 ps ahead of the banks', and
``u_bank0``, whose clock pin had the weakest buffer, 50 ps after the other
banks. The top's clock tree stage now
sizes the banks' pin buffers for the least spread of register arrival
(pin arrival plus the bank's own tree at the pin's slew) and puts delay
buffers in front of the scheduler's pin until its registers are within one
buffer's delay of the banks' (two buffers here). On the final layouts
(``make flat-timing clock-skew``):

::

  FLAT TIMING func ss: MET with extracted parasitics at every level
  FLAT TIMING func ff: MET with extracted parasitics at every level
  FLAT TIMING shift ss: MET with extracted parasitics at every level
  FLAT TIMING shift ff: MET with extracted parasitics at every level
  skew across levels 115.1 ps (latest register in u_bank0, earliest in liffey_txq), within the 120 ps limit
  skew across levels 82.2 ps (latest register in u_bank3, earliest in liffey_txq), within the 120 ps limit

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 023
     - Now
   * - Flat setup at SS, hold at SS and FF (func)
     - +1.6, +20.9, +10.2 ps
     - +0.9, +22.1, +10.1 ps
   * - Skew across levels at SS, FF
     - 69.3, 61.9 ps
     - 115.1, 82.2 ps (182.1, 109.5 before the tree change)
   * - Top routed WNS, hold, violations
     - +76.2, +13.2 ps, 0
     - +117.6, +16.1 ps, 0

The skew at SS keeps only 4.9 ps of margin: the top's own registers are
still clocked about 60 ps before the banks', and ``u_bank0`` about 30 ps
after the other banks. A run that lists a skew miss in ``signoff/pending``
(key ``clock_skew_ss`` or ``clock_skew_ff``) now lands, as a listed flow
miss does; there is no such row.

Project checks
--------------

Run on the final layouts (``make -k xprop xprop-layout scan-shift
slvt-share levels-check``):

::

  XPROP_CHECK PASS: RTL
  XPROP_CHECK PASS: netlist
  SCAN_SHIFT PASS: txq_bank, 10 chains
  SCAN_SHIFT PASS: txq_sched, 2 chains
  SCAN_SHIFT PASS: liffey_txq, 50 chains
  SLVT_SHARE PASS                       (8.65% in all)
  txq_bank   starting utilization  62.0% (target 62%): cells with scan 9402.8 um2 over 15170.2 um2 free
  txq_sched  starting utilization  64.0% (target 64%): cells with scan 3365.9 um2 over 5261.2 um2 free
  LEVELS_CHECK PASS

The levels check passes for the first time, since the bank starts at 62%.
The SLVT share is bank 8.8%, scheduler 11.1% and top 3.7%.

Not run or not passed
---------------------

- The top's sign-off on its final layout, and with it the IR split, which
  reads the top's drop from that run.
- A single ``make signoff`` call from a clean checkout over these layouts.
- The scheduler's layout was rebuilt after the bank's last placement
  change (the placement script changed) and came out the same, DEF for
  DEF, as the one that passed, so its run stands.
