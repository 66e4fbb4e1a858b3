Closure of the compact outline
==============================

Run 32: the whole flow with the stock tree
------------------------------------------

Run 32 is ``make signoff THREADS=6`` of commit ec51edd in the level's build folder, with the tree targets widened on
the command line (``TREE_MAX_INSERTION=9 TREE_MAX_SPREAD=9 TREE_SRAM_WINDOW=9 TREE_MIN_HIT_SLACK=-9``), since the
stock tree cannot pass the tree check. It ran synthesis of the changed RTL, the layout with the closure stage, the
hand-off views, the project's own checks and the whole sign-off in 25 minutes 45 seconds.

::

    FAIL  slack        41 of 45 items passed, 173 s
            fail hold/func/ff_n40C_1v95: -0.033384 ns (at least 0), hit_data[11] to u_hit_in.port_data[11]$_DFF_P_/D;
                 37 of 26593 endpoints miss, by 0.8757 ns in all
    PASS  goals        3 of 3 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL flint_hse_compact (not signed off): 28 passed; failed: slack, record; not applicable: frozen, rebuilt,
                 levels, faults

Every check of function, logic, layout and decks passed, among them DRC (0), LVS, antennas, IR drop and the electrical
limits. The tree builder's own tree came out at a mean of 4.306 ns at ss on this placement (3.39 to 4.31 ns on the
placements of runs 30 and 32), and at that depth the hit port keeps no window between setup and hold: the closure
stage's balance left the hit inputs between -0.011 and +0.003 ns on their worse corner, and sign-off read hold at ff
down to -0.033 ns on 37 of the 38 hit inputs. ``record`` has no figures of the level yet, so the release run records
them (``--record``), as releases 2.0 and 2.1 did.

==================================  ===============  ==============================
figure                              run 32           note
==================================  ===============  ==============================
setup, func at ss                   +0.019 ns        ``hit_data[31]``
hold, func at ff                    -0.033 ns        hit port, 37 endpoints
clk insertion, mean at ss           4.306 ns         stock tree, tree stage
global route overflow               73 tracks        70 edges, all with free tracks
cell area                           728,496 um2
DRC                                 0
==================================  ===============  ==============================

Runs 33 to 36: the designed tree on the level
---------------------------------------------

With the designed tree (``runs/tree_compact.rst``) the level's layout was signed off in parts, ``slack``,
``electrical``, ``equiv``, ``rtl`` and ``gatesim``, after each change:

===  ========  =========================================================  ========  ========  ==========================
run  commit    change                                                     setup     hold      other failures
===  ========  =========================================================  ========  ========  ==========================
33   4fdb2bc   designed tree, bands cut into rows of 400 um               -0.137    +0.046    slew 0.80 ns at 4 pins
34   dd65850   no ``clkbuf_1`` among the taps' delay cells                +0.013    +0.045
35   (none)    tree nets named apart from their drivers                   -0.033
36   479ceb9   extra delay cells on the hit port's paths taken out        +0.014    +0.029
===  ========  =========================================================  ========  ========  ==========================

Run 33's slew came from a ``clkbuf_1`` of the balance driving a ``clkinv_16``, and the setup miss into
``u_back_core.u_stereo_proj.walk_index[16]`` from the slow clock edge behind it. In run 34 the tree's cells and nets
still shared names (``clk_pad_1`` was both), and the sign-off command's netlist reader stopped on them in ``equiv``,
``rtl`` and ``gatesim``. Naming the nets apart moved the routing enough that one hit input, ``hit_layer[0]``, lost its
setup (run 35): the global route's hold repair had put a second delay cell on its path, and the balance only chose the
size of the last one. From run 36 the balance first takes out every delay cell on a hit port path but the one in
front of the register, and every check of the five passed.

The project's own proof of the final netlist against the RTL (``make equiv-final``) did not decide on run 36's
netlist: INCONCLUSIVE after its 1,800 s budget ("no relation between the registers was found"). Run 32's netlist,
with the stock tree, proved equal in under a minute. The difference is the designed tree's 961 copies of the clock
gates, each with the latch of its original. The sign-off command's ``equiv`` (the final netlist against the
synthesized one, with each register's clock, edge, reset and set) and ``rtl`` (against the RTL) passed on the same
netlist. The proof stays open and is listed in the pending list.

Run 37: the release run
-----------------------

The release run of commit 479ceb9 (``runs/release.rst``) built the same layout as run 36 and stopped at ``make
equiv-final``, which again ended INCONCLUSIVE at 1,800 s. The sign-off command, run on its build as a separate command,
then failed ``clocks`` besides, a check that runs 33 to 36 had not run:

::

    FAIL  clocks       14 of 16 items passed, 520 s
            fail slew/func/tt_025C_1v80: 240.07 ps (at most 150), u_core_ctrl.cfg[458]$_DFF_PN1_/CLK; 2031 of 13423
                 pins over

The slow edges are behind the designed tree's gate copies, each of which drives up to 24 registers within 150 um
without a tree of its own. A cure is a tree below each copy or copies of fewer registers, both of which lengthen the
tree again. The row stands in the pending list.

Runs 38 to 40: gate copies of 10 registers
------------------------------------------

Every register pin over the slew limit in run 37 sat behind a gate copy, a ``sdlclkp_4`` that drives its cluster with
no tree below it: 18 to 24 registers gave 240 ps at tt (274 ps on the maximum RC corner's extraction of the flow), and
the kit's table puts that cell at 164 ps into 52 fF. Clusters of at most 10 registers within 100 um
(``TRUNK_GATE_SINKS``, ``TRUNK_GATE_SPAN``) make 1,724 copies in place of 961. The sign-off command's ``slack``,
``electrical`` and ``clocks`` checks were then run on each layout (``--only``):

===  ================================================================  ========  =========  ======================
run  change                                                            setup     hold       clocks
===  ================================================================  ========  =========  ======================
38   copies of 10 within 100 um, tree builder given -max_sink_slew     +0.072    -0.011     slew met
39   copies of 10 within 100 um (committed settings), hit balance      +0.011    -0.009     slew met
     with sign-off's offsets
40   the same, the balance also sizes the buffer nearest each hit pin  +0.001    -0.004     slew met
===  ================================================================  ========  =========  ======================

Each miss is a hit input into its port register at ff. With the copies the tree stage's mean insertion rose from
3.132 to 3.230 ns (spread 0.336 ns), since the taps now drive 1,724 gate inputs. Every 0.1 ns of the tree costs the
hit port about 0.014 ns of its window, because the 5% derates fall on the whole of both clock paths, the input
delay's reference and the port register's, which part at the trunk's second inverter. The port registers already
stand up to 0.092 ns after the reference at ss (target 0.13), so they cannot be set later to widen the window.

On the final database timed one corner to a session, as the balance times it, the hit port read setup 0.027 ns
worse and hold 0.011 to 0.012 ns better than sign-off in run 39 (hit_data[16] -0.016 against +0.011 ns, hit_data[0]
+0.002 against -0.009 ns); run 37 gave 0.027 and 0.020. The balance now moves each slack by 0.025 and 0.02 ns before
it evens them out (``HIT_SETUP_OFFSET``, ``HIT_HOLD_OFFSET``). A single delay cell moves setup in steps of up to 0.1
ns at ss, so from run 40 the balance chooses the delay cell and the buffer nearest the pin together. Its best choice
still leaves hit_data[6] at -0.008 ns on the worse side, as sign-off would read it: the window itself is too narrow.

The final netlist's proof now goes through the placed netlist (``make equiv-final``): the final netlist against the
placed one register by register, each gate copy paired with its gate, and the placed one against the RTL. On run
37's layout (the build of 479ceb9) it passed in about a minute; the checker's log ends "EQUIVALENT (exit 0): the
Lean checker accepted the certificate of mode strict, register by register". A copy of the final netlist with one
``nand2_1`` made a ``nor2_1`` fails it: the checker ends with no answer (exit 2, "a port or a register's pin rests on
a register that has no partner"), twice, with the change at the first and at the 500th ``nand2_1``, so only exit 0
passes and the make target stops.

Runs 41 to 45: one cell at each hit input, and the early hit port registers' clock
------------------------------------------------------------------------------------

Run 41 is the flow of 1bd01e4 rebuilt from scratch on a new machine at 8 threads. The sign-off command's ``slack``,
``electrical`` and ``clocks`` checks (``--only``) gave exactly run 40's figures, setup +0.000744 ns and hold -0.00438 ns,
so the flow repeats. Timed on its final stage's parasitics, the hit inputs' windows (setup at ss plus hold at ff)
differed by a factor of six between inputs clocked alike: ``hit_data[1]``, through one ``clkdlybuf4s50_1``, read setup
+0.098 and hold +0.101 ns, and ``hit_data[0]``, on the same leaf through a ``dlygate4sd1_1`` and a
``clkdlybuf4s18_1``, -0.002 and +0.035 ns. A delay cell buys hold at ff for setup at ss at a rate of its own, and two
cells in series pay twice. The tree also clocked 32 of the 38 hit port registers, behind seven leaves of ``clk_tap_31``,
0.10 ns at ss before the other six, behind ``clk_tap_30`` (3.22 against 3.32 ns after the tree stage).

Each run below changes the hit port alone and was judged by the same three checks of the sign-off command:

===  ================================================================  ========  ========  =========================
run  change                                                            setup     hold      clocks
===  ================================================================  ========  ========  =========================
41   the flow of 1bd01e4, rebuilt                                      +0.001    -0.004    pass
42   one cell on each hit input, sized by the balance                  -0.024    -0.041    pass
43   and a second leaf driver for the early hit port registers,        +0.006    +0.060    slew 152.25 ps on 6 pins
     ``clkinv`` sizes 1 to 8
44   and the low-power forms (``clkinvlp``) among them                 +0.043    +0.063    pass
45   and the edge at the registers bounded to 0.24 ns at ss            +0.029    +0.069    pass
     (committed, 44a78a9)
===  ================================================================  ========  ========  =========================

Run 42 showed the rates on ``hit_data[1]`` at the closure stage: against a ``buf_1``, a ``clkdlybuf4s50_1`` costs
0.59 ns of setup for 0.25 ns of hold, a ``clkdlybuf4s25_1`` 0.32 for 0.10 and a ``dlymetal6s6s_1`` 0.63 for 0.10.
Only the ``clkdlybuf4s50_1`` leaves a wide window, and it suits the late registers alone: on the early ones it gave
setup -0.081 ns and hold +0.125 ns (``hit_data[16]``), and the next shorter cell -0.022 ns of hold. A clock buffer
added in front of the early registers moved them by 0.22 ns at ss, past the latest leaf (a trial that the tree check
stopped). A second driver beside the leaf's own moves them by 0.04 to 0.09 ns as a ``clkinv_1`` (run 43), and its
``clkinv_1`` behind six registers gave sign-off an edge of 152.25 ps at tt (0.19 ns rising and 0.31 ns falling at ss
on the final stage's parasitics). The low-power forms move them further (run 44), and with the edge bounded, the six
registers of ``hit_data[7]`` to ``[12]`` keep a ``clkinv_2`` and come 0.07 ns short of the latest leaf at ss, so
``hit_data[11]`` has the worst setup (run 45).

Run 45, the committed flow, on its final database and extracted parasitics (``make tree-check-final``): mean
insertion 3.198 ns, spread 0.358 ns, port registers within 0.101 ns of the reference, gated against ungated -0.002 ns,
SRAM pins within 0.092 ns of the lanes, hit port setup -0.006 ns at ss on the final stage's parasitics and hold
+0.085 ns at ff. After the tree stage: 3.225 ns, 0.334 ns, SRAM pins within 0.082 ns and hit port -0.006 / +0.072 ns.
The SRAM window is met at both places, so its pending row is removed; the insertion, the spread and the hit port's
+0.05 ns setup margin stay pending. ``make equiv-final`` passed on run 45's layout ("EQUIVALENT (exit 0)").
