# Layout flow from RTL to a placed design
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
export MACRO_HALO MACRO_TOP_PITCH MACRO_TOP_OFFSET CHANNEL_TRACK_SHARE CHANNEL_MOUTH WEST_SHARE LANE_SHARE
export MIDDLE_SHARE SOUTH_SHARE PIN_PITCH_SIDE PIN_PITCH_SOUTH PIN_LAYER_SIDE PIN_LAYER_SOUTH POWER_NET GROUND_NET
export STRAP_MET4_WIDTH STRAP_MET4_PITCH STRAP_MET5_WIDTH STRAP_MET5_PITCH TAP_CELL TAP_DISTANCE PLACE_DENSITY
export TIE_CELL SCAN_CHAINS SCAN_PCLK_CHAINS
export RESULTS := $(B)
export LEF_FILES := $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)

FLOW_COMMON := flow/common.tcl

.PHONY: synth floorplan place ci-flow check-floorplan early flow-clean FORCE
.DELETE_ON_ERROR:
FORCE:

synth: $(B)/1_synth.v
floorplan: $(B)/2_6_taps.odb
place: $(B)/3_3_place.odb $(B)/3_3_place.png
ci-flow: check-floorplan $(B)/equiv/pass

PLACED_DEF ?= $(B)/3_3_place.def
check-floorplan: $(B)/3_3_place.odb
	$(PYTHON) flow/check_floorplan.py --results $(B) --placed $(PLACED_DEF) --lef $(LEF_FILES)

# Constraints and taps of the placed design, judged by sign-off
early: $(B)/3_3_place.odb
	signoff run signoff/$(TOP).toml --early $(B)/3_3_place.def

flow-clean:
	rm -rf $(B)

$(B) $(VIEWS):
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
$(eval $(call stage_inputs,2_1_floorplan,$(B)/1_synth.v flow/floorplan.py flow/floorplan.tcl $(FLOW_COMMON) $(FLOW_SDC) $(SRAM_LEFS) $(SRAM_LIBS),$(CORE_UTILIZATION) $(CORE_ASPECT) $(CORE_MARGIN) $(SIGNAL_LAYERS)))
$(B)/2_1_floorplan.odb: $(B)/2_1_floorplan.inputs
	$(PYTHON) flow/floorplan.py --netlist $(B)/1_synth.v --lef $(LEF_FILES) --utilization $(CORE_UTILIZATION) \
	    --aspect $(CORE_ASPECT) --margin $(CORE_MARGIN) --site $(SITE) --tcl $(B)/2_1_outline.tcl --json $(B)/2_1_outline.json
	$(LAYOUT) -log $(B)/2_1_floorplan.log flow/floorplan.tcl

# Scan flop swap
$(eval $(call stage_inputs,2_2_scan,$(B)/2_1_floorplan.odb flow/scan_swap.tcl $(FLOW_COMMON),))
$(B)/2_2_scan.odb: $(B)/2_2_scan.inputs
	$(LAYOUT) -log $(B)/2_2_scan.log flow/scan_swap.tcl

# Macro placement
$(eval $(call stage_inputs,2_3_macros,$(B)/2_2_scan.odb $(B)/2_1_outline.json flow/macro_place.py flow/macros.tcl $(FLOW_COMMON),$(MACRO_HALO) $(MACRO_TOP_PITCH) $(MACRO_TOP_OFFSET) $(CHANNEL_TRACK_SHARE) $(CHANNEL_MOUTH) $(WEST_SHARE) $(LANE_SHARE) $(MIDDLE_SHARE) $(SOUTH_SHARE)))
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

# Taps
$(eval $(call stage_inputs,2_6_taps,$(B)/2_5_pdn.odb flow/taps.tcl $(FLOW_COMMON),$(TAP_CELL) $(TAP_DISTANCE)))
$(B)/2_6_taps.odb: $(B)/2_6_taps.inputs
	$(LAYOUT) -log $(B)/2_6_taps.log flow/taps.tcl

# Global placement
$(eval $(call stage_inputs,3_1_gpl,$(B)/2_6_taps.odb flow/global_place.tcl $(FLOW_COMMON) $(FLOW_SDC),$(PLACE_DENSITY) $(DONT_USE_CELLS)))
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

# Netlists of the placed design
$(B)/3_3_place_func.v: $(B)/3_3_place.odb flow/netlist.tcl
	STAGE=3_3_place $(LAYOUT) -log $(B)/3_3_netlist.log flow/netlist.tcl

# Picture of the placed design
$(B)/3_3_place.png: $(B)/3_3_place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(B)/3_3_place.def IMAGE=$@ openroad -no_splash -exit flow/picture.tcl \
	    > $(B)/3_3_picture.log 2>&1
