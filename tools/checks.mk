# PROJECT CHECKS
CHECKS_DIR ?= build/checks-dev
CHECK_REPORTS = $(CHECKS_DIR)/reports
PYTHON ?= python3
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# The scripts fill in {files} and {top}. Netlists run with zero delay from an all-X start.
CHECKS_SIMULATE = $(SIMULATOR) sim -f {files} --top {top} -nospecify --timescale 1ns/1ps
CHECKS_TIMEOUT_S := 1800

.PHONY: checks checks-bad xprop xprop-synth xprop-layout xprop-bad scan-shift scan-shift-bad \
  slvt-share slvt-share-bad ir-split ir-split-bad levels-check levels-check-bad

checks: xprop xprop-layout scan-shift slvt-share ir-split levels-check
checks-bad: xprop-bad scan-shift-bad slvt-share-bad ir-split-bad levels-check-bad

# A check keeps its report and fails with its script.
run_check = mkdir -p $(CHECK_REPORTS) && { $(2); } > $(CHECK_REPORTS)/$(1).txt 2>&1; \
  status=$$?; cat $(CHECK_REPORTS)/$(1).txt; exit $$status

# On a bad input the check must fail, and for the expected reason.
catch_check = mkdir -p $(CHECK_REPORTS) && { $(3); } > $(CHECK_REPORTS)/$(1).txt 2>&1; \
  status=$$?; cat $(CHECK_REPORTS)/$(1).txt; \
  if [ $$status -ne 0 ] && grep -qF '$(2)' $(CHECK_REPORTS)/$(1).txt; then echo "CAUGHT $(1): $(2)"; \
  else echo "MISSED $(1): no failure showing '$(2)'"; exit 1; fi

# MODELS
# The kit models its regular threshold only, so the low and super-low cells are run-time
# copies of those models under their own names.
CELL_MODEL_FILES = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v) $(PLATFORM_DIR)/verilog/stdcell/empty.v
CELL_MODELS = $(CHECKS_DIR)/cells/cells.v
MACRO_MODELS = $(wildcard sim/macros/*.v)
RTL_MODELS = $(wildcard sim/cells/*.v) $(MACRO_MODELS)

$(CELL_MODELS): $(CELL_MODEL_FILES)
	@mkdir -p $(@D)
	@for vt in R L SL; do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $^; done > $@

# LAYOUT FILES
# Layout files are read where they stand and never named as prerequisites, so that no
# check starts a layout run. A level's netlist is its final one, or one written from
# its newest database after scan stitching, whichever is newer.
CHECK_LEVELS := txq_bank txq_sched liffey_txq
CHECK_PARTITIONS := txq_bank txq_sched
newest = $(firstword $(shell ls -t $(wildcard $(1)) 2>/dev/null) $(2))
layout_netlist = $(patsubst build/%.odb,$(CHECKS_DIR)/netlists/%.v,\
  $(call newest,build/$(1)/9_final.v build/$(1)/[4-8]_*.odb,build/$(1)/9_final.v))
$(foreach level,$(CHECK_LEVELS),$(eval NETLIST_CHECK_$(level) ?= $$(call layout_netlist,$(level))))
$(foreach level,$(CHECK_LEVELS),$(eval DEF_CHECK_$(level) ?= \
  $$(call newest,build/$(level)/9_final.def build/$(level)/8_route.def build/$(level)/5_place.def,build/$(level)/5_place.def)))

write_netlists = for netlist in $(filter $(CHECKS_DIR)/netlists/%,$(1)); do \
  database=build/$${netlist\#$(CHECKS_DIR)/netlists/}; database=$${database%.v}.odb; \
  mkdir -p $$(dirname $$netlist); \
  NETLIST_DB=$$database NETLIST=$$netlist $(PNR) scripts/write_netlist.tcl > $$netlist.log 2>&1 \
    || { tail -20 $$netlist.log; exit 1; }; \
  done

# FOUR-STATE RESET CHECK
XPROP_CHECK = SIMULATE='$(CHECKS_SIMULATE)' $(PYTHON) scripts/xprop_check.py --timeout $(CHECKS_TIMEOUT_S)
XPROP_DESIGNS := design.json designs/txq_bank.json designs/txq_sched.json
XPROP_SYNTH = $(foreach level,$(CHECK_LEVELS),build/$(level)/synth/synth.v)
XPROP_LAYOUT = $(foreach level,$(CHECK_LEVELS),$(NETLIST_CHECK_$(level)))

xprop:
	@$(call run_check,xprop_rtl,$(XPROP_CHECK) --design $(XPROP_DESIGNS) --models $(RTL_MODELS) \
	  --work $(CHECKS_DIR)/xprop/rtl)

xprop-synth: $(CELL_MODELS)
	@$(call run_check,xprop_synth,$(XPROP_CHECK) --netlist $(XPROP_SYNTH) --models $(CELL_MODELS) $(MACRO_MODELS) \
	  --work $(CHECKS_DIR)/xprop/synth)

xprop-layout: $(CELL_MODELS)
	@$(call write_netlists,$(XPROP_LAYOUT))
	@$(call run_check,xprop_layout,$(XPROP_CHECK) --netlist $(XPROP_LAYOUT) --models $(CELL_MODELS) $(MACRO_MODELS) \
	  --work $(CHECKS_DIR)/xprop/layout)

xprop-bad: $(CELL_MODELS)
	@$(call catch_check,xprop_bad,FAIL db2_ready unknown,$(XPROP_CHECK) --netlist tests/cases/xprop_unreset_ready.v \
	  --models $(CELL_MODELS) --work $(CHECKS_DIR)/xprop/bad)

# SCAN SHIFT
SCAN_SHIFT = SIMULATE='$(CHECKS_SIMULATE)' $(PYTHON) scripts/scan_shift.py --timeout $(CHECKS_TIMEOUT_S)
SCAN_BELOW_liffey_txq = $(foreach level,$(CHECK_PARTITIONS),$(NETLIST_CHECK_$(level)))

.PHONY: $(addprefix scan-shift-,$(CHECK_LEVELS))
scan-shift: $(addprefix scan-shift-,$(CHECK_LEVELS))

$(addprefix scan-shift-,$(CHECK_LEVELS)): scan-shift-%: $(CELL_MODELS)
	@$(call write_netlists,$(NETLIST_CHECK_$*) $(SCAN_BELOW_$*))
	@$(call run_check,scan_shift_$*,$(SCAN_SHIFT) --top $* --netlist $(NETLIST_CHECK_$*) $(SCAN_BELOW_$*) \
	  --models $(CELL_MODELS) $(MACRO_MODELS) --work $(CHECKS_DIR)/scan/$*)

scan-shift-bad: $(CELL_MODELS)
	@$(call catch_check,scan_shift_bad,chain 1: traced length 3 and data arrived never,\
	  $(SCAN_SHIFT) --top scan_case --netlist tests/cases/scan_closed_gate.v --models $(CELL_MODELS) \
	  --work $(CHECKS_DIR)/scan/bad)

# SLVT SHARE
slvt-share:
	@$(call run_check,slvt_share,$(PYTHON) scripts/slvt_share.py --top $(DEF_CHECK_liffey_txq) \
	  --partitions $(foreach level,$(CHECK_PARTITIONS),$(DEF_CHECK_$(level))))

slvt-share-bad:
	@$(call catch_check,slvt_share_bad,FAIL SLVT share txq_sched at 40.00%,\
	  $(PYTHON) scripts/slvt_share.py --top tests/cases/slvt_over.def)

# IR DROP SPLIT
ir-split:
	@$(call run_check,ir_split,$(PYTHON) scripts/ir_split.py --reports build/signoff)

ir-split-bad:
	@$(call catch_check,ir_split_over,FAIL worst path sum 3.200%,\
	  $(PYTHON) scripts/ir_split.py --reports tests/cases/ir_split_over)
	@$(call catch_check,ir_split_missing,has no figure ir_drop_pct,\
	  $(PYTHON) scripts/ir_split.py --reports tests/cases/ir_split_missing)

# UTILIZATION AND CHANNELS
LEVELS_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram_256x128 fakeram7_256x32 fakeram7_256x34 fakeregfile_64x64,$(PLATFORM_DIR)/lef/$(macro).lef)

levels-check:
	@$(call run_check,levels_check,$(PYTHON) scripts/levels_check.py --lef $(LEVELS_LEFS) \
	  --partitions $(foreach level,$(CHECK_PARTITIONS),build/$(level)/5_place.def) --top build/liffey_txq/5_place.def)

levels-check-bad:
	@$(call catch_check,levels_check_bad,FAIL channel u_bank2 to u_bank3 is 15.000 um,\
	  $(PYTHON) scripts/levels_check.py --lef $(LEVELS_LEFS) \
	  --partitions tests/cases/levels_wide_channel/txq_bank.def tests/cases/levels_wide_channel/txq_sched.def \
	  --top tests/cases/levels_wide_channel/liffey_txq.def)
