015: the bank with the victim buffer change, routed and signed off whole
========================================================================

The workload run reached 972 decisions per 1,000 cycles against 990 because
the banks took doorbells too slowly. Nearly every operation misses the cache
over 4,096 queues, so a bank evicts about 0.58 dirty entries a cycle, and a
victim buffer entry stayed taken for 3.2 cycles on average from its choice
to the edge after its drain. The three free entries that a doorbell or
completion miss needs were there in only 36% of cycles, and the doorbell
pipeline's first stage waited for a victim in 51% of cycles. Credits, SRAM
slices and the miss queue were not the limit (simulation probes in the
workload run, not committed).

The bank now schedules a victim entry to drain in the cycle after it is
chosen, while its data arrives, and counts an entry that drains in a cycle
as free for that cycle's choice (commit e86612a, with the pipeline model
and the specification). The workload run gives 996.6 decisions, 7,972.5
descriptors and 1,000.0 doorbells per 1,000 cycles; the single-slice run
falls from 810.7 to 784.7 decisions, still above the half rate that the
specification gives.

The bank was synthesized, laid out and routed again with the unchanged flow,
then run whole through the sign-off command.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 010 / 012
     - Now
   * - synthesized cells
     - 59,398
     - 60,814 (sign-off's count 60,805)
   * - outline
     - 115.8 x 231.7 um
     - 116.4 x 231.7 um
   * - global route, setup / overflow
     - -1.2 ps / 0.379
     - -20.7 ps / 0.385
   * - detailed route, setup / hold (flow)
     - +1.7 / +10.1 ps
     - +4.0 / +10.2 ps
   * - sign-off setup, func SS
     - +19.4 ps
     - +19.9 ps
   * - sign-off hold, func FF
     - +9.3 ps
     - +9.5 ps
   * - static IR drop (limit 1%)
     - 0.21%
     - 0.34%
   * - power on the workload
     - 57.7 mW
     - 57.9 mW
   * - SLVT share
     - 10.5%
     - 12.9%
   * - DRC violations
     - 0
     - 0

Every check passed except two:

::

  mutants   all: 25 of 30 caught (at least 26); control: 16 of 20
  record    the pending row for the record; the run wrote its figures

Global route reads 20.7 ps short, and the routed repair brings the
bank to +4.0 ps, as in earlier runs. With the new bank the top's skew across
levels fell to 62.3 ps at SS and 51.6 ps at FF, and flat timing is met in
both modes at both corners (SS setup +1.6 ps, hold +20.9 ps; FF hold
+10.2 ps).
