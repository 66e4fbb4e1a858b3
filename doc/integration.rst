Integration notes
=================

Flint-HSE is delivered as a hard block for the trigger ASIC's top level, which places sixteen copies. This is the
100 MHz grade, which keeps the outline, pins and supply straps of the 80 MHz grade of release 1.1. The block is a
rectangle of 2,958.26 by 1,980.16 um, routed on met1 to met4 with its supply straps on met5. Timing figures below
name the run record they come from, which is written from the timing reports of ``make handoff``.

Views
-----

``make handoff`` builds the views of the final block under ``build/flint_hse/handoff``:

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

Pins
----

Signal pins are placed by ``flow/pins.py`` on the routing tracks and stand at the die edge. Positions are measured
along the edge from the die's lower left corner.

==========  =====  =====  =====  ==============
pins        edge   layer  pitch  span (um)
==========  =====  =====  =====  ==============
``hit_*``   west   met3   10 um  800 to 1,180
``trk_*``   east   met3   10 um  665 to 1,315
the rest    south  met2   8 um   1,071 to 1,887
==========  =====  =====  =====  ==============

On the west edge the order from the bottom is ``hit_valid``, ``hit_last``, ``hit_layer``, ``hit_data`` and
``hit_ready``. On the east edge it is ``trk_ready``, ``trk_valid`` and ``trk_data``. On the south edge it runs from
west to east: ``scan_in``, ``test_mode``, ``scan_en``, ``rst_n``, ``clk``, the APB inputs, ``apb_prdata``,
``apb_pready``, ``apb_pslverr``, ``presetn``, ``pclk`` and ``scan_out``. ``clk`` is at x = 1,158.97 um and ``pclk`` at
x = 1,823.21 um. The side pins are 0.80 by 0.30 um on met3 and the south pins 0.14 by 0.49 um on met2. Nothing is
pinned on the north edge.

Clocks and resets
-----------------

``clk`` (10 ns) and ``pclk`` (40 ns) are asynchronous and need no relation at the top. The block's own trees start
at its south-edge clock pins. The insertion delay from each clock pin to the block's registers, midway between the
early and late arrival and with clock gates and SRAMs left out, is (hand-off of run 24, ``runs/handoff_100mhz.rst``;
the registers include the spare flops):

=====  ============  =========  ==============  =========
clock  corner        registers  range (ns)      mean (ns)
=====  ============  =========  ==============  =========
clk    ss_100C_1v60  12,162     2.885 to 3.056  2.954
clk    ff_n40C_1v95  12,162     1.064 to 1.163  1.109
pclk   ss_100C_1v60  1,229      1.696 to 1.751  1.717
pclk   ff_n40C_1v95  1,229      0.602 to 0.644  0.628
=====  ============  =========  ==============  =========

In release 1.1 the ``clk`` tree was 3.950 ns deep at ss. The tree's depth depends on the placement, and the grade's
target is 3.5 ns at most (floorplan and clocking document, section Clocking).

The port budgets were closed against the mean arrival, so the top should treat each clock pin as a sink with that
mean insertion and deliver the clock to it that much before its own registers see the clock. The Liberty views carry
the same insertion in their clock-to-output and check arcs.

Both resets may be asserted at any time, independently. A reset of one domain alone is safe: the other domain keeps
working, and APB accesses that need the core end with ``apb_pslverr`` while the core is in reset. After ``rst_n`` the
core reloads the last committed configuration before it raises ``hit_ready``.

Port budgets and margins
------------------------

The budgets outside the block are those of the specification, the same as at 80 MHz, so the block keeps 1.9 ns at
the hit port and 4.4 ns at the track port. The hit inputs go straight into flops that stand beside the west pins, and
``hit_ready``, ``trk_valid`` and ``trk_data`` leave flops beside their pins. ``trk_ready`` drives the load enable of
the output flops directly.

The table gives the worst slack of each interface in the functional mode, from its inputs to the registers (in) and
from the registers to its outputs (out), with the budgets applied (hand-off of run 24, ``runs/handoff_100mhz.rst``).
Scan ports are given in the shift mode.

============  ========================  =================  ================
interface     budget outside the block  setup, ss, in/out  hold, ff, in/out
============  ========================  =================  ================
hit input     8.1 ns in and out         0.072 / 0.144      0.045 / 0.258
track output  5.6 ns in and out         0.532 / 2.060      0.149 / 0.202
APB           20 ns in and out          6.935 / 16.873     0.079 / 0.232
scan          5 ns in and out, shift    32.118 / 31.878    0.106 / 0.259
============  ========================  =================  ================

The hit inputs are the block's tightest paths in both directions. Hold repair puts a delay cell behind each hit pin,
so an input must not change earlier than the budget says: the minimum input and output delays are 0 at the block's
mean clock arrival, so an input may change at most the hold margin before the block's registers see the clock, and an
output changes at least that much after it. For example, a ``hit_*`` input that changes 0.1 ns before the block's
registers see the clock edge fails hold in the block. These figures include the ``buf_4`` drivers and 20 fF loads of
the sign-off constraints.

Power
-----

The block's supply pins are its met5 straps, ``vccd1`` and ``vssd1``, at a 54.4 um pitch over the whole block. They
run from the west edge to the east edge. The abstract blocks met5 over the outline like every other layer, so the
top's met5 grid joins the straps at those edges. The chip allows 3% static IR drop per rail, shared between the levels
because their drops add, and the grade's limit gives the block 1.5% of it with 7.5 mW for each SRAM. Fed at every
second met5 strap of each net at its west and east edges, as a chip grid at twice the block's strap pitch would feed
it, the block drops 0.55% (9.9 mV, on ``vssd1``; 0.54%, 9.7 mV, on ``vccd1``) on the sustained workload in the
sign-off of run 24, against 0.44% (8.0 mV) at 80 MHz in run 17.

On the sustained workload of the testbench the block takes 161.8 mW at 100 MHz, 107.4 mW of it in the SRAMs (run 24,
typical corner), against 128.5 mW and 86.0 mW at 80 MHz (run 17, eco revision). The SRAM figures rest on their typical
views and are estimates.

Test
----

Every flop is a scan flop on one of eight chains, which run from ``scan_in[k]`` to ``scan_out[k]`` on the south edge.
Chains never mix the two clock domains.

=====  =====  =====
chain  clock  flops
=====  =====  =====
0      clk    1,737
1      clk    1,737
2      clk    1,738
3      clk    1,737
4      clk    1,738
5      clk    1,737
6      clk    1,738
7      pclk   1,229
=====  =====  =====

The lengths are those of run 24's scan stitch (``build/flint_hse/3_2_scan_chains.txt``), which
``make scan-sim`` shifted intact on the final netlist (``runs/release.rst``). In the shift mode ``test_mode`` and
``scan_en`` are 1 and both clocks run at 25 MHz. ``test_mode`` bypasses both reset synchronizers, and ``scan_en``
opens every clock gate. ``flint_hse_shift.sdc`` holds this mode, with 5 ns budgets on the scan ports against the mean
clock arrival.

Late changes
------------

The grade carries both late changes of release 1.1 in its netlist. The first doubles the search tolerance for
candidates whose curvature magnitude exceeds 32. It is internal and changes no register. The second adds a sticky
status bit for dropped hits:

==========  ===============  ====  =================================  =====
address     name             type  fields                             reset
==========  ===============  ====  =================================  =====
0x004       ``CTRL``         WO    2 ``CLEAR_DROPPED`` (new)          reads 0
0x0A4       ``LOAD_STATUS``  RO    0 ``HITS_DROPPED``, others read 0  0
==========  ===============  ====  =================================  =====

``HITS_DROPPED`` is set in every ``clk`` cycle in which the loader drops a hit word because its layer already holds
128 hits, which is the same event that counts ``hits_overflow``. A hit dropped for an invalid tag does not set it. A
read of ``LOAD_STATUS`` is a plain register read of the bit through a two-flop synchronizer. It completes in the
access phase's first cycle without ``apb_pslverr``, reads 0 while the core is in reset, and shows a drop about three
``pclk`` cycles after the core has set the bit. Writing 1 to ``CLEAR_DROPPED`` clears
the bit through the command request, like ``CLEAR``. ``CLEAR`` alone leaves the bit, and ``CLEAR_DROPPED`` leaves the
counters. When a drop and the clear meet in one cycle, the set wins. ``rst_n`` clears the bit and ``presetn`` does not.

Revision eco3, the grade's second stepping, adds late change 3, the dead x layers (specification, section Dead x
layers). It has one new register. Release 2.0 reads 0 at this address and ignores writes, so software can tell the
steppings apart by writing a nonzero value and reading it back.

==========  ============  ====  =====================================================  =====
address     name          type  fields                                                 reset
==========  ============  ====  =====================================================  =====
0x0A8       ``X_DEAD``    RW    5:0 one bit per x layer (bit j for x layer j), others  0
                                read 0
==========  ============  ====  =====================================================  =====

The firmware rules for ``X_DEAD``:

* Treat it as a staging register like ``SEED`` or ``GEOMETRY``. A write changes the staged value at once, and only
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
