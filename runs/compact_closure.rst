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
