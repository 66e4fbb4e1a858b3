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

``clk`` enters on the south edge and drives about 12,200 registers, the 18 SRAM clock pins and the clock gates of
the lanes, the queues, the histogram and the configuration. ``pclk`` drives the 1,230 registers of the register
file. The tree is built after placement with the SRAM clock pins in the same tree as the registers, bounded in skew,
and is then measured by ``flow/clock_report.tcl``, which gives the spread of all registers, of the gated and ungated
ones apart, and of each SRAM clock pin against the lanes.

At 100 MHz the period leaves little for the tree to spend. The port budgets count from the mean arrival, but the
registers at the pins are timed with the 5% derate on their own branch against the reference's, and every path pays
it on the part of its two branches that is not shared. We therefore hold the tree to these targets at the slow
corner:

==================================  ===================  ====================  ==================================
figure                              target               run 24, final         why
==================================  ===================  ====================  ==================================
``clk`` insertion, mean             3.5 ns at most       2.954 ns              the derate on an unshared branch
                                                                               of about 3 ns costs a path 0.3 ns
spread over all ``clk`` registers   0.25 ns at most      0.171 ns              the skew limit of the tree builder
gated against ungated registers     means within         +0.007 and -0.011 ns  the clock gates sit a stage deeper
                                    0.05 ns              against the mean
SRAM clock pins against the lanes   within 0.15 ns       -0.104 to +0.056 ns   the half-cycle return, below
==================================  ===================  ====================  ==================================

The run 24 column is the clock report of the final database on its extracted parasitics, at the slow corner
(``make build/flint_hse/6_final_clock.rpt``).

Five settings of the tree builder were tried on one placement (commit e81e353, tree stage, slow corner): copied
clock gates (3.76 ns), clusters of 24 sinks within 80 um (4.46 ns), a clkbuf_16 root with 300 um between buffers
(5.7 ns), clusters of 40 within 120 um (3.37 ns) and a skew limit of 0.4 ns (3.42 ns), against 3.37 ns for the
builder's own choice with a 0.25 ns limit. The flow keeps the latter.

The search step's return has half a cycle, 5.0 ns at 100 MHz, from the falling edge that launches the SRAM's read data
to the lane's data register. The macro takes about 0.58 ns (0.53 ns at the typical view plus the 10% typical-view
derate, an estimate), the setup uncertainty 0.375 ns and the 5% derate about 0.2 ns, and setup and the skew between the
SRAM clock pin and the lane registers take the rest of a nanosecond. About 3.25 ns remain for the six-way select
(about 2 ns at the slow corner) and a buffered wire of up to 1 mm, against 4.5 ns at 80 MHz. An early SRAM clock moves
time from the address cycle to the return, and a late one the opposite.

The hit port keeps 1.9 ns of the period. Less the setup uncertainty (0.375 ns), the scan flop's setup (about 0.44 ns
at the slow corner) and the derate between the port register's branch and the reference (about 0.3 ns), some 0.8 ns
remain for the input buffer and the wire, so the port registers must stand beside their pins. ``hit_ready`` has
the same 1.9 ns, of which the flop's clock to output takes about 0.8 ns. The track port keeps 4.4 ns, in which
``trk_ready`` reaches the enables of the 65 output flops and the skid buffer's pointers. Global placement therefore
locks every register that takes a west or east pin straight to its D input, or drives one from its Q output, in the
nearest row beside that pin, 6 um inside the core edge so that the port buffers fit between (104 registers).

The port budgets count from the mean clock arrival at the block's registers, so the constraints are read again after
the tree is built and the ports are timed against the measured arrival.

Spare cells
-----------

A change in a later stepping is made in metal on the first stepping's cells, so the base carries spare cells where
such changes land. How far a spare can be from the logic it serves was measured first (``make spare-reach``, which
times each spare cell at ss, 1.60 V, 100 C on a wire of 0.2 fF/um with one input pin at its end). The cells of size 1
were measured for release 1.1 and those of size 2 at commit 29dc11a:

===============================================  =====================  ========================
spare cell                                       wire within 0.75 ns    wire within 1.25 ns
                                                 slew (um)              delay (um)
===============================================  =====================  ========================
``mux2_1``, ``a21o_1``, ``sdfrtp_1``             250                    325 to 500
``and2_1``, ``and3_1``, ``or2_1`` to ``or4_1``,  225                    400 to 450, ``or3_1``
``o21a_1``, ``sdfxtp_1``                                                150, ``or4_1`` none
``nand2_1``                                      200                    450
``nand4_1``, ``nand4b_1``, ``o21ai_1``           100                    175 to 225
``nor2_1``, ``nor3_1``, ``nor4_1``,              25 to 100              50 to 225
``a21oi_1``, ``xor2_1``, ``xnor2_1``
``mux2_2``, ``a21o_2``, ``a22o_2``, ``and2_2``   425 to 450             550 to 850, ``or3_2``
to ``and4_2``, ``or2_2`` to ``or4_2``                                   25, ``or4_2`` none
``nand2_2``, ``nor2_2``                          425, 175               900, 400
``inv_1``, ``inv_2``                             275, 500               625, 1,075
``buf_2``, ``buf_4``                             475, 850               900, 1,575
===============================================  =====================  ========================

A spare of size 1 with an output stage therefore serves logic within 250 um, one of size 2 within about 450 um, and
the stacked inverting gates serve only their own group. The groups stand on a grid of 240 um, so that a group at the
centre of a tile's registers is within 240 um of each of them. Every tile of the core that holds registers or clock
gates gets a group at their centre, with the general mix. Where a quarter of the tile's registers belong to the loader,
it gets the loader's mix as well. The registers of each lane, of the register file, of the core control and of the
track output (``u_back_core.u_trk_out``) get a group of their own in every tile where they hold 16 registers or more,
at their own centre. These are the places where the late changes of this block land (the search step's compare and
select logic, status, command and read data, the output list's select and clone filter), and their flops are mostly
of size 1, which can carry only a short branch of new wire. A tile's centre can lie 200 um from them.

The groups of the lanes, the register file and core control, and the track output hold gates of size 2 and ``buf_4``
relays, because of what late change 3 met in release 2.1. Its metal-only attempts put the listed track's marks four
gate levels after the track output's list select, on size-1 gates of the general groups around the track output, 300
to 500 um away. The select's own small drivers lost their slew to the new branches (4.9 ns), all three attempts missed
10 ns by more than 6.8 ns, and the change was made in all layers instead (run record "ECO 3: dead x layers on the
routed 100 MHz grade", section "Metal-only attempts"). A gate of size 2 drives about twice the wire at nearly the
area of size 1 (``mux2_2``, ``or2_2`` and ``inv_2`` take exactly the area of their size-1 variants), and a ``buf_4``
takes a copy of a weak net while loading it with one input.

===================  ===============================================================================================
group                cells
===================  ===============================================================================================
general              ``mux2_1`` 2, ``nand2_1`` 2, ``nor2_1`` 2, ``nand3_1``, ``nor3_1``, ``a21oi_1``, ``o21ai_1``,
                     ``a21o_1``, ``and2_1``, ``or2_1``, ``xor2_1``, ``xnor2_1``, ``inv_1`` 2, ``buf_2``, ``buf_4``,
                     ``dlygate4sd3_1`` for hold, and ``sdfxtp_1`` and ``sdfrtp_1`` for each clock of its registers
lane                 ``mux2_1`` 4, ``mux2_2`` 2, ``or4_1`` 3, ``or4_2``, ``nand4_1`` 3, ``or3_1``, ``or3_2``,
                     ``o21a_1``, ``and3_2``, ``or2_2``, ``nand2_2``, ``nor2_1``, ``inv_2``, ``buf_2``, ``buf_4``,
                     ``sdfxtp_1``
register file, core  the general mix and ``mux2_1``, ``mux2_2``, ``or4_1``, ``or4_2``, ``or3_2``, ``nand4_1``,
                     ``nor4_1``, ``nand4b_1``, ``a21o_2``, ``or2_1``, ``or2_2``, ``and2_2``, ``buf_4``, with
                     ``sdfxtp_1`` 2 and ``sdfrtp_1`` 2 for each clock
track output         ``mux2_2`` 4, ``a22o_2`` 2, ``a21o_2`` 2, ``and2_2`` 2, ``or2_2`` 2, ``or4_2`` 2, ``and4_2``,
                     ``nand2_2`` 2, ``nor2_2``, ``xnor2_1`` 2, ``inv_2`` 2, ``buf_2`` 2, ``buf_4`` 2, ``sdfxtp_1``,
                     ``sdfrtp_1``
loader               the general mix and ``mux2_1`` 2, ``xor2_1``, ``xnor2_1``, ``a21o_1``, ``and2_1``, ``or2_1``
===================  ===============================================================================================

The lane mix holds a magnitude compare of a register and a mux for each bit of a small register, and the register
file's mix an address decode, a synchronizer and a read data term. The track output's mix holds a select among a few
listed entries, an equality compare and a term of the clone filter's count, with buffers to copy the list select's
nets. The mixes were chosen from what the changes of the specification needed (ECO 1 in the lanes, ECO 2 at the
register file and core control, late change 3 at the track output), plus a general one. The size-2 cells of the lane
and register file mixes take the place of some of size 1, so a lane group keeps its 24 cells.

In the base of run 17, the release run of 1.1, 3,205 spare cells and 127 tie cells in 127 groups take 28,038 um2, 4.2%
of the standard-cell area of the base (674,205 um2 without spares, taps and fill). A few percent is the usual share
for a block that expects metal changes, and a stepping's metal costs far less than its full mask set. The spares raise
the utilization of the core, counted as at the floorplan, from 44.0% to 44.5%. In the 100 MHz grade (run 24) the same
plan gives 2,929 spares in 121 groups, 24,843 um2, with the farthest register 235 um from a group.

On the compact outline the present plan was laid out at commit 29dc11a and the plan of 1.1 at commit 9df531b, both on
the netlist of the grade's RTL before late change 3 is written into it (run record "Spare cells on the compact
outline"):

=================================================  ======================  ======================
figure                                             plan of 1.1             present plan
=================================================  ======================  ======================
groups: general, loader, control, lane, output     50, 14, 19, 38, 0       50, 14, 19, 38, 5
spare cells, at global placement                   3,089                   3,267
spare area with the ties, at global placement      26,899 um2, 4.14%       28,833 um2, 4.44%
spare area with the ties, final database           26,912 um2, 3.93%       28,839 um2, 4.19%
farthest register from a group                     225 um                  225 um
=================================================  ======================  ======================

The shares are of the other standard cells without taps and fill, 650,098 um2 at global placement and 684,587 and
687,531 um2 on the final databases, where repair and hold cells have joined them. Of the 1,089 registers and clock gates
of the track output, 1,088 lie within 200 um of an output group, and the last (``clones_dropped_inc``) 311 um away,
within the reach of a general group.

``make spare-count`` lists the spares of the level's routed database by group and cell, free and taken, with totals
by mix and cell, into ``spare_count.txt`` of the build folder. A spare is taken when one of its inputs has left the
group's ties. With ``SPARE_ROUTES`` it also checks that the general groups along each long net of a change hold the
``buf_4`` relays the net needs, as for late change 3.

The groups are placed after global placement, in columns of eight rows around their centre, and the detailed
placement makes room for them. Gates have their inputs on the group's tie cell (``spare_<group>_low``, and
``spare_<group>_high`` for set and reset pins) and are kept by ``dont_touch``. Flops are clocked from their domain's
port, so the tree builder takes them as leaves, and the scan stitch chains them. A spare is named
``spare_<tile>[_<owner>]_<cell>[_<clock>]_<n>``, for example ``spare_r03c04_lane1_or4_1_2`` (tile row 3, column
4, lane 1's group), ``spare_r05c10_output_mux2_2_3`` or ``spare_r00c11_regs_sdfxtp_1_pclk_1``.

The register file's and core control's groups stand at least 100 um above the south core edge, clear of the APB
pins' wires, every group stands at least 40 um inside the west and east core edges, clear of the port registers
beside the pins, and no group stands within 40 um of another. Two control groups on one centre next to the APB pins
had crowded the global route there (run record "Closing the 100 MHz grade").

A change after the freeze is a layout patch in ``eco/`` that names the spares it takes and the nets it joins, and
``make eco`` applies it to the level's routed database with its parasitics (``flow/eco.tcl`` with
``flow/eco_patch.py``). Nets are named by the register or pin they leave from, so the patch reads like the logic it
adds. The stage checks that every spare named is still on its ties, connects it, moves the pins that the change takes
over, and routes only the nets that changed. A metal-only change adds, removes, resizes and moves no cell, and cures
antenna violations of the new wires with metal bridges alone. The stage prints these four counts and fails when one
of them is not zero. The level carries no change yet, so ``make eco`` applies the empty one (``eco/empty.layout``),
with which the stage must leave the database as it was. An all-layer change, as release 2.1 made late change 3, is run
with ``ECO_ALL_LAYER=1``. It may add cells, which are legalized with every cell of the start held in place, and must
still remove, resize and move none.

Scan
----

Every flop is a scan flop. Eight chains are stitched by location after global placement: seven in the ``clk`` domain
of about 1,740 flops each, and chain 7 for the 1,230 flops of the ``pclk`` domain, so no chain mixes clocks and no
lockup latch is needed. No chain ends on a synchronizer's first stage. ``scan_en`` opens every clock gate through its
test enable and has its own buffer tree. ``test_mode`` bypasses both reset synchronizers.
