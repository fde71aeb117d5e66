040: make signoff with the new bench and the spread IR analysis
===============================================================

One ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=10`` on a clean
checkout of commit 4e5f719, with an empty HOME. Against release 1.0 (run
036, commit ff987d1) the commit adds the bench cases of run 039, the spread
IR analysis of run 038 as a step of ``make signoff``, the mutant proof
targets and the pending rows. The design, its constraints and its layout
flow are unchanged. The call rebuilt every level from its sources to GDS in
7 minutes, and every final DEF equals run 036's byte for byte. The whole
call took 1 h 41 min with other jobs on the machine.

Sign-off
--------

::

  SIGNOFF PASS txq_sched: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS txq_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  OPEN  ir           1 of 2 items passed, 1256 s
          fail drop/VSS: 2.2556 % (at most 2), 15.8 mV at u_sched (242.292, 31.953) [open: tool: ...]
  SIGNOFF OPEN liffey_txq (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

The top's IR drop is the only item that did not pass, and it is the tool
row of ``signoff/pending``, so the top's verdict is OPEN. Every figure that
the three runs wrote to ``runs/signoff.csv`` equals run 036's, so the file
did not change.

Project checks
--------------

::

  XPROP_CHECK PASS: RTL
  XPROP_CHECK PASS: netlist
  SCAN_SHIFT PASS: liffey_txq, 52 chains
  SLVT_SHARE PASS
  FAIL liffey_txq drops 2.256%, above 2.0%
  IR_SPLIT FAIL
  LEVELS_CHECK PASS
  FLAT TIMING func ss: MET with extracted parasitics at every level
  FLAT TIMING func ff: MET with extracted parasitics at every level
  FLAT TIMING shift ss: MET with extracted parasitics at every level
  FLAT TIMING shift ff: MET with extracted parasitics at every level
  BUDGET CHECK: PASS, every partition port within its budget in func and shift at ss and ff
  skew across levels 80.4 ps (latest register in u_bank3, earliest in liffey_txq), within the 120 ps limit
  PIN CHECK: PASS, 300 south-edge pins in the neighbour's order and as in the pin file
  VSS  worst   5.96 mV  0.851%
  IR_SPREAD PASS

The IR split fails on the sign-off command's figure, as in run 036, and
the target ends with an error for that reason alone.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 036
     - Run 040
   * - Setup at SS, bank, scheduler, top
     - +24.2, +23.6, +79.7 ps
     - the same
   * - Hold, worse corner
     - +8.7, +10.9, +13.7 ps
     - the same
   * - Flat timing, func SS setup and hold, FF hold
     - +21.5, +19.1, +8.7 ps
     - the same
   * - Static drop, sign-off
     - bank 0.22%, scheduler 0.72%, top 2.26%
     - the same
   * - Static drop, top, spread analysis
     - not run
     - 0.85% VSS, 0.82% VDD
   * - Mutants, bank, all and control
     - 26 of 30, 17 of 20
     - 26 of 30, 18 of 20 (control 99 caught)
   * - Mutants, scheduler
     - 26 of 30, 19 of 20
     - the same (29 caught)
   * - Mutants, top
     - 26 of 30, 19 of 20
     - 27 of 30 (10 caught), 19 of 20
   * - Coverage, top, lines and branches
     - 99.35%, 98.59%
     - 99.35%, 98.59%

Survivors of the draws, as the command lists them: bank 0, 2, 21 and 27 and
control 96 and 97; scheduler 4, 6, 15 and 27 and control 108; top 0, 7 and
17 and control 97. The top's 7 and 17 and the scheduler's 27 are proved
equal to the RTL by ``make mutant-proofs``, outside the sign-off command.

What stays open
---------------

- The top's sign-off is OPEN, not PASS, on the IR tool row.
- The project's IR split fails on the sign-off command's figure.
- The hand-off of release 1.0 was built from run 036. This run's layouts
  are the same, and the hand-off was not built again.
