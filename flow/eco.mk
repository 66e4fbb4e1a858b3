# Revisions after netlist freeze
#
# A revision is the frozen sources with its ECO patches applied to a copy, built as a layout change on the routed
# database of the revision before it. make REV=eco1 (or REV=eco) builds in build/$(TOP)_$(REV), reading the base
# stages from the earlier revision's folder, and never reruns them.

REV_PATCHES_eco1 := eco/eco1_rtl.patch $(wildcard eco/eco1_bench.patch)
REV_PATCHES_eco := $(REV_PATCHES_eco1) eco/eco2_rtl.patch $(wildcard eco/eco2_bench.patch)
REV_START_eco1 := build/$(TOP)
REV_START_eco := build/$(TOP)_eco1

ifneq ($(REV),base)
SRC := $(B)/src
REV_PATCHES := $(REV_PATCHES_$(REV))
REV_START := $(REV_START_$(REV))

# Patched copy of the sources and a design description that names it
$(SRC)/design.json: $(REV_PATCHES) design.json $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv) | $(B)
	rm -rf $(SRC)
	mkdir -p $(SRC)
	cp -r rtl tb design.json $(SRC)/
	for patch in $(REV_PATCHES); do patch -s -d $(SRC) -p1 < $$patch || exit 1; done
	sed -i -e 's|"rtl/|"$(SRC)/rtl/|' -e 's|"tb/|"$(SRC)/tb/|' $(SRC)/design.json

.PHONY: rev-src
rev-src: $(SRC)/design.json
$(RTL_FILES): $(SRC)/design.json ;
endif

ifneq ($(REV),base)
# The ECO stage: a metal-only patch of the routed database of the revision before, which takes spare cells into use
# as eco/$(ECO_NAME).layout says
ECO_NAME_eco1 := eco1
ECO_NAME_eco := eco2
ECO_NAME := $(ECO_NAME_$(REV))
ECO_PATCH := eco/$(ECO_NAME).layout

$(eval $(call stage_inputs,7_eco,$(REV_START)/6_final.odb $(REV_START)/6_final_slow.spef $(REV_START)/6_final_fast.spef \
    $(ECO_PATCH) flow/eco.tcl flow/eco_patch.py $(FLOW_COMMON) $(FLOW_SDC),$(SPARE_REACH) $(GRT_ADJUSTMENTS) \
    $(DROUTE_END_ITER) $(FILL_CELLS) $(DIODE_CELL) $(ANTENNA_MARGIN) $(SCAN_CHAINS) $(SCAN_PCLK_CHAINS)))
$(B)/7_eco.odb: $(B)/7_eco.inputs $(SRAM_LIBS) $(SRAM_LEFS)
	ECO_START=$(REV_START) ECO_PATCH=$(ECO_PATCH) PYTHON=$(PYTHON) $(LAYOUT) -log $(B)/7_eco.log flow/eco.tcl

.PHONY: eco eco-spares
eco: $(B)/7_eco.odb

# The layout patch written anew, its spares chosen on the start database: the change's logic is in
# flow/eco_spares.py, and the patch it writes is committed
eco-spares: $(SRAM_LIBS) $(SRAM_LEFS)
	ECO_START=$(REV_START) ECO_DUMP_ONLY=1 $(LAYOUT) -log $(B)/eco_spares.log flow/eco.tcl
	$(PYTHON) flow/eco_spares.py $(ECO_NAME) --database $(B)/7_eco_cells.txt --out $(ECO_PATCH)

# The shift simulation follows the chains as the ECO left them
SCAN_CHAIN_LIST := $(B)/7_eco_scan_chains.txt
$(B)/7_eco_scan_chains.txt: $(B)/7_eco.odb ;
endif
