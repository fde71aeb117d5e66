027: the bank's surviving mutants
=================================

The bank's mutant check passes (26 of 30 in the "all" draw and 17 of 20
in the control draw, ``signoff run signoff/txq_bank.toml --only mutants``,
537 s), and its seven survivors had not been examined. Each was located in
the mutated netlist of that run, and three directed cases were tried
against them: 48 base writes to one bank with read-back, a held burst of
completions to one bank, and a check that no bank retries while every
bank's queues fit in its cache. None caught a survivor, so none was kept.
The bench, its coverage and its figures are unchanged.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Mutant
     - Change
     - Why no port shows it
   * - all 0
     - Entry 9 takes the set-up fields of every doorbell-slot write.
     - A doorbell-slot write carries the pipeline's own copy of the
       context, which holds every write of the cycles before, and set-up
       fields are written only through that slot. The entry is given the
       values it holds. All eight runs gave the RTL's output.
   * - all 2
     - Bit 15 of the room figure stuck at 1 in the unlimited case of the
       dequeue arithmetic.
     - The figure is forwarded only to an operation on the same queue two
       stages behind that refills across a tick. After a tick the eight
       decision slots are empty, so that operation can only be a scrub,
       which caps the tokens at the burst when it writes.
   * - all 21
     - Entry 9 is the dequeue's first victim while valid and never taken
       while invalid.
     - The specification leaves the choice of victim free. Throughput
       moves within its figures (workload 995.5 decisions per 1,000
       cycles against 996.6, single-slice retries 1,106 against 1,094).
   * - all 27
     - Entry 23's dirty bit is not cleared on allocation through the
       doorbell or completion pipeline.
     - The entry is pending or filling until its fill, which sets the
       dirty bit anyway. Nothing changes.
   * - control 93
     - A miss-queue term stuck at 1, so every hit in one pipeline waits
       behind the miss queue, which keeps its order.
     - Only throughput moves (workload 995.5), and doorbells stay at 1,000
       per 1,000 cycles. The rate of one doorbell a cycle is specified in
       aggregate over the banks.
   * - control 96
     - One entry's dirty bit is set in every cycle without a doorbell or
       completion hit.
     - It adds write-backs of unchanged data. All eight runs gave the RTL's
       output.
   * - control 98
     - A dequeue that meets one entry while its fill is pending takes over
       the fill with a new SRAM read.
     - Open. If that fill was a move from the victim buffer, the SRAM data
       is older than the context being moved, and the newer context would
       be overwritten. Eight single-slice seeds passed under the mutant,
       and no directed case was built.

Weaknesses:

- Control 98 may hide a path that loses a context. A case needs a queue in
  the victim buffer whose first decision moves it into the cache and a
  second decision in the next cycle, on the mutated entry.
- The scrub's cap at the burst when it writes is never reached by the
  bench (one uncovered line of the dequeue pipeline), and the reasoning for
  mutant 2 rests on it.
- The throughput of one bank's doorbell pipeline has no check of its own,
  so mutants 21 and 93 show only as small losses in the workload figures.
