RTL of the compact outline
==========================

``rtl/`` of the compact outline is the 100 MHz grade's RTL with late change 3 written in as ordinary RTL (4316008)
and a defined counter read (7b86d27): a counter read whose address names no counter when the snapshot arrives returns
0, where release 2.1 read past the end of the snapshot. That RTL was checked against revision eco3 of release 2.1,
with the sign-off command's function checks, and with the project's own checks. Every run below was made on the RTL
and bench of commit 09df734, on four threads. The proofs' make rules were those of 8e06a32 and, from the second
passing proof on, ba51628, which gave the same verdicts.

Proof against revision eco3 of release 2.1
------------------------------------------

``make equiv-eco3-rtl`` synthesizes ``rtl/`` with every register kept (34,893 cells, 13,177 registers) and runs two
proofs on that netlist. The first proves it equal to the reference of ``rtl/`` itself, registers free. The second
proves it equal, from a reset of both domains with ``scan_en`` and ``test_mode`` at 0, to the reference of release
2.1's ``rtl/`` with its ``eco/eco3_rtl.patch``, both taken from 3cf75d0. Both proofs compare the 108 outputs and the
519 pins of the nine SRAMs, and each ended with a checked certificate.

========================  ============  ==========  ===============  ==========================
proof                     from          verdict     compare points   wall time
========================  ============  ==========  ===============  ==========================
netlist against ``rtl/``  any power-up  equivalent  972 of 972       8.9 s
netlist against eco3      reset         equivalent  972 of 972       9.3 s
whole target                            pass                         24 s (23 s at ba51628)
========================  ============  ==========  ===============  ==========================

The reference of revision eco3 has three reads that can pass the end of their array: the geometry word, the slope
word and the counter snapshot (``apb_regs.sv``, 391). The reference of ``rtl/`` keeps the first two and no longer
has the third. Where a reference leaves a value open, the proof lets the netlist take any value there, so at the
snapshot read for counter numbers 9 to 15 the second proof allows the 0 that ``rtl/`` gives. Exactly what was proved
is therefore: from reset in the functional mode, ``rtl/`` gives the same outputs and SRAM pin values as revision eco3
in every cycle in which eco3 defines them. The one place where eco3 leaves a value open and ``rtl/`` does not is that
counter read, and there ``rtl/`` gives 0 as the interface document states. The geometry and slope reads past their
ends stay open in both. The first proof carries this from the netlist over to ``rtl/``. Scan mode is not covered.

Broken copies
.............

Three copies of ``rtl/`` with an error in late change 3 were put through the same target
(``ECO3_CANDIDATE_PATCH=tests/mutants/NAME.patch``). Each copy's netlist was proved equal to its own reference, and
the target failed on all three in the proof against eco3:

========================  ============================================  =======  ===============================
patch                     change                                        budget   second proof
========================  ============================================  =======  ===============================
``x_dead_read_inverted``  a read of ``X_DEAD`` returns the register     900 s    not equivalent at
                          inverted                                               ``apb_prdata[0]``, 14 steps
                                                                                 from reset, after 107 s
``x_dead_seed_short``     with case 1 off, case 0 seeds one tag-0       1200 s   no answer, 1,213 s in all
                          entry short
``x_dead_address``        ``X_DEAD`` decoded at 0x0AC, not 0x0A8        900 s    no answer, 902 s in all
``x_dead_address``        the same, with one tick of each clock in      900 s    no answer, 906 s in all
                          the reset
========================  ============================================  =======  ===============================

Only the inverted read ended in a difference shown, at the APB read data. On the address copy the checker named the
address decode as the place that differs and 12 differing points behind it, but found no sequence from reset that
shows them within the budget, and the reset held for one tick of each clock changed nothing. The seeding error needs a
loaded event to show, far deeper than the APB errors. The verdict lines are in ``tools/README.rst``. So the target
fails on every broken copy tried, once with a difference and twice by running out of time, while it passes ``rtl/`` in
9 s.

Function checks of sign-off
---------------------------

The command was::

    signoff run signoff/flint_hse_compact.toml --only lock,design,bench,coverage,mutants \
        --out /var/cache/flint_hse/h_rtl/so_function -j 4

on the bench of ``make bench-src`` (``tb/`` with the three bench patches). It ended ``SIGNOFF PARTIAL`` with all five
checks passed, in 316 s:

========  =================================================================================
check     result
========  =================================================================================
lock      3 of 3 items, none of the 108 locked files missing or changed
design    14 of 14 items
bench     16 of 16 items, all 12 runs ``BENCH PASS`` (``test=dead_layers`` among them),
          event cycles 2,067 at three lanes, 12.7 s of RTL simulation
coverage  lines 98.95% (1,704 of 1,722), branches 97.87% (642 of 656), bar 90%
mutants   all 26 of 30 (86.7%, bar 85%), control 19 of 20 (95%, bar 70%),
          one proved equivalent and one set aside, then redrawn
========  =================================================================================

The five survivors are the grade's, at lines that late change 3 moved by one or two: 15 (``sync_2ff.sv:13``), 17
(``rst_sync.sv:35``), 18 (``search_core.sv:126``), 29 (``search_lane.sv:85``) and 95 (``search_lane.sv:446``). No
mutant of the draw fell into the new logic of late change 3, and no new survivor needs a test. The uncovered lines
are in the register file's commit and handshake branches, the core control's default state, the lane dispatcher, the
APB synchronizer's test-mode select and the projector's saturation (``coverage/uncovered.txt``).

The project's own checks
------------------------

====================================================  ======  ==============================================
command                                               result  report lines
====================================================  ======  ==============================================
``make xprop``                                        pass    8 events, 16 track words, 0 errors
``make mutant-tests``                                 pass    near cut: 48 search starts in each lane
                                                              window edge: 153 events, 1,248 track words,
                                                              0 errors
``make mutant-tests PATCH=tests/mutants/15.patch``    fails   ``RESET RELEASE FAIL, 20 errors``
``make mutant-tests PATCH=tests/mutants/29.patch``    fails   ``NEAR CUT FAIL, 20 errors``
``make mutant-tests PATCH=.../window_edge_closed``    fails   ``WINDOW EDGE FAIL, 1025 errors``
``make model-test``                                   fails   1 failed, 40 passed
the same after 3caa692                                pass    41 passed
``make equiv-x-dead-held``                            fails   no answer at its 1,800 s budget
====================================================  ======  ==============================================

``make model-test`` failed in ``test_cases_regenerate_byte_for_byte``, which compares ``tests/cases/`` with a fresh
run of the case generator. The folder also held the tree check's bad input, ``late_port_register.tcl``, which the
generator does not write::

    At index 72 diff: 'layer_counts.config.hex' != 'late_port_register.tcl'

That script moved to ``tests/`` (3caa692), and the model's tests pass.

``make equiv-x-dead-held`` now ties off ``X_DEAD`` in a copy of ``rtl/`` itself and proves it against release 2.1's
grade RTL, since main has no revision patch to apply any more (ba51628). The held copy's netlist was proved equal to
its own reference in 10 s. The proof against the grade from reset, with one tick of each clock in the reset, ended
inconclusive at 1,800 s, as it did on release 2.1. It stays open, and the locked cases at ``X_DEAD`` = 0 pass on
``rtl/`` (``test=cases``).

Not run
-------

``make function`` was not run on its own, since it runs the same five checks as the command above. Nothing of the
layout was built here, so the placed and final netlists' equivalence, the scan shift, gate-level simulation and the
rest of sign-off were not run on this RTL. The seeding and address errors were not shown different by a proof, and
``make equiv-x-dead-held`` was not run with a broken copy.

Hit port register without reset (run 32)
----------------------------------------

Trial U's sign-off left one endpoint failing in every mode, the hold of ``hit_valid`` into its port register at ff
(-0.031 ns), with setup at ss at +0.001 ns on the hit inputs. The hit port keeps only about 0.1 ns between setup and
hold, and ``port_valid`` was the one port register with a reset: the scan flop with a reset (``sdfrtp_1``) needs 0.633
ns of setup at ss where the data port registers (``sdfxtp_1``) need 0.432 ns. Sizes 2 and 4 and ``sdfrbp`` moved the
slack by less than 5 ps. So ``port_valid`` lost its reset (``rtl/hit_in.sv``). Its value before the first edge is never
used, because ``port_word`` is ``port_valid & ready_before`` and ``ready_before`` is reset and only follows
``hit_ready`` from then on.

The whole-design proof against revision eco3 no longer decides: ``make equiv-eco3-rtl`` ended INCONCLUSIVE after its
1,800 s budget (no relation between the registers found). We proved the change in two parts instead, both on 4
threads:

======================================================  =========================================  ==========
proof                                                   command                                    verdict
======================================================  =========================================  ==========
``rtl/`` with ``port_valid``'s reset put back, against  ``make equiv-eco3-rtl                      equivalent
eco3, from reset (both proofs of the target)            ECO3_CANDIDATE_PATCH=tests/                in 12 s
                                                        hit_valid_reset.patch``
``hit_in`` of ``rtl/`` against ``hit_in`` of eco3,      ``make equiv-eco3-rtl MUTANT_TOP=hit_in    equivalent
from a reset held for 4 ticks of ``clk``                MUTANT_CONSTANTS=``                        in 1 s
======================================================  =========================================  ==========

The first shows that nothing else in ``rtl/`` differs from eco3, the second that the changed module gives eco3's
outputs from reset, so ``rtl/`` gives eco3's outputs from reset. The second part starts from a reset held for 4 ticks
of ``clk``, where the whole-design proof starts from a reset with no tick. The sign-off command's function checks
passed on the changed RTL (lock, design, bench 16 of 16 with 2,067 event cycles, coverage and mutants as before).
