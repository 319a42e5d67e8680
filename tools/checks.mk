# Project checks beyond the sign-off command

CHECK_DIR ?= $(LAYOUT_DIR)/checks
CHECK_THREADS := 4
CHECK_CORNERS := slow fast
CHECK_SCRIPTS := scripts

# Latest layout, its netlist and its parasitics
CHECK_LAYOUT ?= $(firstword $(wildcard $(LAYOUT_DIR)/final.odb $(BUILD)/route.odb $(BUILD)/cts.odb) $(BUILD)/place.odb)
CHECK_NETLIST ?= $(firstword $(wildcard $(LAYOUT_DIR)/final.v) $(BUILD)/place.v)
CHECK_IDEAL_CLOCKS ?= $(if $(filter %/place.odb,$(CHECK_LAYOUT)),1,0)
# The final layout is timed with the extracted parasitics of each corner, and the checks fail where a file is
# missing. Earlier layouts are timed on wires estimated from placement.
final_spef = $(if $(filter %/final.odb,$(CHECK_LAYOUT)),$(LAYOUT_DIR)/final_$(1).spef)
CHECK_SPEF_SLOW ?= $(call final_spef,slow)
CHECK_SPEF_FAST ?= $(call final_spef,fast)
CHECK_SPEF_TYP ?= $(call final_spef,typ)
check_env = ZTU_LAYOUT=$(CHECK_LAYOUT) ZTU_SDC=$(FUNC_SDC) ZTU_REPORT_DIR=$(CHECK_DIR) ZTU_THREADS=$(CHECK_THREADS)
# Record of the spares that an ECO took in the checked layout, empty where every spare is free
ECO_RECORD ?=
# RTL and bench of the checked layout, which a change may patch
CHECK_RTL ?= $(RTL)
CHECK_BENCH_FILES ?= $(BENCH_FILES)
CHECK_BENCH_INC ?= $(BENCH_INC)

.PHONY: checks clock-tree reset-clear-timing reset-clear-timing-case crossing-slack tree-report tree-report-case tree-report-eco-case idle-power activity \
    scan-flush reset-outputs check-cases

checks: leaf-gates clock-tree crossing-slack tree-report idle-power scan-flush reset-outputs liberty-readback \
    liberty-readback-case liberty-readback-shift liberty-readback-shift-case

# Timing checks on the layout
# The place-and-route tool runs a script one corner a session where clock arrivals are read.
define run_layout_script
	laypnr -threads $(CHECK_THREADS) -exit $(1) > $(2) 2>&1; status=$$?; \
	    grep -v -E '^(read |wrote |generated-by)' $(2) | grep -v INFO; exit $$status
endef

clock-tree:
	@mkdir -p $(CHECK_DIR)
	@failed=0; for corner in $(CHECK_CORNERS); do \
	    echo "clock tree at the $$corner corner on $(CHECK_LAYOUT)"; \
	    ( $(check_env) ZTU_CORNERS=$$corner ZTU_SPEF_SLOW=$(CHECK_SPEF_SLOW) ZTU_SPEF_FAST=$(CHECK_SPEF_FAST) \
	        $(call run_layout_script,$(CHECK_SCRIPTS)/clock_tree.tcl,$(CHECK_DIR)/clock_tree_$$corner.log) ) \
	        || failed=$$((failed + 1)); \
	done; test $$failed -eq 0

# Slack per cross-domain path group, one corner a session, joined into one report
# Reset clears through clear pins, timed at their capture edges, one corner a session, joined into one report
# The sign-off timing leaves the clear arcs out, so this check turns them on and times every path from the
# reset registers through a clear pin.
reset-clear-timing:
	@mkdir -p $(CHECK_DIR)
	@rm -f $(CHECK_DIR)/reset_clear_timing.rpt
	@failed=0; for corner in $(CHECK_CORNERS); do \
	    echo "reset clears at the $$corner corner on $(CHECK_LAYOUT) with $(FUNC_SDC)"; \
	    rm -f $(CHECK_DIR)/reset_clear_timing_$$corner.rpt; \
	    ( $(check_env) ZTU_CORNERS=$$corner ZTU_SPEF_SLOW=$(CHECK_SPEF_SLOW) ZTU_SPEF_FAST=$(CHECK_SPEF_FAST) \
	        $(call run_layout_script,$(CHECK_SCRIPTS)/reset_clear_timing.tcl,$(CHECK_DIR)/reset_clear_timing_$$corner.log) ) \
	        || failed=$$((failed + 1)); \
	    test -f $(CHECK_DIR)/reset_clear_timing_$$corner.rpt \
	        || { echo "FAIL no report at the $$corner corner, see $(CHECK_DIR)/reset_clear_timing_$$corner.log"; \
	             failed=$$((failed + 1)); continue; }; \
	    cat $(CHECK_DIR)/reset_clear_timing_$$corner.rpt >> $(CHECK_DIR)/reset_clear_timing.rpt; \
	    echo >> $(CHECK_DIR)/reset_clear_timing.rpt; \
	done; \
	echo "reset clear report: $(CHECK_DIR)/reset_clear_timing.rpt"; test $$failed -eq 0

# Constraints that load the run bit's net, whose late clear of CTRL.run the check must refuse
# They take the 180 MHz grade's constraints on every grade, since the load outweighs the difference.
reset-clear-timing-case:
	@mkdir -p $(CASE_DIR)
	$(call expect_failure,reset-clear-timing CHECK_DIR=$(CASE_DIR)/reset_clear_late_run CHECK_CORNERS=slow \
	    FUNC_SDC=$(CASES)/reset_clear_late_run.sdc,reset_clear_late_run,^FAIL clear of CTRL.run into run_sync: setup -)

crossing-slack:
	@mkdir -p $(CHECK_DIR)
	@rm -f $(CHECK_DIR)/crossing_slack.rpt
	@failed=0; for corner in $(CHECK_CORNERS); do \
	    echo "crossing slack at the $$corner corner on $(CHECK_LAYOUT)"; \
	    rm -f $(CHECK_DIR)/crossing_slack_$$corner.rpt; \
	    ( $(check_env) ZTU_CORNERS=$$corner ZTU_IDEAL_CLOCKS=$(CHECK_IDEAL_CLOCKS) \
	        ZTU_SPEF_SLOW=$(CHECK_SPEF_SLOW) ZTU_SPEF_FAST=$(CHECK_SPEF_FAST) \
	        $(call run_layout_script,$(CHECK_SCRIPTS)/crossing_slack.tcl,$(CHECK_DIR)/crossing_slack_$$corner.log) ) \
	        || failed=$$((failed + 1)); \
	    test -f $(CHECK_DIR)/crossing_slack_$$corner.rpt || { echo "no report at the $$corner corner"; failed=$$((failed + 1)); continue; }; \
	    cat $(CHECK_DIR)/crossing_slack_$$corner.rpt >> $(CHECK_DIR)/crossing_slack.rpt; \
	    echo >> $(CHECK_DIR)/crossing_slack.rpt; \
	done; \
	echo "crossing slack report: $(CHECK_DIR)/crossing_slack.rpt"; test $$failed -eq 0

# Reset trees in functional mode and the scan enable tree in shift mode
# Each mode and corner is a session of its own, because a session reads one set of constraints. The two parts
# of a corner are joined into its report, and the corners into one.
TREE_SHIFT_SDC ?= $(SHIFT_SDC)
TREE_MODES ?= func shift
tree-report:
	@mkdir -p $(CHECK_DIR)
	@rm -f $(CHECK_DIR)/trees.rpt
	@failed=0; for corner in $(CHECK_CORNERS); do \
	    rm -f $(CHECK_DIR)/trees_$$corner.rpt; \
	    for mode in $(TREE_MODES); do \
	        if [ $$mode = func ]; then sdc=$(FUNC_SDC); else sdc=$(TREE_SHIFT_SDC); fi; \
	        echo "$$mode mode trees at the $$corner corner on $(CHECK_LAYOUT) with $$sdc"; \
	        part=$(CHECK_DIR)/trees_$${mode}_$$corner; \
	        rm -f $$part.rpt; \
	        ( $(check_env) ZTU_SDC=$$sdc ZTU_CORNERS=$$corner ZTU_TREE_MODE=$$mode ZTU_ECO_RECORD=$(ECO_RECORD) \
	            ZTU_SPEF_SLOW=$(CHECK_SPEF_SLOW) ZTU_SPEF_FAST=$(CHECK_SPEF_FAST) \
	            $(call run_layout_script,$(CHECK_SCRIPTS)/tree_report.tcl,$$part.log) ) \
	            || failed=$$((failed + 1)); \
	        if [ -f $$part.rpt ]; then \
	            cat $$part.rpt >> $(CHECK_DIR)/trees_$$corner.rpt; \
	        else \
	            echo "FAIL no $$mode mode report at the $$corner corner, see $$part.log" \
	                | tee -a $(CHECK_DIR)/trees_$$corner.rpt; \
	            failed=$$((failed + 1)); \
	        fi; \
	        echo >> $(CHECK_DIR)/trees_$$corner.rpt; \
	    done; \
	    cat $(CHECK_DIR)/trees_$$corner.rpt >> $(CHECK_DIR)/trees.rpt; \
	done; \
	echo "tree report: $(CHECK_DIR)/trees.rpt"; test $$failed -eq 0

# Shift constraints that hold scan_en, which leave the scan enable tree untimed and must be refused
tree-report-case:
	@mkdir -p $(CASE_DIR)
	$(call expect_failure,tree-report CHECK_DIR=$(CASE_DIR)/trees_scan_en_held CHECK_CORNERS=slow \
	    TREE_SHIFT_SDC=$(CASES)/shift_scan_en_held/ztu_shift_slow.sdc,trees_scan_en_held,scan_en setup at flop SCE: no pin)

# A spare flop taken with RESET_B on a leaf of another domain's reset tree, which must be refused
# The record names nets of the routed layout, and the case layout is that layout as a DEF with the flop
# connected, timed on wires estimated from placement. Each grade has its own record, since the names differ.
TREE_ECO_BASE ?= $(BUILD)/final.def
TREE_ECO_CASE ?= tree_reset_wrong_domain
TREE_ECO_MESSAGE ?= spare_4_9_flop .clk_seg. has RESET_B on reset_tree_3_direct_0_247_out
tree-report-eco-case: $(TREE_ECO_BASE)
	@mkdir -p $(CASE_DIR)
	python3 $(CHECK_SCRIPTS)/connect_spares.py $(TREE_ECO_BASE) $(CASES)/$(TREE_ECO_CASE).json \
	    $(CASE_DIR)/$(TREE_ECO_CASE).def
	$(call expect_failure,tree-report CHECK_DIR=$(CASE_DIR)/$(TREE_ECO_CASE) CHECK_CORNERS=slow TREE_MODES=func \
	    CHECK_LAYOUT=$(CASE_DIR)/$(TREE_ECO_CASE).def ECO_RECORD=$(CASES)/$(TREE_ECO_CASE).json \
	    ,$(TREE_ECO_CASE),$(TREE_ECO_MESSAGE))

# Read-back of the block's Liberty models of both modes against the routed netlist
# A first session measures the mean clock arrivals and writes the port budgets as absolute delays, with the
# wrapper that holds the model. A second times the netlist with its parasitics under those budgets, and a
# third reads the model of the same corner in the wrapper and compares. This reads the views back and is no
# sign-off check.
READBACK_MARGIN := 0.02
CHECK_MODEL_LEF ?= $(LAYOUT_DIR)/ztu.lef
CHECK_MODEL_SDC_DIR ?= $(LAYOUT_DIR)
READBACK_INPUT_DIR ?=
model_lib = $(or $(CHECK_MODEL_LIB_$(1)),$(LAYOUT_DIR)/ztu_$(1).lib)
shift_model_lib = $(or $(CHECK_SHIFT_MODEL_LIB_$(1)),$(LAYOUT_DIR)/ztu_shift_$(1).lib)
readback_name = $(if $(filter shift,$(1)),readback_shift,readback)

# Model session: corner, mode, model
define readback_model
	( $(check_env) ZTU_CORNERS=$(1) ZTU_READBACK_MODE=$(2) ZTU_MODEL_LIB=$(3) ZTU_MODEL_LEF=$(CHECK_MODEL_LEF) \
	    ZTU_READBACK_MARGIN=$(READBACK_MARGIN) ZTU_READBACK_INPUT=$(READBACK_INPUT_DIR) \
	    $(call run_layout_script,$(CHECK_SCRIPTS)/readback_model.tcl,$(CHECK_DIR)/$(call readback_name,$(2))_model_$(1).log) )
endef

# All three sessions at each corner: mode, function that names the corner's model
define readback_corners
	@mkdir -p $(CHECK_DIR)
	@rm -f $(CHECK_DIR)/liberty_$(call readback_name,$(1)).rst
	@failed=0; for corner in $(CHECK_CORNERS); do \
	    stem=$(CHECK_DIR)/$(call readback_name,$(1)); \
	    echo "read-back of $(1) mode at the $$corner corner: netlist of $(CHECK_LAYOUT)"; \
	    rm -f $${stem}_$$corner.rst; \
	    ( $(check_env) ZTU_SDC=$(CHECK_MODEL_SDC_DIR)/ztu_$(1)_$$corner.sdc ZTU_CORNERS=$$corner ZTU_READBACK_MODE=$(1) \
	        ZTU_READBACK_STEP=budgets ZTU_SPEF_SLOW=$(CHECK_SPEF_SLOW) ZTU_SPEF_FAST=$(CHECK_SPEF_FAST) \
	        $(call run_layout_script,$(CHECK_SCRIPTS)/readback_netlist.tcl,$${stem}_budgets_$$corner.log) ) \
	        || { failed=$$((failed + 1)); continue; }; \
	    ( $(check_env) ZTU_SDC=$${stem}_$$corner.netlist.sdc ZTU_CORNERS=$$corner ZTU_READBACK_MODE=$(1) \
	        ZTU_READBACK_STEP=slack ZTU_SPEF_SLOW=$(CHECK_SPEF_SLOW) ZTU_SPEF_FAST=$(CHECK_SPEF_FAST) \
	        $(call run_layout_script,$(CHECK_SCRIPTS)/readback_netlist.tcl,$${stem}_netlist_$$corner.log) ) \
	        || { failed=$$((failed + 1)); continue; }; \
	    echo "read-back of $(1) mode at the $$corner corner: model $(call $(2),$$corner)"; \
	    $(call readback_model,$$corner,$(1),$(call $(2),$$corner)) || failed=$$((failed + 1)); \
	    test -f $${stem}_$$corner.rst || { echo "no table at the $$corner corner"; failed=$$((failed + 1)); continue; }; \
	    cat $${stem}_$$corner.rst >> $(CHECK_DIR)/liberty_$(call readback_name,$(1)).rst; \
	    echo >> $(CHECK_DIR)/liberty_$(call readback_name,$(1)).rst; \
	done; \
	echo "read-back tables: $(CHECK_DIR)/liberty_$(call readback_name,$(1)).rst"; test $$failed -eq 0
endef

liberty-readback:
	$(call readback_corners,func,model_lib)

liberty-readback-shift:
	$(call readback_corners,shift,shift_model_lib)

# The slow corner's netlist against the fast model, which the read-back must refuse
liberty-readback-case:
	@mkdir -p $(CASE_DIR)
	$(call expect_failure,case-liberty-readback CHECK_DIR=$(CASE_DIR) READBACK_INPUT_DIR=$(CHECK_DIR) \
	    CHECK_MODEL_LIB_slow=$(call model_lib,fast),liberty_other_corner,differ from the netlist)

# The slow shift netlist against the slow functional model and against the fast shift model, and the shift
# model against constraints that hold scan_en, each of which the read-back must refuse
liberty-readback-shift-case:
	@mkdir -p $(CASE_DIR)
	$(call expect_failure,case-liberty-readback-shift CHECK_DIR=$(CASE_DIR) READBACK_INPUT_DIR=$(CHECK_DIR) \
	    CHECK_SHIFT_MODEL_LIB_slow=$(call model_lib,slow),liberty_shift_functional_model,no port slack to compare)
	$(call expect_failure,case-liberty-readback-shift CHECK_DIR=$(CASE_DIR) READBACK_INPUT_DIR=$(CHECK_DIR) \
	    CHECK_SHIFT_MODEL_LIB_slow=$(call shift_model_lib,fast),liberty_shift_other_corner,differ from the netlist)
	$(call expect_failure,liberty-readback-shift CHECK_DIR=$(CASE_DIR)/scan_en_held CHECK_CORNERS=slow \
	    CHECK_MODEL_SDC_DIR=$(CASES)/shift_scan_en_held,liberty_shift_scan_en_held,scan_en setup: not compared)

.PHONY: liberty-readback liberty-readback-shift liberty-readback-case liberty-readback-shift-case \
        case-liberty-readback case-liberty-readback-shift
case-liberty-readback:
	@$(call readback_model,slow,func,$(call model_lib,slow))

case-liberty-readback-shift:
	@$(call readback_model,slow,shift,$(call shift_model_lib,slow))

# Cell models for netlist simulation
# Cells come from the slow Liberty functions, which leave out the clock gate, so that cell has a model of its own.
$(CHECK_DIR)/cells.v: $(CELL_LIB_SLOW) $(CHECK_SCRIPTS)/clock_gate_cell.v
	@mkdir -p $(CHECK_DIR)
	yosys -q -p "read_liberty -ignore_miss_func -ignore_miss_dir $(CELL_LIB_SLOW); write_verilog -noattr $@.new"
	cat $(CHECK_SCRIPTS)/clock_gate_cell.v >> $@.new
	mv $@.new $@

NETLIST_SIM_MODELS = $(CHECK_DIR)/cells.v $(MACRO_MODELS)
VERILATE = poppy verilate --binary --timing --timescale 1ns/1ps -j $(CHECK_THREADS) -Wno-fatal -Wno-lint -Wno-style \
    -Wno-SPECIFYIGN -Wno-ZERODLY

# Scan flush of every chain on the netlist
SCAN_BENCH := $(CHECK_DIR)/scan/scan_flush_tb
define scan_flush
	@mkdir -p $(dir $(3))
	@echo "scan flush: building on $(1)"
	$(VERILATE) --top-module scan_flush_tb $(1) $(CHECK_SCRIPTS)/scan_flush_tb.sv $(NETLIST_SIM_MODELS) \
	    --Mdir $(dir $(3))obj -o $(abspath $(3)) > $(3).build.log 2>&1 || { tail -20 $(3).build.log; exit 1; }
	flops=$$(grep -c -E '^\s*sg13g2_sdf' $(1)); echo "scan flush: $$flops scan flops in $(1)"; \
	    $(3) +flops=$$flops > $(2) 2>&1; status=$$?; cat $(2); \
	    test $$status -eq 0 && grep -q '^SCAN FLUSH PASS' $(2)
endef

scan-flush: $(CHECK_DIR)/cells.v
	$(call scan_flush,$(CHECK_NETLIST),$(CHECK_DIR)/scan_flush.log,$(SCAN_BENCH))

# Activity of the workload and idle runs on the netlist
# The idle window comes from the figures of a first idle run, and a second run dumps only that window.
ACTIVITY_BENCH := $(CHECK_DIR)/activity/ztu_tb
ACTIVITY_SCOPE := ztu_tb/dut
activity: $(CHECK_DIR)/workload.saif $(CHECK_DIR)/idle.saif

$(ACTIVITY_BENCH): $(CHECK_DIR)/cells.v $(CHECK_NETLIST) $(CHECK_BENCH_FILES) $(CHECK_SCRIPTS)/activity_window.sv
	@mkdir -p $(dir $@)
	@echo "activity: building the testbench on $(CHECK_NETLIST)"
	$(VERILATE) --trace-saif --trace-underscore --top-module $(BENCH_TOP) $(addprefix -I,$(CHECK_BENCH_INC)) $(CHECK_NETLIST) \
	    $(CHECK_BENCH_FILES) \
	    $(CHECK_SCRIPTS)/activity_window.sv $(NETLIST_SIM_MODELS) --Mdir $(dir $@)obj -o $(abspath $@) \
	    > $@.build.log 2>&1 || { tail -20 $@.build.log; exit 1; }

$(CHECK_DIR)/workload.saif: $(ACTIVITY_BENCH)
	@echo "activity: workload run"
	$(ACTIVITY_BENCH) +test=workload +period_ns=$(CLK_SMP_PERIOD) +activity_file=$@.new \
	    > $(CHECK_DIR)/workload_activity.log 2>&1 || { tail -20 $(CHECK_DIR)/workload_activity.log; exit 1; }
	@grep -E '^(FIGURE|BENCH|activity)' $(CHECK_DIR)/workload_activity.log
	mv $@.new $@

$(CHECK_DIR)/idle.saif: $(ACTIVITY_BENCH)
	@echo "activity: idle run to find its window"
	$(ACTIVITY_BENCH) +test=idle +period_ns=$(CLK_SMP_PERIOD) +activity_from_ns=1e12 \
	    > $(CHECK_DIR)/idle_window.log 2>&1 || { tail -20 $(CHECK_DIR)/idle_window.log; exit 1; }
	from=$$(awk '$$1 == "FIGURE" && $$2 == "idle_start_ns" {print $$3}' $(CHECK_DIR)/idle_window.log); \
	    to=$$(awk '$$1 == "FIGURE" && $$2 == "idle_end_ns" {print $$3}' $(CHECK_DIR)/idle_window.log); \
	    test -n "$$from" && test -n "$$to" || { echo "the idle run printed no idle window"; exit 1; }; \
	    echo "activity: idle run from $$from to $$to ns"; \
	    $(ACTIVITY_BENCH) +test=idle +period_ns=$(CLK_SMP_PERIOD) +activity_file=$@.new \
	        +activity_from_ns=$$from +activity_to_ns=$$to > $(CHECK_DIR)/idle_activity.log 2>&1 \
	        || { tail -20 $(CHECK_DIR)/idle_activity.log; exit 1; }
	@grep -E '^activity' $(CHECK_DIR)/idle_activity.log
	mv $@.new $@

# Idle power against the workload's
POWER_INSTANCES ?=
define idle_power
	@mkdir -p $(CHECK_DIR)
	@echo "idle power on $(CHECK_LAYOUT)"
	@$(check_env) ZTU_CORNERS=typ ZTU_SPEF_TYP=$(CHECK_SPEF_TYP) ZTU_ACTIVITY_SCOPE=$(ACTIVITY_SCOPE) \
	    ZTU_WORKLOAD_ACTIVITY=$(1) ZTU_IDLE_ACTIVITY=$(2) ZTU_WORKLOAD_INSTANCES=$(POWER_INSTANCES) \
	    $(call run_layout_script,$(CHECK_SCRIPTS)/idle_power.tcl,$(3))
endef

idle-power: $(CHECK_DIR)/workload.saif $(CHECK_DIR)/idle.saif
	$(call idle_power,$(CHECK_DIR)/workload.saif,$(CHECK_DIR)/idle.saif,$(CHECK_DIR)/idle_power.log)

# Own power estimate of a layout stage on the workload
# The stage's netlist runs the workload and idle tests, and the idle power script gives the power by group and of each
# cell, with wires estimated from placement before routing and extracted on the final layout. The power map and
# breakdown follow, beside a reference map and power file where POWER_REFERENCE names them.
POWER_STAGE ?= cts
POWER_DIR = $(BUILD)/power/$(POWER_STAGE)
POWER_LAYOUT = $(if $(filter final,$(POWER_STAGE)),$(LAYOUT_DIR)/final.odb,$(BUILD)/$(POWER_STAGE).odb)
POWER_REFERENCE ?=
.PHONY: power-estimate power-map
power-estimate: $(POWER_LAYOUT) $(if $(filter final,$(POWER_STAGE)),$(LAYOUT_DIR)/final_typ.spef)
	@mkdir -p $(POWER_DIR)
	@echo "power estimate: writing the netlist of $(POWER_LAYOUT)"
	$(call layout_netlist,$(POWER_LAYOUT),$(POWER_DIR)/netlist.v.new)
	@if cmp -s $(POWER_DIR)/netlist.v.new $(POWER_DIR)/netlist.v; then rm $(POWER_DIR)/netlist.v.new; \
	    else mv $(POWER_DIR)/netlist.v.new $(POWER_DIR)/netlist.v; fi
	@$(MAKE) --no-print-directory CHECK_DIR=$(POWER_DIR) CHECK_NETLIST=$(POWER_DIR)/netlist.v \
	    CHECK_LAYOUT=$(POWER_LAYOUT) CHECK_SPEF_TYP=$(if $(filter final,$(POWER_STAGE)),$(LAYOUT_DIR)/final_typ.spef) \
	    POWER_INSTANCES=$(POWER_DIR)/workload_instances.tsv idle-power
	@$(MAKE) --no-print-directory POWER_STAGE=$(POWER_STAGE) power-map

power-map: $(POWER_LAYOUT)
	@mkdir -p $(POWER_DIR)
	@echo "power map of $(POWER_LAYOUT)"
	@ZTU_LAYOUT=$(POWER_LAYOUT) ZTU_POWER_MAP=$(POWER_DIR)/power_map.tsv \
	    $(call run_layout_script,$(CHECK_SCRIPTS)/power_map.tcl,$(POWER_DIR)/power_map.log)
	python3 $(CHECK_SCRIPTS)/power_breakdown.py --layout $(POWER_STAGE) $(POWER_DIR)/workload_instances.tsv \
	    $(POWER_DIR)/power_map.tsv $(if $(POWER_REFERENCE),--layout reference $(POWER_REFERENCE)) \
	    | tee $(POWER_DIR)/breakdown.txt

# Known control outputs after reset, in four states
define reset_outputs
	@mkdir -p $(CHECK_DIR)
	@printf '%s\n' $(1) $(CHECK_SCRIPTS)/reset_outputs_tb.sv > $(CHECK_DIR)/reset_outputs.f
	@echo "reset outputs: four-state run of $(words $(1)) files"
	poppy sim -f $(CHECK_DIR)/reset_outputs.f --timescale 1ns/1ps \
	    $(foreach model,$(CELL_MODELS) $(MACRO_MODELS),-v $(model)) -nospecify --top reset_outputs_tb --seed $(SEED) \
	    $(3) \
	    +period_ns=$(CLK_SMP_PERIOD) > $(2) 2>&1; status=$$?; grep -v -E '^\s*$$' $(2) | tail -n 20; \
	    test $$status -eq 0 && test "$$(tail -n 1 $(2))" = "RESET OUTPUTS PASS"
endef

# The deep-history derivative's readback address has 10 bits
reset-outputs:
	$(call reset_outputs,$(CHECK_RTL),$(CHECK_DIR)/reset_outputs.log,$(if $(filter deep,$(GRADE)),+define+RB_ADDR_BITS=10))

# Each check on an input that it must refuse
CASES := tests/cases
CASE_DIR := $(CHECK_DIR)/cases
define expect_failure
	@if $(MAKE) --no-print-directory $(1) > $(CASE_DIR)/$(2).log 2>&1; then \
	    echo "FAIL $(2): the check passed"; exit 1; \
	elif grep -q -E '$(3)' $(CASE_DIR)/$(2).log; then \
	    echo "pass $(2): refused as expected"; \
	else \
	    echo "FAIL $(2): failed without the expected message, see $(CASE_DIR)/$(2).log"; exit 1; \
	fi
endef

# A spare flop recorded in the wrong domain, which the leaf gate report must refuse, one record for each grade
LEAF_GATE_ECO_CASE ?= leaf_gate_eco_wrong_domain
LEAF_GATE_ECO_MESSAGE ?= spare_4_9_flop .clk_q. is clocked from .* not from the clk_q root gate

check-cases: $(CHECK_DIR)/cells.v
	@mkdir -p $(CASE_DIR)
	$(call expect_failure,clock-tree CHECK_DIR=$(CASE_DIR) CHECK_CORNERS=slow \
	    CHECK_SPEF_SLOW=$(CASES)/clock_tree_one_net.spef,clock_tree_one_net,drivers have no parasitics)
	$(call expect_failure,crossing-slack CHECK_DIR=$(CASE_DIR) FUNC_SDC=$(CASES)/crossing_one_clock.sdc \
	    ,crossing_one_clock,define no clock clk_)
	$(call expect_failure,case-idle-power CHECK_DIR=$(CASE_DIR),activity_one_net,activity annotates [0-9.]+% of the pins)
	$(call expect_failure,case-scan-flush CHECK_DIR=$(CASE_DIR),scan_broken_chain,never shows the pattern of scan_in.3)
	$(call expect_failure,case-reset-outputs CHECK_DIR=$(CASE_DIR),reset_unknown_ack,unknown control output)
	$(call expect_failure,case-abstract-antenna CHECK_DIR=$(CASE_DIR),abstract_no_antenna,lack antenna figures)
	$(call expect_failure,leaf-gates CHECK_DIR=$(CASE_DIR) LEAF_GATE_NETLIST=$(CASES)/leaf_gate_tied_test_enable.v \
	    ,leaf_gate_tied_test_enable,takes its test enable from tie_low)
	$(call expect_failure,leaf-gates CHECK_DIR=$(CASE_DIR) ECO_RECORD=$(CASES)/$(LEAF_GATE_ECO_CASE).json \
	    ,$(LEAF_GATE_ECO_CASE),$(LEAF_GATE_ECO_MESSAGE))
	@$(MAKE) --no-print-directory tree-report-case
	@$(MAKE) --no-print-directory tree-report-eco-case

.PHONY: case-idle-power case-scan-flush case-reset-outputs case-abstract-antenna
case-idle-power:
	$(call idle_power,$(CASES)/activity_one_net.saif,$(CASES)/activity_one_net.saif,$(CHECK_DIR)/idle_power.log)

case-scan-flush: $(CHECK_DIR)/cells.v
	$(call scan_flush,$(CASES)/scan_broken_chain.v,$(CHECK_DIR)/scan_flush.log,$(CHECK_DIR)/scan/scan_flush_tb)

case-reset-outputs:
	$(call reset_outputs,$(CASES)/reset_unknown_ack.sv,$(CHECK_DIR)/reset_outputs.log)

case-abstract-antenna:
	tclsh $(CHECK_SCRIPTS)/abstract_antenna.tcl $(CASES)/abstract_no_antenna.lef

# Wire model of the flow against the extraction of the final layout
# The fit reads the routed DEF and the nominal extraction, by layer and by class of net, and writes the values that
# the fit gives, with the timing views' capacitance factor of each corner. A second fit prices the global routes,
# whose lengths and vias the tool reads from probes: each probe raises one layer's or the vias' values by 1 ohm and
# 1 fF and writes the estimate. The path comparison times the worst endpoints of each clock on the kit's wire values
# and on the values of WIRE_RC_FILE, from placement and from global routes with WIRE_RC_ROUTES_FILE on top, against
# the slow corner's extraction.
WIRE_RC_FILE ?= $(FLOW_DIR)/wire_rc_deep.tcl
WIRE_RC_ROUTES_FILE ?= $(FLOW_DIR)/wire_rc_deep_routes.tcl
WIRE_CORNERS := --corner slow=1.12 --corner fast=0.88
.PHONY: wire-correlation wire-correlation-case leaf-gate-distance leaf-gate-distance-case
wire-correlation: $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final_typ.spef $(LAYOUT_DIR)/final_slow.spef
	@mkdir -p $(CHECK_DIR)
	@echo "wire correlation: probing the global-route estimate of $(LAYOUT_DIR)/final.odb"
	@( $(check_env) ZTU_LAYOUT=$(LAYOUT_DIR)/final.odb ZTU_CORNERS=slow ZTU_PROBE_DIR=$(CHECK_DIR)/route_probes \
	    $(call run_layout_script,$(CHECK_SCRIPTS)/route_probe.tcl,$(CHECK_DIR)/route_probe.log) ) > /dev/null
	python3 $(CHECK_SCRIPTS)/wire_correlation.py --def $(LAYOUT_DIR)/final.def --spef $(LAYOUT_DIR)/final_typ.spef \
	    --rc $(PLATFORM_DIR)/setRC.tcl --report $(CHECK_DIR)/wire_correlation.rpt --tcl $(CHECK_DIR)/wire_rc.tcl \
	    --route-probes $(CHECK_DIR)/route_probes --routes-tcl $(CHECK_DIR)/wire_rc_routes.tcl $(WIRE_CORNERS)
	@echo "paths: timing the worst endpoints on estimated and extracted wires of $(LAYOUT_DIR)/final.odb"
	@( $(check_env) ZTU_LAYOUT=$(LAYOUT_DIR)/final.odb ZTU_CORNERS=slow ZTU_WIRE_RC=$(WIRE_RC_FILE) \
	    ZTU_WIRE_RC_ROUTES=$(WIRE_RC_ROUTES_FILE) ZTU_SPEF=$(LAYOUT_DIR)/final_slow.spef \
	    $(call run_layout_script,$(CHECK_SCRIPTS)/path_correlation.tcl,$(CHECK_DIR)/path_correlation.log) )
	@cat $(CHECK_DIR)/path_correlation.rpt

# The fit on a DEF without routes, which it must refuse
wire-correlation-case:
	@mkdir -p $(CASE_DIR)
	@if python3 $(CHECK_SCRIPTS)/wire_correlation.py --def $(CASES)/net_resistance_unrouted.def \
	    --spef $(LAYOUT_DIR)/final_typ.spef --rc $(PLATFORM_DIR)/setRC.tcl --report $(CASE_DIR)/wire_unrouted.rpt \
	    > $(CASE_DIR)/wire_unrouted.log 2>&1; then echo "FAIL the wire fit passed a DEF without routes"; exit 1; \
	elif grep -q -E "has no routed nets|only [0-9]+ routed nets are in both files" $(CASE_DIR)/wire_unrouted.log; then \
	    echo "pass wire_unrouted: refused as expected"; \
	else echo "FAIL the wire fit failed without the expected message, see $(CASE_DIR)/wire_unrouted.log"; exit 1; fi
	@rm -rf $(CASE_DIR)/route_probes_empty && mkdir -p $(CASE_DIR)/route_probes_empty
	@if python3 $(CHECK_SCRIPTS)/wire_correlation.py --def $(LAYOUT_DIR)/final.def --spef $(LAYOUT_DIR)/final_typ.spef \
	    --rc $(PLATFORM_DIR)/setRC.tcl --report $(CASE_DIR)/wire_no_probes.rpt --route-probes $(CASE_DIR)/route_probes_empty \
	    > $(CASE_DIR)/wire_no_probes.log 2>&1; then echo "FAIL the wire fit passed a folder without global-route probes"; exit 1; \
	elif grep -q "holds no probes.txt" $(CASE_DIR)/wire_no_probes.log; then echo "pass wire_no_probes: refused as expected"; \
	else echo "FAIL the wire fit failed without the expected message, see $(CASE_DIR)/wire_no_probes.log"; exit 1; fi

# Clock path of chosen sinks, level by level, at the slow corner on the final layout
# Without a list in LEVEL_SINKS the report takes the latest and earliest sinks of each domain. The case reads the
# placed layout, which has no clock tree, and the report must refuse it.
LEVEL_SINKS ?=
.PHONY: clock-levels clock-levels-case
clock-levels: $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final_slow.spef
	@mkdir -p $(CHECK_DIR)
	@( $(check_env) ZTU_LAYOUT=$(LAYOUT_DIR)/final.odb ZTU_CORNERS=slow ZTU_SPEF_SLOW=$(LAYOUT_DIR)/final_slow.spef \
	    ZTU_LEVEL_SINKS="$(LEVEL_SINKS)" \
	    $(call run_layout_script,$(CHECK_SCRIPTS)/clock_levels.tcl,$(CHECK_DIR)/clock_levels.log) ) > /dev/null
	@sed -n '/^Summary/,$$p' $(CHECK_DIR)/clock_levels_slow.rpt

clock-levels-case: $(BUILD)/place.odb
	@mkdir -p $(CASE_DIR)
	@if ( $(check_env) ZTU_LAYOUT=$(BUILD)/place.odb ZTU_CORNERS=slow ZTU_IDEAL_CLOCKS=1 \
	    ZTU_REPORT_DIR=$(CASE_DIR) $(call run_layout_script,$(CHECK_SCRIPTS)/clock_levels.tcl,$(CASE_DIR)/clock_levels.log) ) \
	    > /dev/null 2>&1; then echo "FAIL the clock level report passed a layout without a clock tree"; exit 1; \
	elif grep -q "clock levels need propagated clocks" $(CASE_DIR)/clock_levels.log; then \
	    echo "pass clock_levels_no_tree: refused as expected"; \
	else echo "FAIL the clock level report failed without the expected message, see $(CASE_DIR)/clock_levels.log"; exit 1; fi

# Distance of each leaf gate from the registers that it clocks, on the final layout, and on a floorplan without
# gates, which the report must refuse
leaf-gate-distance: $(LAYOUT_DIR)/final.def
	@mkdir -p $(CHECK_DIR)
	python3 $(CHECK_SCRIPTS)/leaf_gate_distance.py $(LAYOUT_DIR)/final.def --report $(CHECK_DIR)/leaf_gate_distance.rpt

leaf-gate-distance-case:
	@mkdir -p $(CASE_DIR)
	@if python3 $(CHECK_SCRIPTS)/leaf_gate_distance.py $(CASES)/floorplan_truncated.def \
	    --report $(CASE_DIR)/leaf_gate_distance.rpt > $(CASE_DIR)/leaf_gate_distance.log 2>&1; then \
	    echo "FAIL the leaf gate distance passed a layout without gates"; exit 1; \
	elif grep -q -E "FAIL .*(no units, components or nets|holds no leaf clock gate)" $(CASE_DIR)/leaf_gate_distance.log; then \
	    echo "pass leaf_gate_distance: refused as expected"; \
	else echo "FAIL the leaf gate distance failed without the expected message"; exit 1; fi
