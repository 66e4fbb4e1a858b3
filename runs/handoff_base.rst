Hand-off timing of the base revision
====================================

This file is written by ``flow/handoff_excerpt.py`` from the timing reports of ``make handoff``. They time the final
database of the base revision (``build/flint_hse/6_final.odb``, built from commit bd5e588) on the final stage's own
parasitics, one mode and corner in each session: setup at ss_100C_1v60 with maximum RC
(``build/flint_hse/6_final_slow.spef``) and hold at ff_n40C_1v95 with minimum RC
(``build/flint_hse/6_final_fast.spef``). The constraints are those of sign-off, port drivers included. Sign-off
extracts its own parasitics, so its slack differs somewhat from these figures. The SRAMs have typical views only, so
every path through them is an estimate.

Worst slack
-----------

=====  =====  ============  ==========
mode   check  corner        slack (ns)
=====  =====  ============  ==========
func   setup  ss_100C_1v60  0.443
func   hold   ff_n40C_1v95  0.082
shift  setup  ss_100C_1v60  1.261
shift  hold   ff_n40C_1v95  0.082
=====  =====  ============  ==========

The worst path of each report::

    func, setup at ss_100C_1v60: 0.443 ns
        from u_triplet_former.p1_mid[17]$_DFF_P_/Q
        to   u_triplet_former.p2_above_dist[33]$_DFF_P_/D

    func, hold at ff_n40C_1v95: 0.082 ns
        from apb_pwdata[19]
        to   u_apb_regs.margin[3]$_DFF_PN0_/D

    shift, setup at ss_100C_1v60: 1.261 ns
        from rst_n
        to   u_back_core.u_stereo_proj.queue_rd[1]$_DFFE_PN0P_/RESET_B

    shift, hold at ff_n40C_1v95: 0.082 ns
        from apb_pwdata[19]
        to   u_apb_regs.margin[3]$_DFF_PN0_/D

Port paths
----------

Worst slack in ns from an interface's inputs to the registers (in) and from the registers to its outputs (out).

=============  ==========  =========  ===========  ==========
ports          func setup  func hold  shift setup  shift hold
=============  ==========  =========  ===========  ==========
``hit_`` in    1.433       0.127      28.933       0.127
``hit_`` out   1.483       0.547      28.983       0.547
``trk_`` in    1.610       0.224      29.110       0.224
``trk_`` out   3.792       0.228      31.292       0.228
``apb_`` in    7.477       0.082      7.477        0.082
``apb_`` out   16.521      0.265      16.521       0.265
``scan_`` in   4.575       0.106      32.075       0.106
``scan_`` out  4.535       0.262      32.035       0.262
=============  ==========  =========  ===========  ==========

Clock insertion
---------------

Latency of the rising edge at the registers in ns, midway between its early and late arrival, with clock gates and
SRAMs left out.

=====  ============  =========  =====  =====  =====
clock  corner        registers  least  mean   most
=====  ============  =========  =====  =====  =====
clk    ss_100C_1v60  11,348     3.868  3.950  4.127
pclk   ss_100C_1v60  1,244      1.943  1.972  2.007
clk    ff_n40C_1v95  11,348     1.405  1.460  1.522
pclk   ff_n40C_1v95  1,244      0.709  0.733  0.757
=====  ============  =========  =====  =====  =====

Views read back
---------------

Each mode's hand-off SDC was read in a fresh session with the hand-off netlist, the ss_100C_1v60 cells and the
hand-off SPEF of that corner. Every query of the SDC found its objects, and the LEF, Liberty and netlist agree on the
pins. The hand-off SDC has no port drivers, so where the worst path starts at an input port its slack differs from the
report's.

=====  =================  ===========  ====================
mode   hand-off SDC (ns)  report (ns)  worst path starts at
=====  =================  ===========  ====================
func   0.443              0.443        register
shift  1.305              1.261        rst_n
=====  =================  ===========  ====================
