Whole sign-off of the eco revision
==================================

Run 14 is ``make signoff-revision REV=eco THREADS=8 SIGNOFF_ARGS="--record -j 8"`` in the working tree of commit
054e3e4, on the layout of runs 12 and 13 (ECO 1 on the base, ECO 2 on that), which the stages found up to date. Before
the sign-off command it rebuilt nothing and checked the GDS, the hand-off views, ``make xprop`` on the patched RTL,
``make scan-sim`` on the final netlist with the revision's chain list, and ``make equiv-final``. The sign-off took 62
minutes and passed, with the goals of the revision met: no existing cell moved (at most 400), 1,798 cells added, 1,138
removed, none resized, 4,467 nets rerouted against the eco1 revision. ``runs/signoff.csv`` holds its figures beside
the base's.

Lines of the sign-off report, in the order the checks ended::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 5 s
    PASS  size         2 of 2 items passed, 18 s
    PASS  structure    7 of 7 items passed, 58 s
    PASS  bench        15 of 15 items passed, 142 s
    PASS  crossings    8 of 8 items passed, 239 s
    PASS  equiv        6 of 6 items passed, 343 s
    PASS  antenna      1 of 1 items passed, 371 s
    PASS  placement    4 of 4 items passed, 375 s
    PASS  grid         7 of 7 items passed, 397 s
    PASS  coverage     3 of 3 items passed, 416 s
    PASS  parasitics   3 of 3 items passed, 509 s
    PASS  electrical   19 of 19 items passed, 509 s
    PASS  macros       11 of 11 items passed, 526 s
    PASS  slack        45 of 45 items passed, 526 s
    PASS  corners      12 of 12 items passed, 533 s
    PASS  power        4 of 4 items passed, 665 s
    PASS  frozen       6 of 6 items passed, 724 s
    PASS  gatesim      22 of 22 items passed, 791 s
    PASS  exceptions   3 of 3 items passed, 987 s
    PASS  routing      6 of 6 items passed, 1041 s
    PASS  constrained  19 of 19 items passed, 1047 s
    PASS  clocks       16 of 16 items passed, 1067 s
    PASS  sdc          21 of 21 items passed, 1071 s
    PASS  ir           2 of 2 items passed, 1163 s
    PASS  mutants      2 of 2 items passed, 1198 s
    PASS  rtl          7 of 7 items passed, 1603 s
    PASS  lvs          11 of 11 items passed, 2162 s
    PASS  drc          3 of 3 items passed, 3420 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: bench_event_cycles=2067 bench_lanes=3 synth_cells=41426 die_area_um2=5.8578e+06
    core_area_um2=5.7538e+06 cell_area_um2=6.8221e+05 wire_length_um=5.1266e+06 power_mw=127.94 period_ns=12.5
    setup_slack_ns=0.8076 hold_slack_ns=0.079999 timed_endpoints=56656 exceptions=10 excepted_endpoints=9304
    max_delays_ns=10 event_lane_cycles=6201
    SIGNOFF PASS flint_hse-eco: 30 passed; not applicable: rebuilt, levels, faults, record

Against the base (run 11), setup at the slow corner went from +0.824 to +0.808 ns in the functional mode and from
+0.920 to +0.897 ns in shift, hold stayed at +0.080 ns, power rose from 127.86 to 127.94 mW, and the IR drop stayed at
0.44%. Coverage is 98.4% of lines and 96.9% of branches on the patched RTL, with 29 of 30 and 19 of 20 mutants caught.

One figure moved far. The spread of clock arrival at the registers, which sign-off reports as the clock skew, went
from 0.363 to 1.477 ns. The new sticky flop ``u_core_ctrl.hits_dropped`` took the net ``clknet_leaf_9_clk``, whose
other loads in the base are a clock gate and a clock inverter that start further branches, so it is clocked at 3.2
ns at the slow corner where the gated registers around it see about 4.2 ns. Setup and hold on its paths are met (a
hold delay cell sits on its output), and the port registers stay within 0.166 ns of their mean arrival, but the ECO
stage should choose a leaf whose sinks are registers. The stage was corrected at commit bbc1ffa (``runs/eco2.rst``),
and in the release run (run 16, ``runs/release.rst``) the eco revision's clock skew is 0.411 ns.
