Integration notes
=================

Flint-HSE is delivered as a hard block for the trigger ASIC's top level, which places sixteen copies. This is release
3.0, the compact outline of the 100 MHz grade. It has the function, ports, clocks and port budgets of the grade's
revision eco3, in a die about a fifth smaller, so that sixteen engines take less of the chip. The block is a rectangle
of 2,580.60 by 1,811.52 um (4,674,809 um2), routed on met1 to met4 with its supply straps on met5. The timing figures
below are those of release 2.1's eco3 database and show how the views are made. This release's own come from the
timing reports of ``make handoff`` on its final database.

Views
-----

``make handoff`` builds the views of the final block under ``build/flint_hse_compact/handoff``:

==================================  ==========================================================================
file                                contents
==================================  ==========================================================================
``flint_hse.gds``                   layout, with the kit's cells and the SRAMs merged in
``flint_hse.lef``                   abstract: outline, pins, every layer blocked over the outline
``flint_hse.v``                     final netlist, without taps and fill
``flint_hse_func.sdc``              constraints of the functional mode
``flint_hse_shift.sdc``             constraints of the scan shift mode
``flint_hse_<corner>.lib``          timing view of one corner
``flint_hse_<corner>.spef``         parasitics of one corner, extracted as sign-off extracts them, see below
``<mode>_setup_<corner>.rpt``       setup at the slow corner, with the worst paths and those of each interface
``<mode>_hold_<corner>.rpt``        hold at the fast corner, the same
``check_<mode>.log``                a fresh session that reads back every view, see below
==================================  ==========================================================================

==================  ==============  ===========  ============================
corner              cells           RC rules     used for
==================  ==============  ===========  ============================
``ss_100C_1v60``    ss, 1.60 V      maximum      setup, Liberty and SPEF
``tt_025C_1v80``    tt, 1.80 V      nominal      Liberty and SPEF
``ff_n40C_1v95``    ff, 1.95 V      minimum      hold, Liberty and SPEF
==================  ==============  ===========  ============================

Each Liberty view is written in a session that has only that corner's cells loaded. With several
corners in one session, the fast view would take the slow corner's clock arrivals and hide hold misses at the top.
The views are written from the functional constraints without ``set_driving_cell``, so the top's own drivers set the
port slews. Every arc of the views is a table over the input and clock slew.

Each SDC stands alone. It holds the clocks, case analysis, derates, port budgets, loads and exceptions of its mode, as
the block was timed, and sources nothing. Port budgets count from the mean clock arrival at the block's registers, so
each input and output delay names a reference pin: the clock pin of the register nearest that mean at the slow corner.
The SDC leaves out the port drivers, like the timing views.

The SPEF of each corner is written by OpenROAD's extractor from the final DEF, with that corner's RC rules and the
kit's resistance for each cut, which is how sign-off extracts the layout. The timing views and the timing reports are
made on these files, so the reports time the parasitics that are delivered. The final stage's own extraction also
counts the pads of each via and the cells' own metal under the wires, which sign-off's extraction leaves out. On
release 2.1's eco3 database its setup slack lies up to 0.33 ns below sign-off's on wire-heavy paths and up to 0.18 ns
above it on a few SRAM reads, and the clone filter's path failed on it by 0.013 ns, where sign-off gives +0.224 ns
(``runs/handoff_extraction.rst``).

The timing reports read the final database with the hand-off parasitics, one mode and corner in each session, and the
constraints of sign-off with its ``sky130_fd_sc_hd__buf_4`` port drivers and 20 fF loads. On release 2.1's eco3
database they give sign-off's worst slack to 2 ps: 0.065 ns of setup and 0.036 ns of hold in the functional mode
(``runs/handoff_extraction.rst``).

``check_<mode>.log`` comes from a fresh session that reads the LEF beside the kit's cells and SRAMs, every Liberty
view, the netlist with every corner's SPEF, and that mode's SDC. It fails if the LEF, the Liberty views and the
netlist disagree on a pin, if the SDC reads another file, or if any object that the SDC names is missing. It also
times the netlist with the hand-off SDC at the slow corner. That gives 0.116 ns against the report's 0.065 ns in the
functional mode and 0.526 ns against 0.466 ns in the shift mode, because the worst paths there start at ``hit_last``
and ``rst_n`` and the hand-off SDC has no driver on those ports (release 2.1's eco3, ``runs/handoff_extraction.rst``).

The SRAMs have typical views only, so every timing figure through them, in the block and in its Liberty views, is an
estimate.

Outline and pins
----------------

The die is 2,580.60 by 1,811.52 um and the core inside it 2,560.36 by 1,789.76 um, 10.12 um in from the west and east
edges and 10.88 um from the south and north edges. The block is 378 um narrower and 169 um lower than the grade's
die of releases 1.0 to 2.1 (2,958.26 by 1,980.16 um), and its aspect is 1.425. The outline was first fixed 20 um wider
and 16 um lower. It grew in height to give the top SRAMs' read data rows for its buffers, which it lacked at the first
sign-off of the layout checks (floorplan document, section Strips).

Signal pins are placed by ``flow/pins.py`` on the routing tracks and stand at the die edge. Positions are measured
along the edge from the die's lower left corner. Each edge's pins are centred on its middle (y = 905.76 um on the
west and east edges, x = 1,290.30 um on the south edge).

==========  ======  ======  ======  =======  ======================
pins        edge    layer   pitch   count    span (um)
==========  ======  ======  ======  =======  ======================
``hit_*``   west    met3    10 um   39       y = 715.70 to 1,095.82
``trk_*``   east    met3    10 um   66       y = 581.06 to 1,230.46
the rest    south   met2    12 um   103      x = 678.27 to 1,902.33
==========  ======  ======  ======  =======  ======================

On the west edge the order from the bottom is ``hit_valid``, ``hit_last``, ``hit_layer``, ``hit_data`` and
``hit_ready``. On the east edge it is ``trk_ready``, ``trk_valid`` and ``trk_data``. On the south edge it runs from
west to east: ``scan_in``, ``test_mode``, ``scan_en``, ``rst_n``, the APB inputs, ``apb_prdata``, ``apb_pready``,
``apb_pslverr``, ``presetn``, ``pclk`` and ``scan_out``. ``clk`` stands at the middle of the south edge, between
``apb_pwdata[24]`` and ``apb_pwdata[25]``. The side pins are 0.80 by 0.30 um on met3 and the south pins 0.14 by
0.49 um on met2. Nothing is pinned on the north edge.

==============  ==========  ==============
pin             edge        position (um)
==============  ==========  ==============
``rst_n``       south       x = 798.33
``clk``         south       x = 1,290.07
``presetn``     south       x = 1,794.23
``pclk``        south       x = 1,806.19
``hit_valid``   west        y = 715.70
``hit_ready``   west        y = 1,095.82
``trk_ready``   east        y = 581.06
``trk_valid``   east        y = 590.58
==============  ==========  ==============

Every pin keeps the edge and the order of the grade, except ``clk``, which stood between ``rst_n`` and the APB inputs
and now stands at the middle of the south edge. There its tree's root is about 0.5 mm nearer to the farthest
registers, and on the compact outline the tree builder's own tree fell from a mean insertion of 3.68 to 3.39 ns
(``runs/compact_floorplan.rst``, trials D and G). The south pins stand at 12 um instead of 8 um, since the global
route had overflowed at the APB pins with 8 um (trial 5). All positions are those of
``build/flint_hse_compact/2_4_pin_plan.tcl`` in run 31 at commit fbc65c6.

Clocks and resets
-----------------

``clk`` and ``pclk`` are asynchronous and need no relation at the top. The block is timed at their fastest, 10 ns and
40 ns, and the specification gives their ranges (section Clocks and resets). The block's own trees start at its
south-edge clock pins. The flow checks the ``clk`` tree against a mean insertion of 3.0 ns at most at the slow
corner (specification, section Compact outline). The release database of release 3.2 misses it: 3.212 ns at ss on the
final stage's parasitics (run 64, commit 961bf63), and that miss stands in the pending list. On the same layout
sign-off measures the mean ``clk`` arrival at 3.249 ns at ss, 1.837 ns at tt and 1.243 ns at ff, and the ``pclk``
arrival at 2.078, 1.183 and 0.797 ns.

The port budgets are closed against the mean arrival at the block's registers, so the top should treat each clock
pin as a sink with that mean insertion and deliver the clock to it that much before its own registers see the clock.
The Liberty views carry the same insertion in their clock-to-output and check arcs.

Both resets may be asserted at any time, independently. A reset of one domain alone is safe: the other domain keeps
working, and APB accesses that need the core end with ``apb_pslverr`` while the core is in reset. After ``rst_n`` the
core reloads the last committed configuration before it raises ``hit_ready``.

Port budgets
------------

The budgets outside the block are those of the grade, the same as at 80 MHz, since the chip's distributor and track
receiver are unchanged. The block keeps 1.9 ns of the period at the hit port and 4.4 ns at the track port.

==============  ============================  ============================
interface       budget outside the block      inside the block
==============  ============================  ============================
hit input       8.1 ns in and out             1.9 ns
track output    5.6 ns in and out             4.4 ns
APB             20 ns in and out, ``pclk``    20 ns
scan            5 ns in and out, shift mode   35 ns
==============  ============================  ============================

The hit inputs go straight into flops that stand beside the west pins, and ``hit_ready``, ``trk_valid`` and
``trk_data`` leave flops beside their pins. ``trk_ready`` drives the load enable of the output flops directly. The
minimum input and output delays are 0 at the block's mean clock arrival, so an input may change at most the block's
hold margin before the block's registers see the clock, and an output changes at least that much after it. The
sign-off constraints drive every input from a ``sky130_fd_sc_hd__buf_4`` and load every output with 20 fF.

Inside the block the hit port keeps only about 0.1 ns between setup at ss and hold at ff. The flow therefore leaves
one cell, or a delay cell and a buffer, on each hit input and chooses them so that the worse of the two slacks is as
large as it can be, in the tree stage and again on the routed layout, and it clocks the hit port registers that the
tree leaves early through leaf drivers of their own (floorplan document, section Search step and port registers). On
the release database (run 64) sign-off gives the hit port setup +0.013 ns at ss and hold +0.018 ns at ff, the
block's worst slacks of either kind. The narrowest inputs are ``hit_data[24]`` to ``hit_data[31]``, whose registers
the tree clocks earliest.

Power
-----

The block's supply pins are its met5 straps, ``vccd1`` and ``vssd1``, 3.2 um wide at a 54.4 um pitch, 33 of
``vccd1`` and 33 of ``vssd1``. They run from the west edge of the core to the east edge (x = 10.12 to 2,570.48 um).
The abstract blocks met5 over the outline like every other layer, so the top's met5 grid joins the straps at those
edges. The chip allows 3% static IR drop per rail, shared between the levels because their drops add, and the grade's
limit gives the block 1.5% of it with 7.5 mW for each SRAM. Sign-off of the release database read 0.46% (8.37 mV)
on the worst rail (run 64), against 0.43% (7.73 mV) for release 3.1 (run 58).

The block draws 148.1 mW on the bench's sustained workload of about 40 accepted tracks an event (run 64), of which
67.5 mW is the fixed SRAM estimate. The SRAM figures rest on the kit's typical views, and the saving at the SRAM clock
pins is the views' figure (specification, section Power). Release 3.1's figures are on its lighter workload of 20
tracks an event. Sign-off's groups, in mW:

=============  =====================  =====================
group          release 3.2, run 64    release 3.1, run 58
=============  =====================  =====================
total          148.1                  144.2
internal       54.3                   52.3
switching      26.2                   24.3
leakage        0.1                    0.1
clock          32.4                   32.0
sequential     20.5                   23.2
combinational  11.3                   8.9
macro          84.0                   80.1
=============  =====================  =====================

Sign-off feeds every second met5 strap of each net at both ends, as a chip grid at twice the block's strap pitch would
feed it: 17 straps of ``vccd1`` from y = 51.68 um and 17 of ``vssd1`` from y = 24.48 um, each 108.8 um apart, at
x = 11.72 and 2,568.88 um. ``flow/power_sources.py`` writes these points from the level's power grid into the sign-off
configuration (``make power-sources-write``), and ``make power-sources`` fails when the configuration differs from the
build's grid. The points of ``signoff/flint_hse_compact_lp.toml`` match the grid of run 31 at commit fbc65c6. A top whose
grid meets the block elsewhere should check the block's drop with its own points.

Test
----

Every flop is a scan flop on one of eight chains, which run from ``scan_in[k]`` to ``scan_out[k]`` on the south edge.
Chains never mix the two clock domains. Chains 0 to 6 hold the ``clk`` domain and chain 7 the ``pclk`` domain. In
run 31's scan stitch at commit fbc65c6 (``build/flint_hse_compact/3_2_scan_chains.txt``) chains 0 to 6 hold 1,737
or 1,738 flops each and chain 7 holds 1,253.

In the shift mode ``test_mode`` and ``scan_en`` are 1 and both clocks run at 25 MHz. ``test_mode`` bypasses both reset
synchronizers, and ``scan_en`` opens every clock gate. ``flint_hse_shift.sdc`` holds this mode, with 5 ns budgets on
the scan ports against the mean clock arrival.

The tester holds both resets steady while the chains shift. The shift mode therefore times the resets like the
functional mode, against the crossing bound of ``constraints/crossings.sdc`` alone: at most 10 ns from the pin to every
register it resets, with clock latency ignored and removal cut. Their input delay is 0 on their own clock without a
reference pin, and sign-off leaves them out of the shift mode's 5 ns port budget because the bound times them. The
mode's worst late check in sign-off of release 3.0 (run 46, commit 4f1e9f2) is such a bound, and it is a recovery
check, not a setup check:

==============  ===================================================================================================
item            path from ``rst_n`` to ``u_back_core.u_stereo_proj.g_bank[0].read_b``, ss_100C_1v60
==============  ===================================================================================================
check           recovery at ``RESET_B`` of a ``sky130_fd_sc_hd__sdfrtp_1``, in the path delay group
launch          rising edge of ``rst_n`` (the release), input delay 0 ns on the rising edge of ``clk`` at 0 ns
capture         no clock edge, the 10 ns bound takes the place of the rising edge of ``clk`` at 40 ns
arrival         9.070 ns, through the test bypass mux of the core's reset synchronizer and 28 buffers
required        10.398 ns, the bound plus 0.398 ns, since the flop's recovery time is negative at ss
slack           +1.328 ns, the same at ``u_back_core.u_stereo_proj.predict_done`` beside it
==============  ===================================================================================================

The figure is sound, and conservative for the shift mode. No shift edge samples a reset release, and a check against
the next rising edge of the 40 ns shift clock would have 30 ns more room, before the clock latency of about 3 ns that
the bound does not credit. The bound measures the reset net's own spread from the pin, so the tester's delay stays
outside it. The mode's worst setup check is +3.757 ns in the same run, from ``rst_n`` to the enable of a copy of the
configuration clock gate, under the same bound. Release 2.1 gave +0.468 ns on the same kind of check (run 29, commit
3cf75d0), at the first flop of the core's ``cfg_req`` synchronizer. The constraints have not changed since, so the
0.86 ns between the two come from the layout, whose smaller die gives the reset net a shorter run.

Late changes
------------

The block carries all three late changes of the grade in its RTL. The first doubles the search tolerance for
candidates whose curvature magnitude exceeds 32. It is internal and changes no register. The second adds a sticky
status bit for dropped hits:

==========  ===============  ====  =================================  =====
address     name             type  fields                             reset
==========  ===============  ====  =================================  =====
0x004       ``CTRL``         WO    2 ``CLEAR_DROPPED``                reads 0
0x0A4       ``LOAD_STATUS``  RO    0 ``HITS_DROPPED``, others read 0  0
==========  ===============  ====  =================================  =====

``HITS_DROPPED`` is set in every ``clk`` cycle in which the loader drops a hit word because its layer already holds 128
hits, which is the same event that counts ``hits_overflow``. A hit dropped for an invalid tag does not set it. A read of
``LOAD_STATUS`` is a plain register read of the bit through a two-flop synchronizer. It completes in the access phase's
first cycle without ``apb_pslverr``, reads 0 while the core is in reset, once the reset is three ``pclk`` edges old, and
shows a drop about three ``pclk`` cycles after the core has set the bit. Writing 1 to ``CLEAR_DROPPED`` clears the bit
through the command request, like ``CLEAR``. ``CLEAR`` alone leaves the bit, and ``CLEAR_DROPPED`` leaves the counters.
When a drop and the clear meet in one cycle, the set wins. ``rst_n`` clears the bit and ``presetn`` does not.

The third, late change 3 of the grade's revision eco3, lets software mark x layers dead (specification, section Dead
x layers). It has one register. Release 2.0 reads 0 at this address and ignores writes, so software can tell it from
revision eco3 and from this release by writing a nonzero value and reading it back.

==========  ============  ====  =====================================================  =====
address     name          type  fields                                                 reset
==========  ============  ====  =====================================================  =====
0x0A8       ``X_DEAD``    RW    5:0 one bit per x layer (bit j for x layer j), others  0
                                read 0
==========  ============  ====  =====================================================  =====

The firmware rules for ``X_DEAD``:

* Treat it as a staging register like ``SEED`` or ``GEOM0_0``. A write changes the staged value at once, and only
  ``CTRL.COMMIT`` carries it to the core, with the rest of the set. The core applies it at an event boundary at which
  it holds no work, so every event runs on one whole set.
* After ``presetn`` the staged value is 0, but the core keeps what it applied until the next commit. After ``rst_n``
  the core runs with 0 until it has reloaded the last committed set, as for every other field. Commit again after a
  reset of either domain if the dead layers must hold.
* Mark a layer dead only while its modules deliver no hits. A dead layer is still searched, and a hit found there is
  reported, so a layer that recovers costs nothing but the search of its own hits.
* Dead bits in one set only (x layers 1, 3, 5 or x layers 0, 2, 4) hand all seeding to the other case, whose
  128-candidate limit then binds sooner in full events. Dead bits in both sets keep the split, and a track whose own
  triplet layer is dead is lost. The interface document lists the outcome of each pattern.
* Bits 43:42 of a track word are 0 on release 2.0 and with ``X_DEAD`` at 0. Software that reads them must take them as
  the marks of the other searched layers without a hit, beside the missing-layer field.

Bring-up
--------

1. Release ``presetn`` and ``rst_n``. The core runs on the default configuration once ``STATUS.CORE_READY`` is 1.
2. Write the geometry and tolerance registers, then ``CTRL.COMMIT``. Wait until ``STATUS.COMMIT_BUSY`` is 0.
3. Send events. Every event ends in one trailer word on the track port.
