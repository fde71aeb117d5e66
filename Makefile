# liffey-txq build

LEVELS := txq_bank txq_sched liffey_txq
THREADS ?= 4
export THREADS

.PHONY: all test model synth place route gds views signoff clean

all: place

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
SIGNOFF_CHECKS := checks flat-timing budget-check clock-skew south-pins-check bump-sources-check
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
