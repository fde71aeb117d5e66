004: first whole sign-off run of the scheduler
==============================================

The routed scheduler of run 002 (RTL and layout of commit 9741a2b, checked
out at 8239968) went through every check of the sign-off command, in both
modes at the SS, TT and FF corners, with parasitics that the command
extracts from the final layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, SS
     - +8.7 ps
   * - hold slack, func, FF
     - +7.8 ps
   * - clock latency, SS
     - 204 ps
   * - clock skew
     - 26.9 ps
   * - static IR drop
     - 0.72% (limit 1%)
   * - utilization after routing
     - 73.8%
   * - router violations, DRC violations
     - 0, 0 (30,167 markers in rules that stock blocks also break)

Verdict FAIL. The failing items that are not the pending list's own:

::

  bench      run/test=ring_config: host 0 with weight 1 got 0.250 of 2000
             requests, expected 0.100
  gatesim    synth/test=ring_config, final/test=ring_config (same cause)
  coverage   not judged: a bench run fails
  mutants    not judged: a bench run fails
  structure  17 unread inputs: cfg_wdata[16] to cfg_wdata[31] and one more
  record     runs/signoff.csv has no row for txq_sched

Every other check passed on its own items: equivalence of the final netlist
to the synthesized one and to the RTL, routing, parasitics, electrical, slack
in both modes at every corner, crossings, LVS (traced metal, since ASAP7 has
no LVS deck), power and IR. The other rows that failed did so only because
the pending list still names them for every level.

Next: the scheduler's weighted round robin does not apply the weights, and
it takes at most one activation a cycle, which holds the workload at 896
decisions a kcycle. Both are RTL changes, after which the scheduler is
routed again. The unread configuration bits are listed with their reason
once the register set is final.
