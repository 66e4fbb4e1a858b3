Integration notes
=================

Flint-HSE is delivered as a hard block for the trigger ASIC's top level, which places sixteen copies. This note lists
what the top needs to know beyond the interface document.

Views
-----

``make handoff`` builds the views of the final block under ``build/flint_hse/handoff``:

=====================================  ==========================================================
file                                   contents
=====================================  ==========================================================
``flint_hse.gds``                      layout, with the kit's cells and the SRAMs merged in
``flint_hse.lef``                      abstract: outline, pins, obstructions on met1 to met4
``flint_hse.v``                        final netlist, without taps and fill
``flint_hse.sdc``                      the functional constraints as the block was timed
``flint_hse_<corner>.lib``             timing view for each corner, each written in a session
                                       with that corner alone loaded
``flint_hse_<corner>.spef``            parasitics of each corner
=====================================  ==========================================================

The SRAMs have typical views only, so every timing figure through them, in the block and in its Liberty views, is an
estimate.

Clocks and resets
-----------------

``clk`` (12.5 ns) and ``pclk`` (40 ns) are asynchronous and need no relation at the top. The block's own trees start
at its south-edge clock pins. The port budgets were closed against the mean clock arrival at the block's registers, so
the top must deliver each clock to the pin with the insertion it assumes for its own registers and add the block's
insertion from its Liberty view.

Both resets may be asserted at any time, independently. A reset of one domain alone is safe: the other domain keeps
working, and APB accesses that need the core end with ``apb_pslverr`` while the core is in reset. After ``rst_n`` the
core reloads the last committed configuration before it raises ``hit_ready``.

Port budgets
------------

============  ========================  ================================================
interface     budget outside the block  note
============  ========================  ================================================
hit input     8.1 ns in and out         the distributor feeds all sixteen engines from the die center
track output  5.6 ns in and out
APB           20 ns in and out
scan          5 ns in and out           shift mode, 25 MHz
============  ========================  ================================================

The hit inputs go straight into flops at the west pins and ``hit_ready``, ``trk_valid`` and ``trk_data`` leave flops at
their pins. ``trk_ready`` drives the load enable of the output flops directly.

Power
-----

The block's supply pins are its met5 straps, ``vccd1`` and ``vssd1``, at a 54.4 um pitch over the whole block. The
top's grid must join them on met5 or above. The specification allows 3% static IR drop per rail. That figure is shared
between the levels, because their drops add. Fed at every second met5 strap of each net at its west and east edges,
as a chip grid at twice the block's strap pitch would feed it, the block drops 0.45% (8.1 mV) on the sustained
workload in the sign-off run of the frozen RTL. We give the block 1.5% and the top's grid the other 1.5%, which leaves
the block a margin of more than three times its measured drop.

Test
----

Eight scan chains run from ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 6 hold the ``clk`` domain and chain 7 the
``pclk`` domain. In the shift mode ``test_mode`` and ``scan_en`` are 1 and both clocks run at 25 MHz. ``test_mode``
bypasses both reset synchronizers, and ``scan_en`` opens every clock gate. The chain lengths are written by the flow to
``build/flint_hse/3_2_scan_chains.txt``.

Bring-up
--------

1. Release ``presetn`` and ``rst_n``. The core runs on the default configuration once ``STATUS.CORE_READY`` is 1.
2. Write the geometry and tolerance registers, then ``CTRL.COMMIT``. Wait until ``STATUS.COMMIT_BUSY`` is 0.
3. Send events. Every event ends in one trailer word on the track port.
