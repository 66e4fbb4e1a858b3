Hand-off timing of the 100 MHz grade
====================================

This file is written by ``flow/handoff_excerpt.py`` from the timing reports of ``make handoff``. They time the final
database of the 100 MHz grade (``build/flint_hse/6_final.odb``, built from commit 3ebaa14) on the final stage's own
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
func   setup  ss_100C_1v60  0.072
func   hold   ff_n40C_1v95  0.045
shift  setup  ss_100C_1v60  0.331
shift  hold   ff_n40C_1v95  0.045
=====  =====  ============  ==========

The worst path of each report::

    func, setup at ss_100C_1v60: 0.072 ns
        from hit_last
        to   u_hit_in.port_last$_DFF_P_/D

    func, hold at ff_n40C_1v95: 0.045 ns
        from hit_valid
        to   u_hit_in.port_valid$_DFF_PN0_/D

    shift, setup at ss_100C_1v60: 0.331 ns
        from rst_n
        to   u_core_ctrl.u_cfg_req_sync.stage1$_DFF_PN0_/RESET_B

    shift, hold at ff_n40C_1v95: 0.045 ns
        from hit_valid
        to   u_hit_in.port_valid$_DFF_PN0_/D

Port paths
----------

Worst slack in ns from an interface's inputs to the registers (in) and from the registers to its outputs (out).

=============  ==========  =========  ===========  ==========
ports          func setup  func hold  shift setup  shift hold
=============  ==========  =========  ===========  ==========
``hit_`` in    0.072       0.045      30.072       0.045
``hit_`` out   0.144       0.258      30.144       0.258
``trk_`` in    0.532       0.149      30.532       0.149
``trk_`` out   2.060       0.202      32.060       0.202
``apb_`` in    6.935       0.079      6.935        0.079
``apb_`` out   16.873      0.232      16.873       0.232
``scan_`` in   2.118       0.106      32.118       0.106
``scan_`` out  1.878       0.259      31.878       0.259
=============  ==========  =========  ===========  ==========

Clock insertion
---------------

Latency of the rising edge at the registers in ns, midway between its early and late arrival, with clock gates and
SRAMs left out.

=====  ============  =========  =====  =====  =====
clock  corner        registers  least  mean   most
=====  ============  =========  =====  =====  =====
clk    ss_100C_1v60  12,162     2.885  2.954  3.056
pclk   ss_100C_1v60  1,229      1.696  1.717  1.751
clk    ff_n40C_1v95  12,162     1.064  1.109  1.163
pclk   ff_n40C_1v95  1,229      0.602  0.628  0.644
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
func   0.096              0.072        hit_last
shift  0.393              0.331        rst_n
=====  =================  ===========  ====================
