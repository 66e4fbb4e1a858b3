Release runs
============

Release 3.2
-----------

Run 64 is the release run of 3.2, which meets the event rate with about 40 accepted tracks an event: ``make signoff
THREADS=8 SIGNOFF_ARGS="--record -j 8"`` in a fresh clone of commit 961bf63, with an empty build folder and an empty
``HOME``. It took 33 minutes (06:26:09 to 06:59:38 UTC) and ended with SIGNOFF PASS: 29 checks passed, and frozen,
rebuilt, levels, faults and record had nothing to judge (``--record`` wrote the 16 figures into ``runs/signoff.csv`` in
place of comparing them). Its layout is that of run 63, whose flow reports it repeats.

Before the sign-off command, make built the layout to GDS with the hand-off views and passed every project check:
``make xprop``; ``make scan-sim`` (8 chains shift intact); ``make equiv-final`` ("EQUIVALENT (exit 0)", the final
netlist against the placed one register by register and the placed one against the RTL); ``make gate-proof`` (both
wrapper kinds proved); ``make wrapper-bench`` and ``make wrapper-bench-netlist`` ("SRAM WRAPPER PASS"); ``make
equiv-release-rtl`` ("EQUIVALENT (exit 0)" on both proofs, registers free, the x-track store taken out); the tree check
on the final database and its extracted parasitics, which prints three pending misses and no other (mean insertion
3.212 ns at ss, spread 0.336 ns, hit port setup +0.009 ns at ss and hold +0.030 ns at ff against +0.05; the port
registers within 0.115 ns of the reference, gated against ungated +0.014 ns, the SRAM pins within 0.076 ns of the lanes
are met); the floorplan check (2,580.60 by 1,811.52 um, 4,674,809 um2, aspect 1.425, utilization 59.27% reported); the
power sources; the spare count (2,682 cells in 107 groups, all free, 23,192 um2 and 402 um2 of ties); and the empty
change through the ECO stage (0 cells added, removed, resized or moved, 0 nets rerouted).

Its figures: power 148.1 mW on the workload of 40 tracks an event (goal 150 mW at most; internal 54.3, switching 26.2,
clock 32.4, sequential 20.5, combinational 11.3 and macro 84.0 mW), setup +0.013 ns (``hit_data[6]``) and hold +0.018
ns (``hit_data[27]``), shift mode +1.929 ns (``rst_n`` to an SRAM port gate's enable), worst clock slew 132.9 ps at
tt, ``pclk`` port skew 1.011 ns against 1.2, IR drop 0.46% (8.37 mV), 53,921 cells synthesized, cell area 911,264 um2,
die 4.675 mm2, wire 4.946 m, DRC 0 markers, LVS clean, coverage 98.97% lines and 97.92% branches, mutants 90% and
95%, bench 16 of 16 with 2,075 event cycles on 3 lanes (6,225), all four goals met. ``runs/handoff_compact_lp.rst``
was then written from this build with ``make handoff-excerpt COMMIT=961bf63``, the README's picture with ``make
readme-picture``, and ``runs/power_event_rate.rst`` with ``make power-table``.

Lines of the sign-off report, in the order the checks ended::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 2 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 15 s
    PASS  structure    7 of 7 items passed, 39 s
    PASS  bench        16 of 16 items passed, 69 s
    PASS  grid         7 of 7 items passed, 104 s
    PASS  placement    4 of 4 items passed, 152 s
    PASS  antenna      1 of 1 items passed, 164 s
    PASS  crossings    9 of 9 items passed, 168 s
    PASS  parasitics   3 of 3 items passed, 244 s
    PASS  equiv        6 of 6 items passed, 246 s
    PASS  electrical   19 of 19 items passed, 246 s
    PASS  coverage     3 of 3 items passed, 246 s
    PASS  corners      12 of 12 items passed, 252 s
    PASS  slack        45 of 45 items passed, 252 s
    PASS  macros       11 of 11 items passed, 376 s
    PASS  exceptions   3 of 3 items passed, 435 s
    PASS  clocks       16 of 16 items passed, 437 s
    PASS  constrained  19 of 19 items passed, 437 s
    PASS  sdc          21 of 21 items passed, 438 s
    PASS  power        4 of 4 items passed, 566 s
    PASS  routing      6 of 6 items passed, 626 s
    PASS  gatesim      24 of 24 items passed, 796 s
    PASS  ir           2 of 2 items passed, 816 s
    PASS  rtl          7 of 7 items passed, 883 s
    PASS  mutants      2 of 2 items passed, 976 s
    PASS  lvs          11 of 11 items passed, 1144 s
    PASS  drc          3 of 3 items passed, 1532 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS flint_hse_compact_lp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Release 3.1
-----------

Run 58 is the release run of 3.1, the low-power revision of the compact outline: ``make signoff THREADS=8
SIGNOFF_ARGS="--record -j 8"`` in a fresh clone of commit 2f964d3, with an empty build folder and an empty ``HOME``. It
took 24 minutes (21:29:05 to 21:54:00 UTC) and ended with SIGNOFF PASS: 29 checks passed, and frozen, rebuilt, levels,
faults and record had nothing to judge (``--record`` wrote the 16 figures into ``runs/signoff.csv`` in place of
comparing them). A whole sign-off of commit 00b602b, whose design and flow files are those of 2f964d3, on the working build
(run 57) had given the same figures and failed only the record check, for lack of the level's rows in ``runs/signoff.csv``.

Before the sign-off command, make built the layout to GDS with the hand-off views and passed every project check:
``make xprop``; ``make scan-sim`` (8 chains shift intact); ``make equiv-final`` ("EQUIVALENT (exit 0)", the final
netlist against the placed one register by register and the placed one against the RTL); ``make gate-proof`` (both
wrapper kinds proved); ``make wrapper-bench`` and ``make wrapper-bench-netlist`` ("SRAM WRAPPER PASS"); ``make
equiv-release-rtl`` ("EQUIVALENT (exit 0)" on both proofs, registers free); the tree check on the final database and
its extracted parasitics, which prints three pending misses and no other (mean insertion 3.331 ns at ss, spread
0.401 ns, hit port setup +0.036 ns at ss and hold +0.026 ns at ff against +0.05; the port registers within 0.054 ns of
the reference, gated against ungated +0.018 ns, the SRAM pins within 0.060 ns of the lanes are met); the floorplan
check (2,580.60 by 1,811.52 um, 4,674,809 um2, aspect 1.425); the power sources; the spare count (3,183 cells in 123
groups, all free, 27,873 um2 and 462 um2 of ties); and the empty change through the ECO stage (0 cells added,
removed, resized or moved, 0 nets rerouted).

Its figures: power 144.2 mW on the workload (goal 150 mW at most; internal 52.3, switching 24.3, clock 32.0,
sequential 23.2, combinational 8.9 and macro 80.1 mW), setup +0.064 ns (``hit_valid``) and hold +0.002 ns
(``hit_data[30]``), shift recovery +0.615 ns (``rst_n`` to an SRAM port gate's ``select_last``), worst clock slew
141.3 ps at tt, ``pclk`` port skew 1.176 ns against 1.2, IR drop 0.43% (7.73 mV), 43,660 cells synthesized, cell area
753,336 um2, die 4.675 mm2, wire 4.414 m, DRC 0 markers, LVS clean, coverage 98.96% lines and 97.87% branches,
mutants 86.7% and 95%, bench 16 of 16 with 2,067 event cycles on 3 lanes (6,201), all four goals met.
``runs/handoff_compact_lp.rst`` was then written from this build with ``make handoff-excerpt COMMIT=2f964d3``, the
README's picture with ``make readme-picture``, and the power table's last column with ``make power-table``.

Lines of the sign-off report, in the order the checks ended::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 12 s
    PASS  structure    7 of 7 items passed, 34 s
    PASS  bench        16 of 16 items passed, 59 s
    PASS  grid         7 of 7 items passed, 100 s
    PASS  antenna      1 of 1 items passed, 124 s
    PASS  crossings    9 of 9 items passed, 124 s
    PASS  placement    4 of 4 items passed, 132 s
    PASS  equiv        6 of 6 items passed, 158 s
    PASS  macros       11 of 11 items passed, 249 s
    PASS  parasitics   3 of 3 items passed, 250 s
    PASS  electrical   19 of 19 items passed, 250 s
    PASS  corners      12 of 12 items passed, 251 s
    PASS  slack        45 of 45 items passed, 252 s
    PASS  coverage     3 of 3 items passed, 252 s
    PASS  routing      6 of 6 items passed, 407 s
    PASS  exceptions   3 of 3 items passed, 413 s
    PASS  constrained  19 of 19 items passed, 414 s
    PASS  clocks       16 of 16 items passed, 414 s
    PASS  sdc          21 of 21 items passed, 414 s
    PASS  power        4 of 4 items passed, 475 s
    PASS  gatesim      24 of 24 items passed, 557 s
    PASS  ir           2 of 2 items passed, 562 s
    PASS  rtl          7 of 7 items passed, 610 s
    PASS  mutants      2 of 2 items passed, 711 s
    PASS  lvs          11 of 11 items passed, 738 s
    PASS  drc          3 of 3 items passed, 1167 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS flint_hse_compact_lp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Release 3.0
-----------

Run 46 is the release run of 3.0, the compact outline: ``make signoff THREADS=8 SIGNOFF_ARGS="--record -j 8"`` in a
fresh clone of commit 4f1e9f2, with an empty build folder and an empty ``HOME``. It took 23 minutes (16:38:49 to
17:01:52 UTC) and ended with SIGNOFF PASS: 29 checks passed, and frozen, rebuilt, levels, faults and record had nothing
to judge (the configuration freezes nothing and lists no rebuilt view, hardened block or fault; ``--record`` wrote the
16 figures into ``runs/signoff.csv`` in place of comparing them).

Before the sign-off command, make built the layout to GDS with the hand-off views and passed every project check:
``make xprop``; ``make scan-sim`` (8 chains shift intact); ``make equiv-final`` ("EQUIVALENT (exit 0)", the final
netlist against the placed one register by register and the placed one against the RTL); the tree check on the final
database and its extracted parasitics, which prints three pending misses and no other (mean insertion 3.198 ns at ss,
spread 0.358 ns, hit port setup -0.006 ns at ss on the final stage's parasitics; the port registers within 0.101 ns of
the reference, gated against ungated -0.002 ns, the SRAM pins within 0.092 ns of the lanes and hit port hold +0.085 ns
at ff are met); the floorplan check (2,580.60 by 1,811.52 um, 4,674,809 um2, aspect 1.425); the power sources; the
spare count (2,935 cells in 115 groups, all free, 25,601 um2 and 432 um2 of ties); and the empty change through the
ECO stage (0 cells added, removed, resized or moved, 0 nets rerouted).

Its figures: setup +0.029 ns and hold +0.069 ns (both at the hit port, ``hit_data[11]`` and ``hit_data[17]``), shift
recovery +1.328 ns, worst clock slew 141.4 ps at tt, power 184.7 mW, IR drop 0.55% (9.97 mV), 43,414 cells synthesized,
cell area 762,840 um2, die 4.675 mm2, wire 4.223 m, DRC 0 markers, LVS clean, coverage 98.95% lines and 97.87%
branches, mutants 86.7% and 95%, bench 16 of 16 with 2,067 event cycles on 3 lanes (6,201), all three goals met.
``runs/handoff_compact.rst`` was then written from this build with ``make handoff-excerpt COMMIT=4f1e9f2``, and the
README's picture with ``make readme-picture``.

Lines of the sign-off report, in the order the checks ended::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 10 s
    PASS  structure    7 of 7 items passed, 26 s
    PASS  bench        16 of 16 items passed, 54 s
    PASS  placement    4 of 4 items passed, 101 s
    PASS  antenna      1 of 1 items passed, 106 s
    PASS  grid         7 of 7 items passed, 106 s
    PASS  crossings    9 of 9 items passed, 113 s
    PASS  equiv        6 of 6 items passed, 124 s
    PASS  parasitics   3 of 3 items passed, 138 s
    PASS  electrical   19 of 19 items passed, 139 s
    PASS  corners      12 of 12 items passed, 142 s
    PASS  slack        45 of 45 items passed, 143 s
    PASS  macros       11 of 11 items passed, 179 s
    PASS  coverage     3 of 3 items passed, 185 s
    PASS  exceptions   3 of 3 items passed, 245 s
    PASS  clocks       16 of 16 items passed, 246 s
    PASS  constrained  19 of 19 items passed, 246 s
    PASS  sdc          21 of 21 items passed, 246 s
    PASS  routing      6 of 6 items passed, 478 s
    PASS  power        4 of 4 items passed, 514 s
    PASS  gatesim      24 of 24 items passed, 603 s
    PASS  ir           2 of 2 items passed, 613 s
    PASS  rtl          7 of 7 items passed, 673 s
    PASS  mutants      2 of 2 items passed, 779 s
    PASS  lvs          11 of 11 items passed, 836 s
    PASS  drc          3 of 3 items passed, 1124 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: bench_event_cycles=2067 bench_lanes=3 synth_cells=43414 die_area_um2=4.6748e+06
    core_area_um2=4.5824e+06 cell_area_um2=7.6284e+05 wire_length_um=4.2229e+06 power_mw=184.67 period_ns=10
    setup_slack_ns=0.029089 hold_slack_ns=0.069429 timed_endpoints=64072 exceptions=10 excepted_endpoints=9652
    max_delays_ns=10 event_lane_cycles=6201
    SIGNOFF PASS flint_hse_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The earlier release run of 3.0 follows.

Run 37 is the release run of 3.0, the compact outline: ``make signoff THREADS=8 SIGNOFF_ARGS="--record -j 8"`` in a
fresh clone of commit 479ceb9, with an empty build folder and an empty ``HOME``. It synthesized the RTL, ran the
layout with the designed tree and the closure stage to GDS, built the hand-off views, and passed ``make xprop`` and
``make scan-sim`` (8 chains). It stopped after 26 minutes at ``make equiv-final``: the project's proof of the final
netlist against the RTL ended INCONCLUSIVE at its 1,800 s budget, on a netlist that carries the designed tree's 961
copies of the clock gates (run 32's netlist without them proved equal in under a minute). So ``make signoff`` did not
finish, and release 3.0 is not signed off by one clean run.

The rest then ran on the same build folder as separate commands: the remaining prerequisites of ``make signoff``
(``make -k tree-check-final check-floorplan power-sources spare-count eco``) and the sign-off command (``signoff run
signoff/flint_hse_compact.toml --record -j 8``), after ``make bench-src``, which make had not reached.

The prerequisites passed but one: the tree check on the final database and its extracted parasitics (mean insertion
3.084 ns, spread 0.372 ns, an SRAM pin 0.179 ns from the lanes, hit port setup -0.013 ns at ss on the final stage's
parasitics and hold +0.049 ns at ff, all four listed as pending; the port and gated targets met), the floorplan check
(2,580.60 by 1,811.52 um, 4,674,809 um2, aspect 1.425), the power sources, the spare count (2,935 cells in 115 groups,
all free) and the empty change through the ECO stage (0 cells added, removed, resized or moved, 0 nets).

The sign-off command gave SIGNOFF FAIL with 27 checks passed. ``clocks`` failed: the clock slew at 2,031 of 13,423
register clock pins reached 240.07 ps at tt against 150 ps, behind the designed tree's clock gate copies. Lock, frozen,
rebuilt, levels, faults and record gave no verdict in the clone. Its figures: setup +0.014 ns and hold +0.029 ns, power
178.8 mW, IR drop 0.54% (9.74 mV), 43,414 cells synthesized, cell area 745,743 um2, die 4.675 mm2, wire 4.198 m, DRC 0
markers (1,308 s), LVS clean, coverage 98.95% lines and 97.87% branches, mutants 86.7% and 95%, bench 16 of 16 with
2,067 event cycles on 3 lanes (6,201), both goals met. The command took about 25 minutes; ``--record`` wrote its 16
figures into ``runs/signoff.csv``.

Release 2.1
-----------

Run 29 is the release run of 2.1: ``make signoff THREADS=8 SIGNOFF_ARGS="--record -j 8"`` in a fresh clone of commit
3cf75d0, with an empty build folder and an empty ``HOME``. It built the grade to GDS with its hand-off views and its own
checks and signed it off, and then built revision eco3 from the grade's routed database by the ECO stage, with its
hand-off views, ``make xprop``, ``make scan-sim`` on the revision's chain list, ``make equiv-final`` against the
revision's RTL (equivalent) and its netlist before layout, and signed it off. The run took 108 minutes and ended with
exit code 0. The grade's figures equal those of run 24 to the last digit recorded.

==============  ========  ==================  ======================================================  ==========
design          minutes   sign-off            project checks                                          goals
==============  ========  ==================  ======================================================  ==========
100 MHz grade   108 for   ``SIGNOFF PASS``,   xprop, scan-sim (8 chains), equiv-final (equivalent),   3 of 3
                both      29 passed           hand-off read-back
revision eco3             ``SIGNOFF PASS``,   the same, on the revision's sources and chains          6 of 6
                          30 passed
==============  ========  ==================  ======================================================  ==========

The last lines of the reports::

    SIGNOFF PASS flint_hse_100mhz: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS flint_hse_100mhz-eco3: 30 passed; not applicable: rebuilt, levels, faults, record

``record`` wrote the revision's 16 figures into ``runs/signoff.csv``. Of eco3's figures: setup +0.065 ns (func, ss,
``hit_last``), hold +0.036 ns (ff), 161.82 mW on the workload with ``X_DEAD`` at 0, IR drop 0.55% (9.9 mV), port
registers within 0.128 ns of the mean, 43,728 cells in its netlist before layout, 961 cells added and none moved,
removed or resized, coverage 99.0% of lines and 97.9% of branches, mutants 26 of 30 and 19 of 20. The change and its
figures are in ``runs/eco3.rst``, its hand-off timing in ``runs/handoff_100mhz_eco3.rst``.

Release 2.0
-----------

Run 24 is the release run of 2.0, the 100 MHz grade: ``make signoff THREADS=8 SIGNOFF_ARGS="--record -j 8"`` in a
fresh clone of commit 3ebaa14, with an empty build folder and an empty ``HOME``. It synthesized the grade's RTL, ran
the layout with its spare plan to GDS, built the hand-off views, ran ``make xprop``, ``make scan-sim`` with the
grade's chain list and ``make equiv-final`` (the final netlist against the RTL, equivalent), and then the whole
sign-off of configuration ``flint_hse_100mhz``. The run took 57 minutes and ended with exit code 0. Its layout,
timing, power and IR figures equal those of run 23, made from commit daa6d12 in the working folder.

==========  ========  ==================  ======================================================  ==========
design      minutes   sign-off            project checks                                          goals
==========  ========  ==================  ======================================================  ==========
100 MHz     57        ``SIGNOFF PASS``,   xprop, scan-sim (8 chains), equiv-final (equivalent),   3 of 3
grade                 29 passed           hand-off read-back
==========  ========  ==================  ======================================================  ==========

The last line of the report::

    SIGNOFF PASS flint_hse_100mhz: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``record`` wrote the run's 16 figures into ``runs/signoff.csv``, which is committed with this record. The tests of
the mutant survivors (``make mutant-tests``) landed after the release commit, at 6ab18e3, with no change to the RTL,
the constraints or the flow, and pass there. CI passed on 6ab18e3 in 497 s.

Figures of release 2.0
~~~~~~~~~~~~~~~~~~~~~~

========================================  ===================  ===================
figure                                    run 24 (2.0)         run 17 (1.1, eco)
========================================  ===================  ===================
clock period (ns)                         10                   12.5
setup, ss, func / shift (ns)              +0.074 / +0.471      +0.584 / +1.254
hold, ff (ns)                             +0.034               +0.087
clock insertion, mean at ss (ns)          2.954                3.951 (hand-off)
clock skew (ns)                           0.205                0.337
port registers against the mean (ns)      0.105                0.094
IR drop, worst rail                       0.55% (9.9 mV)       0.44% (8.0 mV)
power on the workload (mW)                161.77               128.50
DRC markers, LVS                          0, clean             0, clean
lines / branches covered                  98.9% / 97.8%        98.9% / 97.8%
mutants, all / control                    26 of 30 /           29 of 30 /
                                          19 of 20             19 of 20
synthesized cells                         43,063               41,643
registers                                 13,150
cell area (um2)                           709,146              702,244
wire length (m)                           4.692                4.913
RTL check, registers on random cycles     55 of 13,150         110 of 37,603 points
========================================  ===================  ===================

The mean clock insertion of 2.0 is that of the project's clock report (``flow/clock_report.tcl``) on run 24's final
database, whose sign-off gave none; an earlier version of this table gave 3.03 ns without a source. The power rose by
26% with the clock's 25%: the SRAMs take 107.4 mW against 86.0 mW. Both worst paths of
the grade run from a hit pin into its port register, the setup one at ss from ``hit_last`` and the hold one at ff from
``hit_valid`` (``runs/grade_closure.rst``, Hit port). The hand-off timing of the grade is in
``runs/handoff_100mhz.rst``. Of the mutants, 10 was set aside and 28 proved equivalent by the check itself, and the
survivors are in ``runs/mutants.rst``.

Lines of the report, in the order the checks ended::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 3 s
    PASS  design       14 of 14 items passed, 5 s
    PASS  size         2 of 2 items passed, 18 s
    PASS  structure    7 of 7 items passed, 61 s
    PASS  bench        16 of 16 items passed, 230 s
    PASS  equiv        6 of 6 items passed, 234 s
    PASS  crossings    8 of 8 items passed, 236 s
    PASS  coverage     3 of 3 items passed, 317 s
    PASS  placement    4 of 4 items passed, 364 s
    PASS  parasitics   3 of 3 items passed, 461 s
    PASS  electrical   19 of 19 items passed, 474 s
    PASS  antenna      1 of 1 items passed, 485 s
    PASS  slack        45 of 45 items passed, 486 s
    PASS  corners      12 of 12 items passed, 486 s
    PASS  grid         7 of 7 items passed, 564 s
    PASS  exceptions   3 of 3 items passed, 784 s
    PASS  constrained  19 of 19 items passed, 801 s
    PASS  macros       11 of 11 items passed, 801 s
    PASS  clocks       16 of 16 items passed, 802 s
    PASS  sdc          21 of 21 items passed, 805 s
    PASS  power        4 of 4 items passed, 823 s
    PASS  gatesim      24 of 24 items passed, 888 s
    PASS  routing      6 of 6 items passed, 921 s
    PASS  ir           2 of 2 items passed, 1019 s
    PASS  rtl          7 of 7 items passed, 1170 s
    PASS  mutants      2 of 2 items passed, 1223 s
    PASS  lvs          11 of 11 items passed, 1849 s
    PASS  drc          3 of 3 items passed, 3087 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared

Release 1.1
-----------

Run 17 is the release run of 1.1: ``make signoff THREADS=8 SIGNOFF_ARGS="--record -j 8"`` in a fresh clone of commit
bd5e588, with an empty build folder and an empty ``HOME``. It built the three revisions in turn from the committed
sources. For the base it synthesized the frozen RTL and ran the layout, with its spare plan, to GDS. For eco1 and eco
it applied the RTL patches of ``eco/`` to a copy and ran the metal-only ECO stage, with the revision's layout patch,
on the routed database of the revision before. Each revision then got its hand-off views, ``make xprop``, ``make
scan-sim`` with its own chain list, ``make equiv-final`` (the two ECO revisions) and the whole sign-off. The run took
175 minutes and ended with exit code 0.

A first release run, at commit 62d7f52, passed the base and then stopped at ``make xprop`` of eco1 and of eco: the
ECO stage no longer synthesizes, so nothing had made the revision's patched sources before the four-state
simulation read them. ``make xprop`` now makes them first (commit bd5e588). The base of that run gave the same
figures as run 17's.

==========  ========  ==================  ======================================================  ==========
revision    minutes   sign-off            project checks                                          goals
==========  ========  ==================  ======================================================  ==========
base        55        ``SIGNOFF PASS``,   xprop, scan-sim (8 chains), hand-off read-back pass     3 of 3
                      29 passed
eco1        58        ``SIGNOFF PASS``,   xprop, scan-sim (base lengths), equiv-final             7 of 7
                      30 passed           (equivalent), hand-off
eco         62        ``SIGNOFF PASS``,   xprop, scan-sim (base lengths), equiv-final             7 of 7
                      30 passed           (equivalent), hand-off
==========  ========  ==================  ======================================================  ==========

The last line of each revision's report::

    SIGNOFF PASS flint_hse-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS flint_hse-eco1: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS flint_hse-eco: 30 passed; not applicable: rebuilt, levels, faults, record

Figures of release 1.1
~~~~~~~~~~~~~~~~~~~~~~

========================================  ===============  ===============  ===============
figure                                    base             eco1             eco
========================================  ===============  ===============  ===============
setup, ss, func / shift (ns)              +0.584 / +1.258  +0.584 / +1.258  +0.584 / +1.254
hold, ff (ns)                             +0.087           +0.087           +0.087
clock skew (ns)                           0.337            0.337            0.337
port registers against the mean (ns)      0.093            0.094            0.094
IR drop, worst rail                       0.44% (8.0 mV)   0.44% (8.0 mV)   0.44% (8.0 mV)
power on the workload (mW)                128.48           128.50           128.50
DRC markers, LVS                          0, clean         0, clean         0, clean
lines / branches covered                  98.4% / 96.9%    98.4% / 96.9%    98.9% / 97.8%
mutants, all / control                    29 of 30 /       29 of 30 /       29 of 30 /
                                          19 of 20         19 of 20         19 of 20
synthesized cells                         41,329           41,873           41,643
spares taken                                               86               18
cells added / removed / resized / moved                    0 / 0 / 0 / 0    0 / 0 / 0 / 0
nets rerouted                                              225              51
wire length (m)                           4.891            4.906            4.913
RTL check, compare points on random       107 of 37,591    107 of 37,591    110 of 37,603
cycles
========================================  ===============  ===============  ===============

The ECO figures of eco1 are against the base and those of eco against eco1. ``runs/signoff.csv`` holds the recorded
figures of all three. The synthesized cells of eco1 and eco are those of the patched RTL, which the equivalence
checks use as their reference; the layout keeps the base's cells. The base's figures equal those of the first
attempt at 62d7f52. Against run 16, the spares cost 0.24 ns of setup slack and 0.62 mW (``runs/spares.rst``), and
each ECO leaves the block's timing as the base's.

Lines of the eco revision's report, in the order the checks ended::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 5 s
    PASS  size         2 of 2 items passed, 19 s
    PASS  structure    7 of 7 items passed, 73 s
    PASS  bench        16 of 16 items passed, 122 s
    PASS  coverage     3 of 3 items passed, 316 s
    PASS  crossings    10 of 10 items passed, 341 s
    PASS  antenna      1 of 1 items passed, 438 s
    PASS  parasitics   3 of 3 items passed, 504 s
    PASS  electrical   19 of 19 items passed, 506 s
    PASS  slack        45 of 45 items passed, 531 s
    PASS  corners      12 of 12 items passed, 546 s
    PASS  placement    4 of 4 items passed, 568 s
    PASS  equiv        6 of 6 items passed, 574 s
    PASS  grid         7 of 7 items passed, 614 s
    PASS  macros       11 of 11 items passed, 669 s
    PASS  exceptions   3 of 3 items passed, 774 s
    PASS  constrained  19 of 19 items passed, 778 s
    PASS  clocks       16 of 16 items passed, 778 s
    PASS  sdc          21 of 21 items passed, 800 s
    PASS  power        4 of 4 items passed, 847 s
    PASS  gatesim      24 of 24 items passed, 858 s
    PASS  frozen       7 of 7 items passed, 920 s
    PASS  ir           2 of 2 items passed, 1188 s
    PASS  mutants      2 of 2 items passed, 1209 s
    PASS  routing      6 of 6 items passed, 1243 s
    PASS  rtl          7 of 7 items passed, 1649 s
    PASS  lvs          11 of 11 items passed, 2190 s
    PASS  drc          3 of 3 items passed, 3486 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
            note: nets_rerouted = 51, with no bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared

What run 17 leaves unchecked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

As in run 16: the SRAMs are black boxes to DRC and LVS, and their timing and power rest on the kit's typical views,
so paths through them and the power figure are estimates. DRC did not check density. The RTL check compared with
``scan_en`` at 0 and leaves the compare points in the table to random cycles. Mutants 17 and 96 survive at every
revision (``runs/mutants.rst``). The crossings check verified the synchronizers' structure, while ``rst_n`` stands
listed with a reason.

Release 1.0
-----------

Run 16 is the release run: ``make signoff THREADS=8 SIGNOFF_ARGS="--record -j 8"`` in a fresh clone of commit
2535fd4, with an empty build folder and an empty ``HOME``. It built the three revisions in turn from the committed
sources. For the base it synthesized the frozen RTL and ran the layout to GDS, and for eco1 and eco it applied the
patches of ``eco/`` to a copy, synthesized it and ran the ECO stage on the routed database of the revision before.
Each revision then got its hand-off views, ``make xprop``, ``make scan-sim`` with its own chain list, ``make
equiv-final`` (the two ECO revisions) and the whole sign-off. The run took 149 minutes and ended with exit code 0.

==========  ========  ==================  ======================================================  ==========
revision    minutes   sign-off            project checks                                          goals
==========  ========  ==================  ======================================================  ==========
base        52        ``SIGNOFF PASS``,   xprop, scan-sim (8 chains), hand-off read-back pass     3 of 3
                      29 passed
eco1        48        ``SIGNOFF PASS``,   xprop, scan-sim, equiv-final (equivalent), hand-off     4 of 4
                      30 passed
eco         48        ``SIGNOFF PASS``,   xprop, scan-sim (chain 5 at 1,593), equiv-final         4 of 4
                      30 passed           (equivalent), hand-off
==========  ========  ==================  ======================================================  ==========

The last line of each revision's report::

    SIGNOFF PASS flint_hse-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS flint_hse-eco1: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS flint_hse-eco: 30 passed; not applicable: rebuilt, levels, faults, record

Figures of release 1.0
~~~~~~~~~~~~~~~~~~~~~~

========================================  ===============  ===============  ===============
figure                                    base             eco1             eco
========================================  ===============  ===============  ===============
setup, ss, func / shift (ns)              +0.824 / +0.920  +0.814 / +0.913  +0.814 / +0.898
hold, ff (ns)                             +0.079           +0.079           +0.082
clock skew (ns)                           0.363            0.353            0.411
port registers against the mean (ns)      0.138            0.130            0.169
IR drop                                   0.44% (7.9 mV)   0.44% (7.9 mV)   0.44% (7.9 mV)
power on the workload (mW)                127.86           127.91           127.94
DRC markers, LVS                          0, clean         0, clean         0, clean
lines / branches covered                  98.4% / 96.9%                     98.9% / 97.7%
mutants, all / control                    29 of 30 /       29 of 30 /       29 of 30 /
                                          19 of 20         19 of 20         19 of 20
synthesized cells                         41,329           41,873           41,426
cells added / removed / resized / moved                    230 / 107 /      1,797 / 1,138 /
                                                           0 / 0            0 / 0
nets rerouted                                              579              4,494
RTL check, compare points on random       122 of 37,591                     114 of 37,600
cycles
========================================  ===============  ===============  ===============

The ECO figures of eco1 are against the base and those of eco against eco1. ``runs/signoff.csv`` holds the recorded
figures of all three. The base and eco1 rows came out equal to those of runs 11 and 15, and the excerpt of the base's
hand-off reports (``runs/handoff_base.rst``) equals run 11's but for the commit it names, so the flow repeats from a
clean checkout. The eco revision
differs from run 14 because its ECO stage now clocks the sticky flop from a flip-flop's leaf (``runs/eco2.rst``): the
clock skew fell from 1.477 to 0.411 ns and setup rose from +0.808 to +0.814 ns. Its bench holds the directed cases of
``test=eco2_corners`` as well, so its coverage rose from 98.4% and 96.9%.

Lines of the eco revision's report, in the order the checks ended::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 5 s
    PASS  size         2 of 2 items passed, 19 s
    PASS  structure    7 of 7 items passed, 61 s
    PASS  bench        16 of 16 items passed, 125 s
    PASS  crossings    8 of 8 items passed, 224 s
    PASS  equiv        6 of 6 items passed, 285 s
    PASS  parasitics   3 of 3 items passed, 295 s
    PASS  electrical   19 of 19 items passed, 297 s
    PASS  slack        45 of 45 items passed, 306 s
    PASS  corners      12 of 12 items passed, 310 s
    PASS  placement    4 of 4 items passed, 348 s
    PASS  antenna      1 of 1 items passed, 416 s
    PASS  coverage     3 of 3 items passed, 478 s
    PASS  exceptions   3 of 3 items passed, 574 s
    PASS  constrained  19 of 19 items passed, 575 s
    PASS  clocks       16 of 16 items passed, 576 s
    PASS  sdc          21 of 21 items passed, 578 s
    PASS  frozen       6 of 6 items passed, 591 s
            note: clock_tree: frozen.except allows 4 changes
    PASS  grid         7 of 7 items passed, 607 s
    PASS  gatesim      24 of 24 items passed, 745 s
    PASS  power        4 of 4 items passed, 757 s
    PASS  macros       11 of 11 items passed, 758 s
    PASS  routing      6 of 6 items passed, 945 s
    PASS  ir           2 of 2 items passed, 1002 s
    PASS  mutants      2 of 2 items passed, 1082 s
    PASS  rtl          7 of 7 items passed, 1244 s
    PASS  lvs          11 of 11 items passed, 1761 s
    PASS  drc          3 of 3 items passed, 2747 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
            note: cells_added = 1797, with no bound
            note: cells_removed = 1138, with no bound
            note: cells_resized = 0, with no bound
            note: nets_rerouted = 4494, with no bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared

What run 16 leaves unchecked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The notes of the three reports name what the checks did not cover. The SRAMs are black boxes to DRC and LVS, and
their timing and power rest on the kit's typical views, so paths through them and the power figure are estimates. DRC
did not check density. The RTL check compared with ``scan_en`` at 0 and leaves the compare points in the table to
random cycles (the projector's products and the lanes' prediction sums, ``runs/signoff_base.rst``). Mutants 17 and 96
survive at every revision (``runs/mutants.rst``). The crossings check verified the synchronizers' structure, while
``rst_n`` stands listed with a reason.
