# Flow settings, by stage

# Kit and views
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/sky130hd
TECH_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
CELL_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
CELL_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SLOW_LIB := $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
FAST_LIB := $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib
SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_MACROS := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
RC_RULES_MAX := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
RC_RULES_MIN := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
RC_RULES_NOM := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre

# Cells kept out of the netlist: kit probes and power-domain cells, latches, tri-states and clock gates without a
# test enable. Enable flops are left out because their scan twins are slow. Synthesis also leaves out the scan flops,
# which only the scan swap places.
DONT_USE_CELLS := sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_* \
    sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlr* sky130_fd_sc_hd__dlclkp_* sky130_fd_sc_hd__ebufn_* \
    sky130_fd_sc_hd__einv* sky130_fd_sc_hd__edf* sky130_fd_sc_hd__sedf*
SYNTH_DONT_USE := $(DONT_USE_CELLS) sky130_fd_sc_hd__sdf*

# Constraints by mode
# The flow leaves scan_en and test_mode free, so that shift paths are repaired too.
FLOW_SDC := constraints/func_clocks.sdc constraints/derates.sdc constraints/ports.sdc constraints/crossings.sdc \
    constraints/flow_test.sdc
FUNC_SDC := constraints/func_clocks.sdc constraints/func_case.sdc constraints/derates.sdc constraints/ports.sdc \
    constraints/crossings.sdc
SHIFT_SDC := constraints/shift_clocks.sdc constraints/derates.sdc constraints/ports.sdc constraints/crossings.sdc

# Floorplan
CORE_UTILIZATION := 44
CORE_ASPECT := 1.5
CORE_MARGIN := 10
# Compact outline: die 2580.60 by 1811.52 um (4.675 mm2, 1.42 to 1). The south band takes the height, because its
# horizontal wiring overflowed the global route on lower cores (run 30).
CORE_SIZE := 2560.28 1789.76
SITE := unithd
SIGNAL_LAYERS := met1-met4
CLOCK_LAYERS := met3-met4

# Macro placement
MACRO_HALO := 40
MACRO_TOP_PITCH := 6.9
MACRO_TOP_OFFSET := 0.8
CHANNEL_TRACK_SHARE := 0.5
CHANNEL_MOUTH := 30
LANE_CHANNEL := 466
WEST_SHARE := 0.3196
MIDDLE_SHARE := 0.2796
# The top banks' read data leaves at their north edge, so the strip keeps rows above their halo for the output
# buffers (21 um once the bank tops snap to their grid). With a halo alone the buffers stood 300 um away and the SRAM
# outputs drove up to 62 fF against 27.6 at sign-off (trial H, run 30).
NORTH_STRIP := 55

# Pins
PIN_PITCH_SIDE := 10
PIN_PITCH_SOUTH := 12
PIN_LAYER_SIDE := met3
PIN_LAYER_SOUTH := met2

# Power grid
POWER_NET := vccd1
GROUND_NET := vssd1
STRAP_MET4_WIDTH := 1.6
STRAP_MET4_PITCH := 54.28
STRAP_MET5_WIDTH := 3.2
STRAP_MET5_PITCH := 54.4

# Taps
TAP_CELL := sky130_fd_sc_hd__tapvpwrvgnd_1
TAP_DISTANCE := 14

# Placement
PLACE_DENSITY := 0.55
# Routability-driven spreading took the global route's overflow from 87 to 57 tracks on the compact outline (run 30)
GPL_OPTIONS := -routability_driven
GPL_PADDING := 2
# Port registers stand this far inside the core edge, beyond the port buffers
PORT_REGISTER_OFFSET := 6

# Spare cells: a spare gate of size 1 drives 250 um of wire within the slew limit at the slow corner, so every
# register lies within that of a group when the groups stand on a grid of 240 um or finer. The compact outline has
# fewer tiles, and a grid of 220 um keeps the spares near 4% of the other cells (3.69% at 240 um in trial H).
SPARE_PITCH := 220
SPARE_REACH := 250
# Control groups stand this far above the south core edge, and groups at least this far apart
SPARE_SOUTH_CLEARANCE := 100
SPARE_GROUP_SPACING := 40
TIE_CELL := sky130_fd_sc_hd__conb_1

# Scan chains
# The chains in SCAN_PCLK_CHAINS hold the register file and the others hold the core.
SCAN_CHAINS := 8
SCAN_PCLK_CHAINS := 7

# Clock tree and timing repair
CTS_MAX_SKEW := 0.25
CTS_OPTIONS :=
# Leaf clusters behind a gate: registers behind one leaf driver, and their span (width plus height, um). A gate copy
# (sdlclkp_4) that drove 18 to 24 registers gave a 240 ps edge at tt against sign-off's 150 (run 37), and behind at
# most 10 within 100 um none was over (run 38, runs/compact_closure.rst)
TRUNK_GATE_SINKS := 10
TRUNK_GATE_SPAN := 100
# Gated subtrees: registers behind one gate copy, and their span (um). The copy drives a leaf buffer beside each
# cluster, so that a closed gate also stops the buffers and wires below it. Subtrees of 60 within 300 um put the
# mean insertion at 3.483 ns and the port registers outside their window after the tree stage (run 48), 30 within
# 200 um at 3.378 ns, with the window met (run 49).
TRUNK_SUBTREE_SINKS := 30
TRUNK_SUBTREE_SPAN := 200
TRUNK_LEAF_BUFFER := sky130_fd_sc_hd__clkbuf_4
# Trunk cells, and the tap cell where an inverter would leave the clock inverted
TRUNK_INVERTER := sky130_fd_sc_hd__clkinv_16
TRUNK_TAP_BUFFER := sky130_fd_sc_hd__clkbuf_16
# Longest step between trunk cells (um)
TRUNK_SEGMENT := 800
# Regions: registers behind a tap, the band width that takes two columns of regions (um), and the distance from the
# nearest band beyond which registers count to the channels between the macros (um)
TRUNK_TAP_SINKS := 400
TRUNK_ROW_SPAN := 400
TRUNK_COLUMN_WIDTH := 300
TRUNK_CHANNEL_GAP := 60
# Taps that a trunk node drives itself, and taps on one branch where it has more, which keeps them off the trunk
TRUNK_NODE_TAPS := 1
TRUNK_BRANCH_TAPS := 3
# Top rows of a band fed by lines of their own from the foot of its column, with no taps on the way up
TRUNK_EXPRESS_ROWS := 1
# Delay cells in front of early taps, each with its delay (ns) at ss before one is measured. Taps end within the
# tolerance of a target the lead under the latest one.
TRUNK_PAD_CELLS := sky130_fd_sc_hd__clkbuf_16 0.22 sky130_fd_sc_hd__clkbuf_4 0.28 sky130_fd_sc_hd__clkbuf_2 0.35 \
    sky130_fd_sc_hd__clkdlybuf4s15_1 0.65 sky130_fd_sc_hd__clkdlybuf4s25_1 0.8 sky130_fd_sc_hd__clkdlybuf4s50_1 1.1
TRUNK_LEAD := 0.03
TRUNK_SRAM_LEAD := 0.06
TRUNK_TOLERANCE := 0.02
TRUNK_PAD_ROUNDS := 20
# Repair margins
SETUP_MARGIN := 0.1
HOLD_MARGIN := 0.1

# Tree targets, checked at ss and ff once the tree is repaired, and measured again on the final database
# The hit port loses about 0.3 ns of slack for each ns of insertion, through the derate on the unshared branches.
TREE_MAX_INSERTION := 3.0
# The tree builder's skew limit
TREE_MAX_SPREAD := 0.25
# Port registers from the input delay's reference, which the port budgets count from (sign-off read 0.105 to 0.128 ns
# in release 2.1)
TREE_PORT_WINDOW := 0.13
# The clock gates add a stage in front of their registers
TREE_GATED_WINDOW := 0.05
# The search step's half-cycle return from the SRAMs to the lanes
TREE_SRAM_WINDOW := 0.15
# Worst hit port setup at ss and hold at ff, with the constraints read again at the measured mean arrival
TREE_MIN_HIT_SLACK := 0.05

# Global route
# Shares of each layer's capacity, met1 to met4, kept back for the detailed router
GRT_ADJUSTMENTS := 0.45 0.35 0.1 0.1
DIODE_CELL := sky130_fd_sc_hd__diode_2
ANTENNA_MARGIN := 30

# Detailed route and fill
DROUTE_END_ITER := 64
FILL_CELLS := sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8

# Closure round on the routed database. The final stage's extraction reads hold up to 0.057 ns better than sign-off's
# (runs/handoff_extraction.rst), so hold keeps a margin over that.
CLOSURE_SETUP_MARGIN := 0.05
CLOSURE_HOLD_MARGIN := 0.08
# The closure stage's balance times the hit port on the parasitics from before its own changes. Sign-off then read
# setup from 0.012 ns worse to 0.043 ns better and hold 0.011 to 0.025 ns worse on the 38 hit inputs of run 55, the
# cells that the balance had changed and routed again among them (runs 37 to 39: setup 0.022 to 0.027 better, hold
# 0.011 to 0.020 worse, with the cells unchanged). The balance moves each slack by the worse end of that range, so that
# it picks the cell whose worse corner stays positive at sign-off.
HIT_SETUP_OFFSET := -0.012
HIT_HOLD_OFFSET := 0.025
# Port registers of pclk clocked more than PORT_CLOCK_LEAD (ns, ss) before its mean get this delay cell on their clock
PORT_CLOCK_LEAD := 0.9
PORT_CLOCK_DELAY_CELL := sky130_fd_sc_hd__clkdlybuf4s50_2
# Hit port registers whose leaf clocks them more than HIT_CLOCK_GAP (ns, ss) before the latest hit port leaf get a
# driver of their own beside the leaf's, of its kind in one of HIT_CLOCK_SIZES, whose edge at the registers stays
# within HIT_CLOCK_MAX_SLEW at ss on estimated wires. A clkinv_1 behind 6 registers gave 0.19 ns rising and 0.31 ns
# falling at ss on the final extraction, and sign-off read 152 ps at tt against its 150 (run 43).
HIT_CLOCK_GAP := 0.03
HIT_CLOCK_SIZES := 1 2 4 8
HIT_CLOCK_MAX_SLEW := 0.24
# Cells that the hit port's balance chooses from for the single cell on each hit input's path, shortest first
HIT_DELAY_CELLS := sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__clkdlybuf4s15_1 \
    sky130_fd_sc_hd__clkdlybuf4s18_1 sky130_fd_sc_hd__dlygate4sd1_1 sky130_fd_sc_hd__clkdlybuf4s25_1 \
    sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__dlygate4sd2_1 sky130_fd_sc_hd__clkdlybuf4s50_1 \
    sky130_fd_sc_hd__clkdlybuf4s50_2 sky130_fd_sc_hd__dlymetal6s2s_1 sky130_fd_sc_hd__dlymetal6s4s_1 \
    sky130_fd_sc_hd__dlygate4sd3_1 sky130_fd_sc_hd__dlymetal6s6s_1
# Pairs that the balance also tries: each first cell followed by each second one
HIT_PAIR_FIRST := sky130_fd_sc_hd__clkdlybuf4s18_1 sky130_fd_sc_hd__dlygate4sd1_1 sky130_fd_sc_hd__clkdlybuf4s25_1 \
    sky130_fd_sc_hd__clkdlybuf4s25_2
HIT_PAIR_SECOND := sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__buf_2

# Hand-off views: each corner's cells with its RC rules
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
RC_RULES_ss_100C_1v60 := $(RC_RULES_MAX)
RC_RULES_tt_025C_1v80 := $(RC_RULES_NOM)
RC_RULES_ff_n40C_1v95 := $(RC_RULES_MIN)
# Ohms per cut, mcon to via4, from the kit's Magic technology file, since its technology LEF gives none
CUT_RESISTANCE := mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38
