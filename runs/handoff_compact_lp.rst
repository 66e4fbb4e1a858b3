Hand-off timing of the compact outline of the 100 MHz grade, low-power revision
===============================================================================

This file is written by ``flow/handoff_excerpt.py`` from the timing reports of ``make handoff``. They time the final
database of the compact outline of the 100 MHz grade, low-power revision (``build/flint_hse_compact_lp/6_final.odb``,
built from commit 2f964d3) on the hand-off parasitics, one mode and corner in each session: setup at ss_100C_1v60 with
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
func   setup  ss_100C_1v60  0.036        0.064     0.064
func   hold   ff_n40C_1v95  0.026        0.001     0.002
shift  setup  ss_100C_1v60  0.601        0.613     0.615
shift  hold   ff_n40C_1v95  0.026        0.001     0.002
=====  =====  ============  ===========  ========  ========

The worst path of each::

    func, setup at ss_100C_1v60
        final stage:   0.036  hit_data[26]
                              -> u_hit_in.port_data[26]$_DFF_P_
        hand-off:      0.064  hit_valid
                              -> u_hit_in.port_valid$_DFF_P_
        sign-off:      0.064  hit_valid
                              -> u_hit_in.port_valid$_DFF_P_

    func, hold at ff_n40C_1v95
        final stage:   0.026  hit_data[30]
                              -> u_hit_in.port_data[30]$_DFF_P_
        hand-off:      0.001  hit_data[30]
                              -> u_hit_in.port_data[30]$_DFF_P_
        sign-off:      0.002  hit_data[30]
                              -> u_hit_in.port_data[30]$_DFF_P_

    shift, setup at ss_100C_1v60
        final stage:   0.601  rst_n
                              -> u_xbank0.u_port1_gate.select_last$_DFF_PN0_
        hand-off:      0.613  rst_n
                              -> u_xbank0.u_port1_gate.select_last$_DFF_PN0_
        sign-off:      0.615  rst_n
                              -> u_xbank0.u_port1_gate.select_last$_DFF_PN0_

    shift, hold at ff_n40C_1v95
        final stage:   0.026  hit_data[30]
                              -> u_hit_in.port_data[30]$_DFF_P_
        hand-off:      0.001  hit_data[30]
                              -> u_hit_in.port_data[30]$_DFF_P_
        sign-off:      0.002  hit_data[30]
                              -> u_hit_in.port_data[30]$_DFF_P_

Port paths
----------

Worst slack in ns from an interface's inputs to the registers (in) and from the registers to its outputs (out).

=============  ==========  =========  ===========  ==========
ports          func setup  func hold  shift setup  shift hold
=============  ==========  =========  ===========  ==========
``hit_`` in    0.064       0.001      30.064       0.001
``hit_`` out   0.101       0.229      30.101       0.229
``trk_`` in    0.128       0.332      30.128       0.332
``trk_`` out   2.066       0.183      32.066       0.183
``apb_`` in    5.787       0.166      5.787        0.166
``apb_`` out   17.183      0.202      17.183       0.202
``scan_`` in   1.888       0.203      31.888       0.203
``scan_`` out  1.410       0.241      31.410       0.241
=============  ==========  =========  ===========  ==========

Clock insertion
---------------

Latency of the rising edge at the registers in ns, midway between its early and late arrival, with clock gates and
SRAMs left out.

=====  ============  =========  =====  =====  =====
clock  corner        registers  least  mean   most
=====  ============  =========  =====  =====  =====
clk    ss_100C_1v60  12,205     3.157  3.370  3.573
pclk   ss_100C_1v60  1,253      1.406  2.582  2.984
clk    ff_n40C_1v95  12,205     1.190  1.292  1.386
pclk   ff_n40C_1v95  1,253      0.561  0.995  1.161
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
func   0.125              0.064        hit_valid
shift  0.712              0.613        rst_n
=====  =================  ===========  ====================
