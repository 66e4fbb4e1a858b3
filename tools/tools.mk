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

# One module apart from the block, as a flat netlist for a gate-level bench: $(call SYNTHESIZE_MODULE,TOP,SOURCES,NETLIST).
# Registers stay as written, and a period of 10 ns stands in for the block's constraints.
define SYNTHESIZE_MODULE
gatesyn --top $(1) --lib $(SLOW_LIB) $(SRAM_LIBS:%=--lib %) $(foreach cell,$(SYNTH_DONT_USE),--dont-use '$(cell)') \
    --same-polarity --registers keep --period 10000 --threads $(THREADS) -o $(3) $(2) > $(basename $(3)).log 2>&1 || \
    { tail -n 20 $(basename $(3)).log; false; }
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
# $(call EQUIV_PROOF,DIR,NETLIST) proves a netlist without scan outputs equal to the revision's RTL
define EQUIV_PROOF
rm -rf $(1)
mkdir -p $(1)/in
$(REFERENCE) --top $(TOP) --lib $(SLOW_LIB) $(SRAM_LIBS:%=--lib %) --remove-port scan_out \
    --findings $(1)/findings.txt -o $(1)/in/ref.v $(RTL_FILES) > $(1)/ref.log 2>&1
cp $(2) $(1)/in/net.v
cp $(SLOW_LIB) $(SRAM_LIBS) $(1)/in/
cp -r $(B)/1_synth_stages $(1)/in/stages
{ echo "input_paths:"; \
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
  echo "verilog_design1_top: '$(TOP)'"; \
  echo "verilog_design2_top: '$(TOP)'"; \
  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(addprefix 'in/,$(addsuffix ',$(notdir $(SLOW_LIB) $(SRAM_LIBS)))))]"; \
  echo "mode: replace"; \
  if grep -qE '^(x|undriven|full_case|parallel_case)\b' $(1)/findings.txt; then \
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
  echo "report_json: 'report.json'"; } > $(1)/job.yaml
cd $$(realpath $(1)) && $(EQUIVALENCE) job.yaml > eqcheck.log 2>&1
touch $(1)/pass
endef

$(EQUIV_DIR)/pass: $(B)/3_3_place_func.v $(B)/1_synth.v $(RTL_FILES) $(SRAM_LIBS)
	$(call EQUIV_PROOF,$(EQUIV_DIR),$(B)/3_3_place_func.v)

# The final netlist is proved equal to the placed one, register by register from the first clock, and through it to
# the RTL, since the placed netlist is proved against the RTL above. The layout renames no register, and the copies
# that the clock tree makes of each clock gate share the gate's inputs, so the checker pairs them with their gate
# (cloned_gates). Proved against the RTL directly, the final netlist with those copies ran out of its 1,800 s budget
# with no answer. BAD_NETLIST=FILE proves a changed copy of the final netlist instead, which must fail.
EQUIV_FINAL_DIR = $(B)/equiv_final$(if $(BAD_NETLIST),_bad)
.PHONY: equiv-final
equiv-final: $(EQUIV_DIR)/pass $(EQUIV_FINAL_DIR)/pass
$(EQUIV_FINAL_DIR)/pass: $(if $(BAD_NETLIST),$(BAD_NETLIST),$(B)/6_final_func.v) $(B)/3_3_place_func.v $(SRAM_LIBS)
	rm -rf $(EQUIV_FINAL_DIR)
	mkdir -p $(EQUIV_FINAL_DIR)/in
	cp $(B)/3_3_place_func.v $(EQUIV_FINAL_DIR)/in/placed.v
	cp $< $(EQUIV_FINAL_DIR)/in/final.v
	cp $(SLOW_LIB) $(SRAM_LIBS) $(EQUIV_FINAL_DIR)/in/
	{ echo "input_paths: ['in/placed.v', 'in/final.v']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(addprefix 'in/,$(addsuffix ',$(notdir $(SLOW_LIB) $(SRAM_LIBS)))))]"; \
	  echo "registers: paired"; \
	  echo "cloned_gates: allow"; \
	  echo "clock: ['clk', 'pclk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "budget_wall_s: 1800"; \
	  echo "threads: $(THREADS)"; \
	  echo "report_json: 'report.json'"; } > $(EQUIV_FINAL_DIR)/job.yaml
	cd $$(realpath $(EQUIV_FINAL_DIR)) && $(EQUIVALENCE) job.yaml > eqcheck.log 2>&1
	grep 'Verdict' $(EQUIV_FINAL_DIR)/eqcheck.log
	touch $@

# Equivalence of a mutant with the RTL, for a survivor of the mutant check that no stimulus can show:
#   make mutant-proof PATCH=tests/mutants/NN.patch [MUTANT_TOP=module]
# The patch goes onto a copy of rtl/, which is synthesized with every register kept. The netlist is then proved
# against the copy's own reference, as above, and against the reference of the unchanged RTL from reset, with the
# scan enable low. Only the two passes together prove the mutant equal to the RTL. Registers without a reset power up
# alike in both designs unless the reference leaves values open, since the checker refuses that setting beside them.
# A module below the top is proved with all its inputs free, which covers every use of it.
MUTANT_TOP ?= $(TOP)
MUTANT_BUDGET ?= 1800
MUTANT_RESET_CYCLES = 4
MUTANT_SETTLE_ON =
MUTANT_DIR = $(BUILD_DIR)/mutants/$(basename $(notdir $(PATCH)))
MUTANT_SOURCES := rtl/flint_pkg.sv $(filter-out rtl/flint_pkg.sv,$(sort $(wildcard rtl/*.sv)))
MUTANT_LIBS = $(SLOW_LIB) $(SRAM_LIBS)
MUTANT_AT_TOP = $(filter $(TOP),$(MUTANT_TOP))
# Held inputs of the proof; a module without a scan enable takes MUTANT_CONSTANTS= on the command line
MUTANT_CONSTANTS = scan_en: 0$(if $(MUTANT_AT_TOP),$(comma) test_mode: 0)

# $(call MUTANT_JOB,REFERENCE,MODE,JOB) proves in/net.v against in/REFERENCE.v
define MUTANT_JOB
{ echo "input_paths:"; \
  echo "  - ['in/$(1).v', 'in/$(1).v.boxes']"; \
  echo "  - ['in/net.v', 'in/$(1).v.boxes']"; \
  echo "verilog_design1_top: '$(MUTANT_TOP)'"; \
  echo "verilog_design2_top: '$(MUTANT_TOP)'"; \
  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(addprefix 'in/,$(addsuffix ',$(notdir $(MUTANT_LIBS)))))]"; \
  echo "mode: $(2)"; \
  if grep -qE '^(x|undriven|full_case|parallel_case)\b' $(MUTANT_DIR)/$(1).findings; then \
      echo "golden_x: dont_care"; \
  else \
      echo "golden_x: free"; \
      $(if $(filter reset,$(2)),echo "unset_registers: coupled";) \
  fi; \
  echo "coarse_cells: true"; \
  echo "clock: [$(if $(MUTANT_AT_TOP),'clk'$(comma) 'pclk','clk')]"; \
  echo "control_rule: off"; \
  echo "constants: {$(MUTANT_CONSTANTS)}"; \
  echo "reset: {rst_n: 0$(if $(MUTANT_AT_TOP),$(comma) presetn: 0)}"; \
  echo "reset_cycles: $(MUTANT_RESET_CYCLES)"; \
  $(if $(MUTANT_SETTLE_ON),echo "settle_on: $(MUTANT_SETTLE_ON)";) \
  echo "hints: ['in/stages']"; \
  echo "budget_wall_s: $(MUTANT_BUDGET)"; \
  echo "threads: $(THREADS)"; \
  echo "report_json: '$(3).json'"; } > $(MUTANT_DIR)/$(3).yaml
endef

# $(PATCHED_PROOF) puts $(MUTANT_PATCHES) in order onto a copy of rtl/ in $(MUTANT_DIR), runs MUTANT_EDITS on it, and
# runs both proofs. The second proof's reference is rtl/, unless MUTANT_GOLDEN_FILES writes other sources into
# $(MUTANT_DIR) and MUTANT_GOLDEN_SOURCES names them.
MUTANT_PATCHES = $(PATCH)
MUTANT_EDITS =
MUTANT_GOLDEN_FILES =
MUTANT_GOLDEN_SOURCES = $(MUTANT_SOURCES)

define PATCHED_PROOF
rm -rf $(MUTANT_DIR)
mkdir -p $(MUTANT_DIR)/src $(MUTANT_DIR)/in
cp -r rtl $(MUTANT_DIR)/src/
for patch in $(MUTANT_PATCHES); do patch -s -d $(MUTANT_DIR)/src -p1 < $$patch || exit 1; done
$(MUTANT_EDITS)
$(MUTANT_GOLDEN_FILES)
$(REFERENCE) --top $(MUTANT_TOP) $(MUTANT_LIBS:%=--lib %) --findings $(MUTANT_DIR)/rtl.findings \
    -o $(MUTANT_DIR)/in/rtl.v $(MUTANT_GOLDEN_SOURCES) > $(MUTANT_DIR)/rtl.log 2>&1
$(REFERENCE) --top $(MUTANT_TOP) $(MUTANT_LIBS:%=--lib %) --findings $(MUTANT_DIR)/mutant.findings \
    -o $(MUTANT_DIR)/in/mutant.v $(MUTANT_SOURCES:%=$(MUTANT_DIR)/src/%) > $(MUTANT_DIR)/mutant.log 2>&1
{ echo "set_thread_count $(THREADS)"; \
  for lib in $(MUTANT_LIBS); do echo "read_liberty $$lib"; done; \
  echo "set_design_rules -same_polarity"; \
  echo "set_register_policy keep"; \
  echo "set_keep_registers"; \
  echo "set_clock_gating -off"; \
  echo "read_rtl -top $(MUTANT_TOP) $(MUTANT_SOURCES:%=$(MUTANT_DIR)/src/%)"; \
  echo "synthesize -provable -stages $(MUTANT_DIR)/in/stages"; \
  echo "write_netlist $(MUTANT_DIR)/in/net.v"; } > $(MUTANT_DIR)/synth.tcl
gatesyn $(MUTANT_DIR)/synth.tcl > $(MUTANT_DIR)/synth.log 2>&1
cp $(MUTANT_LIBS) $(MUTANT_DIR)/in/
$(call MUTANT_JOB,mutant,replace,against_mutant)
$(call MUTANT_JOB,rtl,reset,against_rtl)
cd $$(realpath $(MUTANT_DIR)) && $(EQUIVALENCE) against_mutant.yaml > against_mutant.log 2>&1 || \
    { grep -h 'Verdict' against_mutant.log; false; }
cd $$(realpath $(MUTANT_DIR)) && $(EQUIVALENCE) against_rtl.yaml > against_rtl.log 2>&1 || \
    { grep -h 'Verdict' against_rtl.log; false; }
grep -h 'Verdict' $(MUTANT_DIR)/against_mutant.log $(MUTANT_DIR)/against_rtl.log
endef

.PHONY: mutant-proof
mutant-proof: $(SRAM_LIBS)
	test -f "$(PATCH)"
	$(PATCHED_PROOF)

# Release 2.1's RTL from its release commit, as the second reference of a proof: $(call RELEASE_RTL,PATCH) writes
# that rtl/ into $(RELEASE_DIR), with eco/PATCH of the same commit on it where PATCH is given
RELEASE_COMMIT := 3cf75d0
RELEASE_DIR = $(MUTANT_DIR)/golden
RELEASE_SOURCES = $(addprefix $(RELEASE_DIR)/,rtl/flint_pkg.sv \
    $(filter-out rtl/flint_pkg.sv,$(filter %.sv,$(shell git ls-tree --name-only $(RELEASE_COMMIT) rtl/))))

define RELEASE_RTL
mkdir -p $(RELEASE_DIR)
git archive $(RELEASE_COMMIT) rtl | tar -x -C $(RELEASE_DIR)
$(if $(1),git show $(RELEASE_COMMIT):eco/$(1) | patch -s -d $(RELEASE_DIR) -p1)
endef

# ECO3_CANDIDATE_PATCH goes onto the copy of rtl/ in both proofs below, such as a broken change, which must then fail.
# Each patch has a folder of its own. Both copies drive the macro clock pins from clk and take out the projector's
# x-track store, as the proof against release 3.0 below does, since release 2.1 has neither the SRAM port gates nor
# the store.
ECO3_CANDIDATE_PATCH ?=
ECO3_CANDIDATE = $(or $(basename $(notdir $(ECO3_CANDIDATE_PATCH))),rtl)

# rtl/ against revision eco3 of release 2.1, which is that release's rtl/ with its eco/eco3_rtl.patch:
#   make equiv-eco3-rtl [ECO3_CANDIDATE_PATCH=change.patch]
# rtl/ is synthesized with every register kept and proved as a mutant is, against its own reference and then against
# the revision's from reset. The revision leaves a counter read's data open where the address names no counter when
# the snapshot arrives, and rtl/ may give any value there (it gives 0).
.PHONY: equiv-eco3-rtl
equiv-eco3-rtl: MUTANT_DIR = $(BUILD_DIR)/eco3_rtl/$(ECO3_CANDIDATE)
equiv-eco3-rtl: MUTANT_PATCHES = tests/store_bypass.patch $(ECO3_CANDIDATE_PATCH)
equiv-eco3-rtl: MUTANT_EDITS = $(SRAM_CLOCKS_UNGATED)
equiv-eco3-rtl: MUTANT_GOLDEN_FILES = $(call RELEASE_RTL,eco3_rtl.patch)
equiv-eco3-rtl: MUTANT_GOLDEN_SOURCES = $(RELEASE_SOURCES)
equiv-eco3-rtl: $(SRAM_LIBS)
	$(if $(ECO3_CANDIDATE_PATCH),test -f "$(ECO3_CANDIDATE_PATCH)")
	$(PATCHED_PROOF)

# Late change 3 with X_DEAD held at 0 against the grade without it, which is release 2.1's rtl/:
#   make equiv-x-dead-held [ECO3_CANDIDATE_PATCH=change.patch]
# The copy of rtl/ takes tests/eco3_x_dead_held.patch, which ties off the register's write enable and changes nothing
# else, so X_DEAD keeps its reset value of 0. The copy is then proved as a mutant is, and the second proof shows that
# rtl/ at X_DEAD = 0 equals the grade from reset. The reset here holds for one tick of each clock: the lanes' dead bits
# have no reset and load at every clk edge, and without a tick the checker starts them free. The grade leaves the same
# counter read open as the revision does.
X_DEAD_HOLD := tests/eco3_x_dead_held.patch

.PHONY: equiv-x-dead-held
equiv-x-dead-held: MUTANT_DIR = $(BUILD_DIR)/x_dead_held/$(ECO3_CANDIDATE)
equiv-x-dead-held: MUTANT_PATCHES = tests/store_bypass.patch $(ECO3_CANDIDATE_PATCH) $(X_DEAD_HOLD)
equiv-x-dead-held: MUTANT_EDITS = $(SRAM_CLOCKS_UNGATED)
equiv-x-dead-held: MUTANT_GOLDEN_FILES = $(call RELEASE_RTL,)
equiv-x-dead-held: MUTANT_GOLDEN_SOURCES = $(RELEASE_SOURCES)
equiv-x-dead-held: MUTANT_RESET_CYCLES = 1
equiv-x-dead-held: MUTANT_SETTLE_ON = two_clocks
equiv-x-dead-held: $(SRAM_LIBS)
	$(if $(ECO3_CANDIDATE_PATCH),test -f "$(ECO3_CANDIDATE_PATCH)")
	test -f "$(X_DEAD_HOLD)"
	$(PATCHED_PROOF)

# rtl/ against release 3.0's RTL from reset: make equiv-release-rtl [RELEASE_CANDIDATE_PATCH=change.patch]
# The macro clock pins are left out of the comparison: a sed on the copy of rtl/ drives every macro clock pin from clk,
# as release 3.0 does, and changes nothing else, so the port gates and their select_last registers stay in the copy
# with nothing reading them. The gates' own rule is the separate proof of make gate-proof. tests/store_bypass.patch
# takes the projector's x-track store out of the copy and joins its input to the queue, as in release 3.0, because
# the store moves the track port's words by a cycle or more; the store's own rules are its assertions, the bench and
# make event-rate. The copy is then proved as a mutant is, its netlist against its own RTL and against release 3.0's
# RTL from reset, at every output and every macro pin. RELEASE_CANDIDATE_PATCH goes onto the copy after the store's
# patch, such as a broken change, which must then fail.
RELEASE_CANDIDATE_PATCH ?=
RELEASE_CANDIDATE = $(or $(basename $(notdir $(RELEASE_CANDIDATE_PATCH))),rtl)
SRAM_CLOCKS_UNGATED = sed -i -E 's/\.(clk[01]) +\(clk[01]\)/.\1 (clk)/' $(MUTANT_DIR)/src/rtl/xbank_ram.sv \
    $(MUTANT_DIR)/src/rtl/sbank_ram.sv

.PHONY: equiv-release-rtl
equiv-release-rtl: MUTANT_DIR = $(BUILD_DIR)/release_rtl/$(RELEASE_CANDIDATE)
equiv-release-rtl: MUTANT_PATCHES = tests/store_bypass.patch $(RELEASE_CANDIDATE_PATCH)
equiv-release-rtl: MUTANT_EDITS = $(SRAM_CLOCKS_UNGATED)
equiv-release-rtl: RELEASE_COMMIT = 4f1e9f2
equiv-release-rtl: MUTANT_GOLDEN_FILES = $(call RELEASE_RTL,)
equiv-release-rtl: MUTANT_GOLDEN_SOURCES = $(RELEASE_SOURCES)
equiv-release-rtl: $(SRAM_LIBS)
	$(if $(RELEASE_CANDIDATE_PATCH),test -f "$(RELEASE_CANDIDATE_PATCH)")
	$(PATCHED_PROOF)
