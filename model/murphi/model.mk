# BANK PIPELINE MODEL
# Two checks of the fixed design must pass: focus 0 (ownership, order, resources and
# liveness over two queues and one entry) and focus 1 (release and refill arithmetic with the
# rate-limited queue). Each pre-review switch must make its check fail with the named property.
PIPELINE_MODEL := model/murphi/bank_pipeline.m
PIPELINE_BUILD ?= build/model/pipeline
PIPELINE_THREADS ?= 4
PIPELINE_TIME_LIMIT ?= 300
PIPELINE_CC ?= cc -O2 -mcx16

# name @ constants to set (NAME+VALUE+...) @ message that must appear, '_' for a space
PIPELINE_FAULTS := \
  dr01@DR01+1@liveness_property_"the_bank_drains \
  dr02@DR02+1@ownership:_a_victim_has_no_operation_in_flight \
  dr07@DR07+1+FOCUS+1@invariant_"no_lost_doorbell:_an_idle_queue_has_nothing_posted"_failed

.PHONY: model-pipeline
model: model-pipeline
model-pipeline: $(PIPELINE_BUILD)/resources.pass $(PIPELINE_BUILD)/arithmetic.pass \
  $(foreach fault,$(PIPELINE_FAULTS),$(PIPELINE_BUILD)/$(word 1,$(subst @, ,$(fault))).fail)

# Build and run one configuration: $(1) name, $(2) sed edits of the constants
define pipeline_verifier
	@mkdir -p $(PIPELINE_BUILD)
	sed $(2) $(PIPELINE_MODEL) > $(PIPELINE_BUILD)/$(1).m
	rumur --threads $(PIPELINE_THREADS) --pack-state off --deadlock-detection off \
	  $(PIPELINE_BUILD)/$(1).m -o $(PIPELINE_BUILD)/$(1).c
	$(PIPELINE_CC) -o $(PIPELINE_BUILD)/$(1) $(PIPELINE_BUILD)/$(1).c -lpthread
	timeout $(PIPELINE_TIME_LIMIT) $(PIPELINE_BUILD)/$(1) > $(PIPELINE_BUILD)/$(1).log 2>&1; \
	  echo $$? > $(PIPELINE_BUILD)/$(1).exit
endef

# A pass needs exit 0 and the verifier's own word, so a time-out or a crash fails
define pipeline_pass_rule
$(PIPELINE_BUILD)/$(1).pass: $(PIPELINE_MODEL)
	@rm -f $$@
	$$(call pipeline_verifier,$(1),-e 's/^  FOCUS: 0;/  FOCUS: $(2);/')
	@test "$$$$(cat $(PIPELINE_BUILD)/$(1).exit)" = 0 && grep -q 'No error found' $(PIPELINE_BUILD)/$(1).log \
	  || (tail -30 $(PIPELINE_BUILD)/$(1).log; echo "bank pipeline model ($(1)) failed"; exit 1)
	@grep 'states, ' $(PIPELINE_BUILD)/$(1).log
	@touch $$@
endef
$(eval $(call pipeline_pass_rule,resources,0))
$(eval $(call pipeline_pass_rule,arithmetic,1))

# A fault run passes only when the verifier stops with the named property
define pipeline_fault_rule
$(PIPELINE_BUILD)/$(1).fail: $(PIPELINE_MODEL)
	@rm -f $$@
	$$(call pipeline_verifier,$(1),$(foreach pair,$(call pipeline_pairs,$(subst +, ,$(2))),-e 's/^  $(word 1,$(subst =, ,$(pair))): 0;/  $(word 1,$(subst =, ,$(pair))): $(word 2,$(subst =, ,$(pair)));/'))
	@test "$$$$(cat $(PIPELINE_BUILD)/$(1).exit)" = 1 && grep -qF '$(subst _, ,$(3))' $(PIPELINE_BUILD)/$(1).log \
	  || (tail -30 $(PIPELINE_BUILD)/$(1).log; echo 'fault $(1) did not fail with $(subst _, ,$(3))'; exit 1)
	@echo 'fault $(1): $(subst _, ,$(3)), as it must'
	@touch $$@
endef

# NAME VALUE NAME VALUE ... into NAME=VALUE pairs
pipeline_pairs = $(if $(1),$(word 1,$(1))=$(word 2,$(1)) $(call pipeline_pairs,$(wordlist 3,$(words $(1)),$(1))))

$(foreach fault,$(PIPELINE_FAULTS),$(eval $(call pipeline_fault_rule,$(word 1,$(subst @, ,$(fault))),$(word 2,$(subst @, ,$(fault))),$(word 3,$(subst @, ,$(fault))))))
