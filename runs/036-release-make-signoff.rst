036: make signoff on the release commit
========================================

One ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=10`` on a clean
checkout of commit ff987d1 (release 1.0), which holds every change of runs
032 to 035 and 037: 34 cache entries, the reset synchronizer, the ring
clock's own scan chain, the bump sources of the top's sign-off, the
scheduler's scan port budget and clock pin delay, flat timing with the
sign-off's extraction, and the bench of runs 032, 033 and 037. It rebuilt
every level from its sources to GDS and took 1 h 22 min (largest process
21 GB). The layouts equal those judged on the way in run 035 (every final
DEF byte for byte).

Sign-off
--------

::

  SIGNOFF PASS txq_sched: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS txq_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  FAIL  ir           1 of 2 items passed, 912 s
          fail drop/VSS: 2.2556 % (at most 2), 15.8 mV at u_sched (242.292, 31.953)
          note: static, with ideal supplies: VDD at the 180 points of power.sources; VSS at the 180 points of power.sources
  SIGNOFF FAIL liffey_txq (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults, record

``record`` is not applicable because the run wrote its figures to
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``txq_bank``
     - ``txq_sched``
     - ``liffey_txq``
   * - Setup, SS
     - +24.2 ps
     - +23.6 ps
     - +79.7 ps
   * - Hold, worse corner
     - +8.7 ps
     - +10.9 ps
     - +13.7 ps
   * - Static drop (limit)
     - 0.22% (1%)
     - 0.72% (1%)
     - 2.26% VSS, 1.83% VDD (2%)
   * - Power on the workload window
     - 62.8 mW
     - 20.6 mW
     - 280.7 mW, the partitions included
   * - Cells (synthesis), die area
     - 63,943, 24,056 um²
     - 22,621, 5,888 um²
     - 12,029 own, 146,804 um²
   * - Coverage, lines and branches
     - 99.73%, 98.49%
     - 100%, 100%
     - 99.35%, 98.59%
   * - Mutants, all and control
     - 86.7%, 85%
     - 86.7%, 95%
     - 86.7%, 95%
   * - DRC and router violations
     - 0, 0
     - 0, 0
     - 0, 0

Every other check of the top passed: crossings (both reset pins as scheme
``reset``), levels, equivalence, gate simulation, LVS, DRC on the command's
sampled windows, and the die area goals at all three levels.

The top's IR miss
-----------------

The top now feeds VDD and VSS at the plan's bumps, where runs before 036
fed them along every M9 strap (1.58% in run 029). The worst node is
``u_sched`` itself: the command puts each hardened partition's whole power
on one node of its supply pin, and the scheduler's 20.63 mW enters at one
point of one of its nine M6 VSS straps, 10 um from a VSS bump. That node
drops 15.8 mV (2.26%), and the banks' nodes 7.9 to 11.0 mV. No cell of the
top's own drops more than 8.1 mV on VSS (1.16%) or 6.7 mV on VDD (0.95%) in
the same run (read from the run's voltage files). The miss is listed in
``signoff/pending`` with a reason starting "tool:", since the figure rests on
the point load rather than on the grid; no project check that spreads a
partition's current over its pins stands in yet, so the top's drop at the
bumps with the partitions' current spread is not measured.

Project checks in the same call
-------------------------------

::

  XPROP_CHECK PASS: RTL
  XPROP_CHECK PASS: netlist
  SCAN_SHIFT PASS: liffey_txq, 52 chains     (banks 984 or 985 flops, scheduler 820 or 821, top 132 on the ring clock and 867 or 868)
  SLVT_SHARE PASS                            (top 3.81%, bank 14.02%, scheduler 7.03%, in all 12.84%)
  worst path    2.978%
  FAIL liffey_txq drops 2.256%, above 2.0%
  IR_SPLIT FAIL
  LEVELS_CHECK PASS                          (bank 62.0%, scheduler 64% at start; channels 11.982 and 12.000 um)
  FLAT TIMING func ss: MET with extracted parasitics at every level      (setup +21.5 ps, hold +19.1 ps)
  FLAT TIMING func ff: MET with extracted parasitics at every level      (hold +8.7 ps)
  FLAT TIMING shift ss: MET with extracted parasitics at every level
  FLAT TIMING shift ff: MET with extracted parasitics at every level
  BUDGET CHECK: PASS, every partition port within its budget in func and shift at ss and ff
  skew across levels 80.4 ps (latest register in u_bank3, earliest in liffey_txq), within the 120 ps limit
  skew across levels 72.7 ps (latest register in u_bank3, earliest in liffey_txq), within the 120 ps limit
  PIN CHECK: PASS, 300 south-edge pins in the neighbour's order and as in the pin file
  bump sources match the power grid stage: sources.VDD 180 points, sources.VSS 180 points

The IR split fails on the top's figure above. The budget check's smallest
margins: the top's segment +95.5 ps at SS (the scheduler's scan inputs, on
636 ps) and hold +5.2 ps at FF (``u_bank1``'s request outputs); the
partitions' own segments +56.3 ps setup and +42.0 ps hold. The table is
``doc/budgets.rst`` (``make budget-table BUDGET_RUN=036``).

Hand-off
--------

In the same checkout, ``make handoff HANDOFF_RUN=036`` built 72 files (837
MB) into ``build/handoff/`` with their manifest, and ``make handoff-check``
read the top's views back at SS, TT and FF in both modes::

  HANDOFF READ-BACK: PASS

The manifest names the commit as ff987d1-dirty, since the run had rewritten
``runs/signoff.csv`` and the budget table in that checkout.

The ECO stage was not used: no violation was left for it on any routed
database.
