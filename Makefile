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

clean:
	rm -rf build/txq_bank build/txq_sched build/liffey_txq build/signoff
