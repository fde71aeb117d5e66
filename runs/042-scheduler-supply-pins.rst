042: the scheduler's supply pins at 2.7 um, and make signoff
============================================================

Runs 036 and 040 left the top's static drop open at 2.26% on VSS against
its 2%. The sign-off command loads a hardened partition at one node of each
of its M6 supply pin straps, on the partition's centre line. The scheduler
draws 20.6 mW in 136 by 43 um (3.5 W/mm², against 2.6 in a bank), and with
its straps at 5.4 um each of its eight VSS straps took 3.5 to 4.2 mA at its
node. In the command's current file about half of that node's 15.8 mV lies
on the 2.3 and 3.1 um of 0.288 um M6 between the node and the two nearest
top M7 straps, and most of the rest in the vias up to them.

Change
------

Commit dc9253a puts the scheduler's M6 supply straps at 2.7 um, 16 for each
rail, so that each node takes half the current. Nothing else changed. The
bank, the top's grid and bump points, the constraints and the RTL are as in
run 040. The scheduler's M6 now carries supply on a quarter of its width in
place of an eighth. Global route overflow went from 8 to 14 edges, and the
worst path, from the pool to the active bitmap's register file, lost 16 ps
at the flow's final stage (+22.5 to +6.3 ps), mostly on the last wire into
the register file's write data pin.

The same layouts were first built in a scratch checkout, and the sign-off
command's ``power,ir`` groups read the top there with the scheduler's own
full sign-off run beside it. The partitions' power counts only from a full
run of their own, so a ``--only power`` run of a partition does not serve.

Run
---

One ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=8`` on a clean
checkout of commit dc9253a, with an empty HOME, in 1 h 48 min. The bank's
final DEF equals run 040's byte for byte. The scheduler and the top were
laid out again, and the scratch build gave the same DEFs.

::

  SIGNOFF PASS txq_sched: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS txq_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  PASS  ir           2 of 2 items passed, 1227 s
  PASS  drc          3 of 3 items passed, 3598 s
  SIGNOFF PASS liffey_txq: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The checkout still held the pending rows of the top's drop and the IR
split. The command noted that nothing failed under the drop's row, and
commit 8fdc385 removed both rows. No other row changed.

Every project check of the call passed::

  XPROP_CHECK PASS: RTL
  XPROP_CHECK PASS: netlist
  SCAN_SHIFT PASS: liffey_txq, 52 chains
  SLVT_SHARE PASS                       (12.89% in all)
  IR_SPLIT PASS                         (worst path 2.154%)
  LEVELS_CHECK PASS
  FLAT TIMING func ss: MET with extracted parasitics at every level
  FLAT TIMING func ff: MET with extracted parasitics at every level
  FLAT TIMING shift ss: MET with extracted parasitics at every level
  FLAT TIMING shift ff: MET with extracted parasitics at every level
  BUDGET CHECK: PASS, every partition port within its budget in func and shift at ss and ff
  skew across levels 92.2 ps (latest register in u_bank0, earliest in u_sched), within the 120 ps limit
  skew across levels 69.1 ps (latest register in u_bank3, earliest in u_sched), within the 120 ps limit
  PIN CHECK: PASS, 300 south-edge pins in the neighbour's order and as in the pin file
  bump sources match the power grid stage: sources.VDD 180 points, sources.VSS 180 points
  IR_SPREAD PASS                        (VSS 0.813%, VDD 0.824%)

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 040 (5.4 um)
     - Run 042 (2.7 um)
   * - Top, drop on VSS (sign-off)
     - 2.26%, at ``u_sched``
     - 1.61%, 11.2 mV at ``u_sched``
   * - Top, drop on VDD (sign-off)
     - 1.83%, at ``u_sched``
     - 1.52%, 10.6 mV at ``u_bank2``
   * - Scheduler, own drop
     - 0.72%
     - 0.55%
   * - Worst path, top and partition
     - 2.98%
     - 2.15%
   * - Setup at SS, bank, scheduler, top
     - +24.2, +23.6, +79.7 ps
     - +24.2, +13.0, +94.7 ps
   * - Hold, worse corner, bank, scheduler, top
     - +8.7, +10.9, +13.7 ps
     - +8.7, +12.1, +13.3 ps
   * - Flat func SS setup, SS hold, FF hold
     - +21.5, +19.1, +8.7 ps
     - +10.0 (in the scheduler), +19.1, +8.7 ps
   * - Skew across levels, SS and FF
     - 80.4, 72.7 ps
     - 92.2, 69.1 ps
   * - Least budget margin, top setup (SS) and hold (FF)
     - +95.5, +5.2 ps
     - +108.3, +3.1 ps
   * - SLVT share, scheduler and in all
     - 7.0%, 12.8%
     - 7.7%, 12.9%
   * - Top power (workload)
     - 280.7 mW
     - 280.6 mW
   * - Mutants, bank, scheduler, top (all and control)
     - 26/18, 26/19, 27/19
     - the same

The skew across levels rose by 11.8 ps at SS, because the scheduler's new
timing view moved the top's tree: its registers are now the earliest
(690.4 ps) and ``u_bank0``'s the latest (782.7 ps).

What stays open
---------------

- ``u_bank0``'s clock pin is driven by a tree leaf buffer at x = 184.1 um,
  about 100 um east of the pin, and sees 153 ps of transition at SS against
  the bank's 60 ps budget (run 034). The clock tree stage keeps a leaf
  buffer that the tree builder left alone on the pin's net as the pin's
  buffer without moving it next to the pin; in run 036 that buffer stood
  under the pin. Flat timing, which sees the real transition, meets, and
  the sign-off's electrical check holds it to the bank view's 320 ps, but
  the bank's own sign-off was not run with that slew.
- The scheduler's setup margin in flat timing fell from +19.1 to +10.0 ps.
- The hand-off was not built again from this run. No ``--release`` run was
  made.
