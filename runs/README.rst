Runs
====

Each row is one run of the layout flow on the full block at three lanes, in the order they were made. Slack is the
flow's own at the last stage reached (slow corner for setup, fast for hold), on estimated wires up to the global
route and on extracted parasitics after it, except where the row names sign-off. Overflow counts the gcell edges and
tracks over the capacity that the global route leaves to the detailed router. Area is that of all cells and macros.

===  ============================  ==============  ========  ========  =========  ============  =====  ===========
run  change                        stage reached   WNS (ns)  TNS (ns)  hold (ns)  overflow      DRC    area (um2)
===  ============================  ==============  ========  ========  =========  ============  =====  ===========
1    first tree and repair         clock tree      -1.32     -1178     +0.10
2    flow constraints on test      global route    +1.10     0         +0.10      226 / 235
     controls, density 0.55
3    density 0.45                  global route    +0.85     0         +0.10      101 / 112
4    soft blockage at the lane     global route    -1.07     -110      +0.11      50 / 51
     channel's south mouth
5    reset delays on their clock   final           +0.61     0         +0.08      37 / 38       0      2,699,547
     alone
5    the same, sign-off timing     sign-off        +0.833    0         +0.073
6    density 0.40, not kept        global route    +0.93     0         +0.10      46 / 47
7    buffers at every port         final           +0.97     0         +0.07      71 / 72       0      2,703,327
7    the same, whole sign-off      sign-off        +1.054    0         +0.078                   0
8    RTL of the curvature and      final           +0.73     0         +0.10      62 / 66       0      2,693,831
     projector fixes
9    synchronized resets kept,     final           +0.67     0         +0.08      9 / 9         0      2,726,153
     two sites of padding
9    the same, whole sign-off      sign-off        +0.824    0         +0.079                   0
10   clean rebuild of 88c0f88,     sign-off        +0.824    0         +0.079     9 / 9         0      2,726,153
     ``make signoff``
11   clean rebuild of 092b27a,     sign-off        +0.824    0         +0.079     9 / 9         0      2,726,153
     outline in the limits
12   ECO 1 on run 11's database    final           +0.63     0         +0.08                    0
12   the same, sign-off checks     sign-off        +0.814    0         +0.079
     of the layout
13   ECO 2 on run 12's database    final           +0.63     0         +0.09                    0
13   the same, sign-off checks     sign-off        +0.808    0         +0.080
     of the layout
14   eco revision (both ECOs),     sign-off        +0.808    0         +0.080                   0
     whole sign-off
15   eco1 revision, whole          sign-off        +0.814    0         +0.079                   0
     sign-off
16   release run of 2535fd4,       sign-off        +0.824    0         +0.079     9 / 9         0      2,726,153
     base
16   the same, eco1                sign-off        +0.814    0         +0.079                   0
16   the same, eco (sticky flop    sign-off        +0.814    0         +0.082                   0
     on a flip-flop's leaf)
17   release 1.1: base with the    final           +0.44     0         +0.08      21 / 22       0      2,750,711
     spare plan, flow
17   the same, base, whole         sign-off        +0.584    0         +0.087                   0
     sign-off
17   the same, eco1, ECO 1 on 86   sign-off        +0.584    0         +0.087                   0
     spares, metal-only
17   the same, eco, ECO 2 on 18    sign-off        +0.584    0         +0.087                   0
     spares, metal-only
18   100 MHz grade: the eco RTL    global route    -0.54     -83.1     +0.04      17 / 17              2,747,052
     with the 1.1 flow at 10 ns
19   per-unit reset release,       clock tree      +0.01     0         +0.02                           2,752,060
     configuration copies, port
     registers beside their pins
20   and the triplet former's and  global route    +0.04     0         -0.03      85 / 82
     projector's RTL
21   the same with one             global route    0.00      0         -0.01      40 / 39              2,763,533
     configuration set
22   one configuration set and     global route    -0.01     -0.01     +0.01      56 / 53              2,778,995
     the lanes' RTL
23   synthesis derate, control     final           +0.08     0         +0.03      10 / 10       0      2,757,614
     spare groups off the south
     edge
23   the same, whole sign-off      sign-off        +0.074    0         +0.034                   0
     (all but record)
24   release 2.0: clean rebuild    sign-off        +0.074    0         +0.034     10 / 10       0      2,757,614
     of 3ebaa14, ``make signoff``
25   eco3 metal attempt 1: logic   ECO, final      -7.38     -471.6    +0.03                    0
     on the nearest spares
26   eco3 metal attempt 2: strong  ECO, final      -6.89     -361.5    +0.03                    0
     taps, local buffers
27   eco3 metal attempt 3: spares  ECO, final      -7.19     -302.6    +0.03                    0
     swapped for short wires
28   eco3 all-layer: new cells,    ECO, final      -0.01     -0.02     +0.03                    0
     marks taken per entry
28   the same, sign-off            sign-off        +0.065    0         +0.036
29   release 2.1: clean rebuild    sign-off        +0.074    0         +0.034     10 / 10       0      2,757,614
     of 3cf75d0, the grade
29   the same, revision eco3       sign-off        +0.065    0         +0.036                   0
30   compact outline trials A to   global route    +0.02     0         -0.05      65 / 65              2,747,617
     U, best overflow (trial H)
30   trial H routed, stock tree    final           +0.04     0         -0.03                    0
32   whole ``make signoff`` of     sign-off        +0.019    0         -0.033     73 / 70       0      2,726,387
     ec51edd, stock tree (tree
     targets widened)
33   designed tree on the level,   final           -0.03     -0.07     +0.02      24 / 23
     rows of 400 um (4fdb2bc)
33   the same, sign-off slack      sign-off        -0.137    -0.300
34   no clkbuf_1 among the tree's  sign-off        +0.013    0         +0.045
     delay cells (dd65850)
35   tree nets renamed (cells and  sign-off        -0.033    -0.092
     nets of one name)
36   hit port's extra delay cells  sign-off        +0.014    0         +0.029
     taken out (479ceb9)
37   release run of 479ceb9        sign-off        +0.014    0         +0.029                   0
38   gate copies of 10, tree       sign-off        +0.072    0         -0.011
     builder's sink slew bound
39   gate copies of 10, hit        sign-off        +0.011    0         -0.009
     balance offsets
40   hit balance sizes the pin's   sign-off        +0.001    0         -0.004
     buffer too
41   1bd01e4 rebuilt on a new      sign-off        +0.001    0         -0.004
     machine
42   one cell on each hit input    sign-off        -0.024              -0.041
43   early hit port registers on   sign-off        +0.006    0         +0.060
     drivers of their own
44   low-power forms among those   sign-off        +0.043    0         +0.063
     drivers
45   their edge bounded (44a78a9)  sign-off        +0.029    0         +0.069
46   release run of 4f1e9f2        sign-off        +0.029    0         +0.069                   0
47   SRAM port gates, 184.7 to     sign-off        -0.008              -0.006
     153.7 mW
48   gate subtrees of 60 within    clock tree
     300 um, port window missed
49   subtrees of 30 within 200     sign-off        -0.043              -0.002
     um, 144.2 mW, slew missed
50   release 2.1 rebuilt from      sign-off
     3cf75d0, power 161.8 mW
51   hit port pairs, slew repair   sign-off        +0.003    0         +0.047
52   51 rebuilt from synthesis     sign-off        +0.003    0         +0.047
53   power recovery sizing,        sign-off        -0.002              +0.047
     143.9 mW
54   SRAM taps aim lower, pclk     sign-off        +0.000    0         +0.046
     port skew missed
55   pclk port register delays     sign-off        -0.015              +0.048
56   hit balance offsets,          sign-off        +0.064    0         +0.002
     144.2 mW
57   make signoff of 00b602b on    sign-off        +0.064    0         +0.002                   0
     the working build
58   release run of 2f964d3,       sign-off        +0.064    0         +0.002                   0
     144.2 mW
59   x-track queue of 48           placement       -2.36     -590.7
60   store of 32, a gate for each  sign-off        +0.015              -0.014
     entry, 155.6 mW
61   one gate each for store and   clock tree
     queue, port window missed
62   tap balance without an        sign-off        +0.004    0         +0.024
     overshooting pair, 150.6 mW
63   gates for four register       sign-off        +0.013    0         +0.018     178 / 170     0
     groups, 148.1 mW
64   release run of 961bf63,       sign-off        +0.013    0         +0.018     178 / 170     0      2,909,155
     148.1 mW
65   spare grid of 190 um, port    clock tree
     window missed
===  ============================  ==============  ========  ========  =========  ============  =====  ===========

The DRC column counts the router's markers in the flow's rows and those of the kit's deck in sign-off's. From run 18
on the rows are those of the 100 MHz grade, with ``clk`` at 10 ns.

Records
-------

``trial_synthesis.rst``
    The first synthesis at three, four and five lanes, and the lane count.

``mutants.rst``
    The mutant check and the bench's first gaps.

``flow_test_controls.rst``
    Run 1 to 2: the flow's constraints on ``test_mode`` and ``scan_en``.

``lane_channel_mouth.rst``
    Runs 2 to 4, 6 and 9: overflow at the lane channel's south mouth, placement density, the mouth blockage and
    the padding of global placement.

``reset_budget.rst``
    Run 4 to 5: the reset's crossing bound and the reference pin of its input delay.

``port_buffers.rst``
    Run 5 to 7: a buffer at every port, and the first whole sign-off run.

``signoff_base.rst``
    Run 11: the clean rebuild with ``make signoff``, the lines of its sign-off report and of the release bars, and
    the compare points that the RTL check leaves to random cycles.

``spares.rst``
    Run 17: the spare plan in the base of release 1.1, and what it changed against the base of run 16.

``eco1.rst``
    Run 17: ECO 1 as a metal-only change on the spares of the base, what changed in RTL and layout, the spares it
    took, the timing before and after, and what failed on the way. Runs 12 and 15 of release 1.0 are in the file's
    history.

``eco2.rst``
    Run 17: ECO 2 as a metal-only change on the spares of eco1, with its rewritten RTL patch, the same. Runs 13 and
    14 of release 1.0 are in the file's history.

``eco3.rst``
    Runs 25 to 28: late change 3 on the grade, the spare count, three metal-only attempts with their limiting path,
    and the all-layer change that replaced them.

``signoff_eco.rst``
    Run 14: the whole sign-off of the eco revision before the clock leaf of its sticky flop was corrected, its
    report lines and what moved against the base.

``release.rst``
    Runs 16, 17, 24, 29, 37, 46 and 58, the release runs of 1.0, 1.1, 2.0, 2.1, 3.0 and 3.1 (run 37 failed, run 46
    signed 3.0 off and run 58 signed 3.1 off): ``make signoff`` from a clean checkout of the release commit, its
    figures and report lines.

``handoff_100mhz.rst``
    Run 24: timing of the hand-off views of the 100 MHz grade, worst slack by mode and corner, port paths and clock
    insertion.

``handoff_compact.rst``, ``handoff_compact_lp.rst``
    Runs 46 and 58: the same for releases 3.0 and 3.1.

``handoff_base.rst``, ``handoff_eco.rst``
    Run 17: the same for the base and the eco revision of release 1.1.

``handoff_extraction.rst``
    Run 29's eco3 database: why the final stage's extraction failed the clone filter's path where sign-off passed
    it, the hand-off parasitics that replace it, the excerpt's three extractions side by side, and the margin for
    closure.

``reset_crossing.rst``
    Run 8 to 9: the raw reset at a clock gate's enable after synthesis of the changed RTL, and the whole sign-off
    of run 9, which passed.

``grade_start.rst``
    Run 18: the 100 MHz grade's starting point, failing endpoints by path class at placement, tree and global route.

``grade_closure.rst``
    Runs 18 to 23: each change of the grade against the path class it answers, and the runs that judged it.

``compact_floorplan.rst``
    Run 30: the floorplan trials of the compact outline, each with its band densities, placed slack, stock tree and
    global route overflow, why the outline was fixed where it is, and the overflow that stays.

``floorplan_check.rst``
    The floorplan check of the compact level (die area and aspect), its two bad outlines and the supply sources.

``spares_compact.rst``
    The spare plan with size-2 groups at the track output, lanes and register file, its count on the compact, 2.0
    and 2.1 eco3 databases, and the empty change.

``compact_rtl.rst``
    The compact outline's RTL at 09df734: its proof against revision eco3 of release 2.1 and on three broken copies,
    the sign-off command's function checks, the project's own checks, and the proof at ``X_DEAD`` = 0.

``compact_closure.rst``
    Run 32: the whole flow and sign-off of the compact level with the stock tree, and what failed; runs 37 to 45: the
    release run of 479ceb9, the gate copies of 10 registers, and the hit port's single cells and leaf drivers.

``power_compact.rst``
    Sign-off's power by group, cell kind and unit for release 2.1, release 3.0 and the trials of the low-power
    revision, with the SRAM ports' duty and the registers' clock gating, generated by ``flow/power_table.py``.
``power_recovery.rst``
    The trials of the power recovery (runs 47 to 56), what each measure saved, and the closure that the gated
    subtrees needed.
``event_rate.rst``
    Runs 59 to 65: the event rate at 40 accepted tracks, the depth of the x-track store, the power of its gates on
    the heavier workload and the tap balance that its tree needed.
``tree_check.rst``
    The tree stage's check of its tree against the targets of the compact outline, why each corner is timed in a
    session of its own, the runs that saw it fail and pass on release 2.0's databases, and their figures.

Pictures of each stage are drawn into the build folder by make (``3_3_place.png``, ``5_1_grt_congestion.png``,
``6_final.png``).

``layout.png``, the README's picture, is drawn from the final DEF of run 64 by ``make readme-picture``.
