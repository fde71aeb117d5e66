# STATUS PROTOCOL MODEL
# The model is checked with one request credit (design), with two credits, every queue
# unlimited, one activation held in each bank, the lowest pending word issued first and no
# liveness check (deep), and once for each fault switch, which must fail with its invariant.
STATUS_MODEL := model/murphi/status.m
STATUS_BUILD ?= build/model/status
STATUS_THREADS ?= 2
STATUS_TIME_LIMIT ?= 300
STATUS_CC ?= cc -O2 -mcx16

# name, FAULT value, invariant that must fail
STATUS_FAULTS := \
  dr05:1:no_lost_activation \
  dr06_window:2:no_lost_activation \
  dr06_reread:3:resident_has_summary \
  dr07:4:no_lost_activation \
  case1:5:no_lost_activation \
  case3:6:no_stale_bit \
  merge:7:no_lost_activation

.PHONY: model-status
model-status: $(STATUS_BUILD)/design.pass $(STATUS_BUILD)/deep.pass \
  $(foreach fault,$(STATUS_FAULTS),$(STATUS_BUILD)/$(word 1,$(subst :, ,$(fault))).fail)

# Build and run one configuration: $(1) name, $(2) sed edits of the constants
define status_verifier
	@mkdir -p $(STATUS_BUILD)
	sed $(2) $(STATUS_MODEL) > $(STATUS_BUILD)/$(1).m
	rumur --threads $(STATUS_THREADS) --pack-state off $(STATUS_BUILD)/$(1).m -o $(STATUS_BUILD)/$(1).c
	$(STATUS_CC) -o $(STATUS_BUILD)/$(1) $(STATUS_BUILD)/$(1).c -lpthread
	timeout $(STATUS_TIME_LIMIT) $(STATUS_BUILD)/$(1) > $(STATUS_BUILD)/$(1).log 2>&1; \
	  echo $$? > $(STATUS_BUILD)/$(1).exit
endef

$(STATUS_BUILD)/design.pass: $(STATUS_MODEL)
	@rm -f $@
	$(call status_verifier,design,-e 's/^  REQ_CREDITS : 2;/  REQ_CREDITS : 1;/')
	@test "$$(cat $(STATUS_BUILD)/design.exit)" = 0 && grep -q 'No error found' $(STATUS_BUILD)/design.log \
	  || (tail -30 $(STATUS_BUILD)/design.log; echo "status model (design) failed"; exit 1)
	@grep 'states, ' $(STATUS_BUILD)/design.log
	@touch $@

$(STATUS_BUILD)/deep.pass: $(STATUS_MODEL)
	@rm -f $@
	$(call status_verifier,deep,-e 's/^  RATE_LIMIT  : 1;/  RATE_LIMIT  : 0;/' -e 's/^  POOL        : 2;/  POOL        : 1;/' \
	  -e 's/^  POSTED_MAX  : 2;/  POSTED_MAX  : 1;/' -e 's/^  PICK_ANY    : 1;/  PICK_ANY    : 0;/' \
	  -e 's/^  OUTBOX      : 2;/  OUTBOX      : 1;/' \
	  -e 's/^liveness /-- liveness /')
	@test "$$(cat $(STATUS_BUILD)/deep.exit)" = 0 && grep -q 'No error found' $(STATUS_BUILD)/deep.log \
	  || (tail -30 $(STATUS_BUILD)/deep.log; echo "status model (deep) failed"; exit 1)
	@grep 'states, ' $(STATUS_BUILD)/deep.log
	@touch $@

# A fault run passes only when the verifier stops with the named invariant
define status_fault_rule
$(STATUS_BUILD)/$(1).fail: $(STATUS_MODEL)
	@rm -f $$@
	$$(call status_verifier,$(1),-e 's/^  REQ_CREDITS : 2;/  REQ_CREDITS : 1;/' -e 's/^  FAULT         : 0;/  FAULT         : $(2);/')
	@test "$$$$(cat $(STATUS_BUILD)/$(1).exit)" = 1 && grep -q 'invariant "$(3)" failed' $(STATUS_BUILD)/$(1).log \
	  || (tail -30 $(STATUS_BUILD)/$(1).log; echo "fault $(1) did not fail with $(3)"; exit 1)
	@echo "fault $(1): invariant $(3) failed, as it must"
	@touch $$@
endef
$(foreach fault,$(STATUS_FAULTS),$(eval $(call status_fault_rule,$(word 1,$(subst :, ,$(fault))),$(word 2,$(subst :, ,$(fault))),$(word 3,$(subst :, ,$(fault))))))
