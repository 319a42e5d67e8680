# Tool invocations of the flow

TOOLS_DIR := tools
KIT_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_LIB_SLOW := $(KIT_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
MACRO_LIBS_SLOW := $(foreach macro,$(MACROS),$(KIT_DIR)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
CELL_MODELS := $(KIT_DIR)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT_DIR)/sg13g2_stdcell/verilog/sg13g2_udp.v
MACRO_MODELS := $(foreach macro,$(MACROS),$(KIT_DIR)/sg13g2_sram/verilog/$(macro).v) \
    $(KIT_DIR)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(KIT_DIR)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# Synthesis: output folder, RTL files
# Inferred clock gates come out with their test enable tied low, so a hook ties it to the scan enable. With
# ZTU_ONLY_CELLS set, the script maps to those cells alone.
define synthesize
	@mkdir -p $(1) $(LOG_DIR)
	@echo "synthesis: $(TOP) from $(words $(2)) RTL files into $(1)"
	ZTU_SYNTH_DIR=$(1) ZTU_MACROS="$(MACROS)" ZTU_TOP=$(TOP) ZTU_RTL="$(2)" ZTU_SDC=$(FUNC_SDC) \
	    ZTU_THREADS=$(THREADS) $(3) gatesyn $(TOOLS_DIR)/synth.tcl > $(1)/synth.log 2>&1 \
	    || { tail -20 $(1)/synth.log; exit 1; }
	@grep -E 'FLOW-040|SEQ-011|PROOF-001' $(1)/synth.log || true
	@! grep -E 'SDC-00[24]' $(1)/synth.log
	python3 $(TOOLS_DIR)/hooks/gate_test_enable.py $(1)/gates.v $(1)/ztu.v $(SCAN_ENABLE)
endef

# Options of laypnr's own tree builder
# It spends skew on setup unless -max_skew bounds it, so the tree's own skew is held well inside the 0.6 ns
# limit, with room for routing.
TREE_OPTIONS := -max_skew 0.35

# Layout stage: flow/STAGE.tcl reads the previous stage and writes its own
# Names that the constraints miss show as STA-0363 to STA-0366, and an exception left empty as STA-0473.
define layout_stage
	@mkdir -p $(BUILD) $(LOG_DIR)
	@echo "layout: $(1)"
	@start=$$(date +%s); \
	ZTU_BUILD=$(BUILD) ZTU_THREADS=$(LAYOUT_THREADS) ZTU_SDC=$(FUNC_SDC) ZTU_SHIFT_SDC=$(SHIFT_SDC) \
	    ZTU_NETLIST=$(SYNTH_NETLIST) ZTU_TREE_OPTIONS="$(TREE_OPTIONS)" \
	    laypnr -threads $(LAYOUT_THREADS) -exit $(FLOW_DIR)/$(1).tcl > $(LOG_DIR)/$(1).log 2>&1 \
	    || { tail -30 $(LOG_DIR)/$(1).log; exit 1; }; \
	echo "layout: $(1) took $$(($$(date +%s) - start)) s"
	@! grep -E 'STA-036[3-6]|STA-0473' $(LOG_DIR)/$(1).log
endef

# Metal-only change on the routed base: 1 for the patched netlist alone, log file
# The database refuses edits of kept cells and nets with ODB-0369 to ODB-0373, which must not occur.
define eco_stage
	@mkdir -p $(ECO_DIR)/logs
	@echo "layout: metal-only change$(if $(filter 1,$(1)), (netlist only))"
	@start=$$(date +%s); \
	ZTU_BUILD=$(BUILD) ZTU_ECO_DIR=$(ECO_DIR) ZTU_ECO_PATCH=$(ECO_DIR)/patch.tcl ZTU_ECO_NETLIST_ONLY=$(1) \
	    ZTU_THREADS=$(LAYOUT_THREADS) ZTU_SDC=$(FUNC_SDC) ZTU_SHIFT_SDC=$(SHIFT_SDC) \
	    laypnr -threads $(LAYOUT_THREADS) -exit $(FLOW_DIR)/eco.tcl > $(2) 2>&1 || { tail -30 $(2); exit 1; }; \
	echo "layout: metal-only change took $$(($$(date +%s) - start)) s"
	@! grep -E 'STA-036[3-6]|STA-0473|ODB-03[67][0-9]' $(2)
endef

# Release 1.4 change on a released layout: 1 for the patched netlist alone, log file
# The stage reads the current layout scripts, which keep the wires of changed nets.
define disarm_stage
	@mkdir -p $(DISARM_DIR)/logs
	@echo "layout: release 1.4 change on $(DISARM_START)$(if $(filter 1,$(1)), (netlist only))"
	@start=$$(date +%s); \
	ZTU_BUILD=$(DISARM_START) ZTU_ECO_DIR=$(DISARM_DIR) ZTU_ECO_PATCH=$(DISARM_PATCH_TCL) \
	    ZTU_ECO_PRUNE=$(DISARM_PRUNE_TCL) ZTU_ECO_NETLIST_ONLY=$(1) \
	    ZTU_THREADS=$(LAYOUT_THREADS) ZTU_SDC=$(FUNC_SDC) ZTU_SHIFT_SDC=$(SHIFT_SDC) \
	    laypnr -threads $(LAYOUT_THREADS) -exit flow/eco.tcl > $(2) 2>&1 || { tail -30 $(2); exit 1; }; \
	echo "layout: release 1.4 change took $$(($$(date +%s) - start)) s"
	@! grep -E 'STA-036[3-6]|STA-0473|ODB-03[67][0-9]' $(2)
endef

# Hand-off views of the final layout: flow/SCRIPT.tcl, with one corner where VIEW names it
define layout_view
	@mkdir -p $(LOG_DIR)
	@echo "views: $(1) $(2) of $(LAYOUT_DIR)"
	ZTU_BUILD=$(LAYOUT_DIR) ZTU_THREADS=$(THREADS) ZTU_SDC=$(FUNC_SDC) ZTU_SHIFT_SDC=$(SHIFT_SDC) ZTU_VIEW=$(2) \
	    laypnr -threads $(THREADS) -exit $(FLOW_DIR)/$(1).tcl > $(LOG_DIR)/$(1)$(LAYOUT_TAG)$(if $(2),_$(2)).log 2>&1 \
	    || { tail -30 $(LOG_DIR)/$(1)$(LAYOUT_TAG)$(if $(2),_$(2)).log; exit 1; }
	@! grep -E 'STA-036[3-6]|STA-0473' $(LOG_DIR)/$(1)$(LAYOUT_TAG)$(if $(2),_$(2)).log
endef

# Layout checks: constraints, macros, legality and supplies
define check_layout
	@echo "layout checks: $(1)"
	ZTU_BUILD=$(BUILD) ZTU_THREADS=$(THREADS) ZTU_SDC=$(FUNC_SDC) ZTU_NETLIST=$(SYNTH_NETLIST) \
	    ZTU_CHECK_STAGE=$(1) ZTU_FLOW_DIR=$(FLOW_DIR) \
	    laypnr -threads $(THREADS) -exit $(TOOLS_DIR)/hooks/check_place.tcl > $(LOG_DIR)/check_$(1).log 2>&1 \
	    || { grep -E 'FAIL|ERROR' $(LOG_DIR)/check_$(1).log; exit 1; }
	@grep -E '^(PASS|FAIL)' $(LOG_DIR)/check_$(1).log
	@! grep -E 'STA-036[3-6]|STA-0473' $(LOG_DIR)/check_$(1).log
endef

# Netlist of a layout database
define layout_netlist
	ZTU_LAYOUT_DB=$(1) ZTU_LAYOUT_NETLIST=$(2) \
	    laypnr -exit $(TOOLS_DIR)/hooks/write_netlist.tcl > $(LOG_DIR)/netlist.log 2>&1 \
	    || { tail -20 $(LOG_DIR)/netlist.log; exit 1; }
endef

# The checker's verdict on a netlist that differs from the RTL, as its log gives it
EQUIVALENCE_REFUSED := Verdict: NOT-EQUIVALENT

# Equivalence of a netlist with the RTL: netlist, RTL files, synthesis hints, work folder, extra job lines
define equivalence
	@mkdir -p $(LOG_DIR)
	ZTU_EQUIV_SETTINGS='$(5)' ZTU_TOP=$(TOP) ZTU_CELL_LIB=$(CELL_LIB_SLOW) ZTU_MACRO_LIBS="$(MACRO_LIBS_SLOW)" \
	    ZTU_RTL_ABS="$(abspath $(2))" ZTU_SCAN_OUT=$(SCAN_OUT) ZTU_SCAN_ENABLE=$(SCAN_ENABLE) \
	    ZTU_CLOCK_PORTS="$(CLOCK_PORTS)" ZTU_EQUIV_BUDGET=$(EQUIV_BUDGET_S) ZTU_THREADS=$(THREADS) \
	    $(TOOLS_DIR)/hooks/equivalence.sh $(1) $(3) $(abspath $(4)) \
	    > $(4).log 2>&1 || { tail -20 $(4).log; exit 1; }
	@tail -2 $(4).log
endef

# Simulation of a bench on RTL in four states, one run for each plusargs entry
# poppy can print a count of repeated warnings after the bench's verdict, so the verdict is the last line
# that is not one of its warnings, and poppy's exit status must be 0 as well.
define simulate
	@mkdir -p $(SIM_DIR)
	@printf '%s\n' $(RTL) $(2) > $(SIM_DIR)/$(1).f
	@failed=0; for run in $(3); do \
	    log=$(SIM_DIR)/$(1)_$${run#+test=}.log; \
	    poppy sim -f $(SIM_DIR)/$(1).f $(foreach model,$(CELL_MODELS) $(MACRO_MODELS),-v $(model)) -nospecify \
	        --top $(1) --seed $(SEED) $$run +period_ns=$(CLK_SMP_PERIOD) > $$log 2>&1; \
	    status=$$?; \
	    if [ $$status -eq 0 ] && [ "$$(grep -v '^poppy: warning:' $$log | tail -n 1)" = "BENCH PASS" ]; then \
	        echo "pass $$run"; \
	    else echo "FAIL $$run, see $$log"; failed=$$((failed + 1)); fi; \
	done; test $$failed -eq 0
endef
