# TOP LAYOUT
TOP_DIR := build/liffey_txq
NETLIST_liffey_txq ?= $(TOP_DIR)/synth/synth.v
SDC_liffey_txq ?= constraints/liffey_txq.sdc
VIEWS_txq_bank ?= build/txq_bank/views
VIEWS_txq_sched ?= build/txq_sched/views

# Each partition enters the top as its abstract and its timing view at each corner.
top_views = $(foreach master,txq_bank txq_sched,$(VIEWS_$(master))/$(master).lef $(VIEWS_$(master))/$(master).registers \
  $(foreach corner,ss ff,$(VIEWS_$(master))/$(master)_$(corner).lib))
top_common = flow/stages/load.tcl flow/liffey_txq/load.tcl flow/liffey_txq/settings.tcl $(top_views)

run_top_stage = @mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/reports; \
  echo "liffey_txq: $(1)"; start=$$(date +%s); \
  $(call stage_env,liffey_txq) VIEWS_txq_bank=$(abspath $(VIEWS_txq_bank)) VIEWS_txq_sched=$(abspath $(VIEWS_txq_sched)) \
    $(PNR) $(FLOW_DIR)/liffey_txq/$(1).tcl > $(TOP_DIR)/logs/$(1).log 2>&1 \
    || { tail -n 40 $(TOP_DIR)/logs/$(1).log; exit 1; }; \
  echo "seconds $$(( $$(date +%s) - start ))" > $(TOP_DIR)/reports/$(1).time

$(TOP_DIR)/1_floorplan.odb: $(NETLIST_liffey_txq) flow/liffey_txq/floorplan.tcl $(top_common)
	$(call run_top_stage,floorplan)
$(TOP_DIR)/2_pins.odb: $(TOP_DIR)/1_floorplan.odb flow/liffey_txq/pins.tcl flow/liffey_txq/south_pins.tcl
	$(call run_top_stage,pins)
$(TOP_DIR)/3_pdn.odb: $(TOP_DIR)/2_pins.odb flow/liffey_txq/pdn.tcl
	$(call run_top_stage,pdn)
$(TOP_DIR)/4_scan.odb: $(TOP_DIR)/3_pdn.odb $(SDC_liffey_txq) flow/liffey_txq/scan.tcl flow/liffey_txq/stations.tcl \
    flow/liffey_txq/stitch.tcl
	$(call run_top_stage,scan)
$(TOP_DIR)/5_place.odb: $(TOP_DIR)/4_scan.odb flow/liffey_txq/place.tcl
	$(call run_top_stage,place)
$(TOP_DIR)/6_cts.odb: $(TOP_DIR)/5_place.odb flow/liffey_txq/cts.tcl flow/liffey_txq/balance.tcl
	$(call run_top_stage,cts)
$(TOP_DIR)/7_grt.odb: $(TOP_DIR)/6_cts.odb flow/liffey_txq/grt.tcl
	$(call run_top_stage,grt)
$(TOP_DIR)/8_route.odb: $(TOP_DIR)/7_grt.odb flow/liffey_txq/route.tcl
	$(call run_top_stage,route)
$(TOP_DIR)/9_final.odb: $(TOP_DIR)/8_route.odb flow/liffey_txq/final.tcl
	$(call run_top_stage,final)

$(TOP_DIR)/10_eco.odb: $(TOP_DIR)/9_final.odb flow/stages/eco.tcl $(wildcard eco/liffey_txq.tcl)
	@mkdir -p $(TOP_DIR)/logs; echo "liffey_txq: eco"; \
	$(call stage_env,liffey_txq) VIEWS_txq_bank=$(abspath $(VIEWS_txq_bank)) VIEWS_txq_sched=$(abspath $(VIEWS_txq_sched)) \
	  ECO_FILE=$(abspath $(wildcard eco/liffey_txq.tcl)) $(PNR) $(FLOW_DIR)/stages/eco.tcl > $(TOP_DIR)/logs/eco.log 2>&1 \
	  || { tail -n 40 $(TOP_DIR)/logs/eco.log; exit 1; }

# GDS
# The partitions' drawn layouts go in where they exist. A partition without one yet is left an
# empty cell, and the merge says which.
top_gds_partitions = $(wildcard build/txq_bank/txq_bank.gds build/txq_sched/txq_sched.gds)
top_gds_missing = $(filter-out $(basename $(notdir $(top_gds_partitions))),txq_bank txq_sched)
$(TOP_DIR)/liffey_txq.gds: $(TOP_DIR)/9_final.odb flow/stages/merge_gds.py $(top_gds_partitions)
	@echo "liffey_txq: gds with $(or $(top_gds_partitions),no partition layout)$(if $(top_gds_missing),; WITHOUT the layout of $(top_gds_missing))"
	LEVEL=liffey_txq PLATFORM_DIR=$(PLATFORM_DIR) GDS_ALLOW_EMPTY='fake.*$(foreach master,$(top_gds_missing),|$(master)$$)' \
	  $(PYTHON) flow/stages/merge_gds.py \
	  $(TOP_DIR)/9_final.def $@ "$(PLATFORM_LEFS) $(foreach master,txq_bank txq_sched,$(abspath $(VIEWS_$(master))/$(master).lef))" \
	  "$(PLATFORM_GDS) $(top_gds_partitions)"

# The static drop of the top's grid, an estimate until the partitions have power runs of their own.
$(TOP_DIR)/reports/ir.txt: $(TOP_DIR)/5_place.odb flow/liffey_txq/ir.tcl
	$(call run_top_stage,ir)

# PIN FILE
# The south-edge pin file is committed; it is written again only on request, for the die of the
# current floorplan, and the pin stage refuses a file written for another die. The same run
# writes the table that the DMA neighbour gets, and the check holds the routed top to it.
.PHONY: south-pins south-pins-check south-pins-check-bad
south-pins: $(TOP_DIR)/1_floorplan.odb
	$(PYTHON) flow/liffey_txq/south_pins.py --rtl rtl/top/liffey_txq.sv \
	  --die-width $$(sed -n 's/^die_width_um //p' $(TOP_DIR)/reports/1_floorplan.txt) \
	  --margin $$(sed -n 's/^edge_margin_um //p' $(TOP_DIR)/reports/1_floorplan.txt) \
	  --output flow/liffey_txq/south_pins.tcl --pin-file flow/liffey_txq/south_pins.txt

south-pins-check:
	$(PYTHON) scripts/pin_files.py check --def $(TOP_DIR)/9_final.def --pin-file flow/liffey_txq/south_pins.txt

south-pins-check-bad:
	@$(call catch_check,south_pins_swapped,order broken: cpl_valid at x 135.036 stands west of db2_data[6],\
	  $(PYTHON) scripts/pin_files.py check --def tests/cases/south_pins_swapped.def --pin-file flow/liffey_txq/south_pins.txt)

# BUMP SOURCES
# Sign-off feeds each supply at the bumps that the power grid stage lays out; the top's sign-off
# configuration holds a copy of them, and the check fails when the copy differs.
.PHONY: bump-sources bump-sources-check bump-sources-bad
bump-sources: $(TOP_DIR)/3_pdn.odb
	$(PYTHON) scripts/bump_sources.py --report $(TOP_DIR)/reports/bump_sources.toml --config signoff/liffey_txq.toml
bump-sources-check: $(TOP_DIR)/3_pdn.odb
	$(PYTHON) scripts/bump_sources.py --check --report $(TOP_DIR)/reports/bump_sources.toml --config signoff/liffey_txq.toml
bump-sources-bad:
	@$(PYTHON) scripts/bump_sources.py --check --report tests/cases/bump_sources_moved.toml \
	  --config signoff/liffey_txq.toml 2>&1 | grep -q "bump sources differ" \
	  && echo "bump sources check fails on a moved bump" || { echo "bump sources check missed a moved bump"; exit 1; }

# PICTURES
top_picture = $(call stage_env,liffey_txq) VIEWS_txq_bank=$(abspath $(VIEWS_txq_bank)) VIEWS_txq_sched=$(abspath $(VIEWS_txq_sched)) \
  PICTURE_DEF=$(1) PICTURE=$(2) PICTURE_MODE=$(3) PICTURE_RESOLUTION=0.25 QT_QPA_PLATFORM=offscreen \
  $(OPENROAD) flow/liffey_txq/picture.tcl > $(TOP_DIR)/logs/$(notdir $(2)).log 2>&1

$(TOP_DIR)/3_pdn_grid.png: $(TOP_DIR)/3_pdn.odb flow/liffey_txq/picture.tcl
	$(call top_picture,$(TOP_DIR)/3_pdn.def,$@,grid)
$(TOP_DIR)/5_place_layout.png: $(TOP_DIR)/5_place.odb flow/liffey_txq/picture.tcl
	$(call top_picture,$(TOP_DIR)/5_place.def,$@,layout)
$(TOP_DIR)/9_final_layout.png: $(TOP_DIR)/9_final.odb flow/liffey_txq/picture.tcl
	$(call top_picture,$(TOP_DIR)/9_final.def,$@,layout)

# FLAT TIMING
# Both levels at once, on whatever stage each reached; the summary says which, and the run
# fails unless every level is routed, timing is met at the corner, every driver has parasitics
# and every unconstrained endpoint is one that the script lists.
FLAT_DIR := $(TOP_DIR)/flat
FLAT_STAGES ?=
CLOCK_SKEW_LIMIT_PS := 120
flat_env = PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(FLOW_DIR) PNR="$(PNR)" OPENROAD="$(OPENROAD)" PNR_THREADS=$(PNR_THREADS) \
  VIEWS_txq_bank=$(abspath $(VIEWS_txq_bank)) VIEWS_txq_sched=$(abspath $(VIEWS_txq_sched))

.PHONY: flat-timing flat-timing-bad clock-skew
flat-timing:
	@status=0; for mode in func shift; do for corner in ss ff; do \
	  $(flat_env) $(PYTHON) scripts/flat_timing.py --corner $$corner --mode $$mode --output $(FLAT_DIR) \
	    $(foreach item,$(FLAT_STAGES),--stage $(item)) || status=1; \
	done; done; exit $$status

# Each case holds one corner's summary and reports with a single fault: a loaded net's driver
# without parasitics, or a register that no constraint reaches.
flat-timing-bad:
	@$(call catch_check,flat_unannotated,NOT MET: 1 unannotated drivers: u_sched/clkbuf_leaf_1_core_clk/Y,\
	  $(PYTHON) scripts/flat_timing.py --mode func --corner ss --judge tests/cases/flat_unannotated)
	@$(call catch_check,flat_unconstrained,NOT MET: 1 unlisted unconstrained endpoint: u_sched/g_host[3].u_host.u_slot.data[0],\
	  $(PYTHON) scripts/flat_timing.py --mode func --corner ss --judge tests/cases/flat_unconstrained)

clock-skew:
	$(PYTHON) scripts/clock_skew.py --limit $(CLOCK_SKEW_LIMIT_PS) --levels u_bank0,u_bank1,u_bank2,u_bank3,u_sched --pending signoff/pending \
	  $(FLAT_DIR)/func_ss/clock_arrival.tsv $(FLAT_DIR)/func_ff/clock_arrival.tsv

# SPREAD STATIC DROP
# The sign-off command puts a partition's whole current on one node of each supply pin strap. This
# analysis of the routed top takes the same workload power, fed at the same bumps, but spreads each
# partition's current over the nodes of its supply pins. It stands in for the top's IR drop while
# that reading is open.
IR_SPREAD_DIR := $(TOP_DIR)/ir_spread
ir_spread_env = PNR="$(PNR)" FLOW_DIR=$(FLOW_DIR) PLATFORM_DIR=$(PLATFORM_DIR) PNR_THREADS=$(PNR_THREADS)

.PHONY: ir-spread ir-spread-bad
ir-spread:
	@$(ir_spread_env) $(PYTHON) scripts/ir_spread.py --db $(TOP_DIR)/9_final.odb \
	  --power build/signoff/liffey_txq/power/instances.tsv --partitions build/signoff --sources $(TOP_DIR) \
	  --output $(IR_SPREAD_DIR)

ir-spread-bad:
	@$(call catch_check,ir_spread_over,FAIL VSS drops 2.286%,\
	  $(PYTHON) scripts/ir_spread.py --log tests/cases/ir_spread_over/analysis.log --output $(CHECKS_DIR)/ir_spread_over)
	@$(call catch_check,ir_spread_missing,FAIL no drop for VDD,\
	  $(PYTHON) scripts/ir_spread.py --log tests/cases/ir_spread_missing/analysis.log --output $(CHECKS_DIR)/ir_spread_missing)

# PORT BUDGETS
# Each partition port's path in flat timing, split at the pin, against the budgets in the
# partition's constraints as written for its routed layout in each mode. The table in the
# documents is written from the check's summary for the run named in BUDGET_RUN.
BUDGET_DIR := $(TOP_DIR)/budgets
BUDGET_SDC = $(foreach level,$(PARTITIONS),$(foreach mode,$(SDC_MODES),build/$(level)/sdc/$(level)_$(mode).sdc))
BUDGET_CHECK = $(PYTHON) scripts/budget_check.py

.PHONY: budget-check budget-check-bad budget-table
budget-check: $(BUDGET_SDC)
	$(BUDGET_CHECK) --flat $(FLAT_DIR) --sdc build --output $(BUDGET_DIR)

budget-table:
	@test -n "$(BUDGET_RUN)" || { echo "name the run whose figures these are: make budget-table BUDGET_RUN=NNN"; exit 1; }
	$(PYTHON) scripts/budget_table.py --summary $(BUDGET_DIR)/budgets.tsv --run $(BUDGET_RUN) --output doc/budgets.rst

budget-check-bad:
	@$(call catch_check,budget_over,OVERRUN u_bank2/db_valid top setup segment by 12.0 ps,\
	  $(BUDGET_CHECK) --flat tests/cases/budget_over/flat --sdc tests/cases/budget_over/sdc \
	  --output $(CHECKS_DIR)/budget_over --modes func --corners ss)
	@$(call catch_check,budget_missing,u_sched has no pins in the port report,\
	  $(BUDGET_CHECK) --flat tests/cases/budget_missing/flat --sdc tests/cases/budget_over/sdc \
	  --output $(CHECKS_DIR)/budget_missing --modes func --corners ss)

.PHONY: floorplan-liffey_txq place-liffey_txq cts-liffey_txq grt-liffey_txq route-liffey_txq final-liffey_txq eco-liffey_txq gds-liffey_txq
floorplan-liffey_txq: $(TOP_DIR)/3_pdn.odb $(TOP_DIR)/3_pdn_grid.png
place-liffey_txq: $(TOP_DIR)/5_place.odb $(TOP_DIR)/5_place_layout.png $(TOP_DIR)/reports/ir.txt
cts-liffey_txq: $(TOP_DIR)/6_cts.odb
grt-liffey_txq: $(TOP_DIR)/7_grt.odb
route-liffey_txq: $(TOP_DIR)/8_route.odb
final-liffey_txq: $(TOP_DIR)/9_final.odb $(TOP_DIR)/9_final_layout.png
eco-liffey_txq: $(TOP_DIR)/10_eco.odb
gds-liffey_txq: $(TOP_DIR)/liffey_txq.gds
place: place-liffey_txq
route: route-liffey_txq
gds: gds-liffey_txq
