# Flint-HSE build

TOP := flint_hse
# The level that this tree builds: the compact outline of the 100 MHz grade with its power recovered. Earlier releases are rebuilt from their
# release commits (README).
LEVEL := compact_lp
LEVEL_NAME := compact outline of the 100 MHz grade, low-power revision
SIGNOFF_CONFIG := signoff/$(TOP)_$(LEVEL).toml
BUILD_DIR := build/$(TOP)_$(LEVEL)

include flow/flow.mk
include flow/eco.mk
include tools/tools.mk

.PHONY: test model-test function bench-src signoff tree-check-final xprop mutant-tests event-rate scan-sim ci-scan cases
.PHONY: gate-proof wrapper-bench wrapper-bench-netlist
.PHONY: readme-picture

# The test command of CI: model, bench, coverage and mutants, the four-state start, the tests of mutants that the bench
# misses, the event rate at 40 tracks an event, the SRAM port gates' proof and benches, the flow through placement with
# its checks, a shift through every chain of the placed netlist, and early sign-off. The proof against release 3.0's
# RTL reads that commit from the repository's history, so it runs in make signoff, from a full clone.
SRAM_GATE_CHECKS := gate-proof wrapper-bench wrapper-bench-netlist
test: model-test function xprop mutant-tests event-rate $(SRAM_GATE_CHECKS) ci-flow ci-scan early

ci-scan: $(B)/3_3_place_func.v
	$(MAKE) scan-sim SCAN_NETLIST=$(B)/3_3_place.v

model-test:
	$(PYTHON) -m pytest -q model/test_model.py

# The bench of the handed-over function: tb/ with the bench patches of the three late changes, in a copy with a design
# description that names it
BENCH_DIR := $(B)/bench
BENCH_PATCHES := eco/eco1_bench.patch eco/eco2_bench.patch eco/eco3_bench.patch
$(BENCH_DIR)/design.json: $(BENCH_PATCHES) design.json $(wildcard tb/*.sv tb/models/*.sv) | $(B)
	rm -rf $(BENCH_DIR)
	mkdir -p $(BENCH_DIR)
	cp -r tb design.json $(BENCH_DIR)/
	for patch in $(BENCH_PATCHES); do patch -s -d $(BENCH_DIR) -p1 < $$patch || exit 1; done
	sed -i 's|"tb/|"$(BENCH_DIR)/tb/|' $(BENCH_DIR)/design.json
bench-src: $(BENCH_DIR)/design.json

# The function checks write to a folder of their own, since the early sign-off of make test empties the default one
function: $(BENCH_DIR)/design.json
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(B)/signoff_function -j $(THREADS)

cases:
	$(PYTHON) model/make_cases.py

# The whole sign-off from a clean checkout: the layout to GDS, its hand-off views, the project's own checks, the spare
# count and an empty change through the ECO stage on the routed database, and the sign-off command. SIGNOFF_ARGS
# passes more options to the command (--release, --record).
SIGNOFF_ARGS ?=
signoff: gds handoff xprop scan-sim equiv-final tree-check-final check-floorplan power-sources spare-count eco \
    $(SRAM_GATE_CHECKS) equiv-release-rtl $(BENCH_DIR)/design.json
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS)

# The tree targets on the final database and its extracted parasitics
tree-check-final: $(B)/6_final.odb
	$(MAKE) tree-check STAGE=6_final

# Checks outside sign-off: a four-state start from reset, and a shift through every scan chain of the netlist
VERIF_DIR := $(B)/verif
CELL_MODEL_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
CELL_MODELS := $(CELL_MODEL_DIR)/primitives.v $(CELL_MODEL_DIR)/sky130_fd_sc_hd.v
# Flops switch 1 ns after their clock edge, so that in a netlist every flop has taken its edge through the clock
# tree's zero-delay buffers before the output of the flop ahead of it moves.
CELL_DEFINES := FUNCTIONAL UNIT_DELAY=\#1
SRAM_MODELS := tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv

xprop: $(RTL_FILES)
	mkdir -p $(VERIF_DIR)/xprop
	$(call SIMULATE_BENCH,xprop_tb,$(RTL_FILES) $(SRAM_MODELS) tests/xprop_tb.sv,$(CELL_MODELS),$(CELL_DEFINES),,$(VERIF_DIR)/xprop)
	grep -q '^XPROP PASS' $(VERIF_DIR)/xprop/sim.log

# Tests of mutants that the locked bench misses: survivors of the mutant check, and off-by-one errors at the lanes'
# window edges. PATCH=tests/mutants/NAME.patch runs them on a copy of the RTL with that mutant in, where one of them
# must fail.
MUTANT_TESTS_DIR := $(VERIF_DIR)/mutant_tests$(if $(PATCH),_$(basename $(notdir $(PATCH))))
MUTANT_TESTS_RTL = $(if $(PATCH),$(RTL_FILES:%=$(MUTANT_TESTS_DIR)/%),$(RTL_FILES))

mutant-tests: $(RTL_FILES)
	rm -rf $(MUTANT_TESTS_DIR)
	mkdir -p $(MUTANT_TESTS_DIR)/reset_release $(MUTANT_TESTS_DIR)/near_cut $(MUTANT_TESTS_DIR)/window_edge
	$(if $(PATCH),cp -r rtl $(MUTANT_TESTS_DIR)/ && patch -s -d $(MUTANT_TESTS_DIR) -p1 < $(PATCH))
	$(call SIMULATE_BENCH,reset_release_tb,$(MUTANT_TESTS_RTL) $(SRAM_MODELS) tests/reset_release_tb.sv,$(CELL_MODELS),$(CELL_DEFINES),,$(MUTANT_TESTS_DIR)/reset_release)
	grep -q '^RESET RELEASE PASS' $(MUTANT_TESTS_DIR)/reset_release/sim.log
	$(call SIMULATE_BENCH,near_cut_tb,$(MUTANT_TESTS_RTL) $(SRAM_MODELS) tests/near_cut_tb.sv,$(CELL_MODELS),$(CELL_DEFINES),,$(MUTANT_TESTS_DIR)/near_cut)
	grep '^lane' $(MUTANT_TESTS_DIR)/near_cut/sim.log
	grep -q '^NEAR CUT PASS' $(MUTANT_TESTS_DIR)/near_cut/sim.log
	$(call SIMULATE_BENCH,window_edge_tb,$(MUTANT_TESTS_RTL) $(SRAM_MODELS) tests/window_edge_tb.sv,$(CELL_MODELS),$(CELL_DEFINES),,$(MUTANT_TESTS_DIR)/window_edge)
	grep '^window edge' $(MUTANT_TESTS_DIR)/window_edge/sim.log
	grep -q '^WINDOW EDGE PASS' $(MUTANT_TESTS_DIR)/window_edge/sim.log

# $(call PATCHED_RTL,DIR) copies rtl/ into DIR with $(PATCH) on it, where PATCH is given
PATCHED_RTL = $(if $(PATCH),cp -r rtl $(1)/ && patch -s -d $(1) -p1 < $(PATCH))

# Event rate of full events with 40 accepted tracks, sent back to back with the tracks drawn, in rows, in rows
# searched together and in those rows at the end of the search. The case generator writes the events and the model's
# words into the build folder. PATCH=FILE runs the test on a copy of rtl/ with that patch in.
EVENT_RATE_EVENTS := $(VERIF_DIR)/event_rate_events
EVENT_RATE_FILES := $(foreach placement,random adjacent aligned aligned_end,\
    $(EVENT_RATE_EVENTS)/$(placement).hits.hex $(EVENT_RATE_EVENTS)/$(placement).eco3.expect.hex)
EVENT_RATE_DIR := $(VERIF_DIR)/event_rate$(if $(PATCH),_$(basename $(notdir $(PATCH))))

$(EVENT_RATE_FILES) &: model/make_cases.py model/flint_model.py
	rm -rf $(EVENT_RATE_EVENTS)
	$(PYTHON) model/make_cases.py --event-rate $(EVENT_RATE_EVENTS)

event-rate: $(RTL_FILES) $(EVENT_RATE_FILES) tests/event_rate_tb.sv
	rm -rf $(EVENT_RATE_DIR)
	mkdir -p $(EVENT_RATE_DIR)
	$(call PATCHED_RTL,$(EVENT_RATE_DIR))
	$(call SIMULATE_BENCH,event_rate_tb,$(if $(PATCH),$(RTL_FILES:%=$(EVENT_RATE_DIR)/%),$(RTL_FILES)) $(SRAM_MODELS) tests/event_rate_tb.sv,$(CELL_MODELS),$(CELL_DEFINES),+events=$(EVENT_RATE_EVENTS),$(EVENT_RATE_DIR))
	grep -E '^(random|adjacent|aligned|aligned_end):' $(EVENT_RATE_DIR)/sim.log
	grep -q '^EVENT RATE PASS' $(EVENT_RATE_DIR)/sim.log

# Proof of the SRAM port gates' rule on both wrapper kinds, with the clock gate cell and the macro pins modelled in
# tests/sram_gate_models.sv. Only a proof of every property passes. PATCH=tests/sram_gate_select_only.patch proves
# a copy of the RTL whose gates take the select alone, which must fail.
GATE_PROOF_DIR := $(VERIF_DIR)/gate_proof$(if $(PATCH),_$(basename $(notdir $(PATCH))))
GATE_PROOF_ROOT = $(if $(PATCH),$(abspath $(GATE_PROOF_DIR)),$(CURDIR))

gate-proof: $(RTL_FILES) tests/sram_gate_proof.sby tests/sram_gate_proof.sv tests/sram_gate_models.sv
	rm -rf $(GATE_PROOF_DIR)
	mkdir -p $(GATE_PROOF_DIR)
	$(call PATCHED_RTL,$(GATE_PROOF_DIR))
	sed -e 's|^rtl/|$(GATE_PROOF_ROOT)/rtl/|' -e 's|^tests/|$(CURDIR)/tests/|' tests/sram_gate_proof.sby \
	    > $(GATE_PROOF_DIR)/gate.sby
	cd $(GATE_PROOF_DIR) && sby -f gate.sby > sby.log 2>&1 || \
	    { grep -E 'failed assertion|DONE' sby.log; false; }
	grep -E 'DONE' $(GATE_PROOF_DIR)/sby.log
	test $$(grep -c 'DONE (PASS, rc=0)' $(GATE_PROOF_DIR)/sby.log) -eq 2

# Stops of the SRAM wrappers' port clocks after a write, a read and reset, each followed by an access, on the RTL and
# on netlists of the wrappers from synthesis. PATCH=tests/sram_gate_select_only.patch runs them on a copy whose gates
# take the select alone, where both must fail.
WRAPPER_RTL := rtl/clk_gate.sv rtl/sram_port_gate.sv rtl/xbank_ram.sv rtl/sbank_ram.sv
WRAPPER_BENCH_DIR := $(VERIF_DIR)/wrapper_bench$(if $(PATCH),_$(basename $(notdir $(PATCH))))
WRAPPER_NETLIST_DIR := $(VERIF_DIR)/wrapper_netlist$(if $(PATCH),_$(basename $(notdir $(PATCH))))

wrapper-bench: $(WRAPPER_RTL) $(SRAM_MODELS) tests/sram_wrapper_tb.sv
	rm -rf $(WRAPPER_BENCH_DIR)
	mkdir -p $(WRAPPER_BENCH_DIR)
	$(call PATCHED_RTL,$(WRAPPER_BENCH_DIR))
	$(call SIMULATE_BENCH,sram_wrapper_tb,$(if $(PATCH),$(WRAPPER_RTL:%=$(WRAPPER_BENCH_DIR)/%),$(WRAPPER_RTL)) $(SRAM_MODELS) tests/sram_wrapper_tb.sv,$(CELL_MODELS),$(CELL_DEFINES),,$(WRAPPER_BENCH_DIR))
	grep '^stop' $(WRAPPER_BENCH_DIR)/sim.log
	grep -q '^SRAM WRAPPER PASS' $(WRAPPER_BENCH_DIR)/sim.log

wrapper-bench-netlist: $(WRAPPER_RTL) $(SRAM_MODELS) $(SRAM_LIBS) tests/sram_wrapper_tb.sv
	rm -rf $(WRAPPER_NETLIST_DIR)
	mkdir -p $(WRAPPER_NETLIST_DIR)
	$(call PATCHED_RTL,$(WRAPPER_NETLIST_DIR))
	$(call SYNTHESIZE_MODULE,xbank_ram,$(addprefix $(if $(PATCH),$(WRAPPER_NETLIST_DIR)/),$(filter-out %/sbank_ram.sv,$(WRAPPER_RTL))),$(WRAPPER_NETLIST_DIR)/xbank_ram.v)
	$(call SYNTHESIZE_MODULE,sbank_ram,$(addprefix $(if $(PATCH),$(WRAPPER_NETLIST_DIR)/),$(filter-out %/xbank_ram.sv,$(WRAPPER_RTL))),$(WRAPPER_NETLIST_DIR)/sbank_ram.v)
	$(call SIMULATE_BENCH,sram_wrapper_tb,$(WRAPPER_NETLIST_DIR)/xbank_ram.v $(WRAPPER_NETLIST_DIR)/sbank_ram.v $(SRAM_MODELS) tests/sram_wrapper_tb.sv,$(CELL_MODELS),$(CELL_DEFINES),,$(WRAPPER_NETLIST_DIR))
	grep '^stop' $(WRAPPER_NETLIST_DIR)/sim.log
	grep -q '^SRAM WRAPPER PASS' $(WRAPPER_NETLIST_DIR)/sim.log

# The shift runs on the final netlist unless SCAN_NETLIST and SCAN_CHAIN_LIST name others.
SCAN_NETLIST ?= $(B)/6_final.v
SCAN_CHAIN_LIST ?= $(B)/3_2_scan_chains.txt
$(B)/6_final.v: $(B)/6_final.odb ;
$(B)/3_2_scan_chains.txt: $(B)/3_2_stitch.odb ;

scan-sim: $(SCAN_NETLIST) $(SCAN_CHAIN_LIST)
	mkdir -p $(VERIF_DIR)/scan_sim
	$(call SIMULATE_BENCH,scan_shift_tb,$(SCAN_NETLIST) $(SRAM_MODELS) tests/scan_shift_tb.sv,$(CELL_MODELS),$(CELL_DEFINES),+chains=$(SCAN_CHAIN_LIST),$(VERIF_DIR)/scan_sim)
	grep '^chain' $(VERIF_DIR)/scan_sim/sim.log
	grep -q '^SCAN SHIFT PASS' $(VERIF_DIR)/scan_sim/sim.log

# The README's picture of the final layout, committed; it is redrawn from the final DEF by flow/picture.tcl
readme-picture: $(B)/6_final.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen RESOLUTION=4 DEF=$(B)/6_final.def IMAGE=runs/layout.png \
	    openroad -no_splash -exit flow/picture.tcl > $(B)/readme_picture.log 2>&1

# make power-table POWER_RUNS="LABEL=SIGNOFF_OUT_DIR,NETLIST ..." POWER_BASE=LABEL writes runs/power_compact.rst, or
# POWER_TABLE (an underscore in a label prints as a space)
POWER_RUNS ?= $(LEVEL)=build/signoff/$(TOP)_$(LEVEL),$(B)/6_final.v
POWER_BASE ?=
POWER_TABLE ?= runs/power_compact.rst
.PHONY: power-table
power-table:
	$(PYTHON) flow/power_table.py $(addprefix --run ,$(POWER_RUNS)) $(if $(POWER_BASE),--base $(POWER_BASE)) --output $(POWER_TABLE)
