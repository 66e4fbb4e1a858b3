Hand-off timing of the eco revision
===================================

This file is written by ``flow/handoff_excerpt.py`` from the timing reports of ``make handoff``. They time the final
database of the eco revision (``build/flint_hse_eco/6_final.odb``, built from commit 2535fd4) on the final stage's own
parasitics, one mode and corner in each session: setup at ss_100C_1v60 with maximum RC
(``build/flint_hse_eco/6_final_slow.spef``) and hold at ff_n40C_1v95 with minimum RC
(``build/flint_hse_eco/6_final_fast.spef``). The constraints are those of sign-off, port drivers included. Sign-off
extracts its own parasitics, so its slack differs somewhat from these figures. The SRAMs have typical views only, so
every path through them is an estimate.

Worst slack
-----------

=====  =====  ============  ==========
mode   check  corner        slack (ns)
=====  =====  ============  ==========
func   setup  ss_100C_1v60  0.628
func   hold   ff_n40C_1v95  0.084
shift  setup  ss_100C_1v60  0.889
shift  hold   ff_n40C_1v95  0.084
=====  =====  ============  ==========

The worst path of each report::

    func, setup at ss_100C_1v60: 0.628 ns
        from u_search_core.g_lane[1].u_lane.pred_count[0]$_DFFE_PN0P_/Q
        to   u_search_core.g_lane[1].u_lane.pred_acc[1][22]$_DFFE_PP_/D

    func, hold at ff_n40C_1v95: 0.084 ns
        from apb_pwdata[25]
        to   u_apb_regs.gen_case[1].gen_layer[3].c_value[9]$_DFF_PN0_/D

    shift, setup at ss_100C_1v60: 0.889 ns
        from rst_n
        to   u_core_ctrl.cfg[290]$_DFF_PN1_/SET_B

    shift, hold at ff_n40C_1v95: 0.084 ns
        from apb_pwdata[25]
        to   u_apb_regs.gen_case[1].gen_layer[3].c_value[9]$_DFF_PN0_/D

Port paths
----------

Worst slack in ns from an interface's inputs to the registers (in) and from the registers to its outputs (out).

=============  ==========  =========  ===========  ==========
ports          func setup  func hold  shift setup  shift hold
=============  ==========  =========  ===========  ==========
``hit_`` in    1.377       0.165      28.877       0.165
``hit_`` out   1.394       0.515      28.894       0.515
``trk_`` in    1.448       0.233      28.948       0.233
``trk_`` out   3.882       0.194      31.382       0.194
``apb_`` in    4.926       0.084      4.926        0.084
``apb_`` out   16.280      0.329      16.280       0.329
``scan_`` in   4.469       0.132      31.969       0.132
``scan_`` out  4.492       0.348      31.992       0.348
=============  ==========  =========  ===========  ==========

Clock insertion
---------------

Latency of the rising edge at the registers in ns, midway between its early and late arrival, with clock gates and
SRAMs left out.

=====  ============  =========  =====  =====  =====
clock  corner        registers  least  mean   most
=====  ============  =========  =====  =====  =====
clk    ss_100C_1v60  11,136     4.149  4.240  4.447
pclk   ss_100C_1v60  1,204      2.120  2.172  2.230
clk    ff_n40C_1v95  11,136     1.531  1.576  1.642
pclk   ff_n40C_1v95  1,204      0.756  0.794  0.823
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
func   0.628              0.628        register
shift  0.962              0.889        rst_n
=====  =================  ===========  ====================
