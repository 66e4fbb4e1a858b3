# Layout flow from RTL to GDS and the hand-off views
#
# Every stage saves a database and a DEF. A stage reruns when the content of its inputs changes: its .inputs file
# holds their checksums and settings and is rewritten only when they differ.

TOP ?= flint_hse
THREADS ?= 4
BUILD_DIR ?= build/$(TOP)
RTL_FILES ?= rtl/flint_pkg.sv $(filter-out rtl/flint_pkg.sv,$(sort $(wildcard rtl/*.sv)))
PYTHON ?= python3

include flow/settings.mk

B := $(BUILD_DIR)
VIEWS := $(B)/views
SRAM_LIBS := $(SRAM_MACROS:%=$(VIEWS)/%.lib)
SRAM_LEFS := $(SRAM_MACROS:%=$(VIEWS)/%.lef)

export TOP THREADS RTL_FILES PLATFORM_DIR TECH_LEF CELL_LEF SLOW_LIB FAST_LIB SRAM_LIBS SRAM_LEFS SRAM_MACROS
export DONT_USE_CELLS SYNTH_DONT_USE FLOW_SDC CORE_UTILIZATION CORE_ASPECT CORE_MARGIN SITE SIGNAL_LAYERS CLOCK_LAYERS
export MACRO_HALO MACRO_TOP_PITCH MACRO_TOP_OFFSET CHANNEL_TRACK_SHARE CHANNEL_MOUTH LANE_CHANNEL WEST_SHARE
export MIDDLE_SHARE NORTH_STRIP GPL_OPTIONS PIN_PITCH_SIDE PIN_PITCH_SOUTH PIN_LAYER_SIDE PIN_LAYER_SOUTH POWER_NET GROUND_NET
export STRAP_MET4_WIDTH STRAP_MET4_PITCH STRAP_MET5_WIDTH STRAP_MET5_PITCH TAP_CELL TAP_DISTANCE PLACE_DENSITY GPL_PADDING
export CORE_SIZE PORT_REGISTER_OFFSET
export SPARE_PITCH SPARE_REACH SPARE_SOUTH_CLEARANCE SPARE_GROUP_SPACING
export TIE_CELL SCAN_CHAINS SCAN_PCLK_CHAINS RC_RULES_MAX RC_RULES_MIN CTS_MAX_SKEW CTS_OPTIONS SETUP_MARGIN HOLD_MARGIN
TRUNK_SETTINGS := TRUNK_GATE_SINKS TRUNK_GATE_SPAN TRUNK_SUBTREE_SINKS TRUNK_SUBTREE_SPAN TRUNK_LEAF_BUFFER TRUNK_INVERTER TRUNK_TAP_BUFFER TRUNK_SEGMENT TRUNK_TAP_SINKS TRUNK_ROW_SPAN \
    TRUNK_COLUMN_WIDTH TRUNK_CHANNEL_GAP TRUNK_NODE_TAPS TRUNK_BRANCH_TAPS TRUNK_EXPRESS_ROWS TRUNK_PAD_CELLS TRUNK_LEAD TRUNK_SRAM_LEAD TRUNK_TOLERANCE TRUNK_PAD_ROUNDS
export $(TRUNK_SETTINGS)
export PORT_CLOCK_LEAD PORT_CLOCK_DELAY_CELL CLOSURE_SETUP_MARGIN CLOSURE_HOLD_MARGIN HIT_DELAY_CELLS HIT_PAIR_FIRST HIT_PAIR_SECOND HIT_CLOCK_GAP HIT_CLOCK_SIZES HIT_CLOCK_MAX_SLEW HIT_SETUP_OFFSET HIT_HOLD_OFFSET GRT_ADJUSTMENTS DIODE_CELL ANTENNA_MARGIN DROUTE_END_ITER FILL_CELLS CUT_RESISTANCE
TREE_TARGETS := $(TREE_MAX_INSERTION) $(TREE_MAX_SPREAD) $(TREE_PORT_WINDOW) $(TREE_GATED_WINDOW) $(TREE_SRAM_WINDOW) \
    $(TREE_MIN_HIT_SLACK)
export TREE_MAX_INSERTION TREE_MAX_SPREAD TREE_PORT_WINDOW TREE_GATED_WINDOW TREE_SRAM_WINDOW TREE_MIN_HIT_SLACK
# The tree check times each corner in a session of its own, started from the flow's scripts
export LAYOUT_COMMAND = $(LAYOUT)
export RESULTS := $(B)
export LEF_FILES := $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)

FLOW_COMMON := flow/common.tcl
TREE_SCRIPTS := flow/clock_tree.tcl flow/tree_corner.tcl
HIT_PORT_SCRIPTS := flow/hit_port.tcl flow/hit_balance.tcl flow/clock_tree.tcl

.PHONY: synth floorplan place cts grt route final gds handoff ci-flow check-floorplan check-floorplan-cases early
.PHONY: flow-clean FORCE
.DELETE_ON_ERROR:
FORCE:

synth: $(B)/1_synth.v
floorplan: $(B)/2_6_taps.odb
place: $(B)/3_3_place.odb $(B)/3_3_place.png
cts: $(B)/4_1_cts.odb $(B)/4_1_cts_clock.rpt
grt: $(B)/5_1_grt.odb $(B)/5_1_grt_congestion.png
route: $(B)/5_2_route.odb
final: $(B)/6_final.odb $(B)/6_final_clock.rpt $(B)/6_final.png
gds: $(B)/6_final.gds
HANDOFF_DIR := $(B)/handoff
ci-flow: check-floorplan check-floorplan-cases $(B)/equiv/pass

# Floorplan and scan targets of the placed design, with the die area goal of the sign-off limits
PLACED_DEF ?= $(B)/3_3_place.def
SIGNOFF_LIMITS ?= $(SIGNOFF_CONFIG:.toml=.limits.toml)
FLOORPLAN_CHECK = $(PYTHON) flow/check_floorplan.py --results $(B) --placed $(PLACED_DEF) --lef $(LEF_FILES) \
    --limits $(SIGNOFF_LIMITS)
check-floorplan: $(B)/3_3_place.odb
	$(FLOORPLAN_CHECK)

# Bad outlines, each of which the check must fail with the given line: $(call floorplan_case,OUTLINE,LINE)
define floorplan_case
if $(FLOORPLAN_CHECK) --outline $(1) > $(B)/$(basename $(notdir $(1))).log 2>&1; then \
    echo "floorplan check passed $(1)"; false; fi
grep '^FAIL $(2)' $(B)/$(basename $(notdir $(1))).log
endef

check-floorplan-cases: $(B)/3_3_place.odb
	$(call floorplan_case,tests/outline_aspect.json,die aspect)
	$(call floorplan_case,tests/outline_area.json,die area)

# Reach of the spare cells at the slow corner, which sets the pitch of the spare groups
.PHONY: spare-reach
spare-reach: | $(B)
	$(LAYOUT) -log $(B)/spare_reach.log flow/spare_reach.tcl

# Constraints and taps of the placed design, judged by sign-off
early: $(B)/3_3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(B)/3_3_place.def

flow-clean:
	rm -rf $(B)

$(B) $(VIEWS) $(HANDOFF_DIR):
	mkdir -p $@

# Input checksums of a stage: $(1) stage, $(2) files, $(3) settings
define stage_inputs
$(B)/$(1).inputs: FORCE $(2) | $(B)
	@{ sha256sum $(2); printf '%s\n' $(3); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# Run-time SRAM views. The Liberty copy drops the 0.04 ns pin slew limit, which the constraints replace, and the LEF
# copy gives each input pin a gate area, so that antenna repair sees the nets into the macros.
$(VIEWS)/%.lib: $(SRAM_DIR)/lib/%_TT_1p8V_25C.lib | $(VIEWS)
	sed '/max_transition *: *0\.04 *;/d' $< > $@

$(VIEWS)/%.lef: $(SRAM_DIR)/lef/%.lef | $(VIEWS)
	awk '/^ *PIN /{pin=1} /DIRECTION INPUT/{if (pin) {print; print "      ANTENNAGATEAREA 0.06 ;"; next}} /^ *END /{pin=0} {print}' $< > $@

# Synthesis
$(eval $(call stage_inputs,1_synth,$(RTL_FILES) tools/synth.tcl $(FLOW_SDC) $(SRAM_LIBS) $(SRAM_LEFS),$(SYNTH_DONT_USE) $(SLOW_LIB)))
$(B)/1_synth.v: $(B)/1_synth.inputs
	SYNTH_SDC="$(FLOW_SDC)" SYNTH_STAGES=$(B)/1_synth_stages SYNTH_REPORT=$(B)/1_synth_cells.rpt \
	SYNTH_NETLIST=$@.new $(SYNTHESIZE) > $(B)/1_synth.log 2>&1
	mv $@.new $@

# Floorplan: outline from the scan netlist's area
$(eval $(call stage_inputs,2_1_floorplan,$(B)/1_synth.v flow/floorplan.py flow/floorplan.tcl $(FLOW_COMMON) $(FLOW_SDC) $(SRAM_LEFS) $(SRAM_LIBS),$(CORE_UTILIZATION) $(CORE_ASPECT) $(CORE_MARGIN) $(CORE_SIZE) $(SIGNAL_LAYERS)))
$(B)/2_1_floorplan.odb: $(B)/2_1_floorplan.inputs
	$(PYTHON) flow/floorplan.py --netlist $(B)/1_synth.v --lef $(LEF_FILES) --utilization $(CORE_UTILIZATION) \
	    --aspect $(CORE_ASPECT) --margin $(CORE_MARGIN) $(if $(CORE_SIZE),--core-size $(CORE_SIZE)) --site $(SITE) --tcl $(B)/2_1_outline.tcl --json $(B)/2_1_outline.json
	$(LAYOUT) -log $(B)/2_1_floorplan.log flow/floorplan.tcl

$(B)/2_1_outline.json $(B)/2_1_outline.tcl: $(B)/2_1_floorplan.odb ;
$(B)/2_3_macro_plan.json $(B)/2_3_macro_plan.tcl: $(B)/2_3_macros.odb ;

# Scan flop swap
$(eval $(call stage_inputs,2_2_scan,$(B)/2_1_floorplan.odb flow/scan_swap.tcl $(FLOW_COMMON),))
$(B)/2_2_scan.odb: $(B)/2_2_scan.inputs
	$(LAYOUT) -log $(B)/2_2_scan.log flow/scan_swap.tcl

# Macro placement
$(eval $(call stage_inputs,2_3_macros,$(B)/2_2_scan.odb $(B)/2_1_outline.json flow/macro_place.py flow/macros.tcl $(FLOW_COMMON),$(MACRO_HALO) $(MACRO_TOP_PITCH) $(MACRO_TOP_OFFSET) $(CHANNEL_TRACK_SHARE) $(CHANNEL_MOUTH) $(LANE_CHANNEL) $(WEST_SHARE) $(MIDDLE_SHARE) $(NORTH_STRIP)))
$(B)/2_3_macros.odb: $(B)/2_3_macros.inputs
	$(PYTHON) flow/macro_place.py --outline $(B)/2_1_outline.json --lef $(TECH_LEF) $(SRAM_LEFS) \
	    --tcl $(B)/2_3_macro_plan.tcl --json $(B)/2_3_macro_plan.json
	$(LAYOUT) -log $(B)/2_3_macros.log flow/macros.tcl

# Pin placement
$(eval $(call stage_inputs,2_4_pins,$(B)/2_3_macros.odb $(B)/2_1_outline.json flow/pins.py flow/pins.tcl $(FLOW_COMMON),$(PIN_PITCH_SIDE) $(PIN_PITCH_SOUTH) $(PIN_LAYER_SIDE) $(PIN_LAYER_SOUTH)))
$(B)/2_4_pins.odb: $(B)/2_4_pins.inputs
	$(PYTHON) flow/pins.py --outline $(B)/2_1_outline.json --tcl $(B)/2_4_pin_plan.tcl
	$(LAYOUT) -log $(B)/2_4_pins.log flow/pins.tcl

# Power grid
$(eval $(call stage_inputs,2_5_pdn,$(B)/2_4_pins.odb flow/pdn.tcl $(FLOW_COMMON),$(POWER_NET) $(GROUND_NET) $(STRAP_MET4_WIDTH) $(STRAP_MET4_PITCH) $(STRAP_MET5_WIDTH) $(STRAP_MET5_PITCH)))
$(B)/2_5_pdn.odb: $(B)/2_5_pdn.inputs
	$(LAYOUT) -log $(B)/2_5_pdn.log flow/pdn.tcl

# Supply sources of the sign-off configuration, at the ends of the grid's met5 straps: power-sources fails when the
# configuration's generated block differs from the level's grid, and power-sources-write rewrites the block
.PHONY: power-sources power-sources-write
POWER_SOURCES = $(PYTHON) flow/power_sources.py --def $(B)/2_5_pdn.def --nets $(POWER_NET) $(GROUND_NET) \
    --toml $(SIGNOFF_CONFIG)
power-sources: $(B)/2_5_pdn.odb
	$(POWER_SOURCES)

power-sources-write: $(B)/2_5_pdn.odb
	$(POWER_SOURCES) --write

# Taps
$(eval $(call stage_inputs,2_6_taps,$(B)/2_5_pdn.odb flow/taps.tcl $(FLOW_COMMON),$(TAP_CELL) $(TAP_DISTANCE)))
$(B)/2_6_taps.odb: $(B)/2_6_taps.inputs
	$(LAYOUT) -log $(B)/2_6_taps.log flow/taps.tcl

# Global placement
$(eval $(call stage_inputs,3_1_gpl,$(B)/2_6_taps.odb flow/global_place.tcl $(FLOW_COMMON) $(FLOW_SDC),$(PLACE_DENSITY) $(GPL_OPTIONS) $(GPL_PADDING) $(PORT_REGISTER_OFFSET) $(SPARE_PITCH) $(SPARE_REACH) $(SPARE_SOUTH_CLEARANCE) $(SPARE_GROUP_SPACING) $(DONT_USE_CELLS)))
$(B)/3_1_gpl.odb: $(B)/3_1_gpl.inputs
	$(LAYOUT) -log $(B)/3_1_gpl.log flow/global_place.tcl

# Scan stitch by location
$(eval $(call stage_inputs,3_2_stitch,$(B)/3_1_gpl.odb flow/scan_stitch.tcl $(FLOW_COMMON),$(SCAN_CHAINS) $(SCAN_PCLK_CHAINS)))
$(B)/3_2_stitch.odb: $(B)/3_2_stitch.inputs
	$(LAYOUT) -log $(B)/3_2_stitch.log flow/scan_stitch.tcl

# Repair and detailed placement
$(eval $(call stage_inputs,3_3_place,$(B)/3_2_stitch.odb flow/place.tcl $(FLOW_COMMON) $(FLOW_SDC),$(TIE_CELL) $(DONT_USE_CELLS)))
$(B)/3_3_place.odb: $(B)/3_3_place.inputs
	$(LAYOUT) -log $(B)/3_3_place.log flow/place.tcl

# Clock tree and repair
$(eval $(call stage_inputs,4_1_cts,$(B)/3_3_place.odb $(B)/2_3_macro_plan.tcl flow/cts.tcl flow/clock_trunk.tcl $(FLOW_COMMON) $(TREE_SCRIPTS) $(HIT_PORT_SCRIPTS) signoff/pending $(FLOW_SDC),$(CTS_MAX_SKEW) $(CTS_OPTIONS) $(foreach name,$(TRUNK_SETTINGS),$($(name))) $(SETUP_MARGIN) $(HOLD_MARGIN) $(TREE_TARGETS) $(PORT_CLOCK_LEAD) $(PORT_CLOCK_DELAY_CELL) $(HIT_CLOCK_GAP) $(HIT_CLOCK_SIZES) $(HIT_CLOCK_MAX_SLEW) $(HIT_DELAY_CELLS) $(HIT_PAIR_FIRST) $(HIT_PAIR_SECOND) $(HIT_SETUP_OFFSET) $(HIT_HOLD_OFFSET) $(DONT_USE_CELLS)))
$(B)/4_1_cts.odb: $(B)/4_1_cts.inputs
	$(LAYOUT) -log $(B)/4_1_cts.log flow/cts.tcl

# Global route, repair on the routes and antennas
$(eval $(call stage_inputs,5_1_grt,$(B)/4_1_cts.odb flow/global_route.tcl $(FLOW_COMMON) $(FLOW_SDC),$(GRT_ADJUSTMENTS) $(DIODE_CELL) $(ANTENNA_MARGIN) $(SETUP_MARGIN) $(HOLD_MARGIN) $(DONT_USE_CELLS)))
$(B)/5_1_grt.odb: $(B)/5_1_grt.inputs
	$(LAYOUT) -log $(B)/5_1_grt.log flow/global_route.tcl

# Map of the global route's overflow
$(B)/5_1_grt_congestion.png: $(B)/5_1_grt.odb flow/congestion_map.py
	$(PYTHON) flow/congestion_map.py --report $(B)/5_1_grt_congestion.rpt --outline $(B)/2_1_outline.json \
	    --plan $(B)/2_3_macro_plan.json --image $@

# Detailed route and filler cells
$(eval $(call stage_inputs,5_2_route,$(B)/5_1_grt.odb flow/detail_route.tcl $(FLOW_COMMON) $(FLOW_SDC),$(DROUTE_END_ITER) $(FILL_CELLS) $(DIODE_CELL) $(ANTENNA_MARGIN)))
$(B)/5_2_route.odb: $(B)/5_2_route.inputs
	$(LAYOUT) -log $(B)/5_2_route.log flow/detail_route.tcl

# Closure round on the routed database for the last setup and hold misses
$(eval $(call stage_inputs,5_3_closure,$(B)/5_2_route.odb flow/closure.tcl $(HIT_PORT_SCRIPTS) $(FLOW_COMMON) $(FLOW_SDC),$(CLOSURE_SETUP_MARGIN) $(CLOSURE_HOLD_MARGIN) $(HIT_DELAY_CELLS) $(HIT_PAIR_FIRST) $(HIT_PAIR_SECOND) $(HIT_SETUP_OFFSET) $(HIT_HOLD_OFFSET) $(RC_RULES_MAX) $(RC_RULES_MIN) $(GRT_ADJUSTMENTS) $(DROUTE_END_ITER) $(FILL_CELLS) $(DIODE_CELL) $(ANTENNA_MARGIN) $(DONT_USE_CELLS)))
$(B)/5_3_closure.odb: $(B)/5_3_closure.inputs
	$(LAYOUT) -log $(B)/5_3_closure.log flow/closure.tcl

# Final database, netlist, SDC, parasitics and timing reports, from the routed database
FINAL_FROM ?= 5_3_closure
$(eval $(call stage_inputs,6_final,$(B)/$(FINAL_FROM).odb flow/final.tcl $(FLOW_COMMON) $(FLOW_SDC),$(RC_RULES_MAX) $(RC_RULES_MIN)))
$(B)/6_final.odb: $(B)/6_final.inputs
	FINAL_FROM=$(FINAL_FROM) $(LAYOUT) -log $(B)/6_final.log flow/final.tcl
$(B)/6_final_func.v: $(B)/6_final.odb ;

# GDS: the final DEF with the kit's cell layouts and the SRAM layouts
$(B)/6_final.gds: $(B)/6_final.odb flow/gds.py
	$(PYTHON) flow/gds.py --def $(B)/6_final.def --tech $(PLATFORM_DIR)/sky130hd.lyt --lef $(LEF_FILES) \
	    --gds $(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds $(SRAM_MACROS:%=$(SRAM_DIR)/gds/%.gds) --out $@ \
	    > $(B)/6_final_gds.log 2>&1

# Hand-off views: GDS, abstract and netlist, the constraints of each mode, and a timing view with its parasitics at
# each corner. The parasitics come from OpenROAD's extractor with the kit's rules and cut resistances, as sign-off
# extracts them, because the final stage's own extraction also counts via pads and the cells' metal
# (runs/handoff_extraction.rst). Timing reports of each mode time the final database on these parasitics, setup at the
# slow corner and hold at the fast one, and a fresh session of each mode loads every view.
HANDOFF_MODES := func shift
HANDOFF_SDC_func := $(FUNC_SDC)
HANDOFF_SDC_shift := $(SHIFT_SDC)
HANDOFF_SLOW := $(firstword $(HANDOFF_CORNERS))
HANDOFF_FAST := $(lastword $(HANDOFF_CORNERS))
HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/$(TOP),.gds .lef .v $(HANDOFF_MODES:%=_%.sdc) $(HANDOFF_CORNERS:%=_%.lib) \
    $(HANDOFF_CORNERS:%=_%.spef))
HANDOFF_REPORTS := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(mode)_setup_$(HANDOFF_SLOW).rpt \
    $(HANDOFF_DIR)/$(mode)_hold_$(HANDOFF_FAST).rpt)
HANDOFF_CHECKS := $(HANDOFF_MODES:%=$(HANDOFF_DIR)/check_%.log)
HANDOFF_EXCERPT := runs/handoff_$(LEVEL).rst
corner_lib = $(CELL_LIB_DIR)/sky130_fd_sc_hd__$(1).lib
handoff_spef = $(HANDOFF_DIR)/$(TOP)_$(1).spef
check_corner = $(if $(filter setup,$(1)),$(HANDOFF_SLOW),$(HANDOFF_FAST))

# The same reports on the final stage's own parasitics, for the release record only
FINAL_REPORT_DIR := $(B)/final_timing
FINAL_SPEF_$(HANDOFF_SLOW) := $(B)/6_final_slow.spef
FINAL_SPEF_$(HANDOFF_FAST) := $(B)/6_final_fast.spef
FINAL_REPORTS := $(subst $(HANDOFF_DIR)/,$(FINAL_REPORT_DIR)/,$(HANDOFF_REPORTS))

.PHONY: handoff-excerpt
handoff: $(HANDOFF_VIEWS) $(HANDOFF_REPORTS) $(HANDOFF_CHECKS)

$(FINAL_REPORT_DIR):
	mkdir -p $@

$(B)/6_final.def $(B)/6_final_slow.spef $(B)/6_final_fast.spef: $(B)/6_final.odb ;

$(HANDOFF_DIR)/$(TOP).gds: $(B)/6_final.gds | $(HANDOFF_DIR)
	cp $< $@

# Abstract and netlist
$(eval $(call stage_inputs,handoff_block,$(B)/6_final.odb flow/handoff.tcl $(FLOW_COMMON),$(TAP_CELL) $(FILL_CELLS)))
$(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_DIR)/$(TOP).v &: $(B)/handoff_block.inputs | $(HANDOFF_DIR)
	VIEW=block VIEW_LIB=$(SLOW_LIB) HANDOFF_DIR=$(HANDOFF_DIR) $(LAYOUT) -log $(HANDOFF_DIR)/block.log flow/handoff.tcl

# Parasitics of each corner, from the final DEF
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call stage_inputs,handoff_$(corner)_spef,$(B)/6_final.def \
    flow/handoff_parasitics.tcl $(RC_RULES_$(corner)) $(SRAM_LEFS),$(TECH_LEF) $(CELL_LEF) $(CUT_RESISTANCE))))
$(HANDOFF_DIR)/$(TOP)_%.spef: $(B)/handoff_%_spef.inputs | $(HANDOFF_DIR)
	VIEW=$* VIEW_RULES=$(RC_RULES_$*) VIEW_SPEF=$@.new openroad -no_splash -threads $(THREADS) -exit \
	    flow/handoff_parasitics.tcl > $(HANDOFF_DIR)/$*_spef.log 2>&1
	mv $@.new $@

# Constraints of each mode, with the reference registers of the slow corner
$(foreach mode,$(HANDOFF_MODES),$(eval $(call stage_inputs,handoff_$(mode)_sdc,$(B)/6_final.odb \
    $(call handoff_spef,$(HANDOFF_SLOW)) flow/handoff.tcl $(FLOW_COMMON) $(HANDOFF_SDC_$(mode)) $(SRAM_LIBS),$(SLOW_LIB))))
$(HANDOFF_DIR)/$(TOP)_%.sdc: $(B)/handoff_%_sdc.inputs | $(HANDOFF_DIR)
	VIEW=sdc MODE=$* VIEW_SDC="$(HANDOFF_SDC_$*)" VIEW_LIB=$(SLOW_LIB) VIEW_SPEF=$(call handoff_spef,$(HANDOFF_SLOW)) \
	    HANDOFF_DIR=$(HANDOFF_DIR) $(LAYOUT) -log $(HANDOFF_DIR)/$*_sdc.log flow/handoff.tcl

# Timing view of each corner
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call stage_inputs,handoff_$(corner),$(B)/6_final.odb \
    $(call handoff_spef,$(corner)) flow/handoff.tcl $(FLOW_COMMON) $(FUNC_SDC) $(SRAM_LIBS),$(call corner_lib,$(corner)))))
$(HANDOFF_DIR)/$(TOP)_%.lib: $(B)/handoff_%.inputs | $(HANDOFF_DIR)
	VIEW=$* VIEW_LIB=$(call corner_lib,$*) VIEW_SPEF=$(call handoff_spef,$*) VIEW_SDC="$(FUNC_SDC)" \
	    HANDOFF_DIR=$(HANDOFF_DIR) $(LAYOUT) -log $(HANDOFF_DIR)/$*.log flow/handoff.tcl

# Timing report of one mode: $(call timing_report,FOLDER,MODE,CHECK,PARASITICS)
report_inputs = $(B)/6_final.odb $(2) flow/handoff_timing.tcl $(FLOW_COMMON) $(HANDOFF_SDC_$(1)) $(SRAM_LIBS)
define timing_report
$(call stage_inputs,$(notdir $(1))_$(2)_$(3),$(call report_inputs,$(2),$(4)),$(call corner_lib,$(call check_corner,$(3))))
$(1)/$(2)_$(3)_$(call check_corner,$(3)).rpt: $(B)/$(notdir $(1))_$(2)_$(3).inputs | $(1)
	MODE=$(2) CHECK=$(3) CORNER=$(call check_corner,$(3)) VIEW_SDC="$(HANDOFF_SDC_$(2))" \
	    VIEW_LIB=$(call corner_lib,$(call check_corner,$(3))) VIEW_SPEF=$(4) REPORT=$$@ \
	    $$(LAYOUT) -log $(1)/$(2)_$(3).log flow/handoff_timing.tcl
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach check,setup hold, \
    $(eval $(call timing_report,$(HANDOFF_DIR),$(mode),$(check),$(call handoff_spef,$(call check_corner,$(check))))) \
    $(eval $(call timing_report,$(FINAL_REPORT_DIR),$(mode),$(check),$(FINAL_SPEF_$(call check_corner,$(check)))))))

# Every view loads into a fresh session, and each mode's constraints fit the netlist
$(foreach mode,$(HANDOFF_MODES),$(eval $(call stage_inputs,handoff_check_$(mode),$(filter-out %.gds,$(HANDOFF_VIEWS)) \
    flow/handoff.tcl $(FLOW_COMMON) $(SRAM_LIBS),$(SLOW_LIB) $(HANDOFF_CORNERS))))
$(HANDOFF_DIR)/check_%.log: $(B)/handoff_check_%.inputs | $(HANDOFF_DIR)
	VIEW=check MODE=$* VIEW_LIB=$(SLOW_LIB) HANDOFF_CORNERS="$(HANDOFF_CORNERS)" HANDOFF_DIR=$(HANDOFF_DIR) \
	    $(LAYOUT) -log $@ flow/handoff.tcl

# Lines of the reports for the release record, beside those on the final stage's own parasitics and sign-off's, which
# must have run
SIGNOFF_TIMING ?= build/signoff/$(basename $(notdir $(SIGNOFF_CONFIG)))/timing
handoff-excerpt: $(HANDOFF_REPORTS) $(HANDOFF_CHECKS) $(FINAL_REPORTS)
	$(PYTHON) flow/handoff_excerpt.py --design "$(LEVEL_NAME)" --database $(B)/6_final.odb \
	    --reports $(HANDOFF_REPORTS) --checks $(HANDOFF_CHECKS) --final-reports $(FINAL_REPORTS) \
	    --signoff $(SIGNOFF_TIMING) $(if $(COMMIT),--commit $(COMMIT)) --out $(HANDOFF_EXCERPT)

# Clock latency and skew, the SRAM clock pins against the lane registers, and the tree targets; the final stage's on
# extracted parasitics
FINAL_SPEF := SPEF_SLOW=$(B)/6_final_slow.spef SPEF_FAST=$(B)/6_final_fast.spef
$(B)/%_clock.rpt: $(B)/%.odb flow/clock_report.tcl $(TREE_SCRIPTS)
	STAGE=$* REPORT=$@ $(LAYOUT) -log $(B)/$*_clock.log flow/clock_report.tcl

$(B)/6_final_clock.rpt: $(B)/6_final.odb flow/clock_report.tcl $(TREE_SCRIPTS)
	STAGE=6_final REPORT=$@ $(FINAL_SPEF) $(LAYOUT) -log $(B)/6_final_clock.log flow/clock_report.tcl

# The tree targets alone on a saved stage, which fails on a miss: make tree-check STAGE=4_1_cts
.PHONY: tree-check
tree-check:
	test -f $(B)/$(STAGE).odb
	STAGE=$(STAGE) $(if $(filter 6_final,$(STAGE)),$(FINAL_SPEF)) $(LAYOUT) -log $(B)/$(STAGE)_tree_check.log \
	    flow/tree_check.tcl

# A bad input for the tree check: a copy of a stage with one hit port register clocked through a delay buffer
$(B)/%_late_port.odb: $(B)/%.odb tests/late_port_register.tcl
	STAGE=$* $(LAYOUT) -log $(B)/$*_late_port.log tests/late_port_register.tcl

# Failing setup endpoints of a stage in functional mode, by unit and path class
$(B)/%_paths.txt: $(B)/%.odb flow/path_classes.tcl
	STAGE=$* REPORT=$@ TREE_BUILT=$(if $(filter 2_% 3_%,$*),0,1) FLOW_SDC="$(FUNC_SDC)" \
	    $(LAYOUT) -log $(B)/$*_paths.log flow/path_classes.tcl

.PRECIOUS: $(B)/%_paths.txt
$(B)/%_paths.rpt: $(B)/%_paths.txt flow/path_classes.py
	$(PYTHON) flow/path_classes.py --examples 3 $< > $@

# Netlists of the placed design
$(B)/3_3_place_func.v: $(B)/3_3_place.odb flow/netlist.tcl
	STAGE=3_3_place $(LAYOUT) -log $(B)/3_3_netlist.log flow/netlist.tcl

# Pictures of a stage
$(B)/%.png: $(B)/%.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(B)/$*.def IMAGE=$@ openroad -no_splash -exit flow/picture.tcl \
	    > $(B)/$*_picture.log 2>&1
