Hand-off timing of the compact outline of the 100 MHz grade, low-power revision
===============================================================================

This file is written by ``flow/handoff_excerpt.py`` from the timing reports of ``make handoff``. They time the final
database of the compact outline of the 100 MHz grade, low-power revision (``build/flint_hse_compact_lp/6_final.odb``,
built from commit 961bf63) on the hand-off parasitics, one mode and corner in each session: setup at ss_100C_1v60 with
maximum RC (``build/flint_hse_compact_lp/handoff/flint_hse_ss_100C_1v60.spef``) and hold at ff_n40C_1v95 with minimum
RC (``build/flint_hse_compact_lp/handoff/flint_hse_ff_n40C_1v95.spef``). OpenROAD's extractor writes them from the
final DEF with the kit's rules and cut resistances, as sign-off extracts them. The constraints are those of sign-off,
port drivers included. The SRAMs have typical views only, so every path through them is an estimate.

Worst slack
-----------

Worst slack in ns of the hand-off reports, beside the same reports on the final stage's own parasitics
(``build/flint_hse_compact_lp/final_timing/func_setup_ss_100C_1v60.rpt`` and the like) and sign-off's reports
(``build/signoff/flint_hse_compact_lp/timing``), which extract afresh.

=====  =====  ============  ===========  ========  ========
mode   check  corner        final stage  hand-off  sign-off
=====  =====  ============  ===========  ========  ========
func   setup  ss_100C_1v60  0.009        0.013     0.013
func   hold   ff_n40C_1v95  0.030        0.019     0.018
shift  setup  ss_100C_1v60  1.833        1.927     1.929
shift  hold   ff_n40C_1v95  0.030        0.019     0.018
=====  =====  ============  ===========  ========  ========

The worst path of each::

    func, setup at ss_100C_1v60
        final stage:   0.009  hit_data[30]
                              -> u_hit_in.port_data[30]$_DFF_P_
        hand-off:      0.013  hit_data[6]
                              -> u_hit_in.port_data[6]$_DFF_P_
        sign-off:      0.013  hit_data[6]
                              -> u_hit_in.port_data[6]$_DFF_P_

    func, hold at ff_n40C_1v95
        final stage:   0.030  hit_data[27]
                              -> u_hit_in.port_data[27]$_DFF_P_
        hand-off:      0.019  hit_data[27]
                              -> u_hit_in.port_data[27]$_DFF_P_
        sign-off:      0.018  hit_data[27]
                              -> u_hit_in.port_data[27]$_DFF_P_

    shift, setup at ss_100C_1v60
        final stage:   1.833  rst_n
                              -> u_core_ctrl.cfg[556]$_DFF_PN0_
        hand-off:      1.927  rst_n
                              -> u_xbank4.u_port0_gate.u_gate.u_cell
        sign-off:      1.929  rst_n
                              -> u_xbank4.u_port0_gate.u_gate.u_cell

    shift, hold at ff_n40C_1v95
        final stage:   0.030  hit_data[27]
                              -> u_hit_in.port_data[27]$_DFF_P_
        hand-off:      0.019  hit_data[27]
                              -> u_hit_in.port_data[27]$_DFF_P_
        sign-off:      0.018  hit_data[27]
                              -> u_hit_in.port_data[27]$_DFF_P_

Port paths
----------

Worst slack in ns from an interface's inputs to the registers (in) and from the registers to its outputs (out).

=============  ==========  =========  ===========  ==========
ports          func setup  func hold  shift setup  shift hold
=============  ==========  =========  ===========  ==========
``hit_`` in    0.013       0.019      30.013       0.019
``hit_`` out   0.247       0.203      30.247       0.203
``trk_`` in    0.239       0.201      30.239       0.201
``trk_`` out   2.138       0.201      32.138       0.201
``apb_`` in    6.246       0.154      6.246        0.154
``apb_`` out   16.953      0.235      16.953       0.235
``scan_`` in   1.925       0.203      31.925       0.203
``scan_`` out  1.527       0.288      31.527       0.288
=============  ==========  =========  ===========  ==========

Clock insertion
---------------

Latency of the rising edge at the registers in ns, midway between its early and late arrival, with clock gates and
SRAMs left out.

=====  ============  =========  =====  =====  =====
clock  corner        registers  least  mean   most
=====  ============  =========  =====  =====  =====
clk    ss_100C_1v60  15,630     3.052  3.249  3.426
pclk   ss_100C_1v60  1,233      1.067  2.078  2.371
clk    ff_n40C_1v95  15,630     1.159  1.243  1.348
pclk   ff_n40C_1v95  1,233      0.424  0.797  0.921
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
func   0.073              0.013        hit_data[6]
shift  2.060              1.927        rst_n
=====  =================  ===========  ====================
