# liffey-txq build

LEVELS := txq_bank txq_sched liffey_txq
THREADS ?= 4
export THREADS

.PHONY: all test model synth place route gds views signoff clean

all: place

# MUTANT PROOFS
# Survivors of the mutant check that no port can show, each proved equal to the RTL of the module that holds
# it, with every input of that module free (make mutant-proof-NAME, outside CI). The patch gives the mutation
# as the sign-off command draws it. The bad cases must fail: the top's 7 with its constant moved further, and the
# scheduler's control 108, which changes an output, in the lowered form.
MUTANT_PROOFS := liffey_txq-7 liffey_txq-17 txq_sched-27
MUTANT_PROOF_BAD := liffey_txq-7-word-60 txq_sched-108
SWEEP_FILES := rtl/common/txq_rf_64x64.sv rtl/sched/txq_sched_first.sv rtl/sched/txq_sched_sweep.sv

MUTANT_PATCH_liffey_txq-7 := tests/cases/mutants/liffey_txq-7.patch
MUTANT_TOP_liffey_txq-7 := txq_sched_sweep
MUTANT_FILES_liffey_txq-7 := $(SWEEP_FILES)
MUTANT_CLOCK_liffey_txq-7 := clk
MUTANT_RESET_liffey_txq-7 := reset: 1
MUTANT_RESET_CYCLES_liffey_txq-7 := 1
MUTANT_CONSTANTS_liffey_txq-7 := scan_en: 0

MUTANT_PATCH_liffey_txq-7-word-60 := tests/cases/mutants/liffey_txq-7-word-60.patch
MUTANT_TOP_liffey_txq-7-word-60 := txq_sched_sweep
MUTANT_FILES_liffey_txq-7-word-60 := $(SWEEP_FILES)
MUTANT_CLOCK_liffey_txq-7-word-60 := clk
MUTANT_RESET_liffey_txq-7-word-60 := reset: 1
MUTANT_RESET_CYCLES_liffey_txq-7-word-60 := 1
MUTANT_CONSTANTS_liffey_txq-7-word-60 := scan_en: 0

MUTANT_PATCH_liffey_txq-17 := tests/cases/mutants/liffey_txq-17.patch
MUTANT_TOP_liffey_txq-17 := txq_sched_arbiter
MUTANT_FILES_liffey_txq-17 := rtl/sched/txq_sched_arbiter.sv
MUTANT_CLOCK_liffey_txq-17 := clk
MUTANT_RESET_liffey_txq-17 := reset: 1
MUTANT_RESET_CYCLES_liffey_txq-17 := 1
MUTANT_CONSTANTS_liffey_txq-17 :=

# The scheduler's survivors are tried on the whole scheduler from its reset. 27 is proved with the mutated copy
# lowered without synthesis, since the proof of its synthesized copy ends undecided at 1,288 s. 6 and 15 ran out
# of time in earlier tries, and 4 and control 108 change an output; 108 in the lowered form is the bad case
# of that form.
SCHED_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/txq_sched.json"))["files"]))')
define sched_proof
MUTANT_PATCH_txq_sched-$(1) := tests/cases/mutants/txq_sched-$(1).patch
MUTANT_TOP_txq_sched-$(1) := txq_sched
MUTANT_FILES_txq_sched-$(1) := $$(SCHED_FILES)
MUTANT_CLOCK_txq_sched-$(1) := core_clk
MUTANT_RESET_txq_sched-$(1) := core_rst_n: 0
MUTANT_RESET_CYCLES_txq_sched-$(1) := 2
MUTANT_CONSTANTS_txq_sched-$(1) := scan_en: 0
endef
$(foreach number,4 6 15 27 108,$(eval $(call sched_proof,$(number))))
MUTANT_FORM_txq_sched-27 := lowered
MUTANT_FORM_txq_sched-108 := lowered

# The bank's survivors are tried on the whole bank from its reset, in the lowered form.
BANK_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/txq_bank.json"))["files"]))')
define bank_proof
MUTANT_PATCH_txq_bank-$(1) := tests/cases/mutants/txq_bank-$(1).patch
MUTANT_TOP_txq_bank-$(1) := txq_bank
MUTANT_FILES_txq_bank-$(1) := $$(BANK_FILES)
MUTANT_CLOCK_txq_bank-$(1) := core_clk
MUTANT_RESET_txq_bank-$(1) := core_rst_n: 0
MUTANT_RESET_CYCLES_txq_bank-$(1) := 2
MUTANT_CONSTANTS_txq_bank-$(1) := scan_en: 0
MUTANT_FORM_txq_bank-$(1) := lowered
endef
$(foreach number,0 27 96,$(eval $(call bank_proof,$(number))))

# MUTANT INDUCTION
# Survivors whose equivalence proof ended without an answer, proved instead by k-induction with the open
# formal tools (make mutant-induction-NAME, outside CI). A miter holds the original and the patched copy of the
# smallest scope over which the claim holds, with the same inputs, and asserts equal outputs and the helper
# invariants written in it. Only a proof passes, and a time-out or a failed step fails the target. Each bad
# case must end in a counterexample from reset.
INDUCTION_PROOFS := txq_bank-26 liffey_txq-0 txq_sched-15
INDUCTION_BAD := txq_bank-fill-keeps-dirty txq_sched-15-changed
INDUCTION_TIMEOUT ?= 1800
INDUCTION_DIR := build/formal

# The bank's cache with its lookup, which reads every dirty bit and drives every allocation
define bank_cache_induction
INDUCTION_PATCH_$(1) := tests/cases/mutants/$(1).patch
INDUCTION_MITER_$(1) := formal/bank_cache_miter.sv
INDUCTION_TOP_$(1) := bank_cache_miter
INDUCTION_SOURCES_$(1) := rtl/bank/txq_bank_pkg.sv rtl/common/txq_clock_gate.sv formal/clock_gate_model.sv
INDUCTION_COPIED_$(1) := rtl/bank/txq_bank_cache.sv rtl/bank/txq_bank_lookup.sv
INDUCTION_KEEP_$(1) := mutated_cache.dirty
INDUCTION_DEPTH_$(1) := 1
endef
$(foreach name,txq_bank-26 liffey_txq-0 txq_bank-fill-keeps-dirty,$(eval $(call bank_cache_induction,$(name))))
INDUCTION_DEPTH_txq_bank-fill-keeps-dirty := 4

# The whole scheduler, whose reset and input registers keep the pool idle in the cycle after a reset. Its
# concurrent assertions are left out of both copies, since the formal front end does not take them.
INDUCTION_PATCH_txq_sched-15 := tests/cases/mutants/txq_sched-15.patch
INDUCTION_MITER_txq_sched-15 := formal/sched_miter.sv
INDUCTION_TOP_txq_sched-15 := sched_miter
INDUCTION_SOURCES_txq_sched-15 := rtl/common/txq_clock_gate.sv rtl/common/txq_rf_64x64.sv sim/macros/fakeregfile_64x64.v \
  formal/clock_gate_model.sv
INDUCTION_COPIED_txq_sched-15 := $(filter rtl/sched/%,$(SCHED_FILES))
INDUCTION_KEEP_txq_sched-15 := mutated_sched.u_pool.g_entry[6].u_word.valid
INDUCTION_DEPTH_txq_sched-15 := 2
INDUCTION_OPTIONS_txq_sched-15 := --strip-checks
$(foreach setting,MITER TOP SOURCES COPIED KEEP OPTIONS,\
  $(eval INDUCTION_$(setting)_txq_sched-15-changed := $(INDUCTION_$(setting)_txq_sched-15)))
INDUCTION_PATCH_txq_sched-15-changed := tests/cases/mutants/txq_sched-15-changed.patch
INDUCTION_DEPTH_txq_sched-15-changed := 4

induction_run = python3 scripts/mutant_induction.py --name $(1) --patch $(INDUCTION_PATCH_$(1)) \
  --miter $(INDUCTION_MITER_$(1)) --top $(INDUCTION_TOP_$(1)) --sources "$(INDUCTION_SOURCES_$(1))" \
  --copied "$(INDUCTION_COPIED_$(1))" --keep "$(INDUCTION_KEEP_$(1))" --depth $(INDUCTION_DEPTH_$(1)) \
  --timeout $(INDUCTION_TIMEOUT) --work $(INDUCTION_DIR)/$(1) $(INDUCTION_OPTIONS_$(1))

.PHONY: mutant-inductions mutant-induction-bad
mutant-inductions: $(addprefix mutant-induction-,$(INDUCTION_PROOFS))

mutant-induction-bad:
	$(foreach name,$(INDUCTION_BAD),$(call induction_run,$(name)) --expect counterexample &&) true

mutant-induction-%:
	$(call induction_run,$*) --expect proved

# THROUGHPUT RUNS
# The testbench's busy-queue workloads at their full window of 20,000 cycles after 4,000 of warm-up, four seeds
# each, with every queue allowed 1,024 descriptors ahead; CI runs both. They stay out of
# the sign-off run list, whose runs share a budget of 40 s, because a window of one tick period that would fit
# there lets the 128-queue workload pass even while the scrubs evict its busy entries.
BENCH_DIR := build/bench
BENCH_SOURCES := $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')
BENCH_MODELS := $(wildcard sim/macros/*.v) $(wildcard sim/cells/*.v)
BENCH_BINARY := $(BENCH_DIR)/obj/Vliffey_txq_tb
BENCH_SEEDS ?= 1 2 3 4
BENCH_QUEUES ?= 128 256

.PHONY: bench-throughput
bench-throughput: $(BENCH_BINARY)
	python3 scripts/bench_throughput.py --binary $(BENCH_BINARY) --out $(BENCH_DIR) --jobs $(THREADS) \
	  --queues "$(BENCH_QUEUES)" --seeds "$(BENCH_SEEDS)" --plusargs "+window=20000 +warm_up=4000 +ahead=1024"

include tools/tools.mk
include tools/checks.mk
include flow/flow.mk
-include flow/liffey_txq/top.mk
include flow/handoff.mk
-include model/murphi/model.mk
-include model/murphi/status.mk

# CI entry point
test:
	bash scripts/ci.sh

# SIGN-OFF
# Every level from its sources to GDS, then the sign-off command on each level, partitions first
# because the top's levels check reads their runs, then the project's own checks. The two
# partitions are built and judged side by side. Every step runs even after an earlier one failed,
# and the target fails if any did. SIGNOFF_ARGS=--record renews runs/signoff.csv.
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 6
SIGNOFF_ARGS ?=
SIGNOFF_CHECKS := checks flat-timing budget-check clock-skew south-pins-check bump-sources-check ir-spread
signoff_run = $(SIGNOFF) run -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) signoff/$(1).toml > build/signoff_$(1).log 2>&1; \
  code=$$?; tail -n 3 build/signoff_$(1).log; exit $$code
signoff:
	@status=0; mkdir -p build; \
	$(MAKE) -j 2 gds-txq_bank views-txq_bank gds-txq_sched views-txq_sched || status=1; \
	$(MAKE) gds-liffey_txq || status=1; \
	( $(call signoff_run,txq_bank) ) & bank=$$!; \
	( $(call signoff_run,txq_sched) ) || status=1; \
	wait $$bank || status=1; \
	( $(call signoff_run,liffey_txq) ) || status=1; \
	$(MAKE) -k $(SIGNOFF_CHECKS) || status=1; \
	exit $$status

clean:
	rm -rf build/txq_bank build/txq_sched build/liffey_txq build/signoff

# SCHEDULER WAIVER
# Only bits 31:16 of the scheduler's configuration data may go unread. A copy of the project whose
# scheduler drops bit 15 of the tick period is built to its final layout, and the logic checks must
# fail on that bit (make sched-waiver-bad, outside CI).
SCHED_WAIVER_DIR := build/sched_waiver_bad
SCHED_WAIVER_PATCH := tests/cases/sched_period_bit_unread.patch
SCHED_WAIVER_ITEM := cfg_wdata[15]

define sched_waiver_item
import json, sys
items = {item["name"]: item for item in json.load(open(sys.argv[1]))["checks"]["structure"]["items"]}
found = items["unread_input"]
sys.exit(found["status"] != "fail" or not found["text"].endswith(": " + sys.argv[2]))
endef
export sched_waiver_item

.PHONY: sched-waiver-bad
sched-waiver-bad:
	rm -rf $(SCHED_WAIVER_DIR)
	mkdir -p $(SCHED_WAIVER_DIR)/project
	git ls-files -z | xargs -0 tar cf - | tar xf - -C $(SCHED_WAIVER_DIR)/project
	patch -s -d $(SCHED_WAIVER_DIR)/project -p1 < $(SCHED_WAIVER_PATCH)
	$(MAKE) -C $(SCHED_WAIVER_DIR)/project synth-txq_sched final-txq_sched
	@cd $(SCHED_WAIVER_DIR)/project && $(SIGNOFF) run signoff/txq_sched.toml --only logic --out ../signoff \
	  > ../signoff.log 2>&1; status=$$?; tail -n 20 ../signoff.log; \
	if [ $$status -ne 0 ] && $(PYTHON) -c "$$sched_waiver_item" ../signoff/report.json '$(SCHED_WAIVER_ITEM)'; then \
	  echo "CAUGHT sched-waiver-bad: unread_input $(SCHED_WAIVER_ITEM)"; \
	else echo "MISSED sched-waiver-bad: no failing unread_input item naming $(SCHED_WAIVER_ITEM) alone"; exit 1; fi
