# Changes after netlist freeze
#
# A change is a layout patch on the level's routed database, which ECO_START names with its parasitics. It takes spare
# cells into use and moves pins onto their nets, and only the touched nets are routed again. The empty change is the
# default, and the stage must then leave every cell as it was.

ECO_START ?= $(B)
ECO_PATCH ?= eco/empty.layout
# A metal-only change adds, removes, resizes and moves no cell, and the stage fails on any. An all-layer change
# (ECO_ALL_LAYER=1) may add cells, which are legalized with every cell of the start held in place.
ECO_ALL_LAYER ?= 0
# The repair of an all-layer change aims this far past zero, for the difference between its estimates and sign-off
ECO_SETUP_MARGIN := 0.3

$(eval $(call stage_inputs,7_eco,$(ECO_START)/6_final.odb $(ECO_START)/6_final_slow.spef \
    $(ECO_START)/6_final_fast.spef $(ECO_PATCH) flow/eco.tcl flow/eco_patch.py $(FLOW_COMMON) $(FLOW_SDC), \
    $(SPARE_REACH) $(GRT_ADJUSTMENTS) $(DROUTE_END_ITER) $(FILL_CELLS) $(DIODE_CELL) $(ANTENNA_MARGIN) $(SCAN_CHAINS) \
    $(SCAN_PCLK_CHAINS) $(ECO_SETUP_MARGIN) $(ECO_ALL_LAYER)))
$(B)/7_eco.odb: $(B)/7_eco.inputs $(SRAM_LIBS) $(SRAM_LEFS)
	ECO_START=$(ECO_START) ECO_CELLS=$(B)/7_eco_cells.txt ECO_PATCH=$(ECO_PATCH) ECO_ALL_LAYER=$(ECO_ALL_LAYER) \
	    ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) PYTHON=$(PYTHON) $(LAYOUT) -log $(B)/7_eco.log flow/eco.tcl
$(B)/7_eco_scan_chains.txt: $(B)/7_eco.odb ;

.PHONY: eco spare-count
eco: $(B)/7_eco.odb
	grep '^eco: cells' $(B)/7_eco.log

# Cells and nets of the start database
$(eval $(call stage_inputs,eco_start_cells,$(ECO_START)/6_final.odb flow/eco.tcl $(FLOW_COMMON),))
$(B)/eco_start_cells.txt: $(B)/eco_start_cells.inputs $(SRAM_LIBS) $(SRAM_LEFS)
	ECO_START=$(ECO_START) ECO_CELLS=$@.new $(LAYOUT) -log $(B)/eco_start_cells.log flow/eco.tcl
	mv $@.new $@

# Spares of the start database by group and cell, free and taken. SPARE_ROUTES names the long nets of a change,
# whose relays the groups along each route must hold.
SPARE_ROUTES ?=
spare-count: $(B)/eco_start_cells.txt flow/spare_count.py flow/eco_patch.py
	$(PYTHON) flow/spare_count.py --database $< --table $(B)/spare_count.txt $(if $(SPARE_ROUTES),--routes $(SPARE_ROUTES))
