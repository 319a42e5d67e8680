# Winneba-ZTU build

THREADS ?= 8
# Placement and routing follow the thread count, so the layout stages always take 8.
LAYOUT_THREADS := 8
SEED ?= 1
PDK_ROOT ?= /opt/pdk
export PDK_ROOT

# Layout: the 180 MHz grade in build, the 200 MHz grade in build/g200, the compact derivative in build/compact and
# the deep-history derivative in build/deep, each laid out from the sources of release 1.8. GRADE=1.1 builds the
# floorplan of release 1.1 in build/release_1.1, whose ports, pins, pin order and outline every layout keeps.
GRADE ?= 180
PIN_REFERENCE_BUILD := build/release_1.1
ifeq ($(GRADE),180)
BUILD ?= build
DESIGN := design.json
FUNC_SDC := constraints/ztu_func.sdc
SIGNOFF_CONFIG := signoff/ztu.toml
# The checks' ECO cases name the layout's own spares and nets
TREE_ECO_CASE := tree_reset_wrong_domain
TREE_ECO_MESSAGE := spare_0_11_flop .clk_fe. has RESET_B on reset_tree_2_direct_0_0_out
LEAF_GATE_ECO_CASE := leaf_gate_eco_wrong_domain
LEAF_GATE_ECO_MESSAGE := spare_0_11_flop .clk_q. is clocked from u_clock_gen/u_gate_fe/u_cell, not from the clk_q root gate
SPARE_PLAN := 1.3
else ifeq ($(GRADE),200)
BUILD ?= build/g200
DESIGN := design_g200.json
FUNC_SDC := constraints/ztu_g200_func.sdc
SIGNOFF_CONFIG := signoff/ztu_g200.toml
# The grade is held to the 180 MHz layout's floorplan, grid and abstract
REFERENCE_BUILD := build
TREE_ECO_CASE := g200_tree_reset_wrong_domain
TREE_ECO_MESSAGE := spare_0_12_flop .clk_fe. has RESET_B on reset_tree_2_direct_0_0_out
LEAF_GATE_ECO_CASE := g200_leaf_gate_eco_wrong_domain
LEAF_GATE_ECO_MESSAGE := spare_0_12_flop .clk_q. is clocked from u_clock_gen/u_gate_fe/u_cell, not from the clk_q root gate
SPARE_PLAN := 1.3
SPARE_COMPARE ?= $(REFERENCE_BUILD)/place.def
SPARE_COMPARE_PLAN := 1.3
else ifeq ($(GRADE),compact)
# The compact derivative: the 180 MHz block with the clock gating of release 1.6, laid out in its own smaller outline
BUILD ?= build/compact
DESIGN := design.json
FUNC_SDC := constraints/ztu_func.sdc
SIGNOFF_CONFIG := signoff/ztu_compact.toml
REFERENCE_BUILD := build
export ZTU_PLAN := compact
TREE_ECO_CASE := compact_tree_reset_wrong_domain
TREE_ECO_MESSAGE := spare_0_0_flop .clk_fe. has RESET_B on reset_tree_2_direct_0_0_out
LEAF_GATE_ECO_CASE := compact_leaf_gate_eco_wrong_domain
LEAF_GATE_ECO_MESSAGE := spare_0_0_flop .clk_q. is clocked from u_clock_gen/u_gate_fe/u_cell, not from the clk_q root gate
SPARE_PLAN := compact
SPARE_CONTROL_CASE := 3_7
SPARE_COMPARE ?= $(REFERENCE_BUILD)/place.def
SPARE_COMPARE_PLAN := 1.3
else ifeq ($(GRADE),deep)
# The deep-history derivative: the compact derivative's function and clock gating with 1024-segment history banks,
# laid out in its own outline
BUILD ?= build/deep
DESIGN := design.json
FUNC_SDC := constraints/ztu_func.sdc
SIGNOFF_CONFIG := signoff/ztu_deep.toml
REFERENCE_BUILD := build
export ZTU_PLAN := deep
TREE_ECO_CASE := deep_tree_reset_wrong_domain
TREE_ECO_MESSAGE := spare_0_0_flop .clk_fe. has RESET_B on reset_tree_2_direct_0_0_out
LEAF_GATE_ECO_CASE := deep_leaf_gate_eco_wrong_domain
LEAF_GATE_ECO_MESSAGE := spare_0_0_flop .clk_q. is clocked from u_clock_gen/u_gate_fe/u_cell, not from the clk_q root gate
SPARE_PLAN := compact
SPARE_CASE_CLUSTER := 2_7
SPARE_CONTROL_CASE := 1_8
SPARE_COMPARE ?= $(REFERENCE_BUILD)/place.def
SPARE_COMPARE_PLAN := 1.3
else ifeq ($(GRADE),1.1)
# The floorplan of release 1.1, from its own sources and layout scripts
BUILD ?= $(PIN_REFERENCE_BUILD)
DESIGN := design.json
FUNC_SDC := constraints/ztu_func.sdc
SPARE_PLAN := 1.1
else
$(error GRADE is 180, 200, compact, deep or 1.1, not $(GRADE))
endif
DERIVATIVE := $(filter compact deep,$(GRADE))
LAID_OUT := $(filter 180 200 compact deep,$(GRADE))
ifdef LAID_OUT
# Every layout takes its pins from the floorplan of release 1.1
export ZTU_PIN_REFERENCE := $(PIN_REFERENCE_BUILD)/floorplan.def
else
ZTU_PIN_REFERENCE :=
unexport ZTU_PIN_REFERENCE
endif
ifndef DERIVATIVE
ZTU_PLAN :=
unexport ZTU_PLAN
endif
SIGNOFF_LIMITS := $(subst .toml,.limits.toml,$(SIGNOFF_CONFIG))
LOG_DIR := $(BUILD)/logs
STAMP_DIR := $(BUILD)/stamps
SYNTH_DIR := $(BUILD)/synth
SIM_DIR := $(BUILD)/sim
SYNTH_NETLIST := $(SYNTH_DIR)/ztu.v
SHIFT_SDC := constraints/ztu_shift.sdc
FLOORPLAN_CHECK := scripts/check_floorplan.py

# Design description
design = $(shell python3 -c "import json; d = json.load(open('$(DESIGN)')); print($(1))")
TOP := $(call design,d['top'])
RTL := $(call design,' '.join(d['files']))
MACROS := $(call design,' '.join(d['macros']))
BENCH_TOP := $(call design,d['bench']['top'])
BENCH_FILES := $(call design,' '.join(d['bench']['files']))
BENCH_INC := $(call design,' '.join(d['bench']['inc']))
BENCH_PLUSARGS := $(call design,' '.join(d['bench']['plusargs']))
CLK_SMP_PERIOD := $(call design,d['clocks'][0]['period_ns'])
CLOCK_PORTS := $(call design,' '.join(c['port'] for c in d['clocks']))
SCAN_ENABLE := scan_en
SCAN_OUT := scan_out
EQUIV_BUDGET_S := 900

# Sources of release 1.1, which eco/release_1.1.patch recovers from copies of rtl/, tb/ and design.json, and its
# layout scripts, which eco/release_1.2_flow.patch recovers from copies of flow/. They give the floorplan of release
# 1.1 alone.
BASE_DIR := $(BUILD)/base
BASE_PATCH := eco/release_1.1.patch
BASE_MANIFEST := eco/release_1.1.sha256
BASE_RTL := $(addprefix $(BASE_DIR)/,$(RTL))
RELEASE_FLOW_PATCH := eco/release_1.2_flow.patch
RELEASE_FLOW_MANIFEST := eco/release_1.2_flow.sha256
RELEASE_FLOW := $(addprefix $(BASE_DIR)/,$(shell awk '!/^\#/ {print $$2}' $(RELEASE_FLOW_MANIFEST)))

# Sources of release 1.8: rtl/, tb/ and the design description hold release 1.3. The grades take the patches of
# releases 1.4 and 1.8. The derivatives take the clock gating of release 1.6 after release 1.4, the deep-history
# derivative its 1024-word banks of release 1.7 after that, and each the change of release 1.8 in the form that
# fits its sources.
ifdef LAID_OUT
FLOW_DIR := flow
SOURCE_DIR := $(BUILD)/src
SYNTH_DESIGN := $(SOURCE_DIR)/$(DESIGN)
ifeq ($(GRADE),deep)
SOURCE_PATCHES := eco/release_1.4.patch eco/release_1.6.patch eco/release_1.7.patch eco/release_1.8_deep.patch
else ifeq ($(GRADE),compact)
SOURCE_PATCHES := eco/release_1.4.patch eco/release_1.6.patch eco/release_1.8_gated.patch
else
SOURCE_PATCHES := eco/release_1.4.patch eco/release_1.8.patch
endif
ifeq ($(GRADE),deep)
MACROS := $(subst RM_IHPSG13_2P_512x32,RM_IHPSG13_2P_1024x32,$(MACROS))
SYNTH_RTL := $(addprefix $(SOURCE_DIR)/,$(subst rtl/ztu_sram_2p_512x32.sv,rtl/ztu_sram_2p_1024x32.sv,$(RTL)))
else
SYNTH_RTL := $(addprefix $(SOURCE_DIR)/,$(RTL))
endif
# The checks and the bench simulate the layout's own sources
CHECK_RTL ?= $(SYNTH_RTL)
CHECK_BENCH_FILES ?= $(addprefix $(SOURCE_DIR)/,$(BENCH_FILES))
CHECK_BENCH_INC ?= $(addprefix $(SOURCE_DIR)/,$(BENCH_INC))
else
FLOW_DIR := $(BASE_DIR)/flow
SYNTH_DESIGN := $(BASE_DIR)/design.json
SYNTH_RTL := $(BASE_RTL)
endif

# Layout that the views, the GDS and the checks read
LAYOUT_DIR ?= $(BUILD)
LAYOUT_TAG := $(subst /,-,$(patsubst $(BUILD)%,%,$(LAYOUT_DIR)))

include tools/tools.mk
-include tools/checks.mk

.DELETE_ON_ERROR:
.SECONDEXPANSION:
.PHONY: reference lef-compare lef-compare-case all synth floorplan pdn global spares place layout-check netlist equiv early floorplan-check picture \
        floorplan-check-cases leaf-gates spare-report spare-report-case spare-report-eco-case net-resistance \
        net-resistance-case spare-report-final cts route finish views gds bench four-state signoff-ci signoff signoff-layout release release-layout layouts \
        own-checks frozen-start ci clean FORCE

all: place layout-check equiv early

# Content stamps
# A stamp holds the hashes of a stage's inputs and is rewritten only when one of them changes, so a stage
# reruns on new content and never on a new date alone. Continuous integration runs several makes at once, so each
# writes its hashes to a file of its own and renames it over the stamp, and none reads another's half-written file.
$(STAMP_DIR)/%.sum: $$(INPUTS_$$*) FORCE
	@mkdir -p $(STAMP_DIR)
	@new=$@.new.$$$$; sha256sum $(sort $(INPUTS_$*)) > $$new; \
	if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; echo "inputs of $* changed"; fi

FORCE:

# Sources of release 1.1 and its layout scripts
INPUTS_base := $(BASE_PATCH) $(BASE_MANIFEST) $(RTL) $(wildcard tb/*) design.json $(wildcard tests/faults/*.patch) \
    $(RELEASE_FLOW_PATCH) $(RELEASE_FLOW_MANIFEST) $(wildcard flow/*) scripts/base_sources.py
base: $(BASE_DIR)/design.json
$(BASE_DIR)/design.json $(BASE_RTL) $(RELEASE_FLOW) &: $(STAMP_DIR)/base.sum
	python3 scripts/base_sources.py --patch $(BASE_PATCH) --manifest $(BASE_MANIFEST) \
	    --flow-patch $(RELEASE_FLOW_PATCH) --flow-manifest $(RELEASE_FLOW_MANIFEST) --out $(BASE_DIR)

# The sources of release 1.1 from a patch with one changed line, which the release's hashes must refuse
base-case:
	@mkdir -p $(BUILD)/cases
	@sed '0,/^+  logic \[15:0\] hold_count;/s//+  logic [14:0] hold_count;/' $(BASE_PATCH) > $(BUILD)/cases/base.patch
	@if python3 scripts/base_sources.py --patch $(BUILD)/cases/base.patch --manifest $(BASE_MANIFEST) \
	    --out $(BUILD)/cases/base > $(BUILD)/cases/base.log 2>&1; then \
	    echo "FAIL the base sources passed a changed patch"; exit 1; \
	elif line=$$(grep -m1 "differs from the release's" $(BUILD)/cases/base.log); then \
	    echo "the base sources refuse a changed patch: $$line"; \
	else echo "FAIL the base sources failed without naming the changed file"; cat $(BUILD)/cases/base.log; exit 1; fi

# Sources of the layout
ifdef LAID_OUT
INPUTS_$(GRADE)-sources := $(SOURCE_PATCHES) $(RTL) $(wildcard tb/*) $(DESIGN) $(wildcard tests/faults/*.patch) \
    scripts/base_sources.py
$(GRADE)-sources: $(SYNTH_DESIGN)
$(SYNTH_DESIGN) $(SYNTH_RTL) &: $(STAMP_DIR)/$(GRADE)-sources.sum
	python3 scripts/base_sources.py $(addprefix --patch ,$(SOURCE_PATCHES)) --design $(DESIGN) --out $(SOURCE_DIR)
endif

# Synthesis, from the layout's sources or those of release 1.1
INPUTS_synth := $(SYNTH_DESIGN) $(SYNTH_RTL) $(FUNC_SDC) tools/synth.tcl tools/hooks/gate_test_enable.py
synth: $(SYNTH_NETLIST)
$(SYNTH_NETLIST): $(STAMP_DIR)/synth.sum
	$(call synthesize,$(SYNTH_DIR),$(SYNTH_RTL))

# Layout through global placement
FLOW_COMMON := $(FLOW_DIR)/setup.tcl $(FLOW_DIR)/lib.tcl $(FLOW_DIR)/scan.tcl $(FUNC_SDC)
# The deep-history derivative's wire values come from a file of their own
FLOW_COMMON += $(if $(filter deep,$(GRADE)),$(FLOW_DIR)/wire_rc_deep.tcl)

INPUTS_floorplan := $(SYNTH_NETLIST) $(FLOW_COMMON) $(FLOW_DIR)/floorplan.tcl $(ZTU_PIN_REFERENCE)
floorplan: $(BUILD)/floorplan.odb
$(BUILD)/floorplan.odb: $(STAMP_DIR)/floorplan.sum
	$(call layout_stage,floorplan)

INPUTS_pdn := $(BUILD)/floorplan.odb $(FLOW_COMMON) $(FLOW_DIR)/pdn.tcl
pdn: $(BUILD)/pdn.odb
$(BUILD)/pdn.odb: $(STAMP_DIR)/pdn.sum
	$(call layout_stage,pdn)

INPUTS_global := $(BUILD)/pdn.odb $(FLOW_COMMON) $(FLOW_DIR)/global.tcl
global: $(BUILD)/global.odb
$(BUILD)/global.odb: $(STAMP_DIR)/global.sum
	$(call layout_stage,global)

INPUTS_spares := $(BUILD)/global.odb $(FLOW_COMMON) $(FLOW_DIR)/spares.tcl
spares: $(BUILD)/spares.odb
$(BUILD)/spares.odb $(BUILD)/spares.def &: $(STAMP_DIR)/spares.sum
	$(call layout_stage,spares)

INPUTS_place := $(BUILD)/spares.odb $(FLOW_COMMON) $(FLOW_DIR)/place.tcl $(FLOW_DIR)/trees.tcl \
    $(if $(filter deep,$(GRADE)),$(FLOW_DIR)/spare_flops.tcl)
place: $(BUILD)/place.odb
$(BUILD)/place.odb $(BUILD)/place.def &: $(STAMP_DIR)/place.sum
	$(call layout_stage,place)

# Checks of the placed block
INPUTS_layout-check := $(BUILD)/place.odb $(FLOW_COMMON) tools/hooks/check_place.tcl
layout-check: $(BUILD)/place.checked
$(BUILD)/place.checked: $(STAMP_DIR)/layout-check.sum
	$(call check_layout,place)
	@touch $@

# Equivalence of the placed netlist with the RTL
INPUTS_netlist := $(BUILD)/place.odb tools/hooks/write_netlist.tcl
netlist: $(BUILD)/place.v
$(BUILD)/place.v: $(STAMP_DIR)/netlist.sum
	$(call layout_netlist,$(BUILD)/place.odb,$@)

INPUTS_equiv := $(BUILD)/place.v $(SYNTH_RTL) tools/equivalence.yaml.in tools/hooks/equivalence.sh \
                tools/hooks/remove_ports.py
equiv: $(BUILD)/place.equivalent
$(BUILD)/place.equivalent: $(STAMP_DIR)/equiv.sum
	$(call equivalence,$(BUILD)/place.v,$(SYNTH_RTL),$(SYNTH_DIR)/hints,$(BUILD)/equivalence)
	@touch $@

# Constraints and taps on the placed block
INPUTS_early := $(BUILD)/place.def $(SIGNOFF_CONFIG) $(SIGNOFF_LIMITS) $(FUNC_SDC) $(SHIFT_SDC) $(DESIGN)
early: $(BUILD)/place.early
$(BUILD)/place.early: $(STAMP_DIR)/early.sum
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(BUILD)/place.def
	@touch $@

# Floorplan and scan targets on the placed block
# The grade is held to the 180 MHz floorplan and power grid as well.
floorplan-check: $(BUILD)/floorplan.odb $(BUILD)/place.odb $(if $(filter 200,$(GRADE)),$(BUILD)/pdn.odb)
ifeq ($(GRADE),200)
	$(MAKE) --no-print-directory GRADE=180 THREADS=$(THREADS) pdn
	python3 $(FLOORPLAN_CHECK) --flow $(FLOW_DIR) --floorplan $(BUILD)/floorplan.def --placed $(BUILD)/place.def \
	    --reference $(REFERENCE_BUILD)/floorplan.def --grid $(BUILD)/pdn.def --reference-grid $(REFERENCE_BUILD)/pdn.def
else ifdef DERIVATIVE
	python3 $(FLOORPLAN_CHECK) --plan $(GRADE) --flow $(FLOW_DIR) --floorplan $(BUILD)/floorplan.def \
	    --placed $(BUILD)/place.def --pin-order $(ZTU_PIN_REFERENCE)
else
	python3 $(FLOORPLAN_CHECK) --flow $(FLOW_DIR) --floorplan $(BUILD)/floorplan.def --placed $(BUILD)/place.def
endif

# Leaf clock gates of the latest netlist, by domain
LEAF_GATE_NETLIST ?= $(firstword $(wildcard $(BUILD)/final.v) $(BUILD)/place.v)
leaf-gates:
	@mkdir -p $(CHECK_DIR)
	python3 scripts/leaf_gates.py $(LEAF_GATE_NETLIST) --report $(CHECK_DIR)/leaf_gates.rpt \
	    $(if $(ECO_RECORD),--record $(ECO_RECORD))

# Spare cells of the placed layout
# The case removes one cluster from the placed layout, and the report must name its empty tile. On the grade a
# second case removes the second clk_q flop of a control cluster, and the report must name that cluster.
SPARE_REPORT := scripts/spare_report.py
SPARE_DEF ?= $(BUILD)/place.def
SPARE_CASE_CLUSTER ?= 3_7
SPARE_CONTROL_CASE ?= 3_8
# The control tiles are chosen on the layout after global placement, so the report counts them there. Release 1.1's
# plan chose them by hand.
SPARE_GLOBAL := $(if $(filter compact 1.3,$(SPARE_PLAN)),--global-def $(BUILD)/spares.def)
spare-report: $(SPARE_DEF)
	@mkdir -p $(CHECK_DIR)
ifdef SPARE_COMPARE
ifndef REFERENCE_BUILT
	$(MAKE) --no-print-directory GRADE=180 THREADS=$(THREADS) $(if $(filter %/final.def,$(SPARE_COMPARE)),finish,place)
endif
endif
	python3 $(SPARE_REPORT) $(SPARE_DEF) --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef --report $(CHECK_DIR)/spares.rpt \
	    --plan $(SPARE_PLAN) $(if $(ECO_RECORD),--record $(ECO_RECORD)) $(SPARE_GLOBAL) \
	    $(if $(SPARE_COMPARE),--compare $(SPARE_COMPARE) --compare-plan $(SPARE_COMPARE_PLAN))

spare-report-case: $(BUILD)/place.def
	@mkdir -p $(CHECK_DIR)/cases $(LOG_DIR)
	python3 scripts/remove_spare_cluster.py $(BUILD)/place.def $(CHECK_DIR)/cases/spares_no_cluster.def \
	    --prefix spare_$(SPARE_CASE_CLUSTER)_
	@if python3 $(SPARE_REPORT) $(CHECK_DIR)/cases/spares_no_cluster.def --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	    --plan $(SPARE_PLAN) $(SPARE_GLOBAL) --report $(CHECK_DIR)/cases/spares_no_cluster.rpt > $(LOG_DIR)/spares_case.log 2>&1; then \
	    echo "FAIL the spare report passed a layout without cluster $(SPARE_CASE_CLUSTER)"; exit 1; \
	elif line=$$(grep -m1 -o "tile $(SPARE_CASE_CLUSTER) has free rows .* but no cluster" $(LOG_DIR)/spares_case.log); then \
	    echo "the spare report refuses a layout without cluster $(SPARE_CASE_CLUSTER): $$line"; \
	else echo "FAIL the spare report failed without naming tile $(SPARE_CASE_CLUSTER)"; \
	    grep -m3 FAIL $(LOG_DIR)/spares_case.log; exit 1; fi
ifneq ($(SPARE_PLAN),1.1)
	python3 scripts/remove_spare_cluster.py $(BUILD)/place.def $(CHECK_DIR)/cases/spares_no_control_flop.def \
	    --prefix spare_$(SPARE_CONTROL_CASE)_flop_3
	@if python3 $(SPARE_REPORT) $(CHECK_DIR)/cases/spares_no_control_flop.def --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	    --plan $(SPARE_PLAN) $(SPARE_GLOBAL) --report $(CHECK_DIR)/cases/spares_no_control_flop.rpt > $(LOG_DIR)/spares_control_case.log 2>&1; then \
	    echo "FAIL the spare report passed control cluster $(SPARE_CONTROL_CASE) without its second clk_q flop"; exit 1; \
	elif line=$$(grep -m1 -o "control cluster $(SPARE_CONTROL_CASE) .* lacks flop_3" $(LOG_DIR)/spares_control_case.log); then \
	    echo "the spare report refuses control cluster $(SPARE_CONTROL_CASE) without its second clk_q flop: $$line"; \
	else echo "FAIL the spare report failed without naming control cluster $(SPARE_CONTROL_CASE)"; \
	    grep -m3 FAIL $(LOG_DIR)/spares_control_case.log; exit 1; fi
endif

# Spare report of the final layout
# A placement of the 180 MHz grade that is already there serves the comparison, so that the run leaves that build alone
spare-report-final: $(BUILD)/final.def
	$(MAKE) --no-print-directory GRADE=$(GRADE) spare-report SPARE_DEF=$(BUILD)/final.def CHECK_DIR=$(BUILD)/checks/final_spares \
	    $(if $(and $(SPARE_COMPARE),$(wildcard $(SPARE_COMPARE))),REFERENCE_BUILT=1)

# Spare report with an ECO record
# Two gates of one cluster are connected as a record in tests/cases lists them. The report must pass that
# layout with the record, refuse it with a record that leaves out the multiplexer, and refuse the record on a
# layout where the NAND2 is still tied. The record names only nets that every stage of the base layout keeps.
SPARE_ECO_BASE ?= $(BUILD)/place.def
SPARE_ECO_DIR := $(CHECK_DIR)/cases
define spare_eco_refused
	@if python3 $(SPARE_REPORT) $(SPARE_ECO_DIR)/$(1).def --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	    --record tests/cases/$(2).json --report $(SPARE_ECO_DIR)/$(3).rpt > $(LOG_DIR)/$(3).log 2>&1; then \
	    echo "FAIL the spare report passed $(3)"; exit 1; \
	elif line=$$(grep -m1 -o "$(4)" $(LOG_DIR)/$(3).log); then \
	    echo "the spare report refuses $(3): $$line"; \
	else echo "FAIL the spare report refused $(3) without the expected message"; \
	    grep -m3 FAIL $(LOG_DIR)/$(3).log; exit 1; fi
endef

spare-report-eco-case: $(SPARE_ECO_BASE)
	@mkdir -p $(SPARE_ECO_DIR) $(LOG_DIR)
	python3 scripts/connect_spares.py $(SPARE_ECO_BASE) tests/cases/spare_eco_record.json $(SPARE_ECO_DIR)/spares_eco.def
	python3 scripts/connect_spares.py $(SPARE_ECO_BASE) tests/cases/spare_eco_record.json \
	    $(SPARE_ECO_DIR)/spares_eco_tied.def --leave spare_4_9_nand
	@python3 $(SPARE_REPORT) $(SPARE_ECO_DIR)/spares_eco.def --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	    --record tests/cases/spare_eco_record.json --report $(SPARE_ECO_DIR)/spares_eco.rpt \
	    > $(LOG_DIR)/spares_eco.log 2>&1 || { echo "FAIL the spare report refused the spares connected as recorded"; \
	    grep -m5 -A2 FAIL $(LOG_DIR)/spares_eco.log; exit 1; }
	@echo "the spare report passes the spares connected as recorded"
	$(call spare_eco_refused,spares_eco,spare_eco_unrecorded,spares_eco_unrecorded,spare_4_9_mux is used but missing from the record)
	$(call spare_eco_refused,spares_eco_tied,spare_eco_record,spares_eco_tied,spare_4_9_nand is in the record but still tied)

# Resistance of routed nets by hand, against the hand-off SPEF and the sign-off extraction where it exists
# Give other nets as RESISTANCE_NETS. The case holds a net without routing and lacks a named net, and the script
# must refuse both.
NET_RESISTANCE := scripts/net_resistance.py
RESISTANCE_DEF ?= $(BUILD)/final.def
RESISTANCE_NETS ?= net8118 clknet_0_clk_smp reset_tree_3_direct_3_0_out
RESISTANCE_SPEFS ?= hand-off=$(BUILD)/final_slow.spef \
    $(addprefix sign-off=,$(wildcard $(BUILD)/signoff/ztu/parasitics/slow_1p08V_125C.spef))
RESISTANCE_CASE := tests/cases/net_resistance_unrouted.def
TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
net-resistance:
	@mkdir -p $(CHECK_DIR)
	python3 $(NET_RESISTANCE) $(RESISTANCE_DEF) $(RESISTANCE_NETS) --lef $(TECH_LEF) --via-ohms 20 \
	    $(addprefix --spef ,$(RESISTANCE_SPEFS)) --report $(CHECK_DIR)/net_resistance.rpt

net-resistance-case:
	@mkdir -p $(LOG_DIR)
	@python3 $(NET_RESISTANCE) $(RESISTANCE_CASE) routed_net --lef $(TECH_LEF) > $(LOG_DIR)/resistance_case.log 2>&1 \
	    || { echo "FAIL the net resistance script refused the routed net of $(RESISTANCE_CASE)"; \
	    cat $(LOG_DIR)/resistance_case.log; exit 1; }
	@for net in unrouted_net absent_net; do \
	    if python3 $(NET_RESISTANCE) $(RESISTANCE_CASE) $$net --lef $(TECH_LEF) > $(LOG_DIR)/resistance_case.log 2>&1; then \
	        echo "FAIL the net resistance script passed $$net of $(RESISTANCE_CASE)"; exit 1; \
	    elif line=$$(grep -m1 -E "^FAIL .*net $$net (has no routing|is not in)" $(LOG_DIR)/resistance_case.log); then \
	        echo "the net resistance script refuses $$net: $$line"; \
	    else echo "FAIL the net resistance script failed on $$net without naming it"; \
	        cat $(LOG_DIR)/resistance_case.log; exit 1; fi; \
	done

# Layout picture
INPUTS_picture := $(BUILD)/place.def scripts/layout_picture.tcl
picture: $(BUILD)/place.png
$(BUILD)/place.png: $(STAMP_DIR)/picture.sum
	QT_QPA_PLATFORM=offscreen ZTU_DEF=$(BUILD)/place.def ZTU_PICTURE=$@ \
	    openroad -exit -no_splash scripts/layout_picture.tcl > $(LOG_DIR)/picture.log 2>&1

# Clock tree, routing and finish
# From the tree on, both modes are timed, so the shift constraints are inputs too.
FLOW_TIMED := $(FLOW_COMMON) $(SHIFT_SDC) $(FLOW_DIR)/modes.tcl

INPUTS_cts := $(BUILD)/place.odb $(FLOW_TIMED) $(FLOW_DIR)/cts.tcl tools/tools.mk
cts: $(BUILD)/cts.odb
$(BUILD)/cts.odb: $(STAMP_DIR)/cts.sum
	$(call layout_stage,cts)

INPUTS_route := $(BUILD)/cts.odb $(FLOW_TIMED) $(FLOW_DIR)/route.tcl $(if $(filter deep,$(GRADE)),$(FLOW_DIR)/wire_rc_deep_routes.tcl)
route: $(BUILD)/route.odb
$(BUILD)/route.odb: $(STAMP_DIR)/route.sum
	$(call layout_stage,route)

INPUTS_finish := $(BUILD)/route.odb $(FLOW_TIMED) $(FLOW_DIR)/finish.tcl
finish: $(BUILD)/final.odb
$(BUILD)/final.odb $(BUILD)/final.def $(BUILD)/final.v &: $(STAMP_DIR)/finish.sum
	$(call layout_stage,finish)

# GDS
# The kit's cells and the SRAMs are merged in from their own GDS files. The SRAMs' bit-cell placeholders
# are empty in the kit.
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
KLAYOUT_TECH := $(PLATFORM_DIR)/sg13g2.lyt
LAYOUT_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
    $(foreach macro,$(MACROS),$(KIT_DIR)/sg13g2_sram/lef/$(macro).lef)
LAYOUT_GDS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach macro,$(MACROS),$(KIT_DIR)/sg13g2_sram/gds/$(macro).gds)
EMPTY_CELLS := RM_IHPSG13_[12]P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
PYTHON_EXE ?= python3
INPUTS_gds$(LAYOUT_TAG) := $(LAYOUT_DIR)/final.def scripts/stream_gds.py
gds: $(LAYOUT_DIR)/final.gds
$(LAYOUT_DIR)/final.gds: $(STAMP_DIR)/gds$(LAYOUT_TAG).sum
	@mkdir -p $(LOG_DIR)
	$(PYTHON_EXE) scripts/stream_gds.py --def $(LAYOUT_DIR)/final.def --gds $@ --top $(TOP) --tech $(KLAYOUT_TECH) \
	    $(foreach lef,$(LAYOUT_LEFS),--lef $(lef)) --allow-empty '$(EMPTY_CELLS)' $(LAYOUT_GDS) \
	    > $(LOG_DIR)/gds$(LAYOUT_TAG).log 2>&1 || { tail -20 $(LOG_DIR)/gds$(LAYOUT_TAG).log; exit 1; }
	@tail -1 $(LOG_DIR)/gds$(LAYOUT_TAG).log

# Hand-off views
# Each corner's parasitics and timing view come from a session with that corner alone, since a session
# with both gives the fast view the slow corner's clock-to-output. The typical corner's parasitics serve the
# idle-power check, which uses the typical library. The shift mode view of a corner reads the parasitics
# that its functional view extracted.
VIEW_CORNERS := slow typ fast
VIEW_FILES := $(LAYOUT_DIR)/final.v $(LAYOUT_DIR)/ztu.lef $(LAYOUT_DIR)/ztu_func.sdc $(LAYOUT_DIR)/ztu_shift.sdc \
    $(foreach corner,$(VIEW_CORNERS),$(LAYOUT_DIR)/final_$(corner).spef $(LAYOUT_DIR)/ztu_$(corner).lib \
    $(LAYOUT_DIR)/ztu_shift_$(corner).lib)
ABSTRACT_CHECK := scripts/abstract_antenna.tcl
INPUTS_views$(LAYOUT_TAG) := $(LAYOUT_DIR)/final.odb $(FLOW_TIMED) $(FLOW_DIR)/abstract.tcl $(FLOW_DIR)/views.tcl \
    $(FLOW_DIR)/shift_view.tcl $(ABSTRACT_CHECK)
views: $(VIEW_FILES)
$(LAYOUT_DIR)/ztu.lef $(LAYOUT_DIR)/ztu_func.sdc $(LAYOUT_DIR)/ztu_shift.sdc &: $(STAMP_DIR)/views$(LAYOUT_TAG).sum
	$(call layout_view,abstract)
	tclsh $(ABSTRACT_CHECK) $(LAYOUT_DIR)/ztu.lef
$(LAYOUT_DIR)/final_%.spef $(LAYOUT_DIR)/ztu_%.lib: $(STAMP_DIR)/views$(LAYOUT_TAG).sum
	$(call layout_view,views,$*)
$(LAYOUT_DIR)/ztu_shift_%.lib: $(STAMP_DIR)/views$(LAYOUT_TAG).sum $(LAYOUT_DIR)/final_%.spef
	$(call layout_view,shift_view,$*)

# Bench on RTL
# The layouts' bench runs on their own sources
bench four-state: RTL := $(if $(LAID_OUT),$(SYNTH_RTL),$(RTL))
bench four-state: BENCH_FILES := $(if $(LAID_OUT),$(CHECK_BENCH_FILES),$(BENCH_FILES))
bench: $(SYNTH_DESIGN)
	$(call simulate,$(BENCH_TOP),$(BENCH_FILES),$(BENCH_PLUSARGS))

# Four-state reset check
# The reset run checks every port in the first cycles after each reset, and here starts from unknown state.
FOUR_STATE_RUN := +test=resets
four-state: $(SYNTH_DESIGN)
	$(call simulate,$(BENCH_TOP),$(BENCH_FILES),$(FOUR_STATE_RUN))

# Sign-off
ifdef LAID_OUT
# The layout's function on its sources. The 180 MHz grade also runs coverage and mutants, and the 200 MHz grade
# mutants.
comma := ,
SIGNOFF_CI_CHECKS := lock,design,bench$(if $(filter 180,$(GRADE)),$(comma)coverage$(comma)mutants)$(if \
    $(filter 200,$(GRADE)),$(comma)mutants)
signoff-ci: $(SYNTH_DESIGN)
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only $(SIGNOFF_CI_CHECKS) --out $(BUILD)/signoff-ci

# The floorplan of release 1.1 gives every layout its ports, pins, pin order and outline. A run that has built it
# already passes REFERENCE_BUILT=1, so that layouts signed off side by side leave that build alone.
ifndef REFERENCE_BUILT
$(ZTU_PIN_REFERENCE): FORCE
	@$(MAKE) --no-print-directory GRADE=1.1 THREADS=$(THREADS) floorplan
endif

# Start of the frozen check: the floorplan of release 1.1. The deep-history derivative's copy names the banks as its
# own 1024-word master, because the check reads the start with this design's macros alone, and it compares only the
# ports and their order along each edge.
ifeq ($(GRADE),deep)
FROZEN_START := $(BUILD)/frozen_start.def
$(FROZEN_START): $(ZTU_PIN_REFERENCE)
	@mkdir -p $(BUILD)
	sed 's/RM_IHPSG13_2P_512x32_c2_bm_bist/RM_IHPSG13_2P_1024x32_c2_bm_bist/g' $< > $@
else
FROZEN_START := $(ZTU_PIN_REFERENCE)
endif
frozen-start: $(FROZEN_START)

# The 180 MHz layout, whose floorplan, grid, placement and abstract the other layouts are held to
ifneq ($(GRADE),180)
ifndef REFERENCE_BUILT
reference:
	$(MAKE) --no-print-directory GRADE=180 THREADS=$(THREADS) finish views
else
reference:
endif
else
reference:
endif

# Abstract against that of the 180 MHz layout. The 200 MHz grade must have the same outline, pins, layers and sizes,
# and its case moves one pin's shape by a track. A derivative must have the same pins, layers and sizes on the same
# edges in the same order, and its case swaps two east pins. The comparison must refuse each case.
LEF_COMPARE := scripts/compare_lef.py
LEF_REFERENCE := $(REFERENCE_BUILD)/ztu.lef
ifeq ($(GRADE),200)
lef-compare: $(BUILD)/ztu.lef
	python3 $(LEF_COMPARE) $(BUILD)/ztu.lef $(LEF_REFERENCE)

lef-compare-case: $(BUILD)/ztu.lef
	@mkdir -p $(BUILD)/cases
	@awk '/^  PIN trig_valid/ {pin = 1} pin && $$1 == "RECT" && !done {$$2 = sprintf("%.3f", $$2 + 0.48); \
	    $$4 = sprintf("%.3f", $$4 + 0.48); done = 1} {print}' $(BUILD)/ztu.lef > $(BUILD)/cases/lef_moved_pin.lef
	@if python3 $(LEF_COMPARE) $(BUILD)/cases/lef_moved_pin.lef $(LEF_REFERENCE) > $(BUILD)/cases/lef_moved_pin.log 2>&1; then \
	    echo "FAIL the abstract comparison passed a moved pin"; exit 1; \
	elif line=$$(grep -m1 "FAIL pin shapes: .* first trig_valid" $(BUILD)/cases/lef_moved_pin.log); then \
	    echo "the abstract comparison refuses a moved pin: $${line%%:*}"; \
	else echo "FAIL the abstract comparison failed without naming trig_valid"; exit 1; fi
endif
ifdef DERIVATIVE
# The deep-history derivative adds rb_req_addr[9] beside rb_req_addr[8].
LEF_ADDED := $(if $(filter deep,$(GRADE)),--added 'rb_req_addr[9]:rb_req_addr[8]')
lef-compare: $(BUILD)/ztu.lef
	python3 $(LEF_COMPARE) --order-only $(LEF_ADDED) $(BUILD)/ztu.lef $(LEF_REFERENCE)

lef-compare-case: $(BUILD)/ztu.lef
	@mkdir -p $(BUILD)/cases
	@sed -E 's/^(  (PIN|END) )seg_data\[3\]$$/\1SWAPPED/; s/^(  (PIN|END) )seg_data\[4\]$$/\1seg_data[3]/; s/^(  (PIN|END) )SWAPPED$$/\1seg_data[4]/' \
	    $(BUILD)/ztu.lef > $(BUILD)/cases/lef_swapped_pins.lef
	@if python3 $(LEF_COMPARE) --order-only $(LEF_ADDED) $(BUILD)/cases/lef_swapped_pins.lef $(LEF_REFERENCE) \
	    > $(BUILD)/cases/lef_swapped_pins.log 2>&1; then \
	    echo "FAIL the abstract comparison passed two swapped pins"; exit 1; \
	elif line=$$(grep -m1 "FAIL pin order east: .*seg_data\[4\], seg_data\[3\]" $(BUILD)/cases/lef_swapped_pins.log); then \
	    echo "the abstract comparison refuses two swapped pins: $$line"; \
	else echo "FAIL the abstract comparison failed without naming seg_data[3] and seg_data[4]"; exit 1; fi

# Floorplan check on a floorplan with two east pins swapped, which it must refuse
floorplan-check-order-case: $(BUILD)/floorplan.odb
	@mkdir -p $(BUILD)/cases
	@sed -E '/^PINS/,/^END PINS/{s/^( +- )seg_data\[3\] \+ NET seg_data\[3\] /\1SWAPPED /;s/^( +- )seg_data\[4\] \+ NET seg_data\[4\] /\1seg_data[3] + NET seg_data[3] /;s/^( +- )SWAPPED /\1seg_data[4] + NET seg_data[4] /}' \
	    $(BUILD)/floorplan.def > $(BUILD)/cases/swapped_pins.def
	@if cmp -s $(BUILD)/cases/swapped_pins.def $(BUILD)/floorplan.def; then echo "FAIL no pins were swapped"; exit 1; fi
	@if python3 $(FLOORPLAN_CHECK) --plan $(GRADE) --flow $(FLOW_DIR) --floorplan $(BUILD)/cases/swapped_pins.def \
	    --pin-order $(ZTU_PIN_REFERENCE) > $(BUILD)/cases/swapped_pins.log 2>&1; then \
	    echo "FAIL the floorplan check passed two swapped east pins"; exit 1; \
	elif line=$$(grep -m1 "FAIL floorplan pin order east: .*seg_data\[4\], seg_data\[3\]" $(BUILD)/cases/swapped_pins.log); then \
	    echo "the floorplan check refuses two swapped east pins: $$line"; \
	else echo "FAIL the floorplan check failed without naming seg_data[3] and seg_data[4]"; exit 1; fi

# Pin table of the derivative's abstract for the integration notes, which must equal the committed one
PIN_TABLE := doc/$(GRADE)_pins.csv
pin-table: $(BUILD)/ztu.lef
	python3 scripts/pin_table.py $(BUILD)/ztu.lef $(BUILD)/pins.csv
	@cmp $(BUILD)/pins.csv $(PIN_TABLE) && echo "$(PIN_TABLE) equals the pins of $(BUILD)/ztu.lef" \
	    || { echo "FAIL $(PIN_TABLE) differs from the pins of $(BUILD)/ztu.lef"; exit 1; }
endif

# The whole sign-off of the layout, then the project's own checks of what the command does not measure, and each of
# them on its bad input
signoff-layout: all finish gds views reference frozen-start
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --out $(BUILD)/signoff-run
	$(MAKE) --no-print-directory GRADE=$(GRADE) THREADS=$(THREADS) own-checks

# The project's own checks. The 200 MHz grade and the derivatives add their abstract against the 180 MHz layout's,
# and the derivatives their pin order, pin table and the proof of their clock gating against the function without
# it. The deep-history derivative adds the wire model's correlation with its extraction, its clock paths level by
# level, the distance of its leaf gates, and the proof of its pass start address.
LAYOUT_CHECKS := $(if $(filter-out 180,$(GRADE)),lef-compare lef-compare-case) \
    $(if $(DERIVATIVE),floorplan-check-order-case pin-table power-equivalence power-equivalence-case) \
    $(if $(filter deep,$(GRADE)),wire-correlation wire-correlation-case clock-levels clock-levels-case \
    leaf-gate-distance leaf-gate-distance-case pass-address pass-address-case)
own-checks: all finish gds views reference
	$(MAKE) --no-print-directory GRADE=$(GRADE) THREADS=$(THREADS) checks check-cases floorplan-check \
	    spare-report-case reset-clear-timing-case reset-alignment reset-alignment-case \
	    ALIGNMENT_RTL="$(SYNTH_RTL)" $(LAYOUT_CHECKS)
	$(MAKE) --no-print-directory GRADE=$(GRADE) spare-report SPARE_DEF=$(BUILD)/final.def \
	    $(if $(SPARE_COMPARE),SPARE_COMPARE=$(REFERENCE_BUILD)/final.def) CHECK_DIR=$(BUILD)/checks/final_spares
	$(MAKE) --no-print-directory GRADE=$(GRADE) THREADS=$(THREADS) power-estimate POWER_STAGE=final

# The release bars on the layout
release-layout: all finish gds views reference frozen-start
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --release --out $(BUILD)/signoff-release

ifeq ($(GRADE),180)
# Every layout that the project ships, each signed off with the project's own checks of what the command does not
# measure, each on its bad input. All four are built first, one after the other, and then signed off side by side,
# each with four of the machine's 15 cores and a log of its own. REFERENCE_BUILT keeps the runs of the other three
# out of the 180 MHz build and the floorplan of release 1.1.
SIDE_THREADS ?= 4
SIDE_LOGS := $(LOG_DIR)/release
define side_by_side
	@rm -rf $(SIDE_LOGS); mkdir -p $(SIDE_LOGS); \
	run() { name=$$1; shift; start=$$(date +%s); \
	    if $(MAKE) --no-print-directory THREADS=$(SIDE_THREADS) REFERENCE_BUILT=1 "$$@" > $(SIDE_LOGS)/$$name.log 2>&1; \
	    then echo "== $$name passed in $$(($$(date +%s) - start)) s"; \
	    else echo "== $$name FAILED in $$(($$(date +%s) - start)) s, the end of $(SIDE_LOGS)/$$name.log:"; \
	        tail -n 30 $(SIDE_LOGS)/$$name.log | sed 's/^/   /'; echo failed > $(SIDE_LOGS)/$$name.failed; fi; }; \
	run 180 GRADE=180 $(1) & run 200 GRADE=200 $(1) & run compact GRADE=compact $(1) & run deep GRADE=deep $(1) & wait; \
	grep -h -E '^SIGNOFF ' $(SIDE_LOGS)/*.log; \
	test -z "$$(ls $(SIDE_LOGS)/*.failed 2>/dev/null)"
endef

LAYOUTS_BUILT := all finish gds views frozen-start
layouts:
	$(MAKE) --no-print-directory GRADE=180 THREADS=$(THREADS) $(LAYOUTS_BUILT)
	$(MAKE) --no-print-directory GRADE=200 THREADS=$(THREADS) $(LAYOUTS_BUILT)
	$(MAKE) --no-print-directory GRADE=compact THREADS=$(THREADS) $(LAYOUTS_BUILT)
	$(MAKE) --no-print-directory GRADE=deep THREADS=$(THREADS) $(LAYOUTS_BUILT)

signoff: layouts
	$(call side_by_side,signoff-layout)

release: layouts
	$(call side_by_side,release-layout)
else
# The 200 MHz grade or a derivative alone
signoff: signoff-layout

release: release-layout
endif
endif

# Any target of the 200 MHz grade or of a derivative, from the 180 MHz make
ifeq ($(GRADE),180)
grade-%:
	@$(MAKE) --no-print-directory GRADE=200 THREADS=$(THREADS) $*

compact-%:
	@$(MAKE) --no-print-directory GRADE=compact THREADS=$(THREADS) $*

deep-%:
	@$(MAKE) --no-print-directory GRADE=deep THREADS=$(THREADS) $*
endif

# Reset alignment proof
# q_aligned and seg_aligned must change only at a clk_smp edge that is also a clk_q edge, because the clear of
# cfg_trig_en into the trigger's state register is timed over two clk_smp periods. ALIGNMENT_RTL names the RTL to
# prove, from which the proof takes the clock generator, the reset synchronizers and the cells they instantiate.
# Equivalence of each module that the release 1.6 patch changes with its copy without that clock gating (releases 1.4
# and 1.8), at every output in every cycle from reset, unbounded. The reference copies take the prefix reference_. The clock gate is modelled by the
# latch and AND of formal/cells.sv, and the clocks become inputs sampled at every step.
.PHONY: power-equivalence power-equivalence-case
POWER_PROOF_DIR := $(BUILD)/formal/power
POWER_PROOF_MODULES := ztu_regfile:clk_q:rst_q_sync_n:LEVELS=1 ztu_crossing:clk:rst_n ztu_zone_eval:clk_seg:rst_seg_sync_n ztu_sample_ctrl:clk:rst_n \
    ztu_trigger:clk_seg:rst_seg_sync_n:LEVELS=1
POWER_PROOF_SOURCES := $(BUILD)/src/rtl
POWER_PROOF_LIMITS := -F 10 -T 1800
# The deep-history derivative is proved against release 1.4 with its own change, which eco/release_1.7_reference.patch
# makes without the clock gating, because its need bound lies in a block that release 1.6 rewrote. The proof then
# also holds the two patches of the derivative to the same function, as it holds the two patches of release 1.8.
ifeq ($(GRADE),deep)
POWER_REFERENCE_PATCHES := eco/release_1.4.patch eco/release_1.7_reference.patch eco/release_1.8.patch
else
POWER_REFERENCE_PATCHES := eco/release_1.4.patch eco/release_1.8.patch
endif

# Proof: module, clock, reset, folder of the patched module, work folder, parameters as the top sets them
define power_proof
	@mkdir -p $(5)
	@python3 scripts/power_miter.py --module $(1) --file $(4)/$(1).sv \
	    --reference-file $(POWER_PROOF_DIR)/reference/reference_$(1).sv --reset $(3) --clock $(2) \
	    $(addprefix --parameter ,$(6)) --out $(5)/miter.sv
	@yosys -q -l $(5)/miter.log -p "read_slang --top power_miter formal/cells.sv \
	    $(POWER_PROOF_DIR)/reference/reference_ztu_clock_gate.sv $(POWER_PROOF_DIR)/reference/reference_$(1).sv \
	    $(4)/ztu_clock_gate.sv $(4)/$(1).sv $(5)/miter.sv; hierarchy -top power_miter; proc; flatten; clk2fflogic; \
	    techmap; opt -fast; setundef -undriven -zero; setundef -init -zero; aigmap; opt_clean; \
	    write_aiger -zinit $(5)/miter.aig" > /dev/null 2>&1 || { tail -5 $(5)/miter.log; exit 1; }
	@echo "power equivalence: proving $(1) against its copy without the clock gating"
	@TMPDIR=/tmp timeout 2400 yosys-abc -c "read_aiger $(5)/miter.aig; print_stats; dprove -v $(POWER_PROOF_LIMITS)" \
	    > $(5)/proof.log 2>&1; echo "exit $$?" >> $(5)/proof.log
endef

# Copies without the clock gating, with the prefix
.PHONY: power-reference
power-reference:
	@rm -rf $(POWER_PROOF_DIR)/reference $(POWER_PROOF_DIR)/release_1.4
	@mkdir -p $(POWER_PROOF_DIR)/reference
	@python3 scripts/base_sources.py $(addprefix --patch ,$(POWER_REFERENCE_PATCHES)) --design $(DESIGN) \
	    --out $(POWER_PROOF_DIR)/release_1.4 > $(POWER_PROOF_DIR)/reference.log
	@for file in $(POWER_PROOF_DIR)/release_1.4/rtl/*.sv; do \
	    sed -E 's/\bztu_/reference_ztu_/g' $$file > $(POWER_PROOF_DIR)/reference/reference_$$(basename $$file); done

power-equivalence: $(SYNTH_DESIGN) power-reference
	$(foreach entry,$(POWER_PROOF_MODULES),$(call power_proof_checked,$(subst :, ,$(entry))))

define power_proof_checked
$(call power_proof,$(word 1,$(1)),$(word 2,$(1)),$(word 3,$(1)),$(POWER_PROOF_SOURCES),$(POWER_PROOF_DIR)/$(word 1,$(1)),$(word 4,$(1)))
	@if grep -q "^Networks are equivalent" $(POWER_PROOF_DIR)/$(word 1,$(1))/proof.log; then \
	    echo "power equivalence: $(word 1,$(1)) equals its copy without the clock gating at every output, $$(grep -m1 '^Networks' \
	    $(POWER_PROOF_DIR)/$(word 1,$(1))/proof.log)"; \
	else echo "FAIL power equivalence of $(word 1,$(1)) not proved: $$(grep -m1 -E '^Networks|rror|exit [1-9]' \
	    $(POWER_PROOF_DIR)/$(word 1,$(1))/proof.log || tail -n1 $(POWER_PROOF_DIR)/$(word 1,$(1))/proof.log)"; exit 1; fi

endef

# The proof on a copy in which the first divider stage ignores a change of level, which it must refuse. The
# deep-history derivative's copy keeps the need bound of 500 in its zone evaluator, against 1012 in the reference.
# The prover prints "Networks are not equivalent." when its first bounded run finds a difference, and "Networks are
# NOT EQUIVALENT after simulation." when a later step finds it, so both are a refusal.
ifeq ($(GRADE),deep)
POWER_PROOF_CASE := tests/cases/deep_need_bound_500.patch
POWER_PROOF_CASE_MODULE := ztu_zone_eval
POWER_PROOF_CASE_CLOCK := clk_seg
POWER_PROOF_CASE_RESET := rst_seg_sync_n
else
POWER_PROOF_CASE := tests/cases/power_stage_without_level.patch
POWER_PROOF_CASE_MODULE := ztu_crossing
POWER_PROOF_CASE_CLOCK := clk
POWER_PROOF_CASE_RESET := rst_n
endif
POWER_PROOF_CASE_DIR := $(POWER_PROOF_DIR)/case
power-equivalence-case: $(SYNTH_DESIGN) power-reference
	@rm -rf $(POWER_PROOF_CASE_DIR)
	@mkdir -p $(POWER_PROOF_CASE_DIR)/rtl
	@cp $(POWER_PROOF_SOURCES)/$(POWER_PROOF_CASE_MODULE).sv $(POWER_PROOF_SOURCES)/ztu_clock_gate.sv \
	    $(POWER_PROOF_CASE_DIR)/rtl/
	@patch -p1 --forward --batch --no-backup-if-mismatch -d $(POWER_PROOF_CASE_DIR) -i $(abspath $(POWER_PROOF_CASE)) \
	    > $(POWER_PROOF_CASE_DIR)/patch.log 2>&1 || { echo "FAIL $(POWER_PROOF_CASE) does not apply"; exit 1; }
	$(call power_proof,$(POWER_PROOF_CASE_MODULE),$(POWER_PROOF_CASE_CLOCK),$(POWER_PROOF_CASE_RESET),$(POWER_PROOF_CASE_DIR)/rtl,$(POWER_PROOF_CASE_DIR)/proof)
	@if grep -qi "^Networks are not equivalent" $(POWER_PROOF_CASE_DIR)/proof/proof.log; then \
	    echo "the power equivalence proof refused $(POWER_PROOF_CASE): $$(grep -m1 '^Networks' \
	    $(POWER_PROOF_CASE_DIR)/proof/proof.log)"; \
	else echo "FAIL the power equivalence proof did not refuse $(POWER_PROOF_CASE): $$(grep -m1 -E '^Networks|rror' \
	    $(POWER_PROOF_CASE_DIR)/proof/proof.log || tail -n1 $(POWER_PROOF_CASE_DIR)/proof/proof.log)"; exit 1; fi

.PHONY: reset-alignment reset-alignment-case
ALIGNMENT_RTL ?= $(RTL)
ALIGNMENT_FILES := ztu_sync.sv ztu_clock_gate.sv ztu_clock_mux.sv ztu_reset_sync.sv ztu_clock_gen.sv
ALIGNMENT_SBY := formal/reset_alignment.sby
ALIGNMENT_DIR := $(BUILD)/formal

# Proof: RTL files, work folder, log
define alignment_proof
	ZTU_ALIGNMENT_RTL="$(abspath $(1))" TMPDIR=/tmp sby -f -d $(2) $(ALIGNMENT_SBY) > $(3) 2>&1
endef

reset-alignment:
	@mkdir -p $(ALIGNMENT_DIR)
	@echo "reset alignment: proving on $(filter $(addprefix %/,$(ALIGNMENT_FILES)),$(ALIGNMENT_RTL))"
	@if $(call alignment_proof,$(ALIGNMENT_RTL),$(ALIGNMENT_DIR)/reset_alignment,$(ALIGNMENT_DIR)/reset_alignment.log) \
	    && grep -q "DONE (PASS, rc=0)" $(ALIGNMENT_DIR)/reset_alignment.log; then \
	    echo "reset alignment proved: $$(grep -c 'Proved output' $(ALIGNMENT_DIR)/reset_alignment.log) properties, unbounded"; \
	else echo "FAIL reset alignment not proved: $$(grep -m1 -E 'failed assertion|DONE|ERROR|Error' \
	    $(ALIGNMENT_DIR)/reset_alignment.log || tail -n1 $(ALIGNMENT_DIR)/reset_alignment.log) (log $(ALIGNMENT_DIR)/reset_alignment.log)"; exit 1; fi

# The proof on a copy in which q_aligned loads at div 2, which it must refuse with a counterexample
ALIGNMENT_CASE := tests/cases/q_aligned_wrong_phase.patch
ALIGNMENT_CASE_DIR := $(ALIGNMENT_DIR)/case
reset-alignment-case:
	@rm -rf $(ALIGNMENT_CASE_DIR)
	@mkdir -p $(ALIGNMENT_CASE_DIR)/rtl
	@cp $(filter $(addprefix %/,$(ALIGNMENT_FILES)),$(ALIGNMENT_RTL)) $(ALIGNMENT_CASE_DIR)/rtl/
	@patch -p1 --forward --batch --no-backup-if-mismatch -d $(ALIGNMENT_CASE_DIR) -i $(abspath $(ALIGNMENT_CASE)) \
	    > $(ALIGNMENT_CASE_DIR)/patch.log 2>&1 || { echo "FAIL $(ALIGNMENT_CASE) does not apply"; exit 1; }
	@echo "reset alignment: proving on the copy patched with $(ALIGNMENT_CASE)"
	@if $(call alignment_proof,$(addprefix $(ALIGNMENT_CASE_DIR)/rtl/,$(ALIGNMENT_FILES)),$(ALIGNMENT_CASE_DIR)/proof,$(ALIGNMENT_CASE_DIR)/proof.log); then \
	    echo "FAIL the reset alignment proof passed $(ALIGNMENT_CASE)"; exit 1; \
	elif grep -q "DONE (FAIL, rc=2)" $(ALIGNMENT_CASE_DIR)/proof.log && grep -q "counterexample trace" $(ALIGNMENT_CASE_DIR)/proof.log \
	    && line=$$(grep -m1 -o "failed assertion .*q_load_at_clk_q.*" $(ALIGNMENT_CASE_DIR)/proof.log); then \
	    echo "the reset alignment proof refused $(ALIGNMENT_CASE): $$line"; \
	else echo "FAIL the reset alignment proof ended without a counterexample on q_aligned: $$(grep -m1 -E 'DONE|ERROR|Error' \
	    $(ALIGNMENT_CASE_DIR)/proof.log || tail -n1 $(ALIGNMENT_CASE_DIR)/proof.log) (log $(ALIGNMENT_CASE_DIR)/proof.log)"; exit 1; fi

# Pass start address proof of the deep-history derivative
# The zone evaluator's first pass read must be at (j_t + h_min) mod 1024, with -h_min reads left, at every k from 1 to
# 15, for every trigger sample and zone start, and the trigger must hand it bits 28 to 0 of its candidate. At k = 15
# bit 28 reaches the address only in segments of 512 and more, which no bench run reaches. PASS_RTL names the RTL to
# prove, by default the derivative's own sources.
.PHONY: pass-address pass-address-case
PASS_FILES := ztu_clock_gate.sv ztu_zone_eval.sv ztu_trigger.sv
PASS_RTL ?= $(addprefix build/deep/src/rtl/,$(PASS_FILES))
PASS_SBY := formal/pass_address.sby
PASS_DIR := build/deep/formal

# Proof: RTL files, work folder prefix, log
define pass_proof
	ZTU_PASS_RTL="$(abspath $(1))" TMPDIR=/tmp timeout 1200 sby -f --prefix $(2) $(PASS_SBY) > $(3) 2>&1
endef

pass-address:
	@$(MAKE) --no-print-directory GRADE=deep deep-sources
	@mkdir -p $(PASS_DIR)
	@echo "pass address: proving on $(PASS_RTL)"
	@if $(call pass_proof,$(PASS_RTL),$(PASS_DIR)/pass_address,$(PASS_DIR)/pass_address.log) \
	    && [ "$$(grep -c 'DONE (PASS, rc=0)' $(PASS_DIR)/pass_address.log)" -eq 2 ] \
	    && [ "$$(grep -c 'successful proof by k-induction' $(PASS_DIR)/pass_address.log)" -eq 2 ]; then \
	    echo "pass address proved: first address, read count and trigger sample, unbounded by induction"; \
	else echo "FAIL pass address not proved: $$(grep -m1 -E 'Assert failed|DONE \((FAIL|TIMEOUT|ERROR|UNKNOWN)|ERROR|Error' \
	    $(PASS_DIR)/pass_address.log || tail -n1 $(PASS_DIR)/pass_address.log) (log $(PASS_DIR)/pass_address.log)"; exit 1; fi

# The proof on a copy that drops bit 28 of the trigger sample in the trigger and in the zone evaluator, which it must
# refuse in both with a counterexample
PASS_CASE := tests/cases/deep_pass_address_bit28.patch
PASS_CASE_DIR := $(PASS_DIR)/case
pass-address-case:
	@$(MAKE) --no-print-directory GRADE=deep deep-sources
	@rm -rf $(PASS_CASE_DIR)
	@mkdir -p $(PASS_CASE_DIR)/rtl
	@cp $(PASS_RTL) $(PASS_CASE_DIR)/rtl/
	@patch -p1 --forward --batch --no-backup-if-mismatch -d $(PASS_CASE_DIR) -i $(abspath $(PASS_CASE)) \
	    > $(PASS_CASE_DIR)/patch.log 2>&1 || { echo "FAIL $(PASS_CASE) does not apply"; exit 1; }
	@echo "pass address: proving on the copy patched with $(PASS_CASE)"
	@if $(call pass_proof,$(addprefix $(PASS_CASE_DIR)/rtl/,$(PASS_FILES)),$(PASS_CASE_DIR)/proof,$(PASS_CASE_DIR)/proof.log); then \
	    echo "FAIL the pass address proof passed $(PASS_CASE)"; exit 1; \
	elif [ "$$(grep -c 'DONE (FAIL, rc=2)' $(PASS_CASE_DIR)/proof.log)" -eq 2 ] \
	    && address=$$(grep -m1 -o 'Assert failed in ztu_pass_address: .*first_address.*' $(PASS_CASE_DIR)/proof.log) \
	    && sample=$$(grep -m1 -o 'Assert failed in ztu_trigger_sample: .*sample_of_.*' $(PASS_CASE_DIR)/proof.log) \
	    && [ -s $(PASS_CASE_DIR)/proof_address/engine_0/trace.vcd ] && [ -s $(PASS_CASE_DIR)/proof_sample/engine_0/trace.vcd ]; then \
	    echo "the pass address proof refused $(PASS_CASE) with counterexamples: $$address, $$sample"; \
	else echo "FAIL the pass address proof ended without counterexamples on the address and the sample: $$(grep -m1 -E \
	    'DONE|ERROR|Error' $(PASS_CASE_DIR)/proof.log || tail -n1 $(PASS_CASE_DIR)/proof.log) (log $(PASS_CASE_DIR)/proof.log)"; \
	    exit 1; fi

# Floorplan check on its bad inputs, each of which must fail
floorplan-check-cases:
	@for case in tests/cases/floorplan_rotated_macro.def tests/cases/floorplan_old_outline.def \
	    tests/cases/floorplan_truncated.def; do \
	    if python3 $(FLOORPLAN_CHECK) --floorplan $$case > $(LOG_DIR)/floorplan_case.log 2>&1; then \
	        echo "FAIL the floorplan check passed the bad input $$case"; exit 1; \
	    else echo "the floorplan check refuses $$case: $$(grep -m1 FAIL $(LOG_DIR)/floorplan_case.log)"; fi; \
	done

# Continuous integration
# The 180 MHz steps, the 200 MHz grade's steps (grade-STEP) and the derivatives' (compact-STEP, deep-STEP) run side
# by side, each step's output in a log of its own. Steps after a failed layout step are counted as failed without
# running, since each needs the one before, and a failed flow step stops only its own chain. The 180 MHz floorplan
# step builds the floorplan of release 1.1, from which every layout takes its pins, and the other layouts' checks
# compare with the 180 MHz placement, so the other chains wait past their synthesis until the 180 MHz placement is
# done or has failed.
CI_FLOW := synth floorplan pdn global spares place layout-check equiv
CI_AFTER := signoff-ci early spare-report spare-report-case floorplan-check floorplan-check-cases leaf-gates check-cases \
    net-resistance-case base-case
CI_GRADE_FLOW := $(addprefix grade-,$(CI_FLOW))
CI_GRADE_AFTER := $(addprefix grade-,signoff-ci early spare-report spare-report-case floorplan-check)
CI_COMPACT_FLOW := $(addprefix compact-,$(CI_FLOW))
CI_COMPACT_AFTER := $(addprefix compact-,signoff-ci early spare-report spare-report-case floorplan-check \
    floorplan-check-order-case power-equivalence power-equivalence-case) reset-alignment reset-alignment-case
CI_DEEP_FLOW := $(addprefix deep-,$(CI_FLOW))
CI_DEEP_AFTER := $(addprefix deep-,signoff-ci early spare-report-case floorplan-check floorplan-check-order-case \
    power-equivalence power-equivalence-case) pass-address pass-address-case
# The deep-history derivative's spare flops are added after its second placement and its registers still move in
# the repairs of the clock tree and routing stages, so its spare report reads the final layout. A chain of its own
# builds that layout beside the derivative's other steps, from the placement that the derivative's chain made.
CI_FINAL_FLOW := $(addprefix deep-,cts route finish)
CI_FINAL_AFTER := deep-spare-report-final
CI_LOGS := $(LOG_DIR)/ci
ci:
	@rm -rf $(CI_LOGS); mkdir -p $(CI_LOGS); \
	chain() { \
	    name=$$1; shift; passed=0; failed=0; broken=""; \
	    for step in "$$@"; do \
	        if [ "$$step" = grade-floorplan ] || [ "$$step" = compact-floorplan ] || [ "$$step" = deep-floorplan ]; then \
	            while [ ! -e $(CI_LOGS)/base-placed ]; do sleep 5; done; \
	        fi; \
	        if [ "$$step" = deep-cts ]; then \
	            while [ ! -e $(CI_LOGS)/deep-placed ]; do sleep 5; done; \
	            if [ ! -e $(CI_LOGS)/deep-place.passed ]; then broken=deep-place; fi; \
	        fi; \
	        if [ -n "$$broken" ]; then \
	            echo "== $$step: not run after $$broken failed"; failed=$$((failed + 1)); \
	        else \
	            start=$$(date +%s); \
	            if $(MAKE) --no-print-directory THREADS=$(THREADS) $$step > $(CI_LOGS)/$$step.log 2>&1; then \
	                passed=$$((passed + 1)); echo "== $$step passed in $$(($$(date +%s) - start)) s"; \
	            else \
	                failed=$$((failed + 1)); \
	                echo "== $$step FAILED in $$(($$(date +%s) - start)) s, the end of $(CI_LOGS)/$$step.log:"; \
	                tail -n 30 $(CI_LOGS)/$$step.log | sed 's/^/   /'; \
	                case " $(CI_FLOW) $(CI_GRADE_FLOW) $(CI_COMPACT_FLOW) $(CI_DEEP_FLOW) $(CI_FINAL_FLOW) " in *" $$step "*) broken=$$step;; esac; \
	            fi; \
	        fi; \
	        if [ "$$step" = place ] || { [ -n "$$broken" ] && [ "$$name" = base ]; }; then \
	            touch $(CI_LOGS)/base-placed; \
	        fi; \
	        if [ "$$step" = deep-place ] && [ -z "$$broken" ]; then touch $(CI_LOGS)/deep-place.passed; fi; \
	        if [ "$$step" = deep-place ] || { [ -n "$$broken" ] && [ "$$name" = deep ]; }; then \
	            touch $(CI_LOGS)/deep-placed; \
	        fi; \
	    done; \
	    touch $(CI_LOGS)/base-placed; \
	    if [ "$$name" = deep ]; then touch $(CI_LOGS)/deep-placed; fi; \
	    echo "$$passed $$failed" > $(CI_LOGS)/$$name.count; \
	}; \
	chain base $(CI_FLOW) $(CI_AFTER) & \
	chain grade $(CI_GRADE_FLOW) $(CI_GRADE_AFTER) & \
	chain compact $(CI_COMPACT_FLOW) $(CI_COMPACT_AFTER) & \
	chain deep $(CI_DEEP_FLOW) $(CI_DEEP_AFTER) & \
	chain final $(CI_FINAL_FLOW) $(CI_FINAL_AFTER) & \
	wait; \
	passed=0; failed=0; \
	for name in base grade compact deep final; do \
	    read chain_passed chain_failed < $(CI_LOGS)/$$name.count; \
	    passed=$$((passed + chain_passed)); failed=$$((failed + chain_failed)); \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf $(BUILD)/*
