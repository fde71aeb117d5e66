liffey-txq documents
====================

liffey-txq is the send-queue context and transmit scheduler of a four-host
SmartNIC, built in ASAP7 at 1.1 GHz as a top level with two hardened
partitions. Its documents are:

- liffey-txq plan: levels, units, budgets, floorplan, clocks and scan.
- liffey_txq interface: ports, fields, registers, behaviour, ordering,
  errors and resets, enough to verify the block from.
- Design review: the faults found in the plan, their fixes and the runs
  that cover them.
- Partition port budgets: the top's and each partition's segment of every
  port group, measured at each bank placement and at the scheduler.
- Hand-off: the views that ``make handoff`` builds and how they are read
  back.
- liffey-txq integration notes: clocks, resets, pins, partition budgets,
  power, layers, scan, timing views, hand-off views and known limitations,
  for the chip team that integrates the block.
