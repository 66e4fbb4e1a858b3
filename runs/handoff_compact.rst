Hand-off timing of the compact outline of the 100 MHz grade
===========================================================

This file is written by ``flow/handoff_excerpt.py`` from the timing reports of ``make handoff``. They time the final
database of the compact outline of the 100 MHz grade (``build/flint_hse_compact/6_final.odb``, built from commit
4f1e9f2) on the hand-off parasitics, one mode and corner in each session: setup at ss_100C_1v60 with maximum RC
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
func   setup  ss_100C_1v60  -0.006       0.029     0.029
func   hold   ff_n40C_1v95  0.085        0.070     0.069
shift  setup  ss_100C_1v60  1.254        1.328     1.328
shift  hold   ff_n40C_1v95  0.085        0.070     0.069
=====  =====  ============  ===========  ========  ========

The worst path of each::

    func, setup at ss_100C_1v60
        final stage:  -0.006  hit_data[11]
                              -> u_hit_in.port_data[11]$_DFF_P_
        hand-off:      0.029  hit_data[11]
                              -> u_hit_in.port_data[11]$_DFF_P_
        sign-off:      0.029  hit_data[11]
                              -> u_hit_in.port_data[11]$_DFF_P_

    func, hold at ff_n40C_1v95
        final stage:   0.085  hit_data[17]
                              -> u_hit_in.port_data[17]$_DFF_P_
        hand-off:      0.070  hit_data[17]
                              -> u_hit_in.port_data[17]$_DFF_P_
        sign-off:      0.069  hit_data[17]
                              -> u_hit_in.port_data[17]$_DFF_P_

    shift, setup at ss_100C_1v60
        final stage:   1.254  rst_n
                              -> u_back_core.u_stereo_proj.g_bank[0].read_b$_DFF_PN0_
        hand-off:      1.328  rst_n
                              -> u_back_core.u_stereo_proj.g_bank[0].read_b$_DFF_PN0_
        sign-off:      1.328  rst_n
                              -> u_back_core.u_stereo_proj.g_bank[0].read_b$_DFF_PN0_

    shift, hold at ff_n40C_1v95
        final stage:   0.085  hit_data[17]
                              -> u_hit_in.port_data[17]$_DFF_P_
        hand-off:      0.070  hit_data[17]
                              -> u_hit_in.port_data[17]$_DFF_P_
        sign-off:      0.069  hit_data[17]
                              -> u_hit_in.port_data[17]$_DFF_P_

Port paths
----------

Worst slack in ns from an interface's inputs to the registers (in) and from the registers to its outputs (out).

=============  ==========  =========  ===========  ==========
ports          func setup  func hold  shift setup  shift hold
=============  ==========  =========  ===========  ==========
``hit_`` in    0.029       0.070      30.029       0.070
``hit_`` out   0.207       0.184      30.207       0.184
``trk_`` in    0.255       0.197      30.255       0.197
``trk_`` out   2.102       0.248      32.102       0.248
``apb_`` in    6.627       0.118      6.627        0.118
``apb_`` out   17.222      0.201      17.222       0.201
``scan_`` in   1.962       0.185      31.962       0.185
``scan_`` out  1.597       0.272      31.597       0.272
=============  ==========  =========  ===========  ==========

Clock insertion
---------------

Latency of the rising edge at the registers in ns, midway between its early and late arrival, with clock gates and
SRAMs left out.

=====  ============  =========  =====  =====  =====
clock  corner        registers  least  mean   most
=====  ============  =========  =====  =====  =====
clk    ss_100C_1v60  12,174     3.063  3.242  3.438
pclk   ss_100C_1v60  1,249      0.912  1.936  2.313
clk    ff_n40C_1v95  12,174     1.150  1.252  1.346
pclk   ff_n40C_1v95  1,249      0.358  0.737  0.893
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
func   0.090              0.029        hit_data[11]
shift  1.446              1.328        rst_n
=====  =================  ===========  ====================
