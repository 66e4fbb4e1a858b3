Clean rebuild and whole sign-off of the base revision
=====================================================

Run 10 is ``make signoff THREADS=8`` in a fresh clone of commit 88c0f88, with an empty build folder. It synthesized
the frozen RTL, ran the layout to GDS, built the hand-off views, ran ``make xprop`` and ``make scan-sim`` on the final
netlist, and then the whole sign-off, in 54 minutes. The layout is the same as that of run 9, and every figure equals
the one recorded from run 9 in ``runs/signoff.csv``.

Lines of the sign-off report, in the order the checks ended::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 5 s
    PASS  size         2 of 2 items passed, 17 s
    PASS  bench        13 of 13 items passed, 53 s
    PASS  structure    7 of 7 items passed, 62 s
    PASS  coverage     3 of 3 items passed, 68 s
    PASS  crossings    8 of 8 items passed, 202 s
    PASS  equiv        6 of 6 items passed, 232 s
    PASS  parasitics   3 of 3 items passed, 286 s
    PASS  electrical   19 of 19 items passed, 291 s
    PASS  slack        45 of 45 items passed, 297 s
    PASS  corners      12 of 12 items passed, 302 s
    PASS  grid         7 of 7 items passed, 312 s
    PASS  placement    4 of 4 items passed, 323 s
    PASS  macros       11 of 11 items passed, 337 s
    PASS  antenna      1 of 1 items passed, 402 s
    PASS  gatesim      18 of 18 items passed, 402 s
    PASS  mutants      2 of 2 items passed, 417 s
    PASS  exceptions   3 of 3 items passed, 504 s
    PASS  constrained  19 of 19 items passed, 505 s
    PASS  clocks       16 of 16 items passed, 505 s
    PASS  sdc          21 of 21 items passed, 506 s
    PASS  power        4 of 4 items passed, 565 s
    PASS  routing      6 of 6 items passed, 770 s
    PASS  ir           2 of 2 items passed, 772 s
    PASS  rtl          7 of 7 items passed, 1162 s
    PASS  lvs          11 of 11 items passed, 1796 s
    PASS  drc          3 of 3 items passed, 2989 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s

    figures: bench_event_cycles=2067 bench_lanes=3 synth_cells=41329 die_area_um2=5.8578e+06 
    core_area_um2=5.7538e+06 cell_area_um2=6.7768e+05 wire_length_um=4.8535e+06 power_mw=129.75 period_ns=12.5 
    setup_slack_ns=0.8239 hold_slack_ns=0.079268 timed_endpoints=56644 exceptions=10 excepted_endpoints=9298 
    max_delays_ns=10 event_lane_cycles=6201
    SIGNOFF PASS flint_hse-base: 30 passed; not applicable: frozen, rebuilt, levels, faults

The checks that the sign-off command leaves to the project passed in the same run: all eight scan chains shifted a
pattern through intact (``make scan-sim``, seven chains of 1,590 or 1,591 flops on ``clk`` and one of 1,204 on ``pclk``), and no control output was unknown after
reset (``make xprop``).

Notes printed with the passes, which say what was estimated or left out:

* ``rtl``: 51 of 37,591 compare points rest on 20,000 random cycles, not on proof (projector multiplier bits).
* ``ir``: static, fed at 36 points of each net, every second met5 strap at the west and east edges.
* ``lvs``: the SRAMs are the kit's black boxes, not checked inside.
* SRAM timing and power rest on typical-only views, so the slack through them and their 86 mW are estimates.
