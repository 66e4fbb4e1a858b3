Tree check
==========

The tree stage now checks its tree once timing repair is done, and stops before it saves ``4_1_cts.odb`` when a
figure misses its target. The targets stand in ``flow/settings.mk`` (tree stage). The insertion and the port
registers are held for the hit port, whose slack falls about 0.3 ns for each ns of insertion through the derate on
the clock branches that a port register and the input delays' reference do not share, and the SRAM clock pins for
the search step's half-cycle return:

==================================  ======================  =====================
figure                              target                  corners
==================================  ======================  =====================
``clk`` insertion, mean             3.0 ns at most          ss
spread over all ``clk`` registers   0.25 ns at most         ss and ff
west and east port registers        within 0.13 ns of the   ss and ff
                                    input delays'
                                    reference
gated against ungated, means        within 0.05 ns          ss and ff
SRAM clock pins against the lanes   within 0.15 ns          ss and ff
hit port, worst slack               +0.05 ns at least       setup at ss, hold at ff
==================================  ======================  =====================

The port registers are the 104 that global placement locks beside the ``hit_`` and ``trk_`` pins (39 west, 65 east).
The check finds them again as the flops that a west or east pin reaches through buffers and inverter pairs alone,
since repair had turned the buffer in front of ``trk_data[63]`` into two inverters. The reference is the mean arrival
that ``at_mean_arrival`` in the constraints takes. The hit port covers every ``hit_`` input and ``hit_ready``, timed
with the flow's constraints read again at the measured mean.

``make tree-check STAGE=4_1_cts`` runs the check alone on a saved stage, on the extracted parasitics for
``STAGE=6_final``. Every clock report (``make build/.../6_final_clock.rpt`` among them) records the same figures
below its latency lines, without failing on a miss.

How the figures are taken
-------------------------

The stage writes a copy of the repaired database, and each corner is timed on it in a session of its own, as
sign-off times it. The parasitics are read or estimated before the constraints and again after them. Both choices
change the hit port's figures on release 2.0's tree stage database, in a scratch session of the same reading order:

=============================  ==========================  =========================  ==========================
hit port path                  both corners in one         one corner a session       constraints read before the
                               session                     (the check)                parasitics, both corners
=============================  ==========================  =========================  ==========================
inputs, setup at ss            +0.0062 ns                  +0.0066 ns                 -0.0365 ns
``hit_ready``, setup at ss     +0.2479 ns                  +0.2475 ns                 +0.3891 ns
inputs, hold at ff             +0.0624 ns                  +0.0626 ns                 +0.0753 ns
``hit_ready``, hold at ff      +0.1338 ns                  +0.1764 ns                 +0.1625 ns
=============================  ==========================  =========================  ==========================

Read before the parasitics, the input delays took as reference a register
(``u_triplet_former.g_queue[0].g_row[2].row[15]``) whose clock arrives at ss 0.043 ns after that of the register
picked on estimated wires, and which shares more of ``hit_ready``'s clock branch (0.151 ns of common path against
0.048 ns). With both corners loaded, one reference register serves both corners, so ``hit_ready``'s hold at ff read 0.043 ns lower than with the fast corner alone. The
latencies themselves agree: on the final database the two-corner clock report and the one-corner check give the same
means, ranges and group figures to the third decimal, and on the tree stage database the fast corner alone reads
about 0.6 ps later (mean 1.19754 against 1.19692 ns).

Runs
----

All runs were made with commit 29ad31d on release 2.0's databases (the grade at 10 ns on the old outline, whose final
DEF equals that of run 29), copied into the build folder. The tree stage runs started from release 2.0's
``3_3_place.odb``.

======================================  ============================================  =======  =========  ========
run                                     misses                                        exit     database   time
======================================  ============================================  =======  =========  ========
tree stage                              hit setup +0.007 ns at ss                     2        none       108 s
tree stage, hit target at 0.0 ns        none                                          0        saved      113 s
``tree-check STAGE=4_1_cts``            hit setup +0.007 ns at ss                     2                   9 s
the same, insertion target 2.9 ns       insertion 2.941 ns, hit setup +0.007 ns       2                   9 s
``tree-check STAGE=4_1_cts_late_port``  spread 0.530 ns, port register +0.479 ns,     2                   10 s
                                        hit setup +0.008 ns at ss; port register
                                        +0.164 ns, hit hold +0.005 ns at ff
``tree-check STAGE=6_final``            hit hold +0.045 ns at ff                      2                   11 s
``6_final_clock.rpt``                   recorded, hit hold at ff                      0                   21 s
======================================  ============================================  =======  =========  ========

The tree stage of release 2.0 rebuilds the same tree (its ``4_1_cts.odb`` is byte for byte release 2.0's), and the
check fails it on the hit port's setup::

    hit port setup, worst slack         +0.007 ns  at least +0.050  MISSED hit_data[10] to u_hit_in.port_data[10]$_DFF_P_/D
    tree targets at slow: 1 missed of 6
    Error: cts.tcl, 42 tree targets missed: 1 at slow

The stage then left no ``4_1_cts.odb``, ``4_1_cts.def`` or copy behind. With the hit port's target set to 0.0 ns for
that run alone, the same stage saved its database. The check took about 11 s of each stage run, and a stage run
peaked at 1.19 GB. ``4_1_cts_late_port.odb`` is the tree stage database with ``u_hit_in.port_data[0]`` clocked
through a ``clkdlybuf4s25_1`` (``tests/late_port_register.tcl``, made by ``make
build/.../4_1_cts_late_port.odb``).

Figures of release 2.0
----------------------

================================  ===============  ===============  ===============  ===============  ==============
figure                            tree stage, ss   tree stage, ff   final, ss        final, ff        sign-off,
                                                                                                      final
================================  ===============  ===============  ===============  ===============  ==============
``clk`` insertion, mean (ns)      2.941            1.198            2.954            1.109            3.029 (ss)
spread, all registers (ns)        0.137            0.101            0.171            0.099
port registers, worst (ns)        +0.026           +0.052           +0.102           +0.054           0.105
gated against ungated (ns)        +0.015           -0.000           +0.018           -0.001
SRAM pins against lanes (ns)      -0.131           -0.062           -0.104           +0.051
hit port, worst slack (ns)        setup +0.007     hold +0.063      setup +0.072     hold +0.045      +0.074, +0.034
================================  ===============  ===============  ===============  ===============  ==============

The final columns are on the flow's extracted parasitics (``6_final_slow.spef``, ``6_final_fast.spef``). The last
column is run 29's sign-off of the same layout, on its own extraction: mean arrival, port skew, and the worst setup at
ss (``hit_last``) and hold at ff (``hit_valid``), both on the hit port.

Release 2.0 thus meets every tree target and misses the hit port's margin, at the tree stage on setup and on the final
database on hold: a tree about 2.95 ns deep leaves the hit port too little.

Open points
-----------

No database of the compact outline exists yet, so the check has not passed on a real layout, only with its hit
target lowered. Sign-off's own extraction puts release 2.0's mean insertion at 3.029 ns, 0.075 ns above the flow's
2.954 ns, so a tree that the check passes just under 3.0 ns can read over it at sign-off. The tree stage's repair
still works on the constraints it read straight after the tree was built, before the parasitics were estimated, and
in one session with both corners. Its last report gave the hit port +0.02 ns of setup where the check reads
+0.007 ns, so the repair aims at a slightly different figure from the one the check judges. The flow's constraints leave
``scan_en`` and ``test_mode`` free; the functional mode's constraints gave the same hit port figures on both
databases.
