013: the flat reading of the port budgets
=========================================

Every level was built again from the committed sources on a new machine
(commit fe352fa): the bank and the scheduler came out as in runs 010 and
007, to the picosecond, and the top as in run 011. Flat timing then missed
again, in a new pattern:

::

  FLAT TIMING func ss: setup -43.4 ps (104 output ports: db*_ready, cpl_ready, req_*)
  FLAT TIMING func ff: hold -15.7 ps (136 top endpoints, pin registers of the
                       doorbell and completion FIFOs; 26 bank scan inputs)

The top's constraints refer every core-clock port to the register nearest
the mean clock arrival, and they pick that register when they are read. The
flat run read them before the parasitics, so the pick was made on arrivals
without wires and fell on a scheduler register (``u_sweep.pointer[2]``)
that is about 80 ps earlier than the mean with wires. The top's own stages
made the same pick before their parasitics were estimated. The reference
was therefore early, inputs arrived early (hold) and outputs were required
early (setup).

Fixes:

- The flat run reads every level's parasitics before the constraints.
- The top's repairs after the tree read the constraints again once the
  wires are estimated or extracted, and its final report does the same.
- In flat timing the mean is over every register, and the banks' registers
  come about 21 ps after the top's own (603 against 627 ps at SS, 327 against
  355 ps at FF, from the partitions' views weighted by their register
  counts). The top's repairs move the ports' early arrivals by that
  difference, so that hold is met in both readings. Here it gave output
  ports 27.4 ps more hold.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - top, detailed route, setup
     - +18.7 ps
     - +101.6 ps
   * - top, detailed route, hold
     - +13.3 ps
     - +10.1 ps
   * - flat func SS, setup / hold
     - -43.4 / +4.3 ps
     - +1.6 / +23.9 ps
   * - flat func FF, hold
     - -15.7 ps (162 endpoints)
     - +10.1 ps
   * - flat shift SS / FF, hold
     - not run
     - +23.9 / +10.1 ps
   * - core-clock skew across levels, SS / FF
     - 116.6 / 98.1 ps (run 011)
     - 114.2 / 96.9 ps

Flat timing is met in both modes at both corners. The skew margin at SS is
5.8 ps: ``u_bank3`` is the latest level (mean 677 ps) and the scheduler the
earliest (601 ps). The bank clock pins were balanced within 5 ps at the
tree stage, on placement estimates, and ``u_bank3``'s pin is about 15 ps
later with extracted wires.
