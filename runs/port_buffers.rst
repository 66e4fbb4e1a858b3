Port buffers and the first whole sign-off
=========================================

Run 5 was the first layout to reach a routed database and GDS. A sign-off run of its timing groups alone
(``--only slack,electrical,clocks``) passed setup at +0.833 ns and hold at +0.073 ns, with the clocks' checks met, but
the electrical check failed::

    fail port_buffers: 14 ports meet logic with no buffer or pad between: apb_paddr[10], apb_paddr[11], apb_paddr[3],
    apb_paddr[4], apb_paddr[5] and 9 more

The flow never buffered its ports. Most inputs had picked up a repair buffer on the way, and these 14 had not. The
placement stage now runs ``buffer_ports`` on inputs and outputs before its repair (87 input and 108 output buffers),
and ``set_opt_config -keep_port_buffers 1``, which is kept in the database, stops the later repairs from taking them
out again.

The whole sign-off of the new layout (run 7) took 49 minutes with eight cores. Every layout and timing check
passed:

=============  ==================================================================
check          result
=============  ==================================================================
slack          setup +1.054 ns (shift, slow corner), +1.094 ns in func; hold +0.078 ns (fast corner)
clocks         skew 0.233 ns, latency 3.59 ns at the slow corner, clock slew 112 ps
electrical     19 of 19, the port buffers among them
routing        no router violation, 4.04 m of signal wire on met1 to met4
antenna        no violation
drc, lvs       no marker; every pin on its net (the SRAMs as the kit's black boxes)
power, ir      128 mW on the workload, 0.475% (8.6 mV) of static drop with every second met5 strap fed at both edges
=============  ==================================================================

Three checks failed for reasons outside the layout: ``structure`` found six APB input bits that the register file
never reads (listed under ``[[allow]]`` since), ``record`` had no row yet, and ``rtl`` and ``mutants`` met RTL that
changed while the run was under way (the layout was synthesized from the earlier RTL). Run 8 is the same flow on the
changed RTL.
