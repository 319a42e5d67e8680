# Winneba-ZTU build

THREADS ?= 8
# Placement and routing follow the thread count, so the layout stages always take 8, as the base was built.
LAYOUT_THREADS := 8
SEED ?= 1
PDK_ROOT ?= /opt/pdk
export PDK_ROOT

# Speed grade: 180 (release 1.2, the metal-only change on the release 1.1 layout) or 200 (its own layout in
# build/g200). Both are built from this checkout, and `make signoff` signs off both.
GRADE ?= 180
ifeq ($(GRADE),200)
BUILD ?= build/g200
DESIGN := design_g200.json
FUNC_SDC := constraints/ztu_g200_func.sdc
SIGNOFF_CONFIG := signoff/ztu_g200.toml
# The grade takes its pins from the floorplan of the 180 MHz layout
REFERENCE_BUILD := build
export ZTU_PIN_REFERENCE := $(REFERENCE_BUILD)/floorplan.def
ZTU_PLAN :=
unexport ZTU_PLAN
# The checks' ECO cases name the grade's own spares and nets
TREE_ECO_CASE := g200_tree_reset_wrong_domain
TREE_ECO_MESSAGE := spare_3_9_flop .clk_fe. has RESET_B on reset_tree_2_direct_0_0_out
LEAF_GATE_ECO_CASE := g200_leaf_gate_eco_wrong_domain
LEAF_GATE_ECO_MESSAGE := spare_3_9_flop .clk_q. is clocked from u_clock_gen/u_gate_fe/u_cell, not from the clk_q root gate
# The grade's spares follow their own plan, and its report sets them beside the 180 MHz layout's, placed or routed
SPARE_PLAN := 1.3
SPARE_COMPARE ?= $(REFERENCE_BUILD)/place.def
SPARE_COMPARE_PLAN := 1.1
else ifeq ($(GRADE),180)
BUILD ?= build
DESIGN := design.json
FUNC_SDC := constraints/ztu_func.sdc
SIGNOFF_CONFIG := signoff/ztu.toml
# A call from the grade's or the derivative's make must not take its pin reference or plan along
ZTU_PIN_REFERENCE :=
unexport ZTU_PIN_REFERENCE
ZTU_PLAN :=
unexport ZTU_PLAN
SPARE_PLAN := 1.1
else ifeq ($(GRADE),compact)
# The compact derivative: the 180 MHz block with the function of release 1.4, laid out in its own smaller outline
BUILD ?= build/compact
DESIGN := design.json
FUNC_SDC := constraints/ztu_func.sdc
SIGNOFF_CONFIG := signoff/ztu_compact.toml
REFERENCE_BUILD := build
export ZTU_PLAN := compact
# Pins keep the edges and order of the 180 MHz floorplan
export ZTU_PIN_REFERENCE := $(REFERENCE_BUILD)/floorplan.def
TREE_ECO_CASE := compact_tree_reset_wrong_domain
TREE_ECO_MESSAGE := spare_4_12_flop .clk_fe. has RESET_B on reset_tree_2_direct_0_199_out
LEAF_GATE_ECO_CASE := compact_leaf_gate_eco_wrong_domain
LEAF_GATE_ECO_MESSAGE := spare_4_12_flop .clk_q. is clocked from u_clock_gen/u_gate_fe/u_cell, not from the clk_q root gate
SPARE_PLAN := compact
SPARE_CONTROL_CASE := 3_7
SPARE_COMPARE ?= $(REFERENCE_BUILD)/place.def
SPARE_COMPARE_PLAN := 1.1
else ifeq ($(GRADE),deep)
# The deep-history derivative: the 180 MHz block with the function of release 1.4, the clock gating of release 1.6
# and 1024-segment history banks, laid out in its own outline
BUILD ?= build/deep
DESIGN := design.json
FUNC_SDC := constraints/ztu_func.sdc
SIGNOFF_CONFIG := signoff/ztu_deep.toml
REFERENCE_BUILD := build
export ZTU_PLAN := deep
# Pins keep the edges and order of the 180 MHz floorplan
export ZTU_PIN_REFERENCE := $(REFERENCE_BUILD)/floorplan.def
TREE_ECO_CASE := deep_tree_reset_wrong_domain
TREE_ECO_MESSAGE := spare_0_5_flop .clk_fe. has RESET_B on reset_tree_2_direct_0_0_out
LEAF_GATE_ECO_CASE := deep_leaf_gate_eco_wrong_domain
LEAF_GATE_ECO_MESSAGE := spare_0_5_flop .clk_q. is clocked from u_clock_gen/u_gate_fe/u_cell, not from the clk_q root gate
SPARE_PLAN := compact
SPARE_CASE_CLUSTER := 2_7
SPARE_CONTROL_CASE := 1_10
SPARE_COMPARE ?= $(REFERENCE_BUILD)/place.def
SPARE_COMPARE_PLAN := 1.1
else
$(error GRADE is 180, 200, compact or deep, not $(GRADE))
endif
DERIVATIVE := $(filter compact deep,$(GRADE))
SIGNOFF_LIMITS := $(subst .toml,.limits.toml,$(SIGNOFF_CONFIG))
LOG_DIR := $(BUILD)/logs
STAMP_DIR := $(BUILD)/stamps
SYNTH_DIR := $(BUILD)/synth
SIM_DIR := $(BUILD)/sim
SYNTH_NETLIST := $(SYNTH_DIR)/ztu.v
SHIFT_SDC := constraints/ztu_shift.sdc
SIGNOFF_ECO_CONFIG := signoff/ztu_eco.toml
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

# Release 1.2 is a metal-only change on the layout of release 1.1. The base layout is built from the sources of
# release 1.1, which eco/release_1.1.patch recovers from copies of rtl/, tb/ and design.json.
BASE_DIR := $(BUILD)/base
BASE_PATCH := eco/release_1.1.patch
BASE_MANIFEST := eco/release_1.1.sha256
BASE_RTL := $(addprefix $(BASE_DIR)/,$(RTL))
ECO_DIR := $(BUILD)/eco

# The layout scripts have moved on since release 1.2, so its layout is built from the release's scripts, which
# eco/release_1.2_flow.patch recovers from copies of flow/. The 200 MHz grade reads flow/ itself.
RELEASE_FLOW_PATCH := eco/release_1.2_flow.patch
RELEASE_FLOW_MANIFEST := eco/release_1.2_flow.sha256
RELEASE_FLOW := $(addprefix $(BASE_DIR)/,$(shell awk '!/^\#/ {print $$2}' $(RELEASE_FLOW_MANIFEST)))
ifeq ($(GRADE),200)
FLOW_DIR := flow
SYNTH_DESIGN := $(DESIGN)
SYNTH_RTL := $(RTL)
else ifdef DERIVATIVE
# A derivative is synthesized from the sources of release 1.4, which eco/release_1.4.patch gives from copies of
# rtl/, tb/ and the design description, with the clock gating of release 1.6 from eco/release_1.6.patch. The
# deep-history derivative's own patch then gives it the 1024-word banks behind a wrapper of their own.
FLOW_DIR := flow
COMPACT_SRC := $(BUILD)/src
SYNTH_DESIGN := $(COMPACT_SRC)/$(DESIGN)
ifeq ($(GRADE),deep)
MACROS := $(subst RM_IHPSG13_2P_512x32,RM_IHPSG13_2P_1024x32,$(MACROS))
SYNTH_RTL := $(addprefix $(COMPACT_SRC)/,$(subst rtl/ztu_sram_2p_512x32.sv,rtl/ztu_sram_2p_1024x32.sv,$(RTL)))
else
SYNTH_RTL := $(addprefix $(COMPACT_SRC)/,$(RTL))
endif
# The checks simulate the derivative's own sources
CHECK_RTL ?= $(SYNTH_RTL)
CHECK_BENCH_FILES ?= $(addprefix $(COMPACT_SRC)/,$(BENCH_FILES))
CHECK_BENCH_INC ?= $(addprefix $(COMPACT_SRC)/,$(BENCH_INC))
else
FLOW_DIR := $(BASE_DIR)/flow
SYNTH_DESIGN := $(BASE_DIR)/design.json
SYNTH_RTL := $(BASE_RTL)
endif

# Layout that the views, the GDS and the checks read: the base, or the ECO with LAYOUT_DIR=$(ECO_DIR)
LAYOUT_DIR ?= $(BUILD)
LAYOUT_TAG := $(subst /,-,$(patsubst $(BUILD)%,%,$(LAYOUT_DIR)))

include tools/tools.mk
-include tools/checks.mk

.DELETE_ON_ERROR:
.SECONDEXPANSION:
.PHONY: disarm-sources disarm-start disarm-synth disarm-spare disarm-patch disarm-netlist disarm-equiv disarm \
        disarm-equiv-signoff disarm-picture \
        disarm-views disarm-all disarm-timing disarm-report disarm-cases disarm-lef-compare signoff-disarm \
        release-disarm signoff-ci-disarm signoff-eco release-eco signoff-grade release-grade
.PHONY: reference lef-compare lef-compare-case all synth floorplan pdn global spares place layout-check netlist equiv early floorplan-check picture \
        floorplan-check-cases leaf-gates spare-report spare-report-case spare-report-eco-case net-resistance \
        net-resistance-case spare-report-final cts route finish views gds bench four-state signoff-ci signoff release ci clean FORCE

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

# Sources of the base
INPUTS_base := $(BASE_PATCH) $(BASE_MANIFEST) $(RTL) $(wildcard tb/*) design.json $(wildcard tests/faults/*.patch) \
    $(RELEASE_FLOW_PATCH) $(RELEASE_FLOW_MANIFEST) $(wildcard flow/*) scripts/base_sources.py
base: $(BASE_DIR)/design.json
$(BASE_DIR)/design.json $(BASE_RTL) $(RELEASE_FLOW) &: $(STAMP_DIR)/base.sum
	python3 scripts/base_sources.py --patch $(BASE_PATCH) --manifest $(BASE_MANIFEST) \
	    --flow-patch $(RELEASE_FLOW_PATCH) --flow-manifest $(RELEASE_FLOW_MANIFEST) --out $(BASE_DIR)

# Sources of a derivative
ifdef DERIVATIVE
COMPACT_PATCHES := eco/release_1.4.patch eco/release_1.6.patch $(if $(filter deep,$(GRADE)),eco/release_1.7.patch)
INPUTS_$(GRADE)-sources := $(COMPACT_PATCHES) $(RTL) $(wildcard tb/*) $(DESIGN) $(wildcard tests/faults/*.patch) \
    scripts/base_sources.py
$(GRADE)-sources: $(SYNTH_DESIGN)
$(SYNTH_DESIGN) $(SYNTH_RTL) &: $(STAMP_DIR)/$(GRADE)-sources.sum
	python3 scripts/base_sources.py $(addprefix --patch ,$(COMPACT_PATCHES)) --design $(DESIGN) --out $(COMPACT_SRC)
endif

# Synthesis, from the base's sources, the grade's or the derivative's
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
# The derivative's control tiles are chosen on the layout after global placement, so its report counts them there
SPARE_GLOBAL := $(if $(filter compact,$(SPARE_PLAN)),--global-def $(BUILD)/spares.def)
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

# Metal-only change of release 1.2
# The new RTL is synthesized with the whole library, as the reference of equivalence and sign-off, and with the
# spare kinds alone, as the source of the patch. The patch is derived from the base's routed netlist and applied
# to its routed database, and the GDS and views of the result are written as for the base.
SPARE_KINDS := sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_and2_1 sg13g2_or2_1 sg13g2_xor2_1 sg13g2_mux2_1 sg13g2_inv_2 \
    sg13g2_buf_2 sg13g2_tielo sg13g2_tiehi sg13g2_dfrbpq_1 sg13g2_slgcp_1
# The spare kinds are built for a 5 ns period, shorter than clk_seg's 11.11 ns, because their cells lie up to a
# few hundred microns apart. At the constraints' own periods the counter's borrow became a long chain that
# missed setup once routed (run eco-1).
ECO_SYNTH_PERIOD := 5
ECO_SYNTH := $(ECO_DIR)/synth/ztu.v
ECO_SPARE_SYNTH := $(ECO_DIR)/spare/ztu.v

INPUTS_eco-synth := design.json $(RTL) $(FUNC_SDC) tools/synth.tcl tools/hooks/gate_test_enable.py
eco-synth: $(ECO_SYNTH)
$(ECO_SYNTH): $(STAMP_DIR)/eco-synth.sum
	$(call synthesize,$(ECO_DIR)/synth,$(RTL))

INPUTS_eco-spare := $(INPUTS_eco-synth)
eco-spare: $(ECO_SPARE_SYNTH)
$(ECO_SPARE_SYNTH): $(STAMP_DIR)/eco-spare.sum
	$(call synthesize,$(ECO_DIR)/spare,$(RTL),ZTU_ONLY_CELLS="$(SPARE_KINDS)" ZTU_SYNTH_PERIOD=$(ECO_SYNTH_PERIOD))

# The base must be the routed layout of release 1.1, byte for byte
INPUTS_base-check := $(BUILD)/final.def $(BUILD)/final.odb $(SYNTH_NETLIST) $(BASE_MANIFEST)
base-check: $(BUILD)/base.checked
$(BUILD)/base.checked: $(STAMP_DIR)/base-check.sum
	@grep -E ' (final\.def|final\.odb|synth/ztu\.v)$$' $(BASE_MANIFEST) | awk '{print $$1 "  $(BUILD)/" $$2}' | sha256sum -c
	@touch $@

# Patch: spare cells bound to the changed logic, as connection edits
ECO_LIBERTY := $(CELL_LIB_SLOW)
INPUTS_eco-patch := $(BUILD)/final.v $(BUILD)/final.def $(ECO_SPARE_SYNTH) $(FUNC_SDC) scripts/eco_patch.py
eco-patch: $(ECO_DIR)/patch.tcl
$(ECO_DIR)/patch.tcl $(ECO_DIR)/record.json $(ECO_DIR)/pins.txt &: $(STAMP_DIR)/eco-patch.sum
	@mkdir -p $(ECO_DIR)
	python3 scripts/eco_patch.py --base $(BUILD)/final.v --base-def $(BUILD)/final.def --new $(ECO_SPARE_SYNTH) \
	    --liberty $(ECO_LIBERTY) --sdc $(FUNC_SDC) --tcl $(ECO_DIR)/patch.tcl --record $(ECO_DIR)/record.json \
	    --pins $(ECO_DIR)/pins.txt \
	    > $(ECO_DIR)/patch.log 2>&1 || { tail -20 $(ECO_DIR)/patch.log; exit 1; }
	@grep -E '^patch: (spares taken|[0-9]+ new registers|[0-9]+ gates|[0-9]+ nets)' $(ECO_DIR)/patch.log

# Patched netlist before routing, proved equal to the new RTL
# The new registers hold their value through a multiplexer where the RTL gates their clock, so clock gates
# are compared as enables.
INPUTS_eco-netlist := $(BUILD)/final.odb $(ECO_DIR)/patch.tcl $(FLOW_TIMED) $(FLOW_DIR)/eco.tcl
eco-netlist: $(ECO_DIR)/patched.v
$(ECO_DIR)/patched.v: $(STAMP_DIR)/eco-netlist.sum
	$(call eco_stage,1,$(ECO_DIR)/logs/eco_netlist.log)

ECO_EQUIV_SETTINGS := clock_gates: as_enables
INPUTS_eco-equiv := $(ECO_DIR)/patched.v $(ECO_DIR)/record.json $(ECO_SYNTH) $(RTL) scripts/name_spare_flops.py \
    tools/equivalence.yaml.in tools/hooks/equivalence.sh tools/hooks/remove_ports.py
eco-equiv: $(ECO_DIR)/patched.equivalent
$(ECO_DIR)/patched.equivalent: $(STAMP_DIR)/eco-equiv.sum
	python3 scripts/name_spare_flops.py $(ECO_DIR)/patched.v $(ECO_DIR)/record.json $(ECO_DIR)/patched_named.v
	$(call equivalence,$(ECO_DIR)/patched_named.v,$(RTL),$(ECO_DIR)/synth/hints,$(ECO_DIR)/equivalence,$(ECO_EQUIV_SETTINGS))
	@touch $@

# Routed change
INPUTS_eco := $(BUILD)/base.checked $(BUILD)/final.odb $(ECO_DIR)/patch.tcl $(FLOW_TIMED) $(FLOW_DIR)/eco.tcl
eco: $(ECO_DIR)/final.odb
$(ECO_DIR)/final.odb $(ECO_DIR)/final.def $(ECO_DIR)/final.v &: $(STAMP_DIR)/eco.sum
	$(call eco_stage,0,$(ECO_DIR)/logs/eco.log)

# GDS and views of the change
eco-views: $(ECO_DIR)/final.odb
	$(MAKE) --no-print-directory LAYOUT_DIR=$(ECO_DIR) THREADS=$(THREADS) gds views

eco-all: eco-synth eco-views

# Timing of every path through the change, one corner a session
ECO_TIMING_DIR ?= $(ECO_DIR)
ECO_PINS ?= $(ECO_TIMING_DIR)/pins.txt
eco-timing: $(ECO_PINS)
	@mkdir -p $(ECO_TIMING_DIR)/checks
	@failed=0; for corner in slow fast; do \
	    spef=$(ECO_TIMING_DIR)/final_$$corner.spef; \
	    echo "timing of the change at the $$corner corner"; \
	    ( env ZTU_LAYOUT=$(ECO_TIMING_DIR)/final.odb ZTU_SDC=$(FUNC_SDC) ZTU_REPORT_DIR=$(ECO_TIMING_DIR)/checks ZTU_THREADS=$(CHECK_THREADS) \
	        ZTU_CORNERS=$$corner ZTU_SPEF_$$(echo $$corner | tr a-z A-Z)=$$spef ZTU_ECO_PINS=$(ECO_PINS) \
	        ZTU_ECO_CLEAR_PATHS='$(ECO_CLEAR_PATHS)' \
	        $(call run_layout_script,scripts/eco_timing.tcl,$(ECO_TIMING_DIR)/checks/eco_timing_$$corner.log) ) \
	        || failed=$$((failed + 1)); \
	    tail -n 2 $(ECO_TIMING_DIR)/checks/eco_timing_$$corner.rpt; \
	done; test $$failed -eq 0

# Cost of the change: spares, nets rerouted, layers changed, longest new net
ECO_REPORT := python3 scripts/eco_report.py
eco-report: $(ECO_DIR)/final.def
	@mkdir -p $(ECO_DIR)/checks
	$(ECO_REPORT) $(BUILD)/final.def $(ECO_DIR)/final.def --record $(ECO_DIR)/record.json \
	    --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --report $(ECO_DIR)/checks/eco_report.rpt

# The change's own checks on inputs that they must refuse
# The report must refuse a base in which one cell stands elsewhere, the timing a pin that the layout lacks,
# and the naming of flops a record whose flop the netlist lacks.
eco-cases: $(ECO_DIR)/final.def
	@mkdir -p $(ECO_DIR)/checks/cases
	@sed -E '0,/^ +- spare_3_7_mux sg13g2_mux2_1 \+ FIXED \( [0-9]+ /s//&4/' $(BUILD)/final.def > $(ECO_DIR)/checks/cases/moved.def
	@if $(ECO_REPORT) $(ECO_DIR)/checks/cases/moved.def $(ECO_DIR)/final.def --record $(ECO_DIR)/record.json \
	    --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --report $(ECO_DIR)/checks/cases/moved.rpt \
	    > $(ECO_DIR)/checks/cases/moved.log 2>&1; then echo "FAIL the change report passed a moved cell"; exit 1; \
	elif grep -q "FAIL cells differ" $(ECO_DIR)/checks/cases/moved.log; then \
	    echo "the change report refuses a moved cell: $$(grep -m1 -o 'moved .*' $(ECO_DIR)/checks/cases/moved.log)"; \
	else echo "FAIL the change report failed without naming the moved cell"; exit 1; fi
	@echo spare_3_7_absent/X > $(ECO_DIR)/checks/cases/pins.txt
	@if ( env ZTU_LAYOUT=$(ECO_DIR)/final.odb ZTU_SDC=$(FUNC_SDC) ZTU_REPORT_DIR=$(ECO_DIR)/checks/cases ZTU_CORNERS=slow \
	    ZTU_SPEF_SLOW=$(ECO_DIR)/final_slow.spef ZTU_ECO_PINS=$(ECO_DIR)/checks/cases/pins.txt \
	    $(call run_layout_script,scripts/eco_timing.tcl,$(ECO_DIR)/checks/cases/pins.log) ) > /dev/null; then \
	    echo "FAIL the change's timing passed an absent pin"; exit 1; \
	elif grep -q "no pin spare_3_7_absent/X" $(ECO_DIR)/checks/cases/pins.log; then \
	    echo "the change's timing refuses an absent pin"; \
	else echo "FAIL the change's timing failed without naming the absent pin"; exit 1; fi
	@sed 's/"spare_[0-9]*_[0-9]*_flop\(_1\)\?"/"spare_99_99_flop"/' $(ECO_DIR)/record.json > $(ECO_DIR)/checks/cases/record.json
	@if python3 scripts/name_spare_flops.py $(ECO_DIR)/final.v $(ECO_DIR)/checks/cases/record.json \
	    $(ECO_DIR)/checks/cases/named.v > $(ECO_DIR)/checks/cases/named.log 2>&1; then \
	    echo "FAIL the naming of flops passed a flop that the netlist lacks"; exit 1; \
	else echo "the naming of flops refuses $$(grep -m1 -o 'spare_99_99_flop appears 0 times' $(ECO_DIR)/checks/cases/named.log)"; fi

# The base's sources from a patch with one changed line, which the release's hashes must refuse
base-case:
	@mkdir -p $(BUILD)/cases
	@sed '0,/^+  logic \[15:0\] hold_count;/s//+  logic [14:0] hold_count;/' $(BASE_PATCH) > $(BUILD)/cases/base.patch
	@if python3 scripts/base_sources.py --patch $(BUILD)/cases/base.patch --manifest $(BASE_MANIFEST) \
	    --out $(BUILD)/cases/base > $(BUILD)/cases/base.log 2>&1; then \
	    echo "FAIL the base sources passed a changed patch"; exit 1; \
	elif line=$$(grep -m1 "differs from the release's" $(BUILD)/cases/base.log); then \
	    echo "the base sources refuse a changed patch: $$line"; \
	else echo "FAIL the base sources failed without naming the changed file"; cat $(BUILD)/cases/base.log; exit 1; fi

# Metal-only change of release 1.4: clearing trig_en ends a holdoff
# It is made on the released layout of each grade, release 1.2 at 180 MHz and release 1.3 at 200 MHz. The RTL and
# bench change is eco/release_1.4.patch, applied to copies of rtl/, tb/ and the design description. Wires of changed
# nets are kept but for the pieces to lost pins, and new wire stays below Metal5.
DISARM_PATCH := eco/release_1.4.patch
DISARM_DIR := $(BUILD)/disarm
DISARM_SRC := $(DISARM_DIR)/src
DISARM_DESIGN := $(DISARM_SRC)/$(DESIGN)
DISARM_RTL := $(addprefix $(DISARM_SRC)/,$(call design,' '.join(d['files'])))
DISARM_SYNTH := $(DISARM_DIR)/synth/ztu.v
DISARM_SPARE_SYNTH := $(DISARM_DIR)/spare/ztu.v
DISARM_HELD := Metal5 Via4 TopVia1 TopMetal1 TopVia2 TopMetal2
DISARM_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
    $(foreach macro,$(MACROS),$(KIT_DIR)/sg13g2_sram/lef/$(macro).lef)
ifeq ($(GRADE),200)
DISARM_START := $(BUILD)
DISARM_START_MANIFEST := eco/release_1.3.sha256
DISARM_CONFIG := signoff/ztu_g200_disarm.toml
DISARM_RECORD := $(DISARM_DIR)/record.json
DISARM_EQUIV_DECIDES := yes
else
DISARM_START := $(ECO_DIR)
DISARM_START_MANIFEST := eco/release_1.2.sha256
DISARM_BASE_RECORD := $(ECO_DIR)/record.json
DISARM_CONFIG := signoff/ztu_disarm.toml
# The flops of release 1.2 hold their value through a multiplexer where the RTL gates their clock
DISARM_EQUIV_SETTINGS := $(ECO_EQUIV_SETTINGS)
# The spares of release 1.2 and of this change, for the checks
DISARM_RECORD := $(DISARM_DIR)/record_all.json
endif

# Sources of the change
INPUTS_disarm-sources := $(DISARM_PATCH) $(RTL) $(wildcard tb/*) $(DESIGN) $(wildcard tests/faults/*.patch) \
    scripts/base_sources.py
disarm-sources: $(DISARM_DESIGN)
$(DISARM_DESIGN) $(DISARM_RTL) &: $(STAMP_DIR)/disarm-sources.sum
	python3 scripts/base_sources.py --patch $(DISARM_PATCH) --design $(DESIGN) --out $(DISARM_SRC)

# The start must be the routed layout of the grade's release, byte for byte
INPUTS_disarm-start := $(DISARM_START)/final.def $(DISARM_START)/final.odb $(DISARM_START_MANIFEST)
disarm-start: $(DISARM_DIR)/start.checked
$(DISARM_DIR)/start.checked: $(STAMP_DIR)/disarm-start.sum
	@mkdir -p $(DISARM_DIR)
	@grep -E ' (final\.def|final\.odb)$$' $(DISARM_START_MANIFEST) | awk '{print $$1 "  $(DISARM_START)/" $$2}' | sha256sum -c
	@touch $@

# The new RTL with the whole library, as the reference, and with the spare kinds alone, as the source of the patch
INPUTS_disarm-synth := $(DISARM_DESIGN) $(DISARM_RTL) $(FUNC_SDC) tools/synth.tcl tools/hooks/gate_test_enable.py
disarm-synth: $(DISARM_SYNTH)
$(DISARM_SYNTH): $(STAMP_DIR)/disarm-synth.sum
	$(call synthesize,$(DISARM_DIR)/synth,$(DISARM_RTL))

INPUTS_disarm-spare := $(INPUTS_disarm-synth)
disarm-spare: $(DISARM_SPARE_SYNTH)
$(DISARM_SPARE_SYNTH): $(STAMP_DIR)/disarm-spare.sum
	$(call synthesize,$(DISARM_DIR)/spare,$(DISARM_RTL),ZTU_ONLY_CELLS="$(SPARE_KINDS)" ZTU_SYNTH_PERIOD=$(ECO_SYNTH_PERIOD))

# Patch, and the cut of the wires to lost pins
INPUTS_disarm-patch := $(DISARM_DIR)/start.checked $(DISARM_START)/final.v $(DISARM_START)/final.def \
    $(DISARM_SPARE_SYNTH) $(FUNC_SDC) $(DISARM_BASE_RECORD) scripts/eco_patch.py scripts/eco_prune.py scripts/merge_records.py
disarm-patch: $(DISARM_DIR)/patch.tcl
$(DISARM_DIR)/patch.tcl $(DISARM_DIR)/record.json $(DISARM_DIR)/pins.txt $(DISARM_DIR)/prune.tcl \
    $(filter-out $(DISARM_DIR)/record.json,$(DISARM_RECORD)) &: \
    $(STAMP_DIR)/disarm-patch.sum
	@mkdir -p $(DISARM_DIR)
	python3 scripts/eco_patch.py --base $(DISARM_START)/final.v --base-def $(DISARM_START)/final.def \
	    $(if $(DISARM_BASE_RECORD),--base-record $(DISARM_BASE_RECORD)) --new $(DISARM_SPARE_SYNTH) \
	    --liberty $(ECO_LIBERTY) --sdc $(FUNC_SDC) --second --net-prefix disarm_net_ \
	    --tcl $(DISARM_DIR)/patch.tcl --record $(DISARM_DIR)/record.json --pins $(DISARM_DIR)/pins.txt \
	    > $(DISARM_DIR)/patch.log 2>&1 || { tail -20 $(DISARM_DIR)/patch.log; exit 1; }
	@grep -E '^patch: (spares taken|[0-9]+ new registers|.* AND |.* OR |.* held layer)' $(DISARM_DIR)/patch.log
	python3 scripts/eco_prune.py $(DISARM_START)/final.def $(DISARM_DIR)/patch.tcl \
	    $(foreach lef,$(DISARM_LEFS),--lef $(lef)) --held $(DISARM_HELD) --tcl $(DISARM_DIR)/prune.tcl \
	    --report $(DISARM_DIR)/prune.json > $(DISARM_DIR)/prune.log 2>&1 || { tail -20 $(DISARM_DIR)/prune.log; exit 1; }
	@grep '^prune: ' $(DISARM_DIR)/prune.log
ifdef DISARM_BASE_RECORD
	python3 scripts/merge_records.py $(DISARM_BASE_RECORD) $(DISARM_DIR)/record.json $(DISARM_DIR)/patch.tcl \
	    $(DISARM_RECORD)
endif


# Patched netlist before routing, proved equal to the new RTL
DISARM_PATCH_TCL ?= $(DISARM_DIR)/patch.tcl
DISARM_PRUNE_TCL ?= $(DISARM_DIR)/prune.tcl
# A case of its own names its stamps by DISARM_TAG, so that it reuses the stamps of the build it checks.
DISARM_TAG ?=
INPUTS_disarm-netlist$(DISARM_TAG) := $(DISARM_START)/final.odb $(DISARM_PATCH_TCL) $(DISARM_PRUNE_TCL) $(FLOW_TIMED) \
    flow/eco.tcl
disarm-netlist: $(DISARM_DIR)/patched.v
$(DISARM_DIR)/patched.v $(DISARM_DIR)/patched.def &: $(STAMP_DIR)/disarm-netlist$(DISARM_TAG).sum
	$(call disarm_stage,1,$(DISARM_DIR)/logs/netlist.log)

INPUTS_disarm-equiv$(DISARM_TAG) := $(DISARM_DIR)/patched.v $(DISARM_BASE_RECORD) $(DISARM_SYNTH) $(DISARM_RTL) \
    scripts/name_spare_flops.py tools/equivalence.yaml.in tools/hooks/equivalence.sh tools/hooks/remove_ports.py
disarm-equiv: $(DISARM_DIR)/patched.equivalent
$(DISARM_DIR)/patched.equivalent: $(STAMP_DIR)/disarm-equiv$(DISARM_TAG).sum
ifdef DISARM_BASE_RECORD
	python3 scripts/name_spare_flops.py $(DISARM_DIR)/patched.v $(DISARM_BASE_RECORD) $(DISARM_DIR)/patched_named.v
else
	cp $(DISARM_DIR)/patched.v $(DISARM_DIR)/patched_named.v
endif
	$(call equivalence,$(DISARM_DIR)/patched_named.v,$(DISARM_RTL),$(dir $(DISARM_SYNTH))hints,$(DISARM_DIR)/equivalence,$(DISARM_EQUIV_SETTINGS))
	@touch $@

# The sign-off command's equivalence check on the patched layout before routing
# It stands in where the project's own proof ends without an answer (the flops of release 1.2 at 180 MHz).
INPUTS_disarm-equiv-signoff := $(DISARM_DIR)/patched.def $(DISARM_SYNTH) $(DISARM_RTL) $(DISARM_CONFIG)
disarm-equiv-signoff: $(DISARM_DIR)/patched.signed
$(DISARM_DIR)/patched.signed: $(STAMP_DIR)/disarm-equiv-signoff.sum
	signoff run $(DISARM_CONFIG) -j $(THREADS) --only equiv -D layout=patched --out $(DISARM_DIR)/signoff-equiv
	@touch $@

# Routed change
INPUTS_disarm := $(DISARM_DIR)/start.checked $(DISARM_START)/final.odb $(DISARM_DIR)/patch.tcl $(DISARM_DIR)/prune.tcl \
    $(FLOW_TIMED) flow/eco.tcl
disarm: $(DISARM_DIR)/final.odb
$(DISARM_DIR)/final.odb $(DISARM_DIR)/final.def $(DISARM_DIR)/final.v &: $(STAMP_DIR)/disarm.sum
	$(call disarm_stage,0,$(DISARM_DIR)/logs/route.log)

# GDS and views of the change
disarm-views: $(DISARM_DIR)/final.odb
	$(MAKE) --no-print-directory GRADE=$(GRADE) LAYOUT_DIR=$(DISARM_DIR) THREADS=$(THREADS) gds views

disarm-all: disarm-synth disarm-views

# Timing of every path through the change, one corner a session
# A clk_q reset clears trig_en, which now ends a holdoff, so the clear is timed into the state register too.
DISARM_CLEAR_PATHS := u_reset_sync/q_aligned* u_regfile/cfg_trig_en*/RESET_B u_trigger/state*_DFF_PP0_/D 2
disarm-timing: $(DISARM_DIR)/pins.txt
	$(MAKE) --no-print-directory GRADE=$(GRADE) ECO_TIMING_DIR=$(DISARM_DIR) THREADS=$(THREADS) \
	    ECO_CLEAR_PATHS='$(DISARM_CLEAR_PATHS)' eco-timing

# Cost of the change against its start
disarm-report: $(DISARM_DIR)/final.def
	@mkdir -p $(DISARM_DIR)/checks
	$(ECO_REPORT) $(DISARM_START)/final.def $(DISARM_DIR)/final.def --record $(DISARM_DIR)/record.json \
	    --prune $(DISARM_DIR)/prune.json --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef \
	    --report $(DISARM_DIR)/checks/eco_report.rpt

# Abstract of the change against that of its released layout, which must have the same outline and pins
disarm-lef-compare: $(DISARM_DIR)/ztu.lef
	python3 scripts/compare_lef.py $(DISARM_DIR)/ztu.lef $(DISARM_START)/ztu.lef

# The change's own checks on inputs that they must refuse
# The report must refuse a start in which one cell stands elsewhere, the timing a pin that the layout lacks, the
# cut an edit of a cell that the layout lacks, the abstract comparison a pin moved by a track, and equivalence a
# patch that takes the state register's condition from the wrong net, with a decided answer.
DISARM_CASES := $(DISARM_DIR)/cases
define disarm_refused
	@if $(1) > $(DISARM_CASES)/$(2).log 2>&1; then echo "FAIL $(2): the check passed"; exit 1; \
	elif line=$$(grep -m1 -E '$(3)' $(DISARM_CASES)/$(2).log); then echo "pass $(2): refused, $$line"; \
	else echo "FAIL $(2): failed without the expected message, see $(DISARM_CASES)/$(2).log"; exit 1; fi
endef

disarm-cases: $(DISARM_DIR)/final.def $(DISARM_DIR)/ztu.lef $(DISARM_DIR)/patched.signed $(if $(DISARM_EQUIV_DECIDES),$(DISARM_DIR)/patched.equivalent)
	@mkdir -p $(DISARM_CASES)
	@sed -E '0,/^ +- spare_3_7_mux sg13g2_mux2_1 \+ FIXED \( [0-9]+ /s//&4/' $(DISARM_START)/final.def > $(DISARM_CASES)/moved.def
	$(call disarm_refused,$(ECO_REPORT) $(DISARM_CASES)/moved.def $(DISARM_DIR)/final.def --record $(DISARM_RECORD) \
	    --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --report $(DISARM_CASES)/moved.rpt,moved_cell,FAIL cells differ)
	@echo spare_3_7_absent/X > $(DISARM_CASES)/pins.txt
	$(call disarm_refused,( env ZTU_LAYOUT=$(DISARM_DIR)/final.odb ZTU_SDC=$(FUNC_SDC) ZTU_REPORT_DIR=$(DISARM_CASES) \
	    ZTU_CORNERS=slow ZTU_SPEF_SLOW=$(DISARM_DIR)/final_slow.spef ZTU_ECO_PINS=$(DISARM_CASES)/pins.txt \
	    $(call run_layout_script,scripts/eco_timing.tcl,$(DISARM_CASES)/pins_session.log) ),absent_pin,\
	    no pin spare_3_7_absent/X)
	@sed '0,/^eco_connect {\(spare_[0-9_]*\)_\(and\|or\)}/s//eco_connect {\1_absent}/' $(DISARM_DIR)/patch.tcl \
	    > $(DISARM_CASES)/absent_cell.tcl
	$(call disarm_refused,python3 scripts/eco_prune.py $(DISARM_START)/final.def $(DISARM_CASES)/absent_cell.tcl \
	    $(foreach lef,$(DISARM_LEFS),--lef $(lef)) --held $(DISARM_HELD) --tcl $(DISARM_CASES)/prune.tcl \
	    --report $(DISARM_CASES)/prune.json,absent_cell,the edits name spare_[0-9_]*_absent)
	@awk '/^  PIN trig_valid/ {pin = 1} pin && $$1 == "RECT" && !done {$$2 = sprintf("%.3f", $$2 + 0.48); \
	    $$4 = sprintf("%.3f", $$4 + 0.48); done = 1} {print}' $(DISARM_DIR)/ztu.lef > $(DISARM_CASES)/moved_pin.lef
	$(call disarm_refused,python3 scripts/compare_lef.py $(DISARM_CASES)/moved_pin.lef \
	    $(DISARM_START)/ztu.lef,moved_pin,FAIL pin shapes: .* first trig_valid)
	@mkdir -p $(DISARM_CASES)/wrong
	@sed -E '0,/^(eco_connect [{]spare_[0-9_]+_or[}] B) [{][^}]*[}]/s//\1 {u_regfile\/cfg_run}/' $(DISARM_DIR)/patch.tcl \
	    > $(DISARM_CASES)/wrong/wrong_patch.tcl
	@if cmp -s $(DISARM_CASES)/wrong/wrong_patch.tcl $(DISARM_DIR)/patch.tcl; then \
	    echo "FAIL the wrong patch is the patch"; exit 1; fi
	$(MAKE) --no-print-directory GRADE=$(GRADE) THREADS=$(THREADS) DISARM_DIR=$(DISARM_CASES)/wrong DISARM_TAG=-wrong \
	    DISARM_SRC=$(DISARM_SRC) DISARM_SYNTH=$(DISARM_SYNTH) \
	    DISARM_PATCH_TCL=$(DISARM_CASES)/wrong/wrong_patch.tcl DISARM_PRUNE_TCL=$(DISARM_DIR)/prune.tcl disarm-netlist
ifdef DISARM_EQUIV_DECIDES
	$(call disarm_refused,$(MAKE) --no-print-directory GRADE=$(GRADE) THREADS=$(THREADS) DISARM_DIR=$(DISARM_CASES)/wrong \
	    DISARM_TAG=-wrong DISARM_SRC=$(DISARM_SRC) DISARM_SYNTH=$(DISARM_SYNTH) \
	    DISARM_PATCH_TCL=$(DISARM_CASES)/wrong/wrong_patch.tcl DISARM_PRUNE_TCL=$(DISARM_DIR)/prune.tcl \
	    disarm-equiv,wrong_patch,$(EQUIVALENCE_REFUSED))
endif
	$(call disarm_refused,signoff run $(DISARM_CONFIG) -j $(THREADS) --only equiv \
	    -D layout=$(patsubst $(DISARM_DIR)/%,%,$(DISARM_CASES))/wrong/patched --out $(DISARM_CASES)/wrong/signoff-equiv \
	    ,wrong_patch_signoff,FAIL +equiv)

# Layout picture of the change: its nets in one colour and its spares and registers in another
disarm-picture: $(DISARM_DIR)/final.def $(DISARM_DIR)/record.json
	python3 scripts/change_objects.py $(DISARM_DIR)/record.json $(DISARM_DIR)/pins.txt $(DISARM_DIR)/picture.txt
	QT_QPA_PLATFORM=offscreen ZTU_DEF=$(DISARM_DIR)/final.def ZTU_CHANGE=$(DISARM_DIR)/picture.txt \
	    ZTU_PICTURE=$(DISARM_DIR)/change.png openroad -gui -exit -no_splash scripts/change_picture.tcl \
	    > $(DISARM_DIR)/picture.log 2>&1 || { tail -5 $(DISARM_DIR)/picture.log; exit 1; }
	@grep '^drawing' $(DISARM_DIR)/picture.log

# Sign-off of the change, then the project's own checks on it, each on its bad input as well
# The checks read the patched RTL and bench. The grade's spare report sets the 180 MHz change beside it.
DISARM_CHECKS = LAYOUT_DIR=$(DISARM_DIR) ECO_RECORD=$(DISARM_RECORD) LEAF_GATE_NETLIST=$(DISARM_DIR)/final.v CHECK_RTL="$(DISARM_RTL)" \
    CHECK_BENCH_FILES="$(addprefix $(DISARM_SRC)/,$(BENCH_FILES))" CHECK_BENCH_INC="$(addprefix $(DISARM_SRC)/,$(BENCH_INC))"
DISARM_SPARE_COMPARE := $(if $(filter 200,$(GRADE)),SPARE_COMPARE=$(REFERENCE_BUILD)/disarm/final.def,SPARE_COMPARE=)
signoff-disarm: disarm-all
	signoff run $(DISARM_CONFIG) -j $(THREADS) --out $(DISARM_DIR)/signoff
	$(MAKE) --no-print-directory GRADE=$(GRADE) THREADS=$(THREADS) $(DISARM_CHECKS) checks check-cases disarm-timing \
	    disarm-report disarm-cases disarm-lef-compare
	$(MAKE) --no-print-directory GRADE=$(GRADE) $(DISARM_CHECKS) spare-report SPARE_DEF=$(DISARM_DIR)/final.def \
	    $(DISARM_SPARE_COMPARE) CHECK_DIR=$(DISARM_DIR)/checks/final_spares

release-disarm: disarm-all
	signoff run $(DISARM_CONFIG) -j $(THREADS) --release --out $(DISARM_DIR)/signoff-release

# The change's function on its patched sources, for continuous integration
signoff-ci-disarm: $(DISARM_DESIGN)
	signoff run $(DISARM_CONFIG) -j $(THREADS) --only lock,design,bench,mutants --out $(DISARM_DIR)/signoff-ci

# Bench on RTL
bench:
	$(call simulate,$(BENCH_TOP),$(BENCH_FILES),$(BENCH_PLUSARGS))

# Four-state reset check
# The reset run checks every port in the first cycles after each reset, and here starts from unknown state.
FOUR_STATE_RUN := +test=resets
four-state:
	$(call simulate,$(BENCH_TOP),$(BENCH_FILES),$(FOUR_STATE_RUN))

# Sign-off
ifeq ($(GRADE),200)
# The grade's function at its own period, on its RTL
signoff-ci:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench --out $(BUILD)/signoff-ci

# The 180 MHz layout that the grade must match: floorplan, grid, pins and outline, and the abstract of
# release 1.2
ifndef REFERENCE_BUILT
reference:
	$(MAKE) --no-print-directory GRADE=180 THREADS=$(THREADS) finish eco-views
else
reference:
endif

# Abstract of the grade against that of release 1.2, which must have the same outline and pins
# The case moves one pin's shape by a track, which the comparison must refuse.
LEF_COMPARE := scripts/compare_lef.py
LEF_REFERENCE := $(REFERENCE_BUILD)/eco/ztu.lef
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

ifndef REFERENCE_BUILT
$(ZTU_PIN_REFERENCE): FORCE
	@$(MAKE) --no-print-directory GRADE=180 THREADS=$(THREADS) floorplan
endif

# The whole sign-off of release 1.3, the grade's own layout, then the project's own checks of what it does not
# measure, and each of them on its bad input
signoff-grade: all finish gds views reference
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS)
	$(MAKE) --no-print-directory GRADE=200 THREADS=$(THREADS) checks check-cases floorplan-check spare-report-case \
	    lef-compare lef-compare-case
	$(MAKE) --no-print-directory GRADE=200 spare-report SPARE_DEF=$(BUILD)/final.def \
	    SPARE_COMPARE=$(REFERENCE_BUILD)/final.def CHECK_DIR=$(BUILD)/checks/final_spares

# Release 1.4 on the grade: the layout of release 1.3 and the change on it, signed off with the project's checks
signoff: all finish gds views reference
	$(MAKE) --no-print-directory GRADE=200 THREADS=$(THREADS) signoff-disarm

# The release bars on the change
release: all finish gds views reference
	$(MAKE) --no-print-directory GRADE=200 THREADS=$(THREADS) release-disarm

# The release bars on release 1.3
release-grade: all finish gds views reference
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --release --out $(BUILD)/signoff-release
else ifdef DERIVATIVE
# The derivative's function on its RTL
signoff-ci: $(SYNTH_DESIGN)
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench --out $(BUILD)/signoff-ci

# Start of the deep-history derivative's frozen check: the routed 180 MHz layout of release 1.4 with its banks
# named as the derivative's 1024-word master, because the check reads the start with this design's macros alone. It
# compares only the ports and their order along each edge.
ifeq ($(GRADE),deep)
frozen-start: $(BUILD)/frozen_start.def
$(BUILD)/frozen_start.def: $(REFERENCE_BUILD)/disarm/final.def
	@mkdir -p $(BUILD)
	sed 's/RM_IHPSG13_2P_512x32_c2_bm_bist/RM_IHPSG13_2P_1024x32_c2_bm_bist/g' $< > $@
endif

# The 180 MHz floorplan gives the pins' edges and order. A run that has built it already passes REFERENCE_BUILT=1,
# so that layouts signed off side by side leave the 180 MHz build alone.
ifndef REFERENCE_BUILT
$(ZTU_PIN_REFERENCE): FORCE
	@$(MAKE) --no-print-directory GRADE=180 THREADS=$(THREADS) floorplan

# The 180 MHz layout of release 1.4, whose ports and pin order the derivative keeps
reference:
	$(MAKE) --no-print-directory GRADE=180 THREADS=$(THREADS) disarm-views
else
reference:
endif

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

# Abstract against that of the 180 MHz layout of release 1.4: the same pins, layers and sizes, on the same edges in
# the same order. The case swaps two east pins, which the comparison must refuse.
LEF_COMPARE := scripts/compare_lef.py
LEF_REFERENCE := $(REFERENCE_BUILD)/disarm/ztu.lef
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

# Pin table of the derivative's abstract for the integration notes, which must equal the committed one
PIN_TABLE := doc/$(GRADE)_pins.csv
pin-table: $(BUILD)/ztu.lef
	python3 scripts/pin_table.py $(BUILD)/ztu.lef $(BUILD)/pins.csv
	@cmp $(BUILD)/pins.csv $(PIN_TABLE) && echo "$(PIN_TABLE) equals the pins of $(BUILD)/ztu.lef" \
	    || { echo "FAIL $(PIN_TABLE) differs from the pins of $(BUILD)/ztu.lef"; exit 1; }

# Timing of the trigger's state register, and of the reset's clear of trig_en into it
# The derivative has the logic of release 1.4, in which clearing trig_en ends a holdoff, so a clk_q reset reaches
# the state register through the clear of cfg_trig_en. That path is timed with two clk_smp periods, as the reset
# register loads only at clk_q edges (make reset-alignment proves it).
clear-timing: $(BUILD)/final.odb $(BUILD)/final_slow.spef $(BUILD)/final_fast.spef
	@mkdir -p $(BUILD)/checks
	@echo 'u_trigger/state*_DFF_PP0_/D' > $(BUILD)/checks/state_pins.txt
	$(MAKE) --no-print-directory GRADE=$(GRADE) ECO_TIMING_DIR=$(BUILD) THREADS=$(THREADS) \
	    ECO_PINS=$(BUILD)/checks/state_pins.txt ECO_CLEAR_PATHS='$(DISARM_CLEAR_PATHS)' eco-timing

# The whole sign-off of the derivative, then the project's own checks of what it does not measure, and each of them
# on its bad input
signoff: all finish gds views reference $(if $(filter deep,$(GRADE)),frozen-start)
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --out $(BUILD)/signoff
	$(MAKE) --no-print-directory GRADE=$(GRADE) THREADS=$(THREADS) own-checks

# The project's own checks of the derivative, each also on its bad input
# The deep-history derivative adds the wire model's correlation with its extraction, its clock paths level by level,
# the distance of its leaf gates, and the proof of its pass start address.
DERIVATIVE_CHECKS := $(if $(filter deep,$(GRADE)),wire-correlation wire-correlation-case clock-levels clock-levels-case \
    leaf-gate-distance leaf-gate-distance-case pass-address pass-address-case)
own-checks: all finish gds views reference
	$(MAKE) --no-print-directory GRADE=$(GRADE) THREADS=$(THREADS) CHECK_RTL="$(SYNTH_RTL)" \
	    CHECK_BENCH_FILES="$(addprefix $(COMPACT_SRC)/,$(BENCH_FILES))" \
	    CHECK_BENCH_INC="$(addprefix $(COMPACT_SRC)/,$(BENCH_INC))" checks check-cases floorplan-check \
	    floorplan-check-order-case spare-report-case lef-compare lef-compare-case clear-timing pin-table \
	    reset-alignment reset-alignment-case ALIGNMENT_RTL="$(SYNTH_RTL)" power-equivalence power-equivalence-case \
	    $(DERIVATIVE_CHECKS)
	$(MAKE) --no-print-directory GRADE=$(GRADE) spare-report SPARE_DEF=$(BUILD)/final.def \
	    SPARE_COMPARE=$(REFERENCE_BUILD)/final.def CHECK_DIR=$(BUILD)/checks/final_spares
	$(MAKE) --no-print-directory GRADE=$(GRADE) THREADS=$(THREADS) power-estimate POWER_STAGE=final

# The release bars on the derivative
release: all finish gds views reference $(if $(filter deep,$(GRADE)),frozen-start)
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --release --out $(BUILD)/signoff-release
else
# The placement check measures the die for the area goal, so this run reads the placed layout.
# Function of release 1.2 on its RTL, and the placed base against the area goal
signoff-ci: $(BUILD)/place.def $(BASE_DIR)/design.json $(ECO_SYNTH)
	signoff run $(SIGNOFF_ECO_CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-ci
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,bench,placement,goals -D layout=place \
	    --out $(BUILD)/signoff-ci-base

# Every layout that the project ships, each signed off with the project's own checks of what the command does not
# measure, each on its bad input. They are the release 1.4 change on the HOLDOFF change of release 1.2 on the
# release 1.1 base, the release 1.4 change on the 200 MHz layout of release 1.3, the compact derivative and the
# deep-history derivative. All four are built first, one after the other, and then signed off side by side, each
# with four of the machine's 15 cores and a log of its own. Synthesis keeps THREADS, since the released netlists were made with it.
# REFERENCE_BUILT keeps the runs of the other two out of the 180 MHz build.
SIDE_THREADS ?= 4
SIDE_LOGS := $(LOG_DIR)/release
define side_by_side
	@rm -rf $(SIDE_LOGS); mkdir -p $(SIDE_LOGS); \
	run() { name=$$1; shift; start=$$(date +%s); \
	    if $(MAKE) --no-print-directory THREADS=$(SIDE_THREADS) REFERENCE_BUILT=1 "$$@" > $(SIDE_LOGS)/$$name.log 2>&1; \
	    then echo "== $$name passed in $$(($$(date +%s) - start)) s"; \
	    else echo "== $$name FAILED in $$(($$(date +%s) - start)) s, the end of $(SIDE_LOGS)/$$name.log:"; \
	        tail -n 30 $(SIDE_LOGS)/$$name.log | sed 's/^/   /'; echo failed > $(SIDE_LOGS)/$$name.failed; fi; }; \
	run 180 $(1) & run 200 GRADE=200 $(2) & run compact GRADE=compact $(3) & run deep GRADE=deep $(3) & wait; \
	grep -h -E '^SIGNOFF ' $(SIDE_LOGS)/*.log; \
	test -z "$$(ls $(SIDE_LOGS)/*.failed 2>/dev/null)"
endef

signoff: all finish gds views eco-all disarm-all
	$(MAKE) --no-print-directory GRADE=200 THREADS=$(THREADS) all finish gds views disarm-all
	$(MAKE) --no-print-directory GRADE=compact THREADS=$(THREADS) all finish gds views reference
	$(MAKE) --no-print-directory GRADE=deep THREADS=$(THREADS) all finish gds views reference
	$(call side_by_side,signoff-disarm,signoff-disarm,signoff)

# The whole sign-off of release 1.2, with the project's own checks on the change
ECO_CHECKS := LAYOUT_DIR=$(ECO_DIR) ECO_RECORD=$(ECO_DIR)/record.json
signoff-eco: all finish gds views eco-all
	signoff run $(SIGNOFF_ECO_CONFIG) -j $(THREADS)
	$(MAKE) --no-print-directory THREADS=$(THREADS) $(ECO_CHECKS) checks eco-timing eco-report eco-cases
	$(MAKE) --no-print-directory $(ECO_CHECKS) spare-report SPARE_DEF=$(ECO_DIR)/final.def \
	    CHECK_DIR=$(ECO_DIR)/checks/final_spares

# The whole sign-off of the release 1.1 base, with its own checks
signoff-base: all finish gds views
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS)
	$(MAKE) --no-print-directory THREADS=$(THREADS) checks
	$(MAKE) --no-print-directory spare-report SPARE_DEF=$(BUILD)/final.def CHECK_DIR=$(BUILD)/checks/final_spares

# The release bars on every layout of release 1.5, in which nothing may be open
release: all finish gds views eco-all disarm-all
	$(MAKE) --no-print-directory GRADE=200 THREADS=$(THREADS) all finish gds views disarm-all
	$(MAKE) --no-print-directory GRADE=compact THREADS=$(THREADS) all finish gds views reference
	$(MAKE) --no-print-directory GRADE=deep THREADS=$(THREADS) all finish gds views reference
	$(call side_by_side,release-disarm,release-disarm,release)

# Release 1.4 alone: the change on both layouts, one after the other
signoff-release-1.4: all finish gds views eco-all
	$(MAKE) --no-print-directory THREADS=$(THREADS) signoff-disarm
	$(MAKE) --no-print-directory GRADE=200 THREADS=$(THREADS) signoff

# The release bars on release 1.2
release-eco: all finish gds views eco-all
	signoff run $(SIGNOFF_ECO_CONFIG) -j $(THREADS) --release --out $(BUILD)/signoff-release

# Any target of the 200 MHz grade, or of a derivative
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
# Equivalence of each module that the release 1.6 patch changes with its copy of release 1.4, at every output in every
# cycle from reset, unbounded. The reference copies take the prefix reference_. The clock gate is modelled by the
# latch and AND of formal/cells.sv, and the clocks become inputs sampled at every step.
.PHONY: power-equivalence power-equivalence-case
POWER_PROOF_DIR := $(BUILD)/formal/power
POWER_PROOF_MODULES := ztu_regfile:clk_q:rst_q_sync_n:LEVELS=1 ztu_crossing:clk:rst_n ztu_zone_eval:clk_seg:rst_seg_sync_n ztu_sample_ctrl:clk:rst_n \
    ztu_trigger:clk_seg:rst_seg_sync_n:LEVELS=1
POWER_PROOF_SOURCES := $(BUILD)/src/rtl
POWER_PROOF_LIMITS := -F 10 -T 1800
# The deep-history derivative is proved against release 1.4 with its own change, which eco/release_1.7_reference.patch
# makes without the clock gating, because its need bound lies in a block that release 1.6 rewrote. The proof then
# also holds the two patches of the derivative to the same function.
ifeq ($(GRADE),deep)
POWER_REFERENCE_PATCHES := eco/release_1.4.patch eco/release_1.7_reference.patch
else
POWER_REFERENCE_PATCHES := eco/release_1.4.patch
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
	@echo "power equivalence: proving $(1) against release 1.4"
	@TMPDIR=/tmp timeout 2400 yosys-abc -c "read_aiger $(5)/miter.aig; print_stats; dprove -v $(POWER_PROOF_LIMITS)" \
	    > $(5)/proof.log 2>&1; echo "exit $$?" >> $(5)/proof.log
endef

# Copies of release 1.4 with the prefix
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
	    echo "power equivalence: $(word 1,$(1)) equals release 1.4 at every output, $$(grep -m1 '^Networks' \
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
# running, since each needs the one before, and a failed flow step stops only its own chain. The grade's and the
# derivatives' floorplans take their pins from the 180 MHz floorplan, so they wait past their synthesis until the
# 180 MHz placement is done or has failed.
CI_FLOW := synth floorplan pdn global spares place layout-check equiv
CI_AFTER := signoff-ci early spare-report spare-report-case spare-report-eco-case floorplan-check \
    floorplan-check-cases leaf-gates check-cases net-resistance-case base-case signoff-ci-disarm
CI_GRADE_FLOW := $(addprefix grade-,$(CI_FLOW))
CI_GRADE_AFTER := $(addprefix grade-,signoff-ci early spare-report spare-report-case floorplan-check signoff-ci-disarm)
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
