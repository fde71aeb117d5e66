002: scheduler through detailed routing
=======================================

``txq_sched`` went from synthesis to GDS in one pass: clock tree, global
route with no overflow, detailed route with no router violation.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - Hold (ps)
     - Cell area (um2)
   * - placement
     - +21.6
     - +18.5
     - 2,847
   * - global route
     - +1.4
     - +10.5
     - 2,951
   * - detailed route
     - +1.1
     - +11.7
     - 2,972

The worst path at synthesis runs from ``change_request`` of a host through
the pool's exit select to the A register file's write data. Slack is small
at every stage because synthesis spends spare time on area; at 820 ps only
the port budget paths missed. No whole sign-off run has been made on this
layout.
