# Tool command lines, which the rest of the project leaves to this file

# Synthesis: tools/synth.tcl reads its inputs from the environment
SYNTHESIZE = gatesyn tools/synth.tcl

# Place and route on OpenROAD's commands
LAYOUT = laypnr -threads $(THREADS) -no_splash -exit

# Tool versions, for the flow's logs
TOOL_VERSIONS = gatesyn --version; laypnr -version; poppy --version; eqcheck --version

# Simulation: $(SIMULATE) -f FILES.f --top TB --seed N
SIMULATE = poppy sim

# A bench in four states from an unknown start: $(call SIMULATE_BENCH,TOP,SOURCES,CELL MODELS,DEFINES,PLUSARGS,DIR).
# Cell models are read as libraries, so that only the cells in use are built. The run fails on an $error, and the
# end of its log is shown then.
define SIMULATE_BENCH
{ printf -- '-D%s\n' $(4); printf -- '-v %s\n' $(3); printf '%s\n' $(2); } > $(6)/files.f
$(SIMULATE) -f $(6)/files.f --top $(1) --timescale 1ns/1ps --seed 1 $(5) > $(6)/sim.log 2>&1 || \
    { tail -n 30 $(6)/sim.log; false; }
endef

# Equivalence: $(REFERENCE) writes the RTL as a reference, $(EQUIVALENCE) JOB proves a netlist against it
REFERENCE = gatesyn ref
EQUIVALENCE = eqcheck --config

.PHONY: tool-versions
tool-versions:
	@$(TOOL_VERSIONS)

# Equivalence of the placed netlist with the RTL, in functional mode: scan_en is held low and the scan outputs
# are left out of both designs. Where the reference leaves a value open (an x, a read past an array's end), the
# netlist may hold any value there. The checker refuses paths through links and inputs in its own folder, so it runs in
# the real folder with its inputs one folder below.
EQUIV_DIR = $(B)/equiv
comma := ,
$(EQUIV_DIR)/pass: $(B)/3_3_place_func.v $(B)/1_synth.v $(RTL_FILES) $(SRAM_LIBS)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(REFERENCE) --top $(TOP) --lib $(SLOW_LIB) $(SRAM_LIBS:%=--lib %) --remove-port scan_out \
	    --findings $(EQUIV_DIR)/findings.txt -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1
	cp $(B)/3_3_place_func.v $(EQUIV_DIR)/in/net.v
	cp $(SLOW_LIB) $(SRAM_LIBS) $(EQUIV_DIR)/in/
	cp -r $(B)/1_synth_stages $(EQUIV_DIR)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(addprefix 'in/,$(addsuffix ',$(notdir $(SLOW_LIB) $(SRAM_LIBS)))))]"; \
	  echo "mode: replace"; \
	  if grep -qE '^(x|undriven|full_case|parallel_case)\b' $(EQUIV_DIR)/findings.txt; then \
	      echo "golden_x: dont_care"; else echo "golden_x: free"; fi; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'pclk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "reset: {rst_n: 0, presetn: 0}"; \
	  echo "reset_cycles: 4"; \
	  echo "hints: ['in/stages']"; \
	  echo "budget_wall_s: 1800"; \
	  echo "threads: $(THREADS)"; \
	  echo "report_json: 'report.json'"; } > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && $(EQUIVALENCE) job.yaml > eqcheck.log 2>&1
	touch $@
