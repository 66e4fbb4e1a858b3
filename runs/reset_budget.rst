Reset distribution against its crossing bound
=============================================

With the lanes moved up the channel, repair after the tree left the asynchronous group at -1.02 ns (-95 ns in all).
The worst path ran from ``rst_n`` through the test bypass mux and 34 buffers, most with a fanout of one, to a
register in the search core::

    Startpoint: rst_n (input port clocked by clk)
    Endpoint: u_search_core.u_merge.pending_candidates[6]$_DFFE_PP0P_ (recovery check against rising-edge clock clk)
       0.000    4.026 ^ input external delay
       0.328    4.354 ^ _32670_/X (sky130_fd_sc_hd__mux2_8)
       ...
                11.633   data arrival time
      10.000    10.000   max_delay
                -1.181   slack (VIOLATED)

The reset's input delay named the register nearest the mean clock arrival as its reference pin, so the pin's
arrival already held the tree's 4 ns of latency. The crossing bound is meant for the reset's own wiring from pin to
register, and ``-ignore_clock_latency`` does not remove latency that enters through a reference pin. OpenROAD's timer
gave the same path and slack on the same layout, so sign-off would have seen it too.

The input delays of ``rst_n`` and ``presetn`` now name their clock alone (``constraints/ports.sdc``). Rebuilding the
reset buffers with repair_design, and with the tree builder as a balanced tree, gave 7 ns and 4 ns of insertion
delay and was not kept, since the bound is met by a wide margin either way.

=====================  =================  =====================  ==============
stage                  WNS before (ns)    WNS after (ns)         worst async
=====================  =================  =====================  ==============
after the tree         -1.02              +0.63                  +0.73 (final)
global route           -1.07              +0.48
=====================  =================  =====================  ==============
