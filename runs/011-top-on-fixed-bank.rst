011: the top on the fixed bank, and flat timing again
=====================================================

The top was built again on the bank of run 010 (115.8 um wide) and the
scheduler of run 007. The die is 511.3 x 302.9 um (1.69 to 1), and the
south-edge pin file was written again for it.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - Hold (ps)
     - Other
   * - detailed route
     - +30.0
     - +10.2
     - no violation, 3.5% SLVT, 32,816 instances

Flat timing over the routed levels, with extracted parasitics at every
level:

::

  FLAT TIMING func ss: NOT MET: hold fails by -14.4 ps
  FLAT TIMING func ff: NOT MET: hold fails by -19.8 ps
  ff  hold_register_wns_ps liffey_txq -19.6 failing 149
  ff  hold_register_wns_ps u_bank3 -19.8 failing 10  (u_bank0 to u_bank2 -9.2 to -13.2)
  ss  setup_wns_ps 1.6 (inside u_sched)

At FF, 408 endpoints miss hold. Most are the doorbell FIFOs' pin
registers at the top, fed from the ports, and scan inputs of bank flops
fed from ``scan_in`` through the top. The top's own flow, which times the
partitions by their views, read +10.2 ps there. The bank's new tree is
later than the old one (its registers at 362 to 378 ps at SS, against the
scheduler's 315 ps), so core-clock skew rose from 83.7 to 116.6 ps at SS
and from 80.0 to 98.1 ps at FF, still within 120 ps.

Next: a hold ECO on the routed top for these endpoints, scripted as a stage
on its database, and the top's tree balanced again against the new bank
views, which also takes back skew margin.
