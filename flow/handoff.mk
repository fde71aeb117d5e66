# HAND-OFF
# The views that chip integration takes, for every level, from its routed layout. The partitions'
# views are the ones the top was built with and are copied as they stand. The run is named on
# the command line: make handoff HANDOFF_RUN=NNN.
HANDOFF_DIR := build/handoff
HANDOFF_RUN ?=
HANDOFF_COMMIT ?= $(shell git rev-parse --short HEAD)$(shell git diff --quiet HEAD -- . 2>/dev/null || echo -dirty)
HANDOFF_LEVELS := txq_bank txq_sched liffey_txq
VIEW_SDC_liffey_txq ?= constraints/liffey_txq_views.sdc
FLAT_REPORTS := summary setup hold setup_endpoints hold_endpoints boundary check_setup parasitics

# TOP VIEWS AND CONSTRAINTS
top_env = $(call stage_env,liffey_txq) VIEWS_txq_bank=$(abspath $(VIEWS_txq_bank)) VIEWS_txq_sched=$(abspath $(VIEWS_txq_sched))
top_session = @mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/reports; echo "liffey_txq: $(2)"; start=$$(date +%s); \
  $(top_env) $(3) $(PNR) $(1) > $(TOP_DIR)/logs/$(2).log 2>&1 || { tail -n 40 $(TOP_DIR)/logs/$(2).log; exit 1; }; \
  echo "seconds $$(( $$(date +%s) - start ))" > $(TOP_DIR)/reports/$(2).time

define top_view_rule
$(TOP_DIR)/views/liffey_txq_$(1).lib: $(TOP_DIR)/9_final.odb flow/liffey_txq/views.tcl $(VIEW_SDC_liffey_txq) $(SDC_liffey_txq) \
    $(foreach master,txq_bank txq_sched,$(VIEWS_$(master))/$(master).lef $(VIEWS_$(master))/$(master)_$(1).lib)
	$$(call top_session,flow/liffey_txq/views.tcl,views_$(1),CORNER=$(1))
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call top_view_rule,$(corner))))
$(TOP_DIR)/views/liffey_txq.lef: $(TOP_DIR)/views/liffey_txq_ss.lib

$(TOP_DIR)/sdc/liffey_txq_%.sdc: $(TOP_DIR)/9_final.odb flow/stages/sdc.tcl $(SDC_liffey_txq) $(top_views)
	$(call top_session,flow/stages/sdc.tcl,sdc_$*,SIGNOFF_MODE=$*)

.PHONY: views-liffey_txq sdc-liffey_txq
views-liffey_txq: $(TOP_DIR)/views/liffey_txq.lef $(foreach corner,$(VIEW_CORNERS),$(TOP_DIR)/views/liffey_txq_$(corner).lib)
sdc-liffey_txq: $(foreach mode,$(SDC_MODES),$(TOP_DIR)/sdc/liffey_txq_$(mode).sdc)

# NETLISTS AND PIN FILES
build/%/9_final_logic.v: build/%/9_final.odb scripts/strip_netlist.py
	$(PYTHON) scripts/strip_netlist.py build/$*/9_final.v $@ --top $* --drop-cells $(foreach cell,$(PHYSICAL_CELLS),'$(cell)') \
	  > build/$*/logs/strip_logic.log || { rm -f $@; cat build/$*/logs/strip_logic.log; exit 1; }

build/%/pins.txt: build/%/9_final.odb scripts/pin_files.py
	$(PYTHON) scripts/pin_files.py write --def build/$*/9_final.def --output $@

# CONTENTS
# NAME=SOURCE for each level; the views of a partition are those in VIEWS_master.
handoff_level_items = $(1).gds=build/$(1)/$(1).gds $(1).lef=$(2)/$(1).lef \
  $(foreach corner,$(VIEW_CORNERS),$(1)_$(corner).lib=$(2)/$(1)_$(corner).lib) \
  $(1).v=build/$(1)/9_final_logic.v $(1)_physical.v=build/$(1)/9_final.v $(1).spef=build/$(1)/9_final.spef \
  $(foreach mode,$(SDC_MODES),$(1)_$(mode).sdc=build/$(1)/sdc/$(1)_$(mode).sdc) $(1)_pins.txt=build/$(1)/pins.txt
handoff_items_txq_bank = $(call handoff_level_items,txq_bank,$(VIEWS_txq_bank))
handoff_items_txq_sched = $(call handoff_level_items,txq_sched,$(VIEWS_txq_sched))
handoff_items_liffey_txq = $(call handoff_level_items,liffey_txq,$(TOP_DIR)/views) \
  south_pins.txt=flow/liffey_txq/south_pins.txt budget_table.rst=doc/budgets.rst \
  budgets/budgets.tsv=$(BUDGET_DIR)/budgets.tsv \
  $(foreach mode,$(SDC_MODES),$(foreach corner,ss ff,budgets/budgets_$(mode)_$(corner).txt=$(BUDGET_DIR)/budgets_$(mode)_$(corner).txt \
    $(foreach report,$(FLAT_REPORTS),flat/$(mode)_$(corner)/$(report).txt=$(FLAT_DIR)/$(mode)_$(corner)/$(report).txt)))

# The flow builds what it makes itself; reports of flat timing and the budget check are taken
# where they stand, and the copy refuses any that is older than a routed layout.
handoff_sources = $(foreach level,$(HANDOFF_LEVELS),$(foreach item,$(handoff_items_$(level)),$(lastword $(subst =, ,$(item)))))
handoff_built = $(filter-out $(FLAT_DIR)/% $(BUDGET_DIR)/% flow/% doc/%,$(handoff_sources))

.PHONY: handoff
handoff: $(handoff_built)
	@test -n "$(HANDOFF_RUN)" || { echo "name the run that these files come from: make handoff HANDOFF_RUN=NNN"; exit 1; }
	$(PYTHON) scripts/handoff.py --output $(HANDOFF_DIR) --run $(HANDOFF_RUN) --commit $(HANDOFF_COMMIT) \
	  --layouts $(foreach level,$(HANDOFF_LEVELS),build/$(level)/9_final.odb) --reports flat budgets \
	  $(foreach level,$(HANDOFF_LEVELS),$(foreach item,$(handoff_items_$(level)),--item $(level) $(subst =, ,$(item))))

# READ-BACK
# The top's hand-off views read in a fresh session of the open timer, which takes no file from
# the build folder.
HANDOFF_CHECK = PLATFORM_DIR=$(PLATFORM_DIR) READBACK_TOOL="$(OPENROAD)" $(PYTHON) scripts/handoff_check.py

.PHONY: handoff-check handoff-check-bad
handoff-check:
	$(HANDOFF_CHECK) --handoff $(HANDOFF_DIR) --output build/handoff_check

# The hand-off as it stands, with constraints that name a port the top does not have.
handoff-check-bad:
	@rm -rf build/handoff_bad; mkdir -p build/handoff_bad; \
	for level in $(HANDOFF_LEVELS); do mkdir -p build/handoff_bad/$$level; \
	  for file in $(HANDOFF_DIR)/$$level/*.*; do ln -s $(CURDIR)/$$file build/handoff_bad/$$level/; done; done; \
	rm build/handoff_bad/liffey_txq/liffey_txq_func.sdc; cp tests/cases/handoff_unknown_port.sdc build/handoff_bad/liffey_txq/liffey_txq_func.sdc
	@$(call catch_check,handoff_unknown_port,FAIL while reading: [WARNING STA-0366] port,\
	  $(HANDOFF_CHECK) --handoff build/handoff_bad --output build/handoff_bad_check --modes func --corners ss)
