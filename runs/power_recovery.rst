Power recovery on the compact outline
=====================================

Release 3.0 signs off at 184.7 mW on the bench's workload (run 46). The power table of that run
(``runs/power_compact.rst``) puts the rise over release 2.1 (161.8 mW, rebuilt from 3cf75d0 as run 50, power check
only) entirely in the clock tree, and 39.9 mW at the SRAM clock pins, which the views charge on every edge. Runs 47 to
56 are the trials of the four measures of the specification's power budget and the closure that they needed. Power is
sign-off's (``signoff run ... --only power,slack,electrical,clocks`` with an ``--out`` of its own) on the trial's
final database.

SRAM port clock gating (run 47)
-------------------------------

The wrappers' port gates (commit 0e23c63) and the flow's taps for them, with the gate copies still at the registers,
took the power from 184.7 to 153.7 mW. The SRAM clock pins draw 12.6 mW instead of 39.9 mW, 0.1 mW more than the
27.2 mW that the ports' duty priced. The repair cells draw 1.9 mW less and the logic 0.2 mW less, because the bench's
SRAM models put new read data out on every clock edge, selected or not, and with the clocks stopped their outputs
hold (``u_xbank0.u_macro.dout0[3]`` switches 6.6 million times a second instead of 50.8). That part of the saving is
the models' figure. Sign-off's hit port missed by 0.008 ns at setup and 0.006 ns at hold.

On the layout of runs 56 to 58 the gates' timing reads as follows. At placement, on estimated wires and ideal clocks
at ss, the chip-select paths into the gates keep +3.195 ns (``u_hit_loader.xbank_wr_en[0]`` to port 0 of x bank 0),
while the reset term of the enable misses by 1.354 ns under the reset's 10 ns bound, since ``rst_n`` reaches x bank
4 through about 30 buffers before repair. After the tree stage the select paths keep +3.704 ns and the reset paths +0.599 ns
at ss, the gates' enables hold +0.301 ns and the SRAMs' data and address pins +0.169 ns at ff. The tree check puts
the SRAM clock pins, gates included, 0.116 ns before the lanes at ss and 0.059 ns after them at ff after the tree
stage, and 0.060 ns before and 0.030 ns after them on the final database.

Gates at the root of their subtree (runs 48 and 49)
---------------------------------------------------

With each copy at the root of up to 60 registers within 300 um, driving a ``clkbuf_4`` beside each cluster of 10,
the tree stage stopped (run 48). The extra stage put the mean insertion at 3.483 ns and the port registers 0.136 ns
from the input delays' reference, against 0.13. Subtrees of up to 30 within 200 um met the window at 3.378 ns
(run 49), and took the power to 144.2 mW. The clock group fell from 41.5 to 32.0 mW, the tree builder's leaf buffers
from 21.4 to 15.2 mW and the copies from 4.9 to 2.3 mW, and the 1,332 new leaf buffers draw 0.45 mW. Sign-off's hit
port missed by 0.043 ns at setup and 0.002 ns at hold, and two pins of a hold buffer chain broke the slew limit
(0.805 ns against 0.75).

Closure (runs 51 to 56)
-----------------------

The hit port's balance chose between ``clkdlybuf4s25_1``, which left hold near 0 at ff, and ``clkdlybuf4s50_1``,
which left setup near 0 at ss, with no single cell between them. Pairs of a delay cell and a buffer joined the
choices, and the closure stage repairs slew again after its hold repair (run 51: setup +0.003 ns, hold +0.047 ns). A
rebuild of the same commit from synthesis, with the gates' assertions in the RTL, gave the same layout and figures
(run 52). The tree check on run 51's final database found the SRAM pins 0.158 ns after the lanes, against a window
of 0.15 ns, so an SRAM's tap now aims 0.06 ns under the others (run 54: -0.074 ns). Run 54 then broke sign-off's port
skew on ``pclk`` (1.2003 ns against 1.2), where the register file's ungated port registers stand 1.2 ns before its
gated ones. Those more than 0.9 ns early get a delay cell on their clock (run 55: 1.176 ns). In run 55 sign-off's
setup missed by 0.015 ns at ``hit_data[24]``, where the balance had picked ``clkdlybuf4s50_1`` on a worse corner of
+0.022 ns. Sign-off read that bit's setup 0.037 ns below the balance's estimate, and over the 38 hit inputs it read
setup from 0.012 ns worse to 0.043 ns better and hold 0.011 to 0.025 ns worse. The balance now moves each slack by
the worse end of that range (run 56).

===  ==================================  ========  ============  ===========  =============================
run  change                              power mW  setup (ns)    hold (ns)    other
===  ==================================  ========  ============  ===========  =============================
46   release 3.0                         184.67    +0.029        +0.069
47   SRAM port gates                     153.72    -0.008        -0.006
49   gated subtrees                      144.20    -0.043        -0.002       2 slew misses
51   hit port pairs, slew repair         144.22    +0.003        +0.047       SRAM window +0.158 (final)
53   51 with power recovery sizing       143.88    -0.002        +0.047       7,052 cells resized
54   SRAM taps aim 0.06 ns lower         144.10    +0.000        +0.046       ``pclk`` port skew 1.2003
55   ``pclk`` port register delays       144.19    -0.015        +0.048
56   balance offsets from run 55         144.19    +0.064        +0.002
58   release run of 2f964d3              144.19    +0.064        +0.002       SIGNOFF PASS
===  ==================================  ========  ============  ===========  =============================

Measures not taken
------------------

Power recovery sizing in the closure stage (``repair_timing -recover_power 100`` with the closure margins, run 53,
built at 6 threads) saved 0.34 mW and resized 7,052 cells, whose 14,459 nets the closure stage then routed again, and
its hit port missed by 0.002 ns at setup. It is not in the flow.

Register clock gating was priced from run 46's table at about 6.3 mW: 1,597 registers of 11 groups (``win_x``,
``counts``, ``first_x``, ``pointer``, ``xt_data``, ``event_info``, the bounds, ``rd_limit``, ``rd_ptr`` and
``rd_index``, the ``p0`` stage and ``a_data``) behind 65 new gates, whose enables are open 0.04% to 38% of the cycles.
It would have gated 74.5% of the ``clk`` registers instead of 61.2%. The RTL passed the bench (16 of 16), coverage,
the four-state start, the mutant tests and the SRAM gate checks, but the proof against release 3.0's RTL ran out of
its 1,800 s budget without an answer, where it takes 28 s without the change. A proof that does not decide is a
failure, so the change was not taken. The power goal is met without it.

Not checked
-----------

The trials ran sign-off's power, slack, electrical and clocks checks only. Run 53 was built at 6 threads and the
others at 8, so its layout is not the one that 8 threads would give.
