014: first whole sign-off run of the top
========================================

The top of run 013 (commit c27dde8: the bank of run 010, the scheduler of
run 007, the top routed with the flat reference) went through every check
of the sign-off command in both modes at every corner, with the partitions
as hardened blocks timed by their views. The partitions had no whole run of
their own on this machine yet, and the workload figures were still those of
the bank before the victim buffer change.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, SS
     - +105.1 ps
   * - hold slack, func, FF
     - +10.1 ps
   * - core-clock latency, SS
     - 612 ps
   * - clock skew of the top's own registers
     - 27.3 ps
   * - static IR drop of the top's grid
     - 0.33% (estimate: the partitions draw only what their views state)
   * - power on the workload, the top's own cells
     - 6.2 mW
   * - DRC violations
     - 228 in 323 of the die's 1,612 windows (rule V1.S.3)

Lock, design, bench, coverage, gate simulation, equivalence, the RTL
check, placement, macros, grid, routing, antennas, power, IR drop, LVS,
corners, parasitics, slack, clocks and every constraint check passed. The
failing items:

::

  structure    30 constant outputs (req_data[127:98]), 16 unread inputs
               (db*_data[31:28])
  electrical   port_buffers: 23 ports meet logic with no buffer between
  crossings    97 crossings with no [[crossing]] entry
  drc          rule/V1.S.3: 228 'Min. corner-to-corner spacing between two
               V1 instances, both without a 5 nm M2 end-cap'; stock blocks
               have none
  mutants      all: 24 of 30 caught (at least 26); control: 17 of 20
  goals        workload 972 / 7,776.2 / 974.2 (bank before its fix)
  levels       no run of the bank or the scheduler has judged these GDS

Fixes that followed:

- The reserved request and doorbell bits are listed as constant outputs
  and unread inputs, with the specification's field tables as reason.
- The top buffers every port after global placement, as the partitions do.
- The crossings are listed: the ring node's synchronized request, answer
  and busy levels, the core reset into the ring side, the held request
  fields and answer data qualified by those levels, and the two reset pins
  (scheme ``other``, asserted through the reset register, released through
  the synchronizer).
- The V1.S.3 markers sat at the grid's V1 cuts on the M1 rails of the
  strip, under the M5 straps. The partitions double their rails on M2 for
  this rule, and the top had not: it now does.

The DRC deck ran on a sample of windows (the command's default), so the
marker count is of that sample, not of the whole die.
