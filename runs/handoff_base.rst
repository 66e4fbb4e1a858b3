Hand-off timing of the base revision
====================================

This file is written by ``flow/handoff_excerpt.py`` from the timing reports of ``make handoff``. They time the final
database of the base revision (``build/flint_hse/6_final.odb``, built from commit 2535fd4) on the final stage's own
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
func   setup  ss_100C_1v60  0.672
func   hold   ff_n40C_1v95  0.079
shift  setup  ss_100C_1v60  0.915
shift  hold   ff_n40C_1v95  0.079
=====  =====  ============  ==========

The worst path of each report::

    func, setup at ss_100C_1v60: 0.672 ns
        from u_search_core.g_lane[2].u_lane.pred_count[0]$_DFFE_PN0P_/Q
        to   u_search_core.g_lane[2].u_lane.pred_acc[2][33]$_DFFE_PP_/D

    func, hold at ff_n40C_1v95: 0.079 ns
        from apb_pwdata[25]
        to   u_apb_regs.gen_case[1].gen_layer[3].c_value[9]$_DFF_PN0_/D

    shift, setup at ss_100C_1v60: 0.915 ns
        from rst_n
        to   u_core_ctrl.cfg[290]$_DFF_PN1_/SET_B

    shift, hold at ff_n40C_1v95: 0.079 ns
        from apb_pwdata[25]
        to   u_apb_regs.gen_case[1].gen_layer[3].c_value[9]$_DFF_PN0_/D

Port paths
----------

Worst slack in ns from an interface's inputs to the registers (in) and from the registers to its outputs (out).

=============  ==========  =========  ===========  ==========
ports          func setup  func hold  shift setup  shift hold
=============  ==========  =========  ===========  ==========
``hit_`` in    1.388       0.166      28.888       0.166
``hit_`` out   1.404       0.498      28.904       0.498
``trk_`` in    1.464       0.229      28.964       0.229
``trk_`` out   3.762       0.234      31.262       0.234
``apb_`` in    6.447       0.079      6.447        0.079
``apb_`` out   16.372      0.280      16.372       0.280
``scan_`` in   4.484       0.139      31.984       0.139
``scan_`` out  4.495       0.323      31.995       0.323
=============  ==========  =========  ===========  ==========

Clock insertion
---------------

Latency of the rising edge at the registers in ns, midway between its early and late arrival, with clock gates and
SRAMs left out.

=====  ============  =========  =====  =====  =====
clock  corner        registers  least  mean   most
=====  ============  =========  =====  =====  =====
clk    ss_100C_1v60  11,134     4.133  4.221  4.396
pclk   ss_100C_1v60  1,204      2.081  2.104  2.142
clk    ff_n40C_1v95  11,134     1.529  1.571  1.641
pclk   ff_n40C_1v95  1,204      0.747  0.776  0.799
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
func   0.672              0.672        register
shift  0.989              0.915        rst_n
=====  =================  ===========  ====================
