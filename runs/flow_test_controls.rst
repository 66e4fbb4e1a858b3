Test controls in the layout flow
================================

The first clock tree and repair ran on the flow's constraints, which leave ``test_mode`` and ``scan_en`` free so
that the reset bypass and the scan paths are repaired too. Setup repair after the tree stopped at -1.32 ns with a
total of -1178 ns over 1229 ends. Every failing end was a scan enable of a ``pclk`` register or a clock gate's enable
behind ``test_mode``::

    max_delay/setup group path delay
    u_apb_regs.xfer_cfg[267]$_DFF_P_/SCE (sky130_fd_sc_hd__sdfxtp_1)    9.52   10.84   -1.32 (VIOLATED)

Both ports carry a 5 ns input delay on ``clk`` counted from the tree's mean arrival, so a path from them into the
``pclk`` domain fell under the 10 ns bound between the clocks, and a path into ``clk`` had the core period. Neither
exists in sign-off, which holds both ports by case analysis in every mode.

``constraints/flow_test.sdc``, read by the flow alone, now declares the paths from ``test_mode`` false, since it only
changes between modes, and bounds those from ``scan_en`` by the shift period less the setup uncertainty (39.625 ns),
since it changes at the tester's pace. The scan enables keep their hold checks, so shift paths are still repaired.

=====================  ==========  =========  ==========
after the tree         WNS (ns)    TNS (ns)   hold (ns)
=====================  ==========  =========  ==========
before                 -1.32       -1178      +0.10
after                  +1.06       0          +0.10
=====================  ==========  =========  ==========
