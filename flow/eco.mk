# Revisions after netlist freeze
#
# A revision is the grade's sources with its patches applied to a copy, laid out as a metal change on the grade's
# routed database. make REV=eco3 builds in build/$(TOP)_eco3 and reads the grade's stages from build/$(TOP), which it
# has no rule to remake.

REV ?= base
REV_PATCHES_eco3 := eco/eco3_rtl.patch eco/eco1_bench.patch eco/eco2_bench.patch eco/eco3_bench.patch
REV_START_eco3 := build/$(TOP)
# Three metal-only attempts missed timing at 10 ns (runs/eco3.rst), so the revision is an all-layer change: its logic
# is new cells, its flops spare flops
ECO_MODE_eco3 := --all-layer
# The repair of an all-layer change aims this far past zero, for the difference between its estimates and sign-off
ECO_SETUP_MARGIN := 0.3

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

HANDOFF_EXCERPT := runs/handoff_$(GRADE)_$(REV).rst

# The ECO stage: a metal-only patch of the start database, which takes spare cells into use as eco/$(REV).layout says
ECO_PATCH := eco/$(REV).layout

$(eval $(call stage_inputs,7_eco,$(REV_START)/6_final.odb $(REV_START)/6_final_slow.spef $(REV_START)/6_final_fast.spef \
    $(ECO_PATCH) flow/eco.tcl flow/eco_patch.py $(FLOW_COMMON) $(FLOW_SDC),$(SPARE_REACH) $(GRT_ADJUSTMENTS) \
    $(DROUTE_END_ITER) $(FILL_CELLS) $(DIODE_CELL) $(ANTENNA_MARGIN) $(SCAN_CHAINS) $(SCAN_PCLK_CHAINS) $(ECO_SETUP_MARGIN)))
$(B)/7_eco.odb: $(B)/7_eco.inputs $(SRAM_LIBS) $(SRAM_LEFS)
	ECO_START=$(REV_START) ECO_CELLS=$(B)/7_eco_cells.txt ECO_PATCH=$(ECO_PATCH) PYTHON=$(PYTHON) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	    $(LAYOUT) -log $(B)/7_eco.log flow/eco.tcl

# The revision's netlist before layout: the same change written onto the grade's synthesized netlist, which sign-off
# compares with the final one. Synthesis of the revision's RTL resolves the RTL's open values its own way, so the
# grade's netlist is the one whose choices the final netlist shares.
$(B)/1_synth_eco.v: $(REV_START)/1_synth.v flow/eco.tcl flow/eco_patch.py flow/eco_spares.py flow/eco_nets.py \
        $(SRAM_LIBS) $(SRAM_LEFS) | $(B)
	ECO_NETLIST=$(REV_START)/1_synth.v ECO_CELLS=$(B)/eco_netlist_cells.txt $(LAYOUT) -log $(B)/eco_netlist_cells.log \
	    flow/eco.tcl
	$(PYTHON) flow/eco_spares.py $(REV) --database $(B)/eco_netlist_cells.txt --liberty $(SLOW_LIB) \
	    --out $(B)/eco_netlist.layout --netlist > $(B)/eco_netlist_spares.log
	ECO_NETLIST=$(REV_START)/1_synth.v ECO_CELLS=$(B)/eco_netlist_cells.txt ECO_PATCH=$(B)/eco_netlist.layout \
	    ECO_NETLIST_OUT=$@.new PYTHON=$(PYTHON) $(LAYOUT) -log $(B)/eco_netlist.log flow/eco.tcl
	mv $@.new $@

.PHONY: eco eco-spares eco-spare-count
eco: $(B)/7_eco.odb

# Cells and nets of the start database
$(B)/eco_start_cells.txt: $(REV_START)/6_final.odb flow/eco.tcl $(SRAM_LIBS) $(SRAM_LEFS) | $(B)
	ECO_START=$(REV_START) ECO_CELLS=$@.new $(LAYOUT) -log $(B)/eco_start_cells.log flow/eco.tcl
	mv $@.new $@

# The layout patch written anew, its spares chosen on the start database: the change's logic is in
# flow/eco_spares.py, and the patch it writes is committed
eco-spares: $(B)/eco_start_cells.txt
	$(PYTHON) flow/eco_spares.py $(REV) --database $< --liberty $(SLOW_LIB) --out $(ECO_PATCH) $(ECO_MODE_$(REV))

# Free spares of the start database by group and cell, and the relays that the change's long nets need, checked
# against the groups along each route
ECO_ROUTES := eco/$(REV).routes
eco-spare-count: $(B)/eco_start_cells.txt flow/spare_count.py
	$(PYTHON) flow/spare_count.py --database $< --routes $(ECO_ROUTES) --table $(B)/eco_spares.txt

# The shift simulation follows the chains as the ECO left them
SCAN_CHAIN_LIST := $(B)/7_eco_scan_chains.txt
$(B)/7_eco_scan_chains.txt: $(B)/7_eco.odb ;
endif
