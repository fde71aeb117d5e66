# PARTITION LAYOUT
PARTITIONS := txq_bank txq_sched
FLOW_DIR := $(CURDIR)/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PNR ?= openroad -no_init -exit
OPENROAD ?= openroad -no_init -exit
PYTHON ?= python3
FLOW_HOOKS ?= $(CURDIR)/tools/hooks

# Results repeat only with the same thread count.
PNR_THREADS ?= 4

NETLIST_txq_bank ?= build/txq_bank/synth/synth.v
NETLIST_txq_sched ?= build/txq_sched/synth/synth.v
SDC_txq_bank ?= constraints/txq_bank.sdc
SDC_txq_sched ?= constraints/txq_sched.sdc
VIEW_SDC_txq_bank ?= constraints/txq_bank_views.sdc
VIEW_SDC_txq_sched ?= constraints/txq_sched_views.sdc
VIEW_CORNERS := ss tt ff
SDC_MODES := func shift

PLATFORM_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
PLATFORM_GDS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# A stage runs in a session of its own and leaves its log, figures and run time.
stage_env = LEVEL=$(1) FLOW_DIR=$(FLOW_DIR) FLOW_HOOKS=$(FLOW_HOOKS) PLATFORM_DIR=$(PLATFORM_DIR) \
  RESULTS_DIR=$(CURDIR)/build/$(1) REPORTS_DIR=$(CURDIR)/build/$(1)/reports PNR_THREADS=$(PNR_THREADS) \
  NETLIST=$(abspath $(NETLIST_$(1))) SDC_FILE=$(abspath $(SDC_$(1))) VIEW_SDC_FILE=$(abspath $(VIEW_SDC_$(1)))
run_stage = @mkdir -p build/$(1)/logs build/$(1)/reports build/$(1)/views; \
  echo "$(1): $(2)$(3)"; start=$$(date +%s); \
  $(call stage_env,$(1)) $(4) $(PNR) $(FLOW_DIR)/stages/$(2).tcl > build/$(1)/logs/$(2)$(3).log 2>&1 \
    || { tail -n 40 build/$(1)/logs/$(2)$(3).log; exit 1; }; \
  echo "seconds $$(( $$(date +%s) - start ))" > build/$(1)/reports/$(2)$(3).time

define partition_rules
$(1)_macro_lefs = $$(foreach master,$$(shell sed -n 's/^set macro_masters {\(.*\)}.*/\1/p' flow/$(1)/settings.tcl),$(PLATFORM_DIR)/lef/$$(master).lef)
$(1)_common = flow/stages/load.tcl flow/$(1)/settings.tcl

build/$(1)/1_floorplan.odb: $$(NETLIST_$(1)) flow/stages/floorplan.tcl flow/$(1)/macros.tcl $$($(1)_common)
	$$(call run_stage,$(1),floorplan)
build/$(1)/2_pins.odb: build/$(1)/1_floorplan.odb flow/stages/pins.tcl flow/$(1)/pins.tcl
	$$(call run_stage,$(1),pins)
build/$(1)/3_pdn.odb: build/$(1)/2_pins.odb flow/stages/pdn.tcl
	$$(call run_stage,$(1),pdn)
build/$(1)/4_scan.odb: build/$(1)/3_pdn.odb $$(SDC_$(1)) flow/stages/scan.tcl flow/stages/stitch.tcl
	$$(call run_stage,$(1),scan)
build/$(1)/5_place.odb: build/$(1)/4_scan.odb flow/stages/place.tcl
	$$(call run_stage,$(1),place)
build/$(1)/6_cts.odb: build/$(1)/5_place.odb flow/stages/cts.tcl
	$$(call run_stage,$(1),cts)
build/$(1)/7_grt.odb: build/$(1)/6_cts.odb flow/stages/grt.tcl
	$$(call run_stage,$(1),grt)
build/$(1)/8_route.odb: build/$(1)/7_grt.odb flow/stages/route.tcl
	$$(call run_stage,$(1),route)
build/$(1)/9_final.odb: build/$(1)/8_route.odb flow/stages/final.tcl
	$$(call run_stage,$(1),final)

# The ECO stage works on the routed database and leaves the flow's own stages as they are.
build/$(1)/10_eco.odb: build/$(1)/9_final.odb flow/stages/eco.tcl $$(wildcard eco/$(1).tcl)
	$$(call run_stage,$(1),eco,,ECO_FILE=$$(abspath $$(wildcard eco/$(1).tcl)))

build/$(1)/$(1).gds: build/$(1)/9_final.odb flow/stages/merge_gds.py
	LEVEL=$(1) PLATFORM_DIR=$(PLATFORM_DIR) GDS_ALLOW_EMPTY='fake.*' $(PYTHON) flow/stages/merge_gds.py \
	  build/$(1)/9_final.def $$@ "$(PLATFORM_LEFS) $$($(1)_macro_lefs)" "$(PLATFORM_GDS)"

build/$(1)/views/$(1)_%.lib: build/$(1)/9_final.odb flow/stages/views.tcl $$(VIEW_SDC_$(1))
	$$(call run_stage,$(1),views,_$$*,CORNER=$$*)

build/$(1)/views/$(1).lef build/$(1)/views/$(1).registers: build/$(1)/views/$(1)_ss.lib

build/$(1)/sdc/$(1)_%.sdc: build/$(1)/9_final.odb flow/stages/sdc.tcl $$(SDC_$(1))
	@mkdir -p build/$(1)/sdc
	$$(call run_stage,$(1),sdc,_$$*,SIGNOFF_MODE=$$*)

build/$(1)/$(1)_place.png: build/$(1)/5_place.odb flow/stages/picture.tcl
	LEVEL=$(1) FLOW_DIR=$(FLOW_DIR) PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=build/$(1)/5_place.def \
	  PICTURE=$$@ PICTURE_RESOLUTION=0.1 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) flow/stages/picture.tcl > build/$(1)/logs/picture.log 2>&1

build/$(1)/$(1)_route.png: build/$(1)/9_final.odb flow/stages/picture.tcl
	LEVEL=$(1) FLOW_DIR=$(FLOW_DIR) PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=build/$(1)/9_final.def \
	  PICTURE=$$@ PICTURE_RESOLUTION=0.15 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) flow/stages/picture.tcl > build/$(1)/logs/picture_route.log 2>&1

build/$(1)/reports/check_floorplan.txt: build/$(1)/5_place.odb scripts/check_floorplan.py
	@$(PYTHON) scripts/check_floorplan.py --level $(1) --def build/$(1)/5_place.def \
	  --settings flow/$(1)/settings.tcl --pending signoff/pending --lef $(PLATFORM_LEFS) $$($(1)_macro_lefs) > $$@.new \
	  || { cat $$@.new; exit 1; }
	@mv $$@.new $$@
	@cat $$@

.PHONY: floorplan-$(1) place-$(1) check-$(1) cts-$(1) grt-$(1) route-$(1) final-$(1) eco-$(1) gds-$(1) views-$(1) sdc-$(1)
floorplan-$(1): build/$(1)/3_pdn.odb
place-$(1): build/$(1)/5_place.odb build/$(1)/$(1)_place.png build/$(1)/reports/check_floorplan.txt
check-$(1): build/$(1)/reports/check_floorplan.txt
cts-$(1): build/$(1)/6_cts.odb
grt-$(1): build/$(1)/7_grt.odb
route-$(1): build/$(1)/8_route.odb
final-$(1): build/$(1)/9_final.odb
picture-$(1): build/$(1)/$(1)_route.png
eco-$(1): build/$(1)/10_eco.odb
gds-$(1): build/$(1)/$(1).gds
sdc-$(1): $(foreach mode,$(SDC_MODES),build/$(1)/sdc/$(1)_$(mode).sdc)
views-$(1): build/$(1)/views/$(1).lef build/$(1)/views/$(1).registers $(foreach corner,$(VIEW_CORNERS),build/$(1)/views/$(1)_$(corner).lib)
endef
$(foreach level,$(PARTITIONS),$(eval $(call partition_rules,$(level))))

.PHONY: place route gds views
place: $(foreach level,$(PARTITIONS),place-$(level))
route: $(foreach level,$(PARTITIONS),route-$(level))
gds: $(foreach level,$(PARTITIONS),gds-$(level))
views: $(foreach level,$(PARTITIONS),views-$(level))
