034: flat setup margin inside the banks
=======================================

Flat timing at SS (run 029) gave +0.9 ps of setup on paths inside the
banks, while the bank's own sign-off gives +13.2 ps on the same path
(``u_dequeue.s1_entry[0]`` to ``u_dequeue.s2_data[5]``, identical in all
four copies). The layouts are those of runs 028 and 029, built with 32
cache entries. No layout was changed in this run.

The path in both reports
------------------------

Flat timing, ``u_bank3``, ps:

::

     1    2.0   12.7   35.7  321.5 ^ clkbuf_bank_pin3725/Y (BUFx6f_ASAP7_75t_R)
                12.8    0.5  322.0 ^ u_bank3/clkbuf_0_core_clk/A (BUFx12_ASAP7_75t_R)
     7   25.7   46.9   58.3  430.7 ^ u_bank3/clkbuf_1_0__f_core_clk/Y (BUFx12_ASAP7_75t_R)
                31.4    1.1  662.8 ^ u_bank3/u_dequeue.s1_entry[0]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_SL)
    23   28.0   99.1   59.9 1014.5 ^ u_bank3/rebuffer1734/Y (BUFx4f_ASAP7_75t_L)
               120.8   25.2 1039.6 ^ u_bank3/rebuffer1735/A (BUFx3_ASAP7_75t_SL)
                            1493.0   data arrival time
                27.8    0.8 1492.6 ^ u_bank3/u_dequeue.s2_data[5]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                       49.1 1514.7   clock reconvergence pessimism
                               0.9   slack (MET)

The bank's sign-off at SS, ns:

::

                    0.0308    0.0011    0.3526 ^ u_dequeue.s1_entry[0]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_SL)
    23   26.9677    0.0954    0.0876    0.6961 ^ rebuffer1734/Y (BUFx4f_ASAP7_75t_L)
                                        1.1689   data arrival time
                    0.0261    0.0008    1.2157 ^ u_dequeue.s2_data[5]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                              0.0148    1.2034   clock reconvergence pessimism
                                        0.0132   slack (MET)

Split into its parts, in ps:

.. list-table::
   :header-rows: 1

   * - Part
     - Bank sign-off
     - Flat
     - Effect on slack
   * - Launch clock at the register
     - 352.6
     - 662.8
     -
   * - Capture clock at the register, less the period
     - 306.7
     - 583.6
     -
   * - Clock reconvergence pessimism removal
     - 14.8
     - 49.1
     -
   * - Clock after removal (capture less launch plus removal)
     - -31.1
     - -30.1
     - +1.0
   * - Data path, clock pin to D
     - 816.3
     - 830.2
     - -13.9
   * - Library setup time
     - 21.3
     - 20.8
     - +0.5
   * - Uncertainty, derates (5% cells and nets, 10% on the fakerams)
     - same
     - same
     - 0
   * - Slack
     - +13.2
     - +0.9
     - -12.3

The top's tree adds 315 ps of insertion ahead of the bank's pin, but the
launch and capture clocks part only at ``u_bank3/clkbuf_1_0__f_core_clk``,
inside the bank. Everything up to that buffer is common, so the removal
of the reconvergence pessimism grows from 14.8 to 49.1 ps and takes back
the derate on the top's 430 ps. What is left of the clock is 1.0 ps in
favour of flat timing. The loss is in the data path, where each of the
15 stages is up to 2.4 ps slower, with loads about 4% higher (27.0
against 28.0 fF at ``rebuffer1734``).

Cause
-----

The two runs use different extractions. The bank's sign-off extracts the
routed bank with OpenROAD's extraction, the platform's rules and the
platform's via resistances. Flat timing took each level's parasitics from
the router's own extraction, which is also the one that the flow's
reports after routing use (the bank's ``9_final`` report reads +0.9 ps
too). On the same nets the two SPEF files differ as follows:

.. list-table::
   :header-rows: 1

   * - Level, nets
     - Wire capacitance, sign-off's
     - Router's
     - Ratio
   * - txq_bank, 75,827
     - 153.6 pF
     - 165.8 pF
     - 1.079
   * - liffey_txq, 25,097
     - 42.3 pF
     - 46.2 pF
     - 1.091

Resistance summed over the segments is 1.8% lower in the router's
extraction on the bank. To separate the extraction from the top's clock,
we timed the bank alone in OpenROAD at SS with its own constraints, on
the routed database of its sign-off run, and timed the whole design in
the router's timer with either set of SPEF files:

.. list-table::
   :header-rows: 1

   * - Design
     - Timer
     - Parasitics
     - Setup, SS
     - Hold, SS
   * - bank alone
     - OpenROAD
     - sign-off's
     - +13.2
     - +22.4
   * - bank alone
     - OpenROAD
     - router's
     - +1.1
     - +22.1
   * - flat, run 029
     - router's
     - router's
     - +0.9
     - +22.1
   * - flat
     - router's
     - sign-off's, every level
     - +13.0
     - +22.4

The extraction accounts for 12.1 ps. The bank's place in the top (the
pin's slew, the top's latency, the larger pessimism removal) and the
other timer account for 0.2 ps. The bank's budget is therefore truthful.
Inside the bank, flat timing sees what the bank's own run sees once both
read the same parasitics.

Clock-pin budget
----------------

The top delivers to the banks' ``core_clk`` pins, at SS (late, run 029):

.. list-table::
   :header-rows: 1

   * - Bank
     - Latency
     - Transition
   * - u_bank0
     - 295.8 ps
     - 17.7 ps
   * - u_bank1
     - 301.3 ps
     - 10.9 ps
   * - u_bank2
     - 320.2 ps
     - 12.4 ps
   * - u_bank3
     - 322.0 ps
     - 12.8 ps

The bank's constraints drive the pin from a BUFx2, which gives 18.8 ps.
With that driver replaced by a fixed transition at the pin, the bank's
own setup and hold at SS stay at +13.2 and +22.4 ps for any transition
from 12.8 to 60 ps, because the transition acts ahead of the common
buffer. The budget for the bank's clock pin is therefore a transition of
at most 60 ps at SS, which the top meets with 42 ps to spare. The latency
is common to every path inside the bank, and the port budgets already
refer to the mean register arrival, so it needs no budget term. The
bank's constraints are left as they are.

Fix
---

Flat timing now extracts each routed level from its DEF in OpenROAD, with
the platform's rules and via resistances (V1 to V3 17.2 ohm, V4 and V5
11.8, V6 and V7 8.2, V8 6.3), as the sign-off does. Levels that are not
yet routed still take the router's estimates. The SPEF files that this
writes equal the sign-off's net for net (153.646 pF on the bank, 42.346 pF
on the top). Flat timing on the layouts of run 029, before and after:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 029
     - Now
   * - setup, func SS (in the banks)
     - +0.9 ps
     - +13.0 ps
   * - setup, func SS (the top's registers)
     - +71.5 ps
     - +74.3 ps
   * - setup, scheduler's registers, SS
     - +13.0 ps
     - +13.7 ps
   * - hold, func SS
     - +22.1 ps
     - +22.4 ps
   * - hold, func FF (in the banks)
     - +10.1 ps
     - +8.4 ps
   * - setup, func FF
     - +247.4 ps
     - +247.7 ps
   * - setup and hold, shift SS
     - +7250.1 / +22.1 ps
     - +7260.1 / +22.4 ps
   * - setup and hold, shift FF
     - +7615.5 / +10.1 ps
     - +7619.7 / +8.4 ps
   * - skew across levels, SS and FF
     - 86.5 and 82.2 ps
     - 87.2 and 86.0 ps

The export of the three levels and the first corner took 2 minutes 4
seconds (largest process 2.4 GB). Hold at FF inside the banks now reads
8.4 ps, as the bank's sign-off does (8.5 ps). The router's extraction was 1.7 ps optimistic there, so it was
not pessimistic everywhere.

Insertion of the top's tree
---------------------------

Registers of every level are clocked at about 640 ps at SS, 70% of the
period. On the flat path above, 322 ps of that lies in the top and 341 ps
in the bank's own tree:

- The bank's own tree is 305 to 367 ps (its view), half of the insertion,
  and is fixed inside the partition.
- From the west-edge pin, three BUFx12 stages reach 180 ps. The widest
  node (``clkbuf_2_0__f_core_clk``, four loads, 44.6 fF) leaves a 74 ps
  slew that reaches the next buffer at 101 ps. Wire is 64 ps of the
  top's 322 ps, cells 258 ps.
- Each bank's branch then spends another 116 to 142 ps in a leaf buffer,
  its pin buffer and, on some banks, delay buffers (three in all). These
  bring the four banks, at different distances from the pin, within 20 ps
  of each other.
- The top's own registers follow the banks: the tree builder balances
  them against each bank's pin plus its internal tree, and one BUFx4 delay
  buffer (34 ps) takes their mean within 6 ps of the banks' (run 029).

A shallower top tree gives nothing inside a partition, since all of the
top's insertion is common there. Paths between levels part near the root:
the worst of them in the tree stage's skew report gets 20.6 ps of
pessimism removal, so about 200 ps of its tree is common and some 450 ps
on each side is not. 100 ps less insertion on those branches would give
them about 10 ps, where they keep at least 433 ps of setup and 85 ps of
hold at the partition boundaries.

One trial of the top's clock tree stage ran on a copy of the top's
folder, from the placement of run 029, through global routing. It built
the tree from BUFx24 at the root and BUFx8 to BUFx24 elsewhere, against
BUFx12 and BUFx4 to BUFx12. The unchanged stage, run on a second copy,
gave the balance report of run 029 exactly.

.. list-table::
   :header-rows: 1

   * - Figure, SS
     - Run 029
     - Larger buffers
   * - bank pins, late
     - 292.0 to 314.4 ps
     - 318.3 to 321.9 ps
   * - bank registers
     - 566.1 to 681.0 ps
     - 585.7 to 689.5 ps
   * - top's registers, mean
     - 634.7 ps
     - 670.0 ps
   * - register window (with derates)
     - 114.9 ps
     - 120.2 ps
   * - delay buffers: banks, top, scheduler
     - 3, 1, 1
     - 0, 0, 1
   * - core_clk buffers, path depth
     - 286, 4 to 11
     - 281, 4 to 13
   * - setup and hold after the tree
     - +72.1 / +10.0 ps
     - +93.4 / +10.0 ps
   * - setup and hold after global routing
     - +75.7 / +9.9 ps
     - +85.0 / +10.5 ps
   * - cell area after global routing
     - 3,791.9 um2
     - 3,896.2 um2

With larger buffers the tree builder balanced the banks by sizing alone,
but it built deeper branches. The banks' registers were clocked up to
20 ps later and the top's 35 ps later. The window across levels grew by
5 ps, toward the 120 ps limit, and 104 um2 more cells were placed. The
setup gain is on a path from the scheduler into the top (run 029) and on
an input port (trial), both with 75 ps or more either way. The trial is
not taken into the flow.

What was run
------------

- OpenROAD sessions on the bank's routed database from its sign-off run
  (``layout/final.odb``) with its SPEF or the flat export's, and
  ``constraints/txq_bank.sdc`` at SS, also with the pin transition fixed
  at 12.8, 18.8, 40 and 60 ps.
- The flat session of ``scripts/flat_timing.tcl`` with the three sign-off
  SPEF files, then ``scripts/flat_timing.py`` with the change, in all
  four modes and corners, with the environment that ``make flat-timing``
  gives, and ``scripts/clock_skew.py`` on its arrivals.
- The top's clock tree and global routing stages on two copies of the
  top's folder (unchanged and with larger buffers).

What was not checked
--------------------

- ``make flat-timing`` itself was not called, because this checkout's
  bank has 34 cache entries and its layout is not built. The script was
  run on the layouts of runs 028 and 029.
- The sign-off command was not run again. No layout changed.
- We did not judge which extraction is nearer to silicon. The sign-off's
  is the reference here.
- The flow's own reports after routing and the partitions' timing views
  still use the router's extraction. The top's own tree balance and the
  top's sign-off read those views. Inside the bank this is about 12 ps
  pessimistic for setup at SS and 1.7 ps optimistic for hold at FF.
- With the sign-off's extraction 16 more drivers are unannotated. They
  are the unused inputs ``db0_data[31:28]`` to ``db3_data[31:28]``, for
  which that extraction writes no net, and they are already listed as
  unconstrained endpoints.
- The trial was not routed in detail or extracted, and no other buffer
  list or clock layer setting was tried.
