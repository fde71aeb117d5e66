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
-include model/murphi/model.mk
-include model/murphi/status.mk

# CI entry point
test:
	bash scripts/ci.sh

# SIGN-OFF
# Every level from its sources to GDS, then the sign-off command on each level, partitions first
# because the top's levels check reads their runs, then the project's own checks. Every step runs
# even after an earlier one failed, and the target fails if any did.
SIGNOFF ?= signoff
SIGNOFF_CHECKS := checks flat-timing clock-skew
signoff:
	@status=0; \
	$(MAKE) gds-txq_bank views-txq_bank gds-txq_sched views-txq_sched || status=1; \
	$(MAKE) gds-liffey_txq || status=1; \
	for level in $(LEVELS); do $(SIGNOFF) run signoff/$$level.toml || status=1; done; \
	$(MAKE) -k $(SIGNOFF_CHECKS) || status=1; \
	exit $$status

clean:
	rm -rf build/txq_bank build/txq_sched build/liffey_txq build/signoff
