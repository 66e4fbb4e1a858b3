The 100 MHz grade's starting point
==================================

This run times the grade's function, the handed-over eco RTL with both late changes, with the layout flow of
release 1.1 unchanged and ``clk`` at 10 ns. It was built from commit 87317e3 with ``make grt THREADS=8`` and the
endpoint tables of ``make build/flint_hse/STAGE_paths.rpt``, which ``flow/path_classes.tcl`` and
``flow/path_classes.py`` write. They time functional mode at the slow corner on placement parasitics, with ideal
clocks at placement and the built tree after it, and sort each failing setup endpoint into the path class of its
worst path. Synthesis gave 43,435 cells.

========================================  =================  =================  =================
path class                                placed             clock tree         global route
                                          (3_3_place)        (4_1_cts)          (5_1_grt)
========================================  =================  =================  =================
core reset release (recovery)             none               327, -0.743 ns     380, -0.552 ns
lane prediction                           199, -0.613 ns     4, -0.192 ns       137, -0.487 ns
search lane, other                        4, -0.339 ns       none               6, -0.437 ns
stereo projector                          3, -0.416 ns       none               5, -0.342 ns
hit port                                  1, -0.123 ns       16, -0.744 ns      21, -0.268 ns
triplet former, other                     none               none               3, -0.169 ns
triplet former bound adders               1, -0.117 ns       none               3, -0.150 ns
search step address, half-cycle return    none               none               none
histogram decode and max tree             none               none               none
track port, APB port                      none               none               none
clock-gate enables, crossings             none               none               none
all                                       208, -0.613 ns     347, -0.744 ns     555, -0.552 ns
========================================  =================  =================  =================

Each cell gives the failing endpoints and the worst slack. Placement has no timing repair, the tree stage repairs at
both corners, and the global-route stage repairs again on the routes. The worst paths of each class at global route:

* Reset: ``u_core_reset_sync.u_release.q`` to the ``RESET_B`` pins of about 11,000 core flops, the stereo
  projector's the farthest. The release is one net across the die, buffered by repair into chains of some 30 buffers.
* Lane prediction: ``pred_count`` to ``pred_acc``, the Booth digit select, its multiple and the 34-bit accumulate
  in one cycle.
* Search lane, other: ``u_core_ctrl.cfg[521]`` and ``u_triplet_former.event_info`` to ``near_tag0``, and
  ``pred_case`` to ``track_near_seed``. The configuration registers stand at the south edge and reach every unit.
* Stereo projector: ``queue_rd`` to ``excess_pending``.
* Hit port: ``hit_data[21]`` to ``u_hit_in.port_data[21]`` and ``u_hit_in.hit_ready`` to its pin. The port flops
  already take the pins with no logic between, so what is left is wire from the pins to where the placer put them.
* Triplet former: ``u_core_ctrl.cfg[544]`` to ``reach``, ``cfg[557]`` to ``bound_lo``, ``p1_mid`` to
  ``p2_above_dist``.

The clock tree (``flow/clock_report.tcl`` at the tree stage) reaches the 11,352 ``clk`` registers 3.98 to 4.13 ns after
the edge at the slow corner, a mean of 4.04 ns and 40% of the period. The SRAM clock pins lie within 0.14 ns of the
lanes' mean. Hold was met at every stage (+0.04 ns at global route). The global route ended with 17 tracks of
overflow on 17 gcell edges.
