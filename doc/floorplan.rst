Floorplan and clocking
======================

The block is one flat level, ``flint_hse``, with its nine SRAMs placed around the loop that sets the clock: a search
lane's address register, the bank crossbar, the SRAM's half-cycle read and the return to the lane. Everything else is
arranged along the data flow from the hit port on the west edge to the track port on the east edge. The floorplan is
written as scripts (``flow/floorplan.py``, ``flow/macro_place.py``, ``flow/pins.py`` and ``flow/pdn.tcl``) that find
the macros and ports by query and derive every position from the outline and the macros' LEF views.

Outline
-------

Utilization counts standard cells and macros over the core area, on the scan netlist as it enters floorplanning. The
specification fixes it at 44% with an aspect of about 1.5 to 1. With the frozen three-lane RTL the cells take
533,586 um2 and the nine macros 1,997,891 um2, so the core needs (533,586 + 1,997,891) / 0.44 = 5.75 mm2, that is
2,938 by 1,958 um at 1.5 to 1. Rounded to the placement sites and rows this gives:

==============  ============================  ==========
item            size (um)                     area (mm2)
==============  ============================  ==========
die             2,958.26 x 1,980.16           5.86
core            2,938.02 x 1,958.40           5.75
utilization     44.00% of the core
==============  ============================  ==========

The core keeps about 10 um to the die edge for the pins. The outline was fixed at RTL freeze and is a setting of
the flow since.

Macros
------

=============  =========  ============  ===========================================================
instance       tags       orientation   place
=============  =========  ============  ===========================================================
``u_xbank0``   0          N             western x stack, south
``u_xbank2``   4          N             western x stack, middle
``u_xbank4``   8          N             western x stack, north
``u_xbank1``   3          FN            eastern x stack, south
``u_xbank3``   7          FN            eastern x stack, middle
``u_xbank5``   11         FN            eastern x stack, north
``u_sbank0``   1, 2       N             stereo stack, south
``u_sbank1``   5, 6       N             stereo stack, middle
``u_sbank2``   9, 10      N             stereo stack, north
=============  =========  ============  ===========================================================

Port 1 of both macros lies on their right side in ``N`` (the top right, the right edge and the right end of the bottom
edge), and port 0 on the left side and the middle of the bottom edge. The western x stack in ``N`` and the eastern
stack in ``FN`` therefore turn all six port-1 sides toward one vertical lane channel, 466 um wide, which holds the
three lanes and the crossbar. A stack of three 256x32 banks with two channels of 147 um is 1,487 um tall, so a lane
in the middle of the channel reaches the farthest port-1 pin over about 750 um vertically and 233 um across, under
the 1 mm of wire that the search step's half-cycle return allows (see Clocking).

The banks are stacked in tag order from south to north, so case 0 (banks 1, 3, 5) and case 1 (banks 0, 2, 4) each use
one bank in every row of the stack, and the lanes' traffic spreads over the whole channel. Port 0 of every x bank
faces outward, where the loader's write bus and the triplet former's streams arrive through pipeline registers, so
their distance costs only latency.

The stereo banks stand in one stack east of the x banks in ``N``, with their port-1 sides toward the projector in the
east band, and port 0 toward the loader's write bus in the middle band. Their channels are 146 um.

The channel between two stacked banks carries the lower bank's top edge (``dout1``, ``clk1``, ``addr1[0]``) and the
upper bank's bottom edge (port 0 and ``addr1[7:4]``). Its height is the pin count of both edges times the met3 pitch,
over the half of the tracks that those pins may take, and at least twice the halo. Every macro keeps a 40 um halo and
no macro lies against the core edge, since every edge carries pins. Each macro's top edge lies 0.8 um above a multiple
of 6.9 um, which routed cleanly on this kit where other offsets overflowed.

Soft blockages cover each channel between stacked banks out past its mouths, and the lane channel's south mouth, where
every wire between the lanes and the south band meets the lowest banks' bottom-edge pins. The first global route
overflowed there before the blockage was added (see the run record on the lane channel's south mouth).

Bands
-----

The width left over by the macros is shared out between four vertical bands, sized for the logic they are meant
to hold. The placer is not fenced into them, and in the first runs it put the loader near the hit pins and most of
the back end in the south band.

======================  =====  =========================================================
band                    share  meant for
======================  =====  =========================================================
west                    22%    hit input and loader, next to the hit pins
lane channel            36%    search lanes, crossbar, dispatcher
middle                  14%    x-track merge, loader write bus to the stereo banks
east                    28%    projector, histogram, track output, next to the track pins
======================  =====  =========================================================

The stacks sit over a south band that holds the register file and the triplet former, next to the APB pins.
Placement runs at a target density of 0.45.

Pins
----

=============================================  ======  ======
ports                                          edge    layer
=============================================  ======  ======
``hit_*``                                      west    met3
``trk_*``                                      east    met3
``apb_*``, clocks, resets, ``test_mode``,      south   met2
``scan_en``, ``scan_in``, ``scan_out``
=============================================  ======  ======

Power grid
----------

Cells take their supply from met1 rails. Straps of 1.6 um on met4 at a 54.28 um pitch and 3.2 um on met5 at 54.4 um
form the grid, and the met5 straps, which are the block's supply pins, cross the macros and drop onto their met4
supply pins (``vccd1`` and ``vssd1``). Signals use met1 to met4, and met5 carries only power. The IR drop limit is 3%
of each rail with 6 mW for each SRAM, an estimate since the SRAM views are typical only.

Clocking
--------

``clk`` enters on the south edge and drives about 11,000 registers, the 18 SRAM clock pins and the clock gates of
the lanes, the queues and the histogram. ``pclk`` drives the 1,200 registers of the register file. The tree is built
after placement with the SRAM clock pins in the same tree as the registers, and is then measured by
``flow/clock_report.tcl`` against the lane registers, because the search step depends on their balance:

* The return has half a cycle, 6.25 ns, from the falling edge that launches the SRAM's read data to the lane's data
  register. The macro takes about 0.58 ns (0.53 ns at the typical view plus the 10% typical-view derate, an estimate),
  the setup uncertainty 0.375 ns and the 5% derate about 0.2 ns, and setup and the skew between the SRAM clock pin and
  the lane registers take the rest of a nanosecond. About 4.5 ns remain for the six-way select (about 2 ns at the slow
  corner) and a buffered wire of about 1 mm.
* An early SRAM clock moves time from the address cycle to the return, and a late one the opposite. The tree keeps
  every SRAM clock pin within 0.11 ns of the lanes' mean arrival at the slow corner in the first routed run, with the
  lanes' own registers spread over 0.11 ns.

The port budgets count from the mean clock arrival at the block's registers, so the constraints are read again after
the tree is built and the ports are timed against the measured arrival.

Scan
----

Every flop is a scan flop. Eight chains are stitched by location after global placement: seven in the ``clk`` domain
of about 1,600 flops each, and chain 7 for the 1,200 flops of the ``pclk`` domain, so no chain mixes clocks and no
lockup latch is needed. No chain ends on a synchronizer's first stage. ``scan_en`` opens every clock gate through its
test enable and has its own buffer tree. ``test_mode`` bypasses both reset synchronizers.
