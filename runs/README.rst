Runs
====

One row a run that decided something. Slack is in ps with 5% OCV and the
specification's uncertainty: setup at SS, hold at the worse corner. It comes
from the flow's own timer at the stage named (estimated parasitics before
detailed routing, extracted after), from the sign-off command where the
stage says sign-off, and from flat timing where marked. Area is standard
cell area in um2. Every figure rests on the fakerams' typical-only views.

.. list-table::
   :header-rows: 1
   :widths: 6 12 14 9 10 8 9 8 12

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - 001
     - txq_bank
     - placement
     - +4.2
     - 0
     - +15.3
     - --
     - --
     - 9,950
   * - 001
     - txq_sched
     - placement
     - +21.6
     - 0
     - +18.5
     - --
     - --
     - 2,847
   * - 001
     - liffey_txq
     - placement
     - +57.5
     - 0
     - -11.0
     - --
     - --
     - 3,148
   * - 002
     - txq_sched
     - detailed route, GDS
     - +1.1
     - 0
     - +11.7
     - 0
     - 0
     - 2,972
   * - 003
     - txq_bank
     - global route
     - -151.6
     - -30,251
     - -21.9
     - 0
     - --
     - 10,800
   * - 004
     - txq_sched
     - sign-off, all checks
     - +8.7
     - 0
     - +7.8
     - 0
     - 0
     - 2,938
   * - 005
     - txq_bank
     - global route at 62%, best of six
     - -22.7
     - -588
     - -11.2
     - 0.811
     - --
     - 10,824
   * - 006
     - txq_bank
     - detailed route at 50%
     - +5.8
     - 0
     - +10.2
     - 0.240
     - 0
     - 10,412
   * - 007
     - txq_sched
     - detailed route
     - +1.6
     - 0
     - +10.6
     - 0.200
     - 0
     - --
   * - 008
     - liffey_txq
     - detailed route; flat timing
     - +75.5 (flat +1.6)
     - 0
     - +1.7
     - 0.001
     - 0
     - 3,874
   * - 009
     - txq_sched
     - sign-off, all checks
     - +11.1
     - 0
     - +8.8
     - --
     - 0
     - 3,658
   * - 010
     - txq_bank
     - detailed route, fixed RTL
     - +1.7
     - 0
     - +10.1
     - 0.379
     - 0
     - 10,521
   * - 011
     - liffey_txq
     - detailed route; flat timing
     - +30.0 (flat +1.6)
     - 0
     - +10.2 (flat -19.8)
     - --
     - 0
     - 3,662
   * - 012
     - txq_bank
     - sign-off, all checks
     - +19.4
     - 0
     - +9.3
     - --
     - 0
     - 10,521
   * - 013
     - liffey_txq
     - detailed route; flat timing, both modes
     - +101.6 (flat +1.6)
     - 0
     - +10.1 (flat +10.1)
     - 0.000
     - 0
     - 3,704
   * - 014
     - liffey_txq
     - sign-off, all checks
     - +105.1
     - 0
     - +10.1
     - --
     - 228
     - 3,704
   * - 015
     - txq_bank
     - sign-off, all checks, victim buffer change
     - +19.9
     - 0
     - +9.5
     - 0.385
     - 0
     - 10,691
   * - 016
     - txq_sched
     - sign-off, all checks
     - +11.1
     - 0
     - +8.8
     - --
     - 0
     - 3,658
   * - 017
     - liffey_txq
     - sign-off, all checks, fixed bank
     - +87.2
     - 0
     - +13.4
     - --
     - 0
     - 4,077
   * - 018
     - liffey_txq
     - sign-off, all checks, M8 at 12.5 um
     - +73.5 (flat +1.6)
     - 0
     - +13.3 (flat +10.2)
     - --
     - 0
     - 3,890
   * - 019
     - all levels
     - bench: mutants and run time
     - --
     - --
     - --
     - --
     - --
     - --
   * - 020
     - all levels
     - bench: last mutant survivors, power window
     - --
     - --
     - --
     - --
     - --
     - --
   * - 021
     - txq_bank
     - make signoff: PASS
     - +19.9
     - 0
     - +9.5
     - --
     - 0
     - 10,691
   * - 021
     - txq_sched
     - make signoff: PASS
     - +11.1
     - 0
     - +8.8
     - --
     - 0
     - 3,658
   * - 021
     - liffey_txq
     - make signoff: IR 2.12%
     - +73.5 (flat +1.6)
     - 0
     - +13.3 (flat +10.2)
     - --
     - 0
     - 3,890
   * - 022
     - liffey_txq
     - sign-off PASS, M8 at 6.25 um
     - +82.1 (flat +1.6)
     - 0
     - +12.8 (flat +10.2)
     - --
     - 0
     - 3,859
   * - 023
     - txq_bank
     - make signoff: PASS
     - +19.9
     - 0
     - +9.5
     - --
     - 0
     - 10,691
   * - 023
     - txq_sched
     - make signoff: PASS
     - +11.1
     - 0
     - +8.8
     - --
     - 0
     - 3,658
   * - 023
     - liffey_txq
     - make signoff: PASS
     - +82.1 (flat +1.6)
     - 0
     - +12.8 (flat +10.2)
     - --
     - 0
     - 3,859
   * - 024
     - all levels
     - bench: victim-buffer case
     - --
     - --
     - --
     - --
     - --
     - --
   * - 025
     - txq_bank
     - detailed route at 62%, placer modes on
     - +0.9
     - 0
     - +10.1
     - 0.016
     - 0
     - 10,565
   * - 025
     - txq_sched
     - detailed route, placer modes on
     - +13.6
     - 0
     - +12.6
     - 0.015
     - 0
     - 3,655
   * - 025
     - liffey_txq
     - detailed route, 484.6 um die
     - +117.6 (flat +0.9)
     - 0
     - +16.1 (flat +10.1)
     - 0.004
     - 0
     - 3,848
   * - 026
     - txq_sched
     - sign-off: PASS
     - +19.8
     - 0
     - +11.9
     - --
     - 0
     - 3,655
   * - 026
     - txq_bank
     - sign-off: PASS
     - +13.2
     - 0
     - +8.5
     - --
     - 0
     - 10,565
   * - 026
     - liffey_txq
     - sign-off: ended, out of memory
     - --
     - --
     - --
     - --
     - --
     - --
   * - 027
     - txq_bank
     - bench: survivors examined
     - --
     - --
     - --
     - --
     - --
     - --
   * - 028
     - txq_bank
     - sign-off: PASS
     - +13.2
     - 0
     - +8.5
     - --
     - 0
     - 10,565
   * - 028
     - txq_sched
     - sign-off: PASS
     - +13.7
     - 0
     - +10.4
     - --
     - 0
     - 3,579
   * - 028
     - liffey_txq
     - sign-off: PASS; flat skew 121.4 ps, over
     - +87.8
     - 0
     - +15.4
     - --
     - 0
     - 3,916
   * - 029
     - liffey_txq
     - sign-off: FAIL, levels only; flat skew 86.5 ps
     - +89.4
     - 0
     - +14.9
     - --
     - 0
     - 3,911
   * - 029
     - liffey_txq
     - sign-off: PASS
     - +89.4
     - 0
     - +14.9
     - --
     - 0
     - 3,911
   * - 030
     - all levels
     - bench: control survivors examined
     - --
     - --
     - --
     - --
     - --
     - --
   * - 031
     - txq_bank
     - bench: control 98 caught
     - --
     - --
     - --
     - --
     - --
     - --
   * - 032
     - txq_bank, liffey_txq
     - bench: control 92 and 94 caught, 7 and 17 proved
     - --
     - --
     - --
     - --
     - --
     - --
   * - 033
     - txq_sched, liffey_txq
     - bench: reset latency measured; scheduler survivors weighed
     - --
     - --
     - --
     - --
     - --
     - --
   * - 034
     - all levels
     - flat timing with the sign-off's extraction; top tree trial to global route
     - flat +13.0
     - 0
     - flat +8.4
     - --
     - --
     - --
   * - 035
     - txq_bank
     - detailed route at 34 cache entries (global route overflow 0.135 per um2)
     - +4.1
     - 0
     - +10.2
     - 3,159
     - 0
     - 10,952
   * - 036
     - txq_bank
     - sign-off: PASS (release run)
     - +24.2
     - 0
     - +8.7
     - --
     - 0
     - 10,952
   * - 036
     - txq_sched
     - sign-off: PASS (release run)
     - +23.6
     - 0
     - +10.9
     - --
     - 0
     - 3,582
   * - 036
     - liffey_txq
     - sign-off: FAIL on IR drop 2.26% (tool: point load), all else passes; flat met
     - +79.7
     - 0
     - +13.7
     - --
     - 0
     - 3,909
   * - 037
     - txq_sched
     - bench: mutant 29 caught (12 of 24 seeds)
     - --
     - --
     - --
     - --
     - --
     - --
   * - 038
     - liffey_txq
     - own IR analysis with partition current spread: 0.85% VSS, 0.82% VDD (sign-off still 2.26%); scheduler mutant 27 proved
     - --
     - --
     - --
     - --
     - --
     - --
   * - 039
     - txq_bank, liffey_txq
     - bench: bank control 99 and top 10 caught
     - --
     - --
     - --
     - --
     - --
     - --
   * - 040
     - all
     - make signoff at 4e5f719: bank and scheduler PASS, top OPEN on the IR tool row; spread IR 0.85%
     - +24.2
     - 0
     - +8.7
     - --
     - 0
     - --
   * - 041
     - txq_bank, txq_sched, liffey_txq
     - mutant proofs by induction: bank 27, top 0 and scheduler 15 proved
     - --
     - --
     - --
     - --
     - --
     - --
   * - 042
     - all
     - make signoff at dc9253a, the scheduler's supply pins at 2.7 um: SIGNOFF PASS at every level, every project check passing; top drop 1.61%
     - +13.0
     - 0
     - +8.7
     - --
     - 0
     - --
   * - 043
     - all
     - make signoff at e23bef8, a buffer beside every bank clock pin: SIGNOFF PASS at every level, every project check passing; skew 68.5 ps
     - +13.0
     - 0
     - +8.7
     - --
     - 0
     - --
   * - 044
     - txq_bank
     - bench: bank mutant 11 caught by held buckets pushed out of the cache
     - --
     - --
     - --
     - --
     - --
     - --
   * - 045
     - all
     - make signoff at 8dc898c, the bank's doorbell rule, +2 race and victim choice mended, every level laid out anew: SIGNOFF PASS at every level, every project check passing; flat setup +6.6
     - +8.7
     - 0
     - +8.0
     - --
     - 0
     - --
   * - 047
     - all
     - make signoff at fffa52a, the dequeue's victim chosen among every usable entry in its own cycle, 64 busy queues a bank at 998.8 requests, every level laid out anew: SIGNOFF PASS at every level, every project check passing; flat setup +10.0
     - +16.4
     - 0
     - +8.2
     - --
     - 0
     - --
