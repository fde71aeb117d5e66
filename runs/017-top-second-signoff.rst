017: the top's second whole run, on the fixed bank and with its own rails on M2
===============================================================================

The top was built again on the bank of run 015 and the scheduler of run
016, with port buffers, the crossings listed, the reserved bits listed and
its rails doubled on M2 (commits 91726e1 to cd1598e). The die is 513.5 x
302.9 um (1.70 to 1).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 014
     - Run 017
   * - setup slack, func, SS
     - +105.1 ps
     - +87.2 ps
   * - hold slack, func, FF
     - +10.1 ps
     - +13.4 ps
   * - clock skew of the top's own registers
     - 27.3 ps
     - 51.2 ps
   * - static IR drop of the top's grid
     - 0.33%
     - 2.19% (limit 2%)
   * - power on the workload, partitions included
     - 6.2 mW (top only)
     - 255.7 mW
   * - DRC violations in the sampled windows
     - 228 (V1.S.3)
     - 0
   * - workload, decisions / descriptors / doorbells a kcycle
     - 972 / 7,776.2 / 974.2
     - 996.6 / 7,972.5 / 1,000.0

Every check passed except these:

::

  ir        drop/VDD: 2.1917 % (at most 2), 15.3 mV at u_sched
  mutants   all: 24 of 30 caught (at least 26); control: 18 of 20
  levels    the bank's and the scheduler's runs say FAIL (their pending
            row for the record, since removed, and the mutant bar)

The V1.S.3 markers are gone with the M2 rails, and structure, electrical,
crossings and goals pass. The drop rose because the command now counts
the partitions with the power of their own runs (four banks at 57.9 mW,
the scheduler at 17.5 mW) where run 014 had none. The scheduler's current
reaches its M6 pins through the top's M7 straps (0.544 um wide), which ran
up to 12.5 um from the nearest M8 strap of the same rail. The M8 mesh now
has half the M9 pitch (12.5 um), and an IR run of the command on that
layout read 1.72% (run 018).
