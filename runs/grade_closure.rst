Closing the 100 MHz grade
=========================

Runs 18 to 23 take the grade from its starting point (``runs/grade_start.rst``) to a routed layout. Every change below
answers a path class of that table, and each run was judged at the tree stage or at global route before the next.
The endpoint columns come from ``make build/flint_hse/STAGE_paths.rpt`` (functional mode, slow corner, placement
parasitics), the slack columns from the flow's own report of the stage.

===  ==========  ===============================================  ===============  ==================  =========  ========
run  commit      change                                           stage            failing endpoints   setup /    overflow
                                                                                   (worst, ns)         hold (ns)
===  ==========  ===============================================  ===============  ==================  =========  ========
18   87317e3     the 1.1 flow at 10 ns                            global route     555 (-0.552)        -0.54 /    17 / 17
                                                                                                       +0.04
19   e81e353     per-unit reset release, configuration copies,    clock tree       38 (-0.053), all    +0.01 /
                 port registers beside their pins                                  on the hit port     +0.02
20   8d61591     and the triplet former's and projector's         global route     0                   +0.04 /    85 / 82
                 RTL                                                                                   -0.03
21   8d61591     the same with one configuration set              global route     38 (-0.046), all    0.00 /     40 / 39
                 (experiment)                                                      on the hit port     -0.01
22   fe1ab5f     one configuration set and the lanes' RTL         global route     2 (-0.048)          -0.01 /    56 / 53
                                                                                                       +0.01
23   daa6d12     synthesis derate, control spare groups off       global route     0                   +0.03 /    10 / 10
                 the south edge                                                                        +0.04
23   daa6d12     the same                                         final            0                   +0.08 /
                                                                                                       +0.03
===  ==========  ===============================================  ===============  ==================  =========  ========

Reset release
-------------

The core reset's release left ``u_core_reset_sync`` on one net to the ``RESET_B`` pins of about 11,000 flops, and
repair buffered it into chains of some 30 buffers across the die (327 recovery endpoints at -0.74 ns at the tree
stage). The release now passes one more flop for each of nine units (``rst_sync`` with ``COPIES``), which the placer
puts among that unit's flops. The class has not failed since run 19. It costs one ``clk`` cycle after ``rst_n``,
written into the interface document.

Hit port
--------

The hit port's flops already took the pins with nothing between, so the 1.9 ns that the grade leaves inside went to
wire. Global placement now locks every register that takes a west or east pin straight to D, or drives one from Q,
in the nearest row beside its pin (104 registers). In run 19 the class still failed by 0.05 ns: hold repair had put a
``clkdlybuf4s50_1`` (0.74 ns at the slow corner) in front of each input flop, since the flop's clock, late-derated,
lies behind the early-derated reference of the input delay at the fast corner. The late derate on the unshared part
of two branches of a tree about 3.4 ns deep also takes some 0.3 ns of the setup budget. Runs 20 to 23 met the port
with the tree that each placement gave, 2.9 to 4.0 ns deep, so the margin there is small and depends on the tree.

Configuration copies
--------------------

Run 19 also gave each of the former, the lanes and the back end a copy of the configuration registers, since
``cfg`` to ``near_tag0``, ``reach`` and ``bound_lo`` failed by up to 0.44 ns. The copies stayed near the register
file, where ``xfer_cfg`` arrives, and doubled the global route's overflow (run 20 against run 21). The former and the
lanes now register what they derive from the configuration instead (reach, windows and tolerances), and run 22
returned to one set.

Arithmetic
----------

The triplet former's bound and distance sums are split at bit 9 with both upper halves formed at once, its middle
reach is summed in two registered steps and its scan slot is a register of its own. The projector counts a
transfer's excess flags one cycle after it. The lanes form their Booth multiples one step ahead of the accumulate and
test reach against registered windows. None of this adds a cycle at the ports or per candidate: the bench's event
cycles stayed at 2,067. Synthesis left every path at zero slack, which the tree and routing then took (run 22), so
synthesis now times cells and wires with a late derate 5% over the constraints', for 90 more cells.

Overflow
--------

Two control spare groups, the register file's and the core control's, stood on one centre at (1,788, 82) um next to
the APB pins, where most of run 22's overflow lay. Control groups now stand at least 100 um above the south core
edge, and no group stands within 40 um of another. Overflow fell from 53 gcell edges to 10 and the detailed router
ended with no violation.

Clock tree
----------

Five settings of the tree builder were tried on run 19's placement (floorplan and clocking document, section
Clocking), and none gave a shallower tree than its own choice, which the flow keeps. The tree's depth moved between
2.9 and 4.0 ns from one placement to the next with the same settings.
