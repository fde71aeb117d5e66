041: inductive proofs of three mutant survivors
================================================

The bank's mutant 27 and the top's mutant 0 leave a dirty bit of the cache
set when the update pipeline's allocation port (port 1) allocates the entry
(entry 23 in the bank's draw, entry 3 of ``u_bank2`` in the top's). The
scheduler's mutant 15 resets pool entry 6 to valid. Run 032 and run 033
argued that no port can see either change, and the equivalence proofs ended
without an answer (run 038: bank 27 at 1,594 s and 1,848 s, scheduler 15 at
1,676 s and 2,176 s). This run proves all three by k-induction with the open
formal tools, which stand in for the equivalence check at this step. The
RTL, the bench and the mutant draw are unchanged.

Method
------

Each proof is a miter in ``formal/`` with the original scope and a patched
copy side by side, driven by the same inputs, every one of them free in
every cycle. ``scripts/mutant_induction.py`` makes the copy from the patch in
``tests/cases/mutants`` and renames its modules with the suffix
``_mutated``. The miter asserts that the outputs are equal and states its
helper invariants as assertions, so each is proved with the rest.

A direct miter of two copies gave no answer for the bank: yices was still on
the base case after 25 minutes, z3 passed the base case in 138 s but was
still on the step after 20 minutes, and ABC's PDR timed out on single
outputs in its first frame. The solver has to show that two large, identical
blocks of logic agree, which it does not find on its own.
``scripts/share_registers.py`` therefore pairs every register of the copy
with the original's by name and makes the copy's logic read the original's
register. The copy's own flops stay as shadows, with an assertion that each
shadow equals its original from the second cycle on. That is the induction
step of "these registers are equal", and it leaves one set of logic for both
copies wherever they agree. The registers that the mutation makes differ are
kept apart (``--keep``) and covered by the miter's own invariants. The base
case runs with ABC's ``bmc3`` on the AIG and the induction step with yices,
both through SymbiYosys. SymbiYosys reports the step alone as UNKNOWN, so the
script reads both verdicts and prints PROVED only when the base case passes
and the step returns pass.

Both copies start with the same free values in every register, and the first
cycle drives the reset. The modelling steps are:

- The clock gate cell is modelled as always open
  (``formal/clock_gate_model.sv``). Each miter asserts, in both copies, that
  every gated register's next value equals its value whenever the gate's
  enable is low, so the open gate gives the values of the cell.
- An index past the last row of an array reads an unknown value, such as
  the padding of the bank's entry arrays past the 34th entry. Both solvers
  take it as free in every cycle, and once the copies read the same
  registers their reads are one cell, so both copies read the same unknown
  value. The lookup reads the state at each miss entry index and the cache
  reads its data at three free indices, so without the shared cell the two
  copies could read different values at one index.
- The kept registers start at 0 in both copies: the bank's dirty bits, which
  have no reset and are read only after a fill writes them, and the
  scheduler's entry 6 valid bit, which has a reset.
- For the scheduler, the register files are the behavioural model in
  ``sim/macros`` that the bench uses, and the RTL's three concurrent
  assertions are left out of both copies, since the formal front end does
  not take them. Memories are mapped to flops, so they are shared as well.

Bank 27 and top 0
-----------------

The claim holds over the cache and its lookup together, and not over the
cache alone. The cache's ``dirty`` output differs at once under the mutation,
and its only reader in the bank is the lookup. The lookup also drives every
allocation, with the state ``ENTRY_FILLING`` on port 0 and ``ENTRY_FILLING``
or ``ENTRY_PENDING`` on port 1, so an allocated entry becomes valid only
through a fill, which writes the dirty bit. With both modules in the miter
no fact about the rest of the bank is needed, and no assumption is left to
prove elsewhere. The top's draw had no patch, so ``liffey_txq-0.patch`` was
added: port 1's allocation valid is taken as 0 in entry 3's dirty logic, as
the draw's "``u_bank2.u_cache.allocate_valid[1]`` stuck at 0" and run 032
place it. A proof of the pair covers any instance that holds it,
``u_bank2`` included.

``formal/bank_cache_miter.sv`` asserts, in every cycle:

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Assertion
     - Holds because
   * - Outputs of the pair equal
     - tags, states, the three read ports and every lookup output
   * - Data, tags and states equal in every entry
     - the mutation touches only the dirty logic
   * - Dirty bits equal where the entry is ``ENTRY_VALID``
     - an entry becomes valid only through a fill, which writes the bit in
       both copies
   * - Lookup registers equal
     - candidates, locks, drains and the slice schedule
   * - Each victim candidate one-hot or empty, after the first cycle
     - the candidate status ORs the dirty bits of its set entries, so with
       one entry it reads that entry's bit, masked by the entry's state
   * - A gated data register keeps its value when its enable is low
     - the clock gate model above

The dirty bits are kept apart. Every other register is shared, and the
induction closes at depth 1.

Scheduler 15
------------

Under the mutation the pool's own outputs differ in the first cycle after a
reset, because entry 6 is valid and leaves at once (``exit_valid``), so the
pool alone is too small a scope. ``formal/sched_miter.sv`` holds the whole
scheduler. Only entry 6's valid bit is kept apart, and the miter asserts:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Assertion
     - Holds because
   * - Outputs of the scheduler equal
     - decisions, ticks, activation credits, configuration reads
   * - Entry 6's valid bits equal, except in the cycle after the
       scheduler's reset
     - the entry leaves in that cycle with nothing written back
   * - In the cycle after the reset: the original's entry 6 invalid, the
       copy's valid, nothing pending, not changed
     - the reset values
   * - In the first cycle after the reset ends: no outcome, activation,
       sweep or change of scan word at the pool
     - the input registers and the activation register are reset
   * - Every pool word and scan slot keeps its values when its clock gate's
       enable is low
     - the clock gate model above

The exit of entry 6 clears a summary bit, which the reset has already
cleared, and writes nothing, since its changed bit is 0. The shared summary,
register files and pipeline registers carry that through the step. The
induction does not close at depth 1, where the step starts from a state in
which the reset was seen in the cycle before but the pool was not reset. At
depth 2 it closes.

Results
-------

Wall times on this machine, with other jobs running beside it:

.. list-table::
   :header-rows: 1
   :widths: 34 28 12 26

   * - Target
     - Change
     - Time
     - Result
   * - ``mutant-induction-txq_bank-27``
     - entry 23, port 1
     - 95 s
     - proved, depth 1
   * - ``mutant-induction-liffey_txq-0``
     - entry 3, port 1
     - 105 s
     - proved, depth 1
   * - ``mutant-induction-txq_sched-15``
     - pool entry 6 valid at reset
     - 440 s
     - proved, depth 2
   * - ``mutant-induction-bad``, bank
     - a fill leaves entry 23's dirty bit as it was
     - 36 s search
     - counterexample at step 2, as required
   * - ``mutant-induction-bad``, scheduler
     - entry 6 valid at reset and marked changed
     - 50 s search
     - counterexample at step 1, as required
   * - ``mutant-induction-txq_bank-fill-keeps-dirty``
     - the bank's bad case as a proof
     - 109 s
     - not proved, as required

The bank's bad case (``txq_bank-fill-keeps-dirty.patch``) drops the dirty
bit that a fill from the victim buffer brings, whose data has not been
written back. The scheduler's (``txq_sched-15-changed.patch``) marks the
entry changed as well, so its exit writes stale data into the active bitmap.
Both searches run from reset on the same shared model and assertions as the
proofs::

  txq_bank-fill-keeps-dirty: search from reset to depth 4: FAIL in 36 s
    failed: bank_cache_miter.sv:357.9-357.56
  txq_bank-fill-keeps-dirty: COUNTEREXAMPLE, as required
  txq_sched-15-changed: search from reset to depth 4: FAIL in 50 s
    failed: _witness_.assert_share_next_mutated_sched_u_pool_g_entry_6__u_word_changed_0
  txq_sched-15-changed: COUNTEREXAMPLE, as required

Line 357 of the bank's miter is the dirty bit of a valid entry. The
scheduler's failure is the shadow of entry 6's changed bit, which the
original resets to 0.

Each target writes its logs and traces under ``build/formal/NAME``. Only
PROVED passes a proof target. A failed base case or step, an error or a
time-out (``INDUCTION_TIMEOUT``, 1,800 s) fails it. ``make
mutant-inductions`` runs the three proofs, and ``make mutant-induction-bad``
(103 s for both) passes only when both bad cases end in a counterexample.

What stays open
---------------

- The bank's 0 (entry 9 takes the set-up fields of every doorbell-slot
  write) is not proved. Run through the cache's miter, where the slot's
  write data is free, it ends in a counterexample at step 1 on entry 9's
  data, as it must. The invariant it needs is that the slot's stage-2 copy
  (``stage2_data``) holds the set-up fields of the entry it will write.
  Stage 1 lays the cycle's slot, completion and release writes over the read
  data, but not a fill, so the invariant also needs the fact that no fill
  other than the slot's own victim fill reaches its stage-1 entry. That fact
  comes from the locks and the other pipelines, so it is either an
  assumption proved on the whole bank or a miter of the whole bank with its
  SRAM models. Neither was started.
- The bank's 2 and 21, control 96 and 97, the scheduler's 4 and 6 and
  control 108, and the top's control 97 were not looked at here.
- The proofs are of the RTL with the modelling steps above, not of a
  netlist. An unknown read past the last row is taken as the same value in
  both copies, which a netlist of each copy need not give.
- The register sharing is the project's own transformation of the miter.
  Its soundness rests on the argument above, and the two bad cases show
  that differences still reach a failing assertion through it.
