# TOOL COMMANDS
GATESYN ?= gatesyn
EQCHECK ?= eqcheck
PNR ?= laypnr -no_init -exit
SIMULATOR ?= poppy

# SYNTHESIS SETTINGS
SYNTH_THREADS := 4
SYNTH_LEVELS := txq_bank txq_sched liffey_txq
ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# Flops, clock gates and tie cells come from the regular threshold only.
SYNTH_VT := RVT LVT
SYNTH_SEQ_VT := RVT
SYNTH_CELL_LIBS := \
  $(foreach vt,$(SYNTH_VT),\
    $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
  $(foreach vt,$(SYNTH_SEQ_VT),$(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

# Scan insertion swaps each flop for its SDFH twin, so flops without one are barred.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFASRHQNx1* DHLx* DLLx*

# LEVELS
SYNTH_MACROS_txq_bank := fakeram_256x128 fakeram7_256x32 fakeram7_256x34
SYNTH_MACROS_txq_sched := fakeregfile_64x64
SYNTH_MACROS_liffey_txq :=
SYNTH_BLACKBOXES_txq_bank :=
SYNTH_BLACKBOXES_txq_sched :=
SYNTH_BLACKBOXES_liffey_txq := txq_bank txq_sched
SYNTH_ESTIMATE_txq_bank := 64000
SYNTH_ESTIMATE_txq_sched := 15000
SYNTH_ESTIMATE_liffey_txq := 35000
SYNTH_CLOCKS_txq_bank := core_clk
SYNTH_CLOCKS_txq_sched := core_clk
SYNTH_CLOCKS_liffey_txq := core_clk ring_clk
DESIGN_JSON_txq_bank ?= designs/txq_bank.json
DESIGN_JSON_txq_sched ?= designs/txq_sched.json
DESIGN_JSON_liffey_txq ?= design.json

# Until a level has its design file, its sources are the common wrappers and its own folder.
RTL_DIR_txq_bank := rtl/bank
RTL_DIR_txq_sched := rtl/sched
RTL_DIR_liffey_txq := rtl/top rtl/bank rtl/sched
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
level_files = $(if $(wildcard $(DESIGN_JSON_$(1))),$(call design_files,$(DESIGN_JSON_$(1))),\
  $(wildcard rtl/common/*.sv) $(foreach dir,$(RTL_DIR_$(1)),$(wildcard $(dir)/*.sv)))
$(foreach level,$(SYNTH_LEVELS),$(eval SYNTH_FILES_$(level) ?= $(call level_files,$(level))))
$(foreach level,$(SYNTH_LEVELS),$(eval LEVEL_DIR_$(level) ?= build/$(level)))

macro_libs = $(foreach macro,$(SYNTH_MACROS_$(1)),$(ASAP7_LIB_DIR)/$(macro).lib)

# SYNTHESIS
.PHONY: synth eqcheck $(addprefix synth-,$(SYNTH_LEVELS)) $(addprefix eqcheck-,$(SYNTH_LEVELS))
synth: $(addprefix synth-,$(SYNTH_LEVELS))
eqcheck: $(addprefix eqcheck-,$(SYNTH_LEVELS))

$(addprefix synth-,$(SYNTH_LEVELS)): synth-%:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) $(LEVEL_DIR_$*)/synth/synth.v

define synth_rule
$(LEVEL_DIR_$(1))/synth/synth.v: $(SYNTH_FILES_$(1)) constraints/$(1).sdc tools/synth.tcl tools/tools.mk
	@rm -rf $(LEVEL_DIR_$(1))/synth
	@mkdir -p $(LEVEL_DIR_$(1))/synth
	@SYNTH_TOP=$(1) \
	SYNTH_OUTPUT=$(LEVEL_DIR_$(1))/synth \
	SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_LIBS="$(SYNTH_CELL_LIBS) $(call macro_libs,$(1))" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_BLACKBOXES="$(SYNTH_BLACKBOXES_$(1))" \
	SYNTH_FILES="$(SYNTH_FILES_$(1))" \
	SYNTH_SDC=constraints/$(1).sdc \
	SYNTH_ESTIMATE=$(SYNTH_ESTIMATE_$(1)) \
	$(GATESYN) tools/synth.tcl > $(LEVEL_DIR_$(1))/synth/synth.log 2>&1 || (tail -20 $(LEVEL_DIR_$(1))/synth/synth.log; exit 1)
	@grep -A12 'FLOW-040' $(LEVEL_DIR_$(1))/synth/synth.log | head -12
endef
$(foreach level,$(SYNTH_LEVELS),$(eval $(call synth_rule,$(level))))

# EQUIVALENCE
EQCHECK_WALL_S := 3600
EQCHECK_CONTROL_RULE_txq_bank := on
EQCHECK_CONTROL_RULE_txq_sched := on
EQCHECK_CONTROL_RULE_liffey_txq := off
comma := ,
quoted_list = $(subst $(eval) ,$(comma) ,$(foreach word,$(1),'$(word)'))

$(addprefix eqcheck-,$(SYNTH_LEVELS)): eqcheck-%: synth-%
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) $(LEVEL_DIR_$*)/eqcheck/ref.v
	sed -e "s|@TOP@|$*|" \
	    -e "s|@DIR@|eqcheck|g" \
	    -e "s|@NETLIST@|synth/synth.v|" \
	    -e "s|@LIBS@|$(call quoted_list,$(SYNTH_CELL_LIBS) $(call macro_libs,$*))|" \
	    -e "s|@CLOCKS@|$(call quoted_list,$(SYNTH_CLOCKS_$*))|" \
	    -e "s|@CONTROL_RULE@|$(EQCHECK_CONTROL_RULE_$*)|" \
	    -e "s|@WALL_S@|$(EQCHECK_WALL_S)|" \
	    -e "s|@THREADS@|$(SYNTH_THREADS)|" \
	    tools/eqcheck.yaml.in > $(LEVEL_DIR_$*)/eqcheck/job.yaml
	cd $$(realpath $(LEVEL_DIR_$*)) && $(EQCHECK) --config eqcheck/job.yaml

define reference_rule
$(LEVEL_DIR_$(1))/$(2)/ref.v: $(SYNTH_FILES_$(1)) tools/tools.mk
	@rm -rf $(LEVEL_DIR_$(1))/$(2)
	@mkdir -p $(LEVEL_DIR_$(1))/$(2)
	$(GATESYN) ref --top $(1) \
	  $(foreach lib,$(3),--lib $(lib)) \
	  $(foreach box,$(SYNTH_BLACKBOXES_$(1)),--blackbox $(box)) $(4) \
	  --findings $(LEVEL_DIR_$(1))/$(2)/findings.txt -o $$@ $(SYNTH_FILES_$(1)) \
	  > $(LEVEL_DIR_$(1))/$(2)/ref.log 2>&1 || (tail -20 $(LEVEL_DIR_$(1))/$(2)/ref.log; exit 1)
endef
$(foreach level,$(SYNTH_LEVELS),$(eval $(call reference_rule,$(level),eqcheck,$(SYNTH_CELL_LIBS) $(call macro_libs,$(level)))))

# Tool-neutral name of the equivalence targets
.PHONY: $(addprefix equivalence-,$(SYNTH_LEVELS))
$(addprefix equivalence-,$(SYNTH_LEVELS)): equivalence-%: eqcheck-%

# EQUIVALENCE OF THE FINAL NETLIST
# Timing repair and the clock tree use every threshold, so the job reads all three.
FINAL_VT := RVT LVT SLVT
FINAL_CELL_LIBS := \
  $(foreach vt,$(FINAL_VT),\
    $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
PHYSICAL_CELLS := TAPCELL* FILLER* DECAP*

# The stitched chains drive scan_out where the RTL ties it off, so the port is taken off both sides.
FINAL_REMOVED_PORTS := scan_out

.PHONY: eqcheck-final $(addprefix eqcheck-final-,$(SYNTH_LEVELS)) $(addprefix equivalence-final-,$(SYNTH_LEVELS))
eqcheck-final: $(addprefix eqcheck-final-,$(SYNTH_LEVELS))

$(foreach level,$(SYNTH_LEVELS),$(eval $(call reference_rule,$(level),eqcheck_final,\
  $(FINAL_CELL_LIBS) $(call macro_libs,$(level)),$(addprefix --remove-port ,$(FINAL_REMOVED_PORTS)))))

# The reference rule empties the folder, so the netlist copy waits for the reference.
define final_rule
$(LEVEL_DIR_$(1))/eqcheck_final/netlist.v: $(LEVEL_DIR_$(1))/9_final.v $(LEVEL_DIR_$(1))/eqcheck_final/ref.v scripts/strip_netlist.py
	$$(PYTHON) scripts/strip_netlist.py $$< $$@ --top $(1) \
	  $(addprefix --remove-port ,$(FINAL_REMOVED_PORTS)) --drop-cells $(foreach cell,$(PHYSICAL_CELLS),'$(cell)') \
	  > $(LEVEL_DIR_$(1))/eqcheck_final/strip.log || { rm -f $$@; exit 1; }

eqcheck-final-$(1): $(LEVEL_DIR_$(1))/eqcheck_final/netlist.v
	sed -e "s|@TOP@|$(1)|" \
	    -e "s|@DIR@|eqcheck_final|g" \
	    -e "s|@NETLIST@|eqcheck_final/netlist.v|" \
	    -e "s|@LIBS@|$(call quoted_list,$(FINAL_CELL_LIBS) $(call macro_libs,$(1)))|" \
	    -e "s|@CLOCKS@|$(call quoted_list,$(SYNTH_CLOCKS_$(1)))|" \
	    -e "s|@CONTROL_RULE@|$(EQCHECK_CONTROL_RULE_$(1))|" \
	    -e "s|@WALL_S@|$(EQCHECK_WALL_S)|" \
	    -e "s|@THREADS@|$(SYNTH_THREADS)|" \
	    tools/eqcheck.yaml.in > $(LEVEL_DIR_$(1))/eqcheck_final/job.yaml
	cd $$$$(realpath $(LEVEL_DIR_$(1))) && $(EQCHECK) --config eqcheck_final/job.yaml

equivalence-final-$(1): eqcheck-final-$(1)
endef
$(foreach level,$(SYNTH_LEVELS),$(eval $(call final_rule,$(level))))

# MUTANT PROOFS
# A copy of the sources named for the proof takes the mutation patch, is synthesized, and is proved equal to
# the original RTL from a reset, with every input free. The names, patches, tops, sources and resets are set
# in the Makefile, and the targets are not part of CI.
MUTANT_PROOF_DIR := build/mutant_proofs
MUTANT_PROOF_LIBS := $(SYNTH_CELL_LIBS) \
  $(foreach macro,fakeram_256x128 fakeram7_256x32 fakeram7_256x34 fakeregfile_64x64,$(ASAP7_LIB_DIR)/$(macro).lib)
MUTANT_PROOF_WALL_S ?= 1800

# The mutated copy is synthesized, or, where a proof of the synthesized copy ends undecided, written as a
# reference like the original and lowered to gate cells without optimization (MUTANT_FORM_NAME = lowered),
# which keeps its registers and logic beside the original's.
define mutant_synthesis
cd $(MUTANT_PROOF_DIR)/$*/mutated && $(GATESYN) --top $(MUTANT_TOP_$*) $(foreach lib,$(MUTANT_PROOF_LIBS),--lib $(lib)) \
	  --threads $(SYNTH_THREADS) --same-polarity --stages ../proof/stages -o ../proof/mutated.v $(MUTANT_FILES_$*) \
	  > ../proof/synth.log 2>&1 || (tail -20 ../proof/synth.log; exit 1)
endef
define mutant_lowered
cd $(MUTANT_PROOF_DIR)/$*/mutated && $(GATESYN) ref --top $(MUTANT_TOP_$*) $(foreach lib,$(MUTANT_PROOF_LIBS),--lib $(lib)) \
	  --findings ../proof/mutated_findings.txt -o ../mutated_words.v $(MUTANT_FILES_$*) \
	  > ../proof/mutated.log 2>&1 || (tail -20 ../proof/mutated.log; exit 1)
	TMPDIR=/tmp yosys -q -l $(MUTANT_PROOF_DIR)/$*/proof/lower.log -p "read_liberty -lib $(filter %.lib,$(MUTANT_PROOF_LIBS)); \
	  read_verilog -icells $(MUTANT_PROOF_DIR)/$*/mutated_words.v; hierarchy -top $(MUTANT_TOP_$*); \
	  proc; techmap; setundef -zero; opt_clean; write_verilog -noattr -noexpr $(MUTANT_PROOF_DIR)/$*/proof/mutated.v"
endef

.PHONY: mutant-proofs
mutant-proofs: $(addprefix mutant-proof-,$(MUTANT_PROOFS))

mutant-proof-%:
	@rm -rf $(MUTANT_PROOF_DIR)/$*
	@mkdir -p $(MUTANT_PROOF_DIR)/$*/mutated $(MUTANT_PROOF_DIR)/$*/proof
	@tar cf - $(MUTANT_FILES_$*) | tar xf - -C $(MUTANT_PROOF_DIR)/$*/mutated
	patch -s -d $(MUTANT_PROOF_DIR)/$*/mutated -p1 < $(MUTANT_PATCH_$*)
	$(GATESYN) ref --top $(MUTANT_TOP_$*) $(foreach lib,$(MUTANT_PROOF_LIBS),--lib $(lib)) \
	  --findings $(MUTANT_PROOF_DIR)/$*/proof/findings.txt -o $(MUTANT_PROOF_DIR)/$*/proof/ref.v $(MUTANT_FILES_$*) \
	  > $(MUTANT_PROOF_DIR)/$*/proof/ref.log 2>&1 || (tail -20 $(MUTANT_PROOF_DIR)/$*/proof/ref.log; exit 1)
	$(if $(filter lowered,$(MUTANT_FORM_$*)),$(mutant_lowered),$(mutant_synthesis))
	sed -e "s|@TOP@|$(MUTANT_TOP_$*)|" \
	    -e "s|@LIBS@|$(call quoted_list,$(MUTANT_PROOF_LIBS))|" \
	    -e "s|@CLOCK@|$(MUTANT_CLOCK_$*)|" \
	    -e "s|@RESET@|$(MUTANT_RESET_$*)|" \
	    -e "s|@RESET_CYCLES@|$(MUTANT_RESET_CYCLES_$*)|" \
	    -e "s|@CONSTANTS@|$(MUTANT_CONSTANTS_$*)|" \
	    -e "s|@WALL_S@|$(MUTANT_PROOF_WALL_S)|" \
	    -e "s|@THREADS@|$(SYNTH_THREADS)|" \
	    $(if $(filter lowered,$(MUTANT_FORM_$*)),-e "/^hints:/d" -e "/^coarse_cells:/a fine_cells: both") \
	    $(if $(MUTANT_UNSET_$*),-e "/^golden_x:/a unset_registers: $(MUTANT_UNSET_$*)") \
	    tools/mutant_proof.yaml.in > $(MUTANT_PROOF_DIR)/$*/proof/job.yaml
	cd $$(realpath $(MUTANT_PROOF_DIR)/$*) && $(EQCHECK) --config proof/job.yaml

# A mutation that changes an output must fail its proof.
.PHONY: mutant-proof-bad
mutant-proof-bad:
	@$(foreach name,$(MUTANT_PROOF_BAD),$(call catch_check,mutant_proof_bad_$(name),Verdict: NOT-EQUIVALENT,\
	  $(MAKE) --no-print-directory mutant-proof-$(name)) && ) true

# THROUGHPUT BENCH
# The busy-queue workloads run long, so the bench is compiled to a binary once and run at each seed.
$(BENCH_BINARY): $(BENCH_SOURCES) $(BENCH_MODELS)
	@mkdir -p $(BENCH_DIR)
	$(SIMULATOR) verilate --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style --top-module liffey_txq_tb \
	  -Mdir $(BENCH_DIR)/obj $(BENCH_MODELS) $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 \
	  || (tail -20 $(BENCH_DIR)/build.log; exit 1)
