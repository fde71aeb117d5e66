033: the scheduler's surviving mutants and the reset measurements
=================================================================

The scheduler's mutant check passes, but its survivors 4, 6, 15 and 27 and
control 108 had neither a case nor a proof, and the catches of mutant 29
and control 105 rested on stimulus that happened to set them up (runs 020
and 030). The reset synchronizer now also takes each pin's assertion
through its two flops (commit 0f425d4), and the bench did not measure how
long a reset takes to reach the ports. The RTL and the mutant draw are
unchanged. The bench changed in commits 06bc185 and 2f6d0f9, the
specification's Resets section in 76de819, the mutation patches in 6988dc8
and the proof target in 229d950.

Reset assertion and the first access
------------------------------------

The resets run now begins, after the random start, with two measurements:

- Core reset. A request is held on ``req`` by ``req_ready`` low, the
  doorbell and completion ports are ready, and ``core_rst_n`` falls half a
  cycle before an edge. The run counts edges until ``dbH_ready``,
  ``cpl_ready`` and ``req_valid`` are all low. A doorbell on every host and
  a completion are then held through the reset and the walk, and each port
  must take its transfer in its first ready cycle. The transfers go to
  disabled queues, so they are dropped and counted, which the counter
  read-back checks.
- Ring reset. In each try one read for the node is sampled at a given ring
  edge after ``ring_rst_n`` falls, starting at the first edge. The node
  takes it until its reset acts and passes it on from then. A scratch write
  is then offered in the first slot after a ring reset ends. The node
  passes it on while its synchronizer still holds the reset, and the retry
  must be carried out and read back.

Both measured latencies are checked against the specification's bound of
4 cycles (``RESET_GRACE``)::

  FIGURE core_reset_assert_cycles 4.0
  FIGURE core_reset_release_ready_cycles 278.0
  FIGURE ring_reset_assert_cycles 4.0

The checks were seen to fail with one more flop in the synchronizer
(``tests/cases/reset_sync_extra_flop.patch``, applied to a scratch copy and
simulated in the resets run)::

  FIGURE core_reset_assert_cycles 5.0
  core_reset_assertion: the ports showed reset 5 cycles after core_rst_n fell, the specification gives 4
  FIGURE ring_reset_assert_cycles 5.0

The specification's Resets section was checked against the new structure:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Before
     - Now
   * - Ports show reset after the fall
     - within 4 cycles
     - within 4 cycles, measured 4 (core and ring)
   * - Rise of ``core_rst_n`` to ``dbH_ready``
     - 256 to 300, 3 cycles in the synchronizer
     - unchanged, 3 cycles in the synchronizer and reset register, measured 278
   * - Node takes requests after the ring reset
     - once its core side is idle
     - also 3 ``ring_clk`` cycles after the rise
   * - Core reset chain, first step
     - 3 core, 2.7 ns
     - unchanged, now three flops from the pin
   * - Ring reset chain, first step
     - 3 ring, 15.0 ns
     - 4 ring, 20.0 ns (three flops, then the request register)
   * - Longer chain
     - core, 25.4 ns against ring 32.7 ns
     - ring, 37.7 ns, 48.6 ns with a spare sample at each synchronizer
   * - Minimum reset length
     - 64 ns, "about twice the longer chain"
     - 64 ns, which still covers the ring's chain with a spare sample

The release path was three flops before the change as well, so only the
assertion figures moved. The old tables already took the assertion through
three flops, which the single-flop capture did not need. For the ring that
left out the request register behind the reset register. The Scan and test mode section
still says that the resets act at the next clock edge in test mode. That is
the reset register's edge, and the ports follow one edge later. It lies
outside the Resets section and was left as it is.

Scheduler survivors
-------------------

Each mutation is kept as a patch on its one instance in
``tests/cases/mutants``. ``make mutant-proof-txq_sched-NUMBER`` applies it
to a copy of the sources and proves the copy equal to the RTL from a reset
of 2 cycles, with the register files compared at their pins. The pass
line names what it assumes: ``scan_en`` held at 0, a start from that reset,
registers not paired one to one and the reference's controls taken as
written.

.. list-table::
   :header-rows: 1
   :widths: 12 28 60

   * - Mutant
     - Change
     - Verdict and evidence
   * - 27
     - Host 2's slot clock gate always enabled
     - Survives, not proved. A first form of the proof target, which
       lowered the mutated copy to gate cells without synthesis, ended
       equal in about 70 s. The project keeps one proof target (the form
       of run 032, which synthesizes the mutated copy), and under it
       ``make mutant-proof-txq_sched-27`` ended undecided after 1,288 s,
       so no claim stands. The argument: every cycle in which the slot's
       flops would take a new value is already in the enable, since a
       decision needs ``candidate_valid``.
   * - 15
     - Pool entry 6 valid after reset, with its word and data from before
     - Survives, not proved. No outcome, activation, sweep or change of scan
       word can reach the entry in the first cycle after a reset, so it
       leaves at once without a write (its changed bit resets), and its
       clear of a summary bit falls on a summary already 0. The proof ended
       with no answer after 558 s, and after 836 s with unset registers
       chosen after the reset.
   * - 6
     - ``quiet_count`` resets to 8, no decision for 8 cycles
     - Survives, not proved. At the top the banks' walk holds off every
       activation for at least 256 cycles, so A is empty in those 8 cycles.
       The scheduler alone has no such guarantee, and its proof ended with
       no answer after 558 and 836 s. A proof of the top was not tried.
   * - 4
     - Pool entry 12's changed bit stuck at 1
     - Survives. Its extra write-backs carry data that equals the word's
       row in A, but each takes the A port and can hold the entry during a
       sweep, so only the timing of activations and exits moves. The
       specification bounds neither.
   * - control 108
     - A word swapped back from the pool always marked changed
     - Survives, and run 030's "no port shows it" is wrong at the
       scheduler's ports. With the register file as a box the proof fails
       at its write enable (the extra write-back). With the file's model
       inside, it fails at ``act_credit[1]``: the write-back takes the A
       port from a waiting activation, whose credit goes back a cycle
       later. No bench run fails on such a shift, and the specification
       gives no bound that it crosses.
   * - 29
     - A change of scan word with the pool full drops the slot's word
     - Survives now. Every bench run passes under it, the workload run
       included, whose stimulus this run did not change (94,715 cycles,
       996.9 decisions per 1,000 cycles, as before these commits). The
       catch by ``pool_full`` was lost with the RTL changes since run 030
       (34 cache entries, the new reset synchronizer), which moved the
       workload's timing: run 030 had 94,875 cycles and 996.6. No case
       that catches it was found (see below).
   * - control 105
     - Pool entry 5 not reset
     - Caught by the core reset under full load. That case now checks its
       own condition at the ports: in the 32 cycles before the pin falls it
       needs requests from at least 24 words, one queue to a word. It sees
       32 requests from 32 words. A scratch probe showed 14 pool entries
       with decisions in flight at the scheduler's reset, entry 5 among
       them, and the mutant fails with "one queue in every word after a
       core reset under full load: 1 descriptors not fetched".

Cases were tried for mutant 29 that hold the pool full directly: every
word with a backlogged queue and one to three deferred limited queues, tick
periods of 80 to 170 cycles, with and without doorbells to idle queues in
the same words, and a limited queue at the bottom of every word below a
backlogged one at its top, so that the sweep sets bits behind the scans. A scratch probe counted the pool full for 0 to 80 cycles
and up to 71 changes of scan word that waited for an entry (55 and 38 in
the last variant, 30 and 12 under the mutant). Under the
mutant those changes drop the slot's word, but in every variant the dropped
words had only lost cleared bits, which A still holds set, so no queue was
lost and every run passed once the RTL's own assertion was taken out (the
mutant check runs without assertions). A loss needs a bit set in the slot
by the sweep or an activation and not yet written to A. None of these cases
was kept.

Figures
-------

Mutants from ``signoff run signoff/txq_sched.toml --only mutants`` (422
s) on commit 06bc185, whose bench differs from the final one in one failure
message. Bench and coverage from ``signoff run signoff/liffey_txq.toml
--only design,bench,coverage`` on the final bench. The machine was heavily
loaded, so the times are long.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - Now
   * - Scheduler mutants, all
     - 26 of 30 (4, 6, 15, 27 survive)
     - 25 of 30, FAIL (4, 6, 15, 27, 29 survive, 11 proved by the check)
   * - Scheduler mutants, control
     - 19 of 20 (108 survives)
     - 19 of 20 (108 survives)
   * - Top mutants, all and control
     - 27 of 30, 18 of 20
     - 26 of 30 (0, 7, 10, 17 survive), 18 of 20 (92, 97), PASS in 899 s
   * - Resets run
     - 74,220 cycles on this RTL
     - 80,497 cycles
   * - Bench, all eight runs on RTL
     - 24.5 s (simulation, this RTL)
     - 22.8 s simulation, 129 s wall under load
   * - Coverage, top, lines and branches
     - 99.35/98.59%
     - 99.35/98.59% (1,678 of 1,689 lines, 631 of 640 branches)
   * - Workload figures and power window
     - 996.9, 7,975, 1,000; 53,655.1 to 59,472.7 ns
     - unchanged

What is left
------------

- Mutants 15 and 6 are believed to change nothing at any port, but no
  proof finished. They stay listed survivors.
- Mutant 4 and control 108 move the timing of activations and pool exits
  and nothing that the specification bounds. No case catches them.
- Mutant 29 survives, so the scheduler's mutant check fails at 25 of 30
  against the bar of 26. This is the fragility that run 020 named: the
  catch rested on ``pool_full``'s timing, and the RTL changes since run 030
  moved it. It needs a case that drops a word holding a bit that the sweep
  or an activation set and A does not hold yet.
- The proof target compares the register files at their pins, and its
  proofs of 15 and 6 did not finish within 900 s. The probes that counted
  pool entries reached inside the design in scratch copies that the project
  does not keep.
- In the top's run on this bench the top's mutant 10 survives, which run
  024 had caught with ``victim_base_writes``. Its catch also rested on
  timing (2 of 48 writes), and it was not looked at here.
- The first-slot ring write is passed on while the synchronizer holds the
  reset and is taken on a retry. The bench checks that it is carried out,
  not the edge at which the node first takes it.
