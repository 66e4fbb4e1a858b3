Hand-off timing of the compact outline of the 100 MHz grade
===========================================================

This file is written by ``flow/handoff_excerpt.py`` from the timing reports of ``make handoff``. They time the final
database of the compact outline of the 100 MHz grade (``build/flint_hse_compact/6_final.odb``, built from commit
479ceb9) on the hand-off parasitics, one mode and corner in each session: setup at ss_100C_1v60 with maximum RC
(``build/flint_hse_compact/handoff/flint_hse_ss_100C_1v60.spef``) and hold at ff_n40C_1v95 with minimum RC
(``build/flint_hse_compact/handoff/flint_hse_ff_n40C_1v95.spef``). OpenROAD's extractor writes them from the final DEF
with the kit's rules and cut resistances, as sign-off extracts them. The constraints are those of sign-off, port
drivers included. The SRAMs have typical views only, so every path through them is an estimate.

Worst slack
-----------

Worst slack in ns of the hand-off reports, beside the same reports on the final stage's own parasitics
(``build/flint_hse_compact/final_timing/func_setup_ss_100C_1v60.rpt`` and the like) and sign-off's reports
(``build/signoff/flint_hse_compact/timing``), which extract afresh.

=====  =====  ============  ===========  ========  ========
mode   check  corner        final stage  hand-off  sign-off
=====  =====  ============  ===========  ========  ========
func   setup  ss_100C_1v60  -0.013       0.014     0.014
func   hold   ff_n40C_1v95  0.049        0.029     0.029
shift  setup  ss_100C_1v60  2.586        2.659     2.660
shift  hold   ff_n40C_1v95  0.049        0.029     0.029
=====  =====  ============  ===========  ========  ========

The worst path of each::

    func, setup at ss_100C_1v60
        final stage:  -0.013  hit_last
                              -> u_hit_in.port_last$_DFF_P_
        hand-off:      0.014  hit_last
                              -> u_hit_in.port_last$_DFF_P_
        sign-off:      0.014  hit_last
                              -> u_hit_in.port_last$_DFF_P_

    func, hold at ff_n40C_1v95
        final stage:   0.049  hit_data[4]
                              -> u_hit_in.port_data[4]$_DFF_P_
        hand-off:      0.029  hit_data[29]
                              -> u_hit_in.port_data[29]$_DFF_P_
        sign-off:      0.029  hit_data[29]
                              -> u_hit_in.port_data[29]$_DFF_P_

    shift, setup at ss_100C_1v60
        final stage:   2.586  rst_n
                              -> u_back_core.u_y_hist.out_valid$_DFFE_PN0P_
        hand-off:      2.659  rst_n
                              -> u_back_core.u_y_hist.out_valid$_DFFE_PN0P_
        sign-off:      2.660  rst_n
                              -> u_back_core.u_y_hist.out_valid$_DFFE_PN0P_

    shift, hold at ff_n40C_1v95
        final stage:   0.049  hit_data[4]
                              -> u_hit_in.port_data[4]$_DFF_P_
        hand-off:      0.029  hit_data[29]
                              -> u_hit_in.port_data[29]$_DFF_P_
        sign-off:      0.029  hit_data[29]
                              -> u_hit_in.port_data[29]$_DFF_P_

Port paths
----------

Worst slack in ns from an interface's inputs to the registers (in) and from the registers to its outputs (out).

=============  ==========  =========  ===========  ==========
ports          func setup  func hold  shift setup  shift hold
=============  ==========  =========  ===========  ==========
``hit_`` in    0.014       0.029      30.014       0.029
``hit_`` out   0.187       0.180      30.187       0.180
``trk_`` in    0.636       0.240      30.636       0.240
``trk_`` out   2.041       0.221      32.041       0.221
``apb_`` in    6.778       0.130      6.778        0.130
``apb_`` out   17.754      0.202      17.754       0.202
``scan_`` in   2.219       0.212      32.219       0.212
``scan_`` out  1.938       0.293      31.896       0.293
=============  ==========  =========  ===========  ==========

Clock insertion
---------------

Latency of the rising edge at the registers in ns, midway between its early and late arrival, with clock gates and
SRAMs left out.

=====  ============  =========  =====  =====  =====
clock  corner        registers  least  mean   most
=====  ============  =========  =====  =====  =====
clk    ss_100C_1v60  12,174     2.966  3.138  3.387
pclk   ss_100C_1v60  1,249      1.068  2.157  2.560
clk    ff_n40C_1v95  12,174     1.126  1.213  1.334
pclk   ff_n40C_1v95  1,249      0.409  0.813  0.981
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
func   0.082              0.014        hit_last
shift  2.759              2.659        rst_n
=====  =================  ===========  ====================
