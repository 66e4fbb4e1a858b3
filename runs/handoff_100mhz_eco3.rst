Hand-off timing of the 100 MHz grade, revision eco3
===================================================

This file is written by ``flow/handoff_excerpt.py`` from the timing reports of ``make handoff``. They time the final
database of the 100 MHz grade, revision eco3 (``build/flint_hse_eco3/6_final.odb``, built from commit 3cf75d0) on the
final stage's own parasitics, one mode and corner in each session: setup at ss_100C_1v60 with maximum RC
(``build/flint_hse_eco3/6_final_slow.spef``) and hold at ff_n40C_1v95 with minimum RC
(``build/flint_hse_eco3/6_final_fast.spef``). The constraints are those of sign-off, port drivers included. Sign-off
extracts its own parasitics, so its slack differs somewhat from these figures. The SRAMs have typical views only, so
every path through them is an estimate.

Worst slack
-----------

=====  =====  ============  ==========
mode   check  corner        slack (ns)
=====  =====  ============  ==========
func   setup  ss_100C_1v60  -0.013
func   hold   ff_n40C_1v95  0.047
shift  setup  ss_100C_1v60  0.326
shift  hold   ff_n40C_1v95  0.047
=====  =====  ============  ==========

The worst path of each report::

    func, setup at ss_100C_1v60: -0.013 ns
        from u_back_core.u_trk_out.scan_index[1]$_DFFE_PN0P_/Q
        to   u_back_core.u_trk_out.g_list[13].u_entry_gate.u_cell/GATE

    func, hold at ff_n40C_1v95: 0.047 ns
        from hit_valid
        to   u_hit_in.port_valid$_DFF_PN0_/D

    shift, setup at ss_100C_1v60: 0.326 ns
        from rst_n
        to   u_core_ctrl.u_cfg_req_sync.stage1$_DFF_PN0_/RESET_B

    shift, hold at ff_n40C_1v95: 0.047 ns
        from hit_valid
        to   u_hit_in.port_valid$_DFF_PN0_/D

Port paths
----------

Worst slack in ns from an interface's inputs to the registers (in) and from the registers to its outputs (out).

=============  ==========  =========  ===========  ==========
ports          func setup  func hold  shift setup  shift hold
=============  ==========  =========  ===========  ==========
``hit_`` in    0.063       0.047      30.063       0.047
``hit_`` out   0.112       0.255      30.112       0.255
``trk_`` in    0.582       0.149      30.582       0.149
``trk_`` out   2.071       0.201      32.071       0.201
``apb_`` in    6.912       0.079      6.912        0.079
``apb_`` out   16.872      0.234      16.872       0.234
``scan_`` in   2.109       0.108      32.109       0.108
``scan_`` out  1.868       0.301      31.868       0.301
=============  ==========  =========  ===========  ==========

Clock insertion
---------------

Latency of the rising edge at the registers in ns, midway between its early and late arrival, with clock gates and
SRAMs left out.

=====  ============  =========  =====  =====  =====
clock  corner        registers  least  mean   most
=====  ============  =========  =====  =====  =====
clk    ss_100C_1v60  12,162     2.886  2.963  3.098
pclk   ss_100C_1v60  1,229      1.700  1.718  1.753
clk    ff_n40C_1v95  12,162     1.065  1.112  1.174
pclk   ff_n40C_1v95  1,229      0.603  0.628  0.645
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
func   -0.013             -0.013       register
shift  0.388              0.326        rst_n
=====  =================  ===========  ====================
