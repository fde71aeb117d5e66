043: a buffer at every bank clock pin, and make signoff
=======================================================

Run 042 left ``u_bank0``'s clock pin at 153 ps of transition at SS, against
the bank's 60 ps budget (run 034). The clock tree stage gives each bank pin
a buffer of its own and sizes the four together. Where the tree builder had
already left a single buffer on the pin's net, the stage took that buffer
as the pin's own, wherever it stood. In run 042 the builder's leaf buffer
for ``u_bank0`` stood at x = 184.1 um, about 100 um east of the pin, and
drove 17.8 fF with a BUFx2.

Change
------

Commit e23bef8 keeps such a buffer only within 10 um of the pin
(``bank_pin_reach``); otherwise a new buffer goes 2 um below the pin, as
for a pin without one, and the sizing then picks its size. Only the top
was laid out again. Each of the four pins now has a buffer beside it, and
the sizing met the spread on its first round (9.0 ps, no delay buffers).

Run
---

One ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=8`` on a clean
checkout of commit e23bef8, with an empty HOME, in 1 h 42 min. The bank's
and the scheduler's final DEFs equal run 042's byte for byte, and the top's
equals that of a scratch build of the same commit.

::

  SIGNOFF PASS txq_sched: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS txq_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS liffey_txq: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every project check of the call passed::

  XPROP_CHECK PASS: RTL
  XPROP_CHECK PASS: netlist
  SCAN_SHIFT PASS: liffey_txq, 52 chains
  SLVT_SHARE PASS                       (12.92% in all)
  IR_SPLIT PASS                         (worst path 2.154%)
  LEVELS_CHECK PASS
  FLAT TIMING func ss: MET with extracted parasitics at every level
  FLAT TIMING func ff: MET with extracted parasitics at every level
  FLAT TIMING shift ss: MET with extracted parasitics at every level
  FLAT TIMING shift ff: MET with extracted parasitics at every level
  BUDGET CHECK: PASS, every partition port within its budget in func and shift at ss and ff
  skew across levels 68.5 ps (latest register in u_bank0, earliest in liffey_txq), within the 120 ps limit
  skew across levels 68.2 ps (latest register in u_bank0, earliest in liffey_txq), within the 120 ps limit
  PIN CHECK: PASS, 300 south-edge pins in the neighbour's order and as in the pin file
  IR_SPREAD PASS                        (VSS 0.810%, VDD 0.824%)

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 042
     - Run 043
   * - Bank clock pin transition at SS (sign-off layout)
     - 17.0 to 47.4 ps, 153.2 ps at ``u_bank0``
     - 11.7 to 16.6 ps (12.7 ps at ``u_bank0``)
   * - Bank clock pin arrival at SS
     - 326.4 to 343.3 ps
     - 314.4 to 331.5 ps
   * - Skew across levels, SS and FF
     - 92.2, 69.1 ps
     - 68.5, 68.2 ps
   * - Top, setup at SS and hold (sign-off)
     - +94.7, +13.3 ps
     - +103.3, +14.3 ps
   * - Flat func SS setup, SS hold, FF hold
     - +10.0, +19.1, +8.7 ps
     - the same
   * - Least budget margin, top setup (SS) and hold (FF)
     - +108.3, +3.1 ps
     - +83.1, +13.2 ps
   * - Top drop, VSS and VDD (sign-off)
     - 1.61%, 1.52%
     - the same
   * - SLVT share, top and in all
     - 4.1%, 12.9%
     - 4.3%, 12.9%

The earlier clock at the banks pulled the top's own registers earlier too
(mean 685.5 ps at SS, against 717.1), and the tightest top segment is now
the scheduler's ``scan_in[3]`` at 552.9 ps of its 636. The least hold
margin moved from the scheduler's activation outputs (+3.1 ps) to its
decision outputs (+13.2 ps).

What stays open
---------------

- No check holds a bank's clock pin to its 60 ps budget; the sign-off's
  electrical check holds it to the bank view's 320 ps. A miss like run
  042's would show only in the integration notes' figures.
- No ``--release`` run was made.

In the same checkout, ``make handoff HANDOFF_RUN=043`` and ``make
handoff-check`` passed (``HANDOFF READ-BACK: PASS``), with the manifest
naming commit e23bef8.
