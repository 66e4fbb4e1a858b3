Floorplan and clocking
======================

The block is hardened as one flat level, ``flint_hse_compact`` with the top module ``flint_hse``, in the compact
outline of release 3.0. Its nine SRAMs are placed around the loop that sets the clock: a search lane's address
register, the bank crossbar, the SRAM's half-cycle read and the return to the lane. Everything else is arranged along
the data flow from the hit port on the west edge to the track port on the east edge. The floorplan is written as
scripts (``flow/floorplan.py``, ``flow/macro_place.py``, ``flow/pins.py`` and ``flow/pdn.tcl``) that find the macros
and ports by query and derive every position from the outline, the settings of ``flow/settings.mk`` and the macros'
LEF views.

Run 31 is the flow of the fixed outline at commit fbc65c6, taken through placement, and the figures that name it
come from that build's stage results. Run 30 is the set of floorplan trials that chose the outline (run record
"Floorplan trials of the compact outline"), which was first fixed at trial H and then moved to trial U.

Outline
-------

The chip tiles sixteen engines, so the outline is set by the chip: a die of 4.60e6 to 4.686e6 um2, 20 to 21.5% under
the 5.858 mm2 of releases 1.0 to 2.1, at a width of 1.4 to 1.6 times its height. The macros keep their size, so the
whole shrink comes out of the rows for standard cells, the strips and the south band.

==============  ==========================  ====================================================
item            size (um)                   area
==============  ==========================  ====================================================
die             2,580.60 x 1,811.52         4,674,809 um2, aspect 1.425
core            2,560.36 x 1,789.76         4,582,430 um2
core margin     10.12 west and east,        ``CORE_MARGIN`` 10 um, rounded up to sites and rows
                10.88 south and north
macros          nine                        1,997,891 um2
cells           scan netlist                566,485 um2
utilization                                 55.96% of the core, reported only
==============  ==========================  ====================================================

The width is the sum of the macro columns (two x banks of 479.78 um and a stereo bank of 683.10 um, 1,642.66 um in all),
the lane channel (466 um) and 451.70 um for the west, middle and east bands with the halos on their sides. The height is
the stereo stack (1,548.14 um) with the north strip above it and a halo and the south band below it. Run 30 showed that
the south band needs height more than the bands need width (section South band), so the core was made taller and
narrower until the south band's overflow fell to 65 tracks (trial H), and a core taller and narrower still routed
worse. Trial H's first sign-off then found the SRAM read data of the top banks overloaded, because no rows stood above
them for its buffers (section Strips). Trial U raised the north strip from 40 to 55 um and made the core 16 um taller,
so that the stacks kept their rows and the south band its height, and 20 um narrower to stay within the goal. The bands
gave up that width. At a width of 2,580.60 um the die can grow by only 4.3 um in height before it leaves the goal, and
its aspect of 1.425 lies inside 1.4 to 1.6.

``CORE_SIZE`` gives the core as 2,560.28 by 1,789.76 um, which the floorplan rounds up to whole sites (5,566 sites,
2,560.36 um) and rows (658). Utilization counts the cells of the scan netlist and the macros over the core, as the
earlier grades were sized at 44%. It is now 55.96% and is only reported by the floorplan check
(``flow/check_floorplan.py``), which holds the die to the area goal of the level's locked limits and to the aspect of
1.4 to 1.6.

Macros
------

============  =======  ===========  ==================  ========================================
instance      tags     orient.      lower left (um)     place
============  =======  ===========  ==================  ========================================
``u_xbank0``  0        N            154.56, 251.90      western x stack, south
``u_xbank2``  4        N            154.56, 797.00      western x stack, middle
``u_xbank4``  8        N            154.56, 1,342.10    western x stack, north
``u_xbank1``  3        FN           1,100.32, 251.90    eastern x stack, south
``u_xbank3``  7        FN           1,100.32, 797.00    eastern x stack, middle
``u_xbank5``  11       FN           1,100.32, 1,342.10  eastern x stack, north
``u_sbank0``  1, 2     N            1,706.60, 191.46    stereo stack, south
``u_sbank1``  5, 6     N            1,706.60, 757.26    stereo stack, middle
``u_sbank2``  9, 10    N            1,706.60, 1,323.06  stereo stack, north
============  =======  ===========  ==================  ========================================

Port 1 of both macros lies on their right side in ``N`` (the top right, the right edge and the right end of the bottom
edge), and port 0 on the left side and the middle of the bottom edge. The western x stack in ``N`` and the eastern
stack in ``FN`` therefore turn all six port-1 sides toward one vertical lane channel, which holds the three lanes and
the crossbar. The banks are stacked in tag order from south to north, so case 0 (banks 1, 3, 5) and case 1 (banks 0,
2, 4) each use one bank in every row of the stack, and the lanes' traffic spreads over the whole channel. Port 0 of
every x bank faces outward, where the loader's write bus and the triplet former's streams arrive through pipeline
registers, so their distance costs only latency.

The stereo banks stand in one stack east of the x banks in ``N``, with their port-1 sides toward the projector in the
east band and port 0 toward the loader's write bus in the middle band.

The channel between two stacked banks carries the lower bank's top edge (``dout1``, ``clk1``, ``addr1[0]``) and the
upper bank's bottom edge (port 0 and ``addr1[7:4]``). Its height is the pin count of both edges times the met3 pitch,
over the half of the tracks that those pins may take (``CHANNEL_TRACK_SHARE``), and at least twice the halo. That
gives 147 um between x banks and 146 um between stereo banks. Each macro's top edge lies 0.8 um above a multiple of
6.9 um, which routed cleanly on this kit where other offsets overflowed, so the channels come out at 147.6 and
149.26 um. A stack of three x banks is then 1,487.70 um tall and the stereo stack 1,548.14 um. The macros are the
same as in the grade and the stacks keep their height, so the search step keeps its reach (section Lane channel).

Strips
------

Every macro keeps a halo of 40 um (``MACRO_HALO``), and no macro lies against the core edge, since every edge carries
pins. The stacks are aligned at the top, at least 55 um under the core's north edge (``NORTH_STRIP``), and all the
height that they leave goes to the south band. The top edges fall on the 6.9 um grid of section Macros, so the north
strip holds the halo and 21.04 um of rows in run 31.

The north strip has rows because the top banks' read data (``dout1``) leaves at their north edge. Trial H kept the
stacks one halo under the edge, with 4.72 um of rows above the halo, and the nearest rows that could take the read
data's buffers stood about 300 um away. Its first sign-off found 46 SRAM read data pins driving up to 62.2 fF against
their limit of 27.56 fF (``u_sbank2.u_macro/dout1[21]``), while routing, DRC, LVS, the grid and IR drop passed. With
the strip of trial U, sign-off passed the capacitance of every pin at all three corners.

Soft blockages cover each channel between stacked banks and reach 30 um (``CHANNEL_MOUTH``) past the halos at both
mouths, so the placer leaves the channels to the wiring. Around and between the macros this leaves:

==============================  ======================  ================================================
strip                           width (um)              holds
==============================  ======================  ================================================
north of the stacks             61.04                   the halo and 21.04 um of rows (north strip)
west of the western x stack     144.44                  the halo and the west band
between the x stacks            465.98                  two halos and 386 um of rows (lane channel)
between x and stereo stacks     126.50                  two halos and the middle band
east of the stereo stack        180.78                  the halo and the east band
south of the x stacks           241.02                  the halo and the south band
south of the stereo stack       180.58                  the halo and the south band
between stacked banks           147.60, stereo 149.26   a channel under a soft blockage
==============================  ======================  ================================================

Lane channel
------------

The lane channel is 466 um wide between the two x stacks (x = 634.34 to 1,100.32 um), which leaves 386 um of rows
between the halos. It is wire-bound, so it is sized from the crossbar's wiring and not from its cells. In release
2.0's global route the vertical demand of the crossbar and the lanes peaks at 614 tracks across the channel, 9.1 in
each gcell column of 6.9 um. A column holds 15 met2 and 7.5 met4 tracks, of which the global route leaves about 16.5
after the share kept back for the detailed router. At 60% of that capacity the channel needs about 430 um. Trial E of
run 30 took it to 430 um and overflowed by 1,480 tracks in the south band and the channel, so it keeps its 466 um.

A lane in the middle of the channel reaches the farthest port-1 pin over about 750 um vertically and 233 um across,
within the 1 mm of wire that the search step's half-cycle return allows (section Search step and port registers).

The channel's south mouth, where it meets the south band at the level of the lowest x banks, carries every wire between
the lanes and the south band and the lowest banks' bottom-edge pins. A soft blockage keeps it clear of cells from 70 um
below the lowest banks' bottom edge to 30 um above it (y = 181.90 to 281.90 um), across the channel. Without it the
global route overflowed there in the block's first runs (run record on the lane channel's south mouth), and again in
trial F of run 30, by 1,600 tracks. A mouth of 60 um (trial 9) overflowed more than one of 30 um. One of 45 um (trial
M) took the overflow from 65 to 56 tracks but the placement's worst slack from +0.18 to -0.04 ns, so the mouth stays
at 30 um.

Bands
-----

The width that the macros and the lane channel leave, 451.70 um, is shared between three vertical bands, each with
the halos on its sides. The west band gets 0.3196 of it (``WEST_SHARE``), the middle band 0.2796 (``MIDDLE_SHARE``)
and the east band the rest, close to the 0.32 and 0.28 that run 30 used from trial 5 on. The bands stand
between the south band and the north strip. The east band, beside the stereo stack, runs the full height of the core.
The south band is 201.02 um high under the x stacks and 140.58 um under the stereo stack.

========================  ==========================================================================================
band                      meant for
========================  ==========================================================================================
west, 104.44 um of rows   hit input and loader next to the hit pins, the triplet former's streams to the western
                          stack's port 0
lane channel, 386 um      search lanes, crossbar, dispatcher
middle, 46.50 um          x-track merge, the loader's write bus to the stereo banks, the former's streams to the
                          eastern stack's port 0
east, 140.78 um           projector, histogram, track output next to the track pins
south                     register file and core control next to the APB pins
========================  ==========================================================================================

Each band is budgeted on the area of the cells that stand in it after placement, spares included, against the area
that its rows leave after the halos, the channels' soft blockages and the lane channel's mouth.
``flow/band_density.py`` counts both on run 31's placement, and gives each cell to a unit by its own name or else by
its nearest named neighbour over the netlist:

==================  ==============  =========  =========  =======  ==================================================
band                rows (um)       free       cells      density  largest units (um2)
                                    (um2)      (um2)
==================  ==============  =========  =========  =======  ==================================================
west band           104.44 wide     160,492    71,327     0.444    former 43,086, core control 19,193, hit input 3,216
lane channel        386.00 wide     572,168    256,923    0.449    former 109,880, lane 1 45,546, lane 0 35,877,
                                                                   lane 2 31,326, spares 9,228
middle band         46.50 wide      60,418     27,664     0.458    core control 7,336, loader 5,477, former 4,377,
                                                                   projector 3,797
east band           140.78 wide     218,980    101,650    0.464    track output 37,412, projector 34,269, histogram
                                                                   16,208
south band          140.58 high     360,960    165,595    0.459    projector 68,192, register file 34,927, core
                                                                   control 19,899, lane 2 15,296
western x stack     60.44 high      32,400     17,250     0.532    register file 9,260, core control 5,318
eastern x stack     60.44 high      32,400     16,759     0.517    projector 5,363, lane 0 4,146, lane 1 1,551
stereo stack        none            0          2,241               projector 973, loader 420
north strip         21.04 high      53,760     24,815     0.462    former 12,298, projector 7,028, spares 2,351
whole core                          1,491,578  684,224    0.459
==================  ==============  =========  =========  =======  ==================================================

The south band of the table runs under the whole core up to the lowest stereo bank's halo (y = 151.46 um). The rows
of the x stacks' columns are the rest of the south band under those stacks, up to y = 211.90 um. Their cells and
those of the stereo stack's column include 6,620 um2 that stand in the channels between stacked banks, which the soft
blockages leave to buffers and repair. Without these, the rows under the x stacks hold 29,630 um2, a density of 0.46.

The histogram and its max tree, the second dense cluster, stand in the east band (73%) and the corner of the south
band below it (27%). The middle 90% of its cells on each axis lie in a box of 113 by 449 um (x = 2,449 to 2,562 um,
y = 29 to 477 um), which holds 20,483 um2 of cells over 50,624 um2, a density of 0.40.

The placement is not fenced. Run 30 held the triplet former's registers in the west and middle bands, which its
streams face, but its logic followed them out of the bands and the paths between them went long (trials 1, 2 and 4,
-3.0 to -6.8 ns at placement). Density caps on single bands made the placer raise its target density for the rest,
and the global route then overflowed by about 4,000 tracks (trials 6 and 7). Free placement with routability-driven
spreading (``GPL_OPTIONS``) at a target density of 0.55 keeps every band at 0.44 to 0.46. It puts 64% of the former in
the lane channel, 25% in the west band and 7% in the north strip, 57% of the projector in the south band and 29% in
the east band, and 32% of lane 2 in the south band.

These are the cells of placement, without the clock tree and the timing and hold repair of the later stages. Release
2.0's final database held about 0.72 mm2 of cells, against the 0.68 mm2 here, so we expect the whole core near a
density of 0.48 at the end, an estimate.

South band
----------

The south band holds the register file, core control and the APB side, and in run 31 more than half of the projector.
Its horizontal wiring (register file to core control, the configuration bus, the APB read path) passes the corners of
the blockage at the lane channel's south mouth. Every overflow left in the trials of run 30 with a lane channel of 466
um lay there, on met1 and met3. The blockage cannot go (section Lane channel), so the band was given height, and the
core narrowed to keep the die within the goal:

=======  ======================  ===================  ==============================
trial    core (um)               overflow (tracks)    where
=======  ======================  ===================  ==============================
B        2,698.82 x 1,697.28     1,267                south band at the lane mouth
D        2,624.76 x 1,743.52     141                  corners of the lane mouth
H        2,580.06 x 1,773.44     65                   columns below the corners
K        2,560.28 x 1,784.32     81                   the same
U        2,560.28 x 1,789.76     83                   the same
=======  ======================  ===================  ==============================

Trial H's global route left 65 tracks of overflow for the detailed router, and trial K, 11 um taller and 20 um
narrower, overflowed more. Trial U is the fixed outline. It is trial K's width with the north strip of section Strips,
and its global route left 83 tracks over. From H to U every outline left between 49 and 83 tracks over the global
route's adjusted capacity (each layer's tracks less the share kept back for the detailed router), one track on each
edge and all within the layers' full capacity, and none of the changes tried in run 30 removed them. Trial H's layout,
routed in detail, ended with no violations. The overflow stays an open item of the release. No global route of run 31
has been made.

The stereo stack stands 60.44 um lower than the x stacks because it is taller, and takes that much from the south
band under it. The register file's and core control's spare groups stand at least 100 um above the south
core edge (section Spare cells).

Pins
----

======================  ======  ======  ======  ======================
ports                   edge    layer   pitch   span (um)
======================  ======  ======  ======  ======================
``hit_*``, 39 pins      west    met3    10 um   y = 715.70 to 1,095.82
``trk_*``, 66 pins      east    met3    10 um   y = 581.06 to 1,230.46
the rest, 103 pins      south   met2    12 um   x = 678.27 to 1,902.33
======================  ======  ======  ======  ======================

Each edge's pins are centred on the middle of the core (y = 905.76 um) or of the die (x = 1,290.30 um) and snapped to
their layer's tracks. The hit and track ports keep the grade's order, and the south edge keeps it too but for the
core clock, which stands at the middle of the edge (x = 1,290.07 um). Nothing is pinned on the north edge. The
positions are those of run 31's pin plan.

The core clock moved to the middle in trial F of run 30. The farthest register then lies about 0.5 mm nearer to the
tree's root, and on the same outline the tree builder's own tree fell from a mean insertion of 3.68 to 3.39 ns (trials
D and G). The south pins were spread from 8 to 12 um in trial B, after trial 5 had overflowed at the APB pins. A pitch
of 16 um (trial J) routed no better, with 76 tracks of overflow against 65.

Power grid
----------

Cells take their supply from met1 rails. Straps of 1.6 um on met4 at a 54.28 um pitch and of 3.2 um on met5 at
54.4 um form the grid. The met5 straps run from the west to the east edge of the core (x = 10.12 to 2,570.48 um), 33
of ``vccd1`` and 33 of ``vssd1`` in run 31, and are the block's supply pins. They cross the macros and drop onto the
macros' met4 supply pins (``vccd1`` and ``vssd1``). Signals use met1 to met4, and met5 carries only power.

The static IR drop limit is 1.5% of each rail with 7.5 mW for each SRAM, the block's half of the chip's 3%. The SRAM
power is an estimate, since the SRAM views are typical only. Sign-off feeds the grid at every second met5 strap of
each net, at both ends, as the chip's grid at twice the block's pitch will. ``flow/power_sources.py`` writes those
points from the level's power grid into the sign-off configuration, and ``make power-sources`` fails when they differ
from the build's grid. They match run 31's grid: 17 straps of ``vccd1`` and 17 of ``vssd1``, fed at x = 11.72 and
2,568.88 um.

In run 31 the grid generator found no room for a met4 to met5 via at 13 places on ``vccd1``, along the strap at
y = 650.08 um that crosses the top edge of the lowest x banks (``PDN-0110``). It reports every shape of both nets
connected.

Search step and port registers
------------------------------

The search step's return has half a cycle, 5.0 ns at 100 MHz, from the falling edge that launches the SRAM's read data
to the lane's data register. The macro takes about 0.58 ns (0.53 ns at the typical view plus the 10% typical-view
derate, an estimate), the setup uncertainty 0.375 ns and the 5% derate about 0.2 ns, and setup and the skew between the
SRAM clock pin and the lane registers take the rest of a nanosecond. About 3.25 ns remain for the six-way select
(about 2 ns at the slow corner) and a buffered wire of up to 1 mm. An early SRAM clock moves time from the address
cycle to the return, and a late one the opposite.

The hit port keeps 1.9 ns of the period. Less the setup uncertainty (0.375 ns), the scan flop's setup (about 0.44 ns
at the slow corner) and the derate between the port register's branch and the reference (about 0.3 ns), some 0.8 ns
remain for the input buffer and the wire, so the port registers must stand beside their pins. ``hit_ready`` has
the same 1.9 ns, of which the flop's clock to output takes about 0.8 ns. The track port keeps 4.4 ns, in which
``trk_ready`` reaches the enables of the 65 output flops and the skid buffer's pointers. Global placement therefore
locks every register that takes a west or east pin straight to its D input, or drives one from its Q output, in the
nearest row beside that pin, 6 um inside the core edge so that the port buffers fit between (104 registers in run 31).

The port budgets count from the mean clock arrival at the block's registers, so the constraints are read again after
the tree is built and the ports are timed against the measured arrival.

The hit port keeps only about 0.1 ns between its setup at ss and its hold at ff. The port register's clock is taken
late against the early reference of the input delay, and the 5% OCV applies to the whole insertion of both. A cell
that buys hold at ff costs setup at ss, at a rate that depends on the cell: at ``hit_data[1]`` on the closure stage's
parasitics of run 42, a ``clkdlybuf4s50_1`` in place of a ``buf_1`` cost 0.59 ns of setup for 0.25 ns of hold (2.4
to 1), a ``clkdlybuf4s25_1`` 0.32 for 0.10 (3.2 to 1) and a ``dlymetal6s6s_1`` 0.63 for 0.10, and two cells in series cost
more than one (``runs/compact_closure.rst``, runs 41 to 45). ``flow/hit_port.tcl`` therefore leaves a single cell
between each hit pin and its register: it takes out every other buffer on the path, repair's hold buffers among them,
and tries every cell of ``HIT_DELAY_CELLS`` in the place of the port's own buffer. Setup at ss and hold at ff are each
timed in a session of its own (``flow/hit_balance.tcl``), as the tree check times them, and each input keeps the cell
whose worse slack of the two is the largest. The balance runs in the tree stage after repair and before the tree
check, on estimated wires, and again in the closure stage on that stage's extracted parasitics, where each slack is
first moved by what sign-off's extraction reads otherwise on the same layout (``HIT_SETUP_OFFSET``,
``HIT_HOLD_OFFSET``).

The ``clkdlybuf4s50_1`` suits a register clocked as late as the port allows, and the tree clocked 32 of the 38 hit
port registers, behind seven leaves of one tap, about 0.1 ns at ss before the other six; those then took cells with
worse rates and missed sign-off's hold by up to 0.004 ns (run 41). After the taps are evened out, each leaf whose hit
port registers come more than 0.03 ns before the latest hit port leaf gets a second driver beside its own, of the same
kind and on the same input, that drives those registers alone (``align_hit_port_clocks``). An added stage would move
them by 0.2 ns at ss or more, past the port window. Of the sizes 1 to 8 of the kind, in its standard and low-power
forms, the one that brings their mean nearest the latest leaf's stays, as long as the edge at the registers stays
within 0.24 ns at ss (``HIT_CLOCK_MAX_SLEW``): a ``clkinv_1`` behind six registers gave sign-off 152 ps at tt against
its 150 ps (run 43).

Clock tree
----------

``clk`` enters at the middle of the south edge and ``pclk`` at x = 1,806.19 um on the same edge. The flow checks the
tree after the tree stage's repair, at ss and ff, and stops the stage on a miss (``flow/tree_check.tcl``, with the
targets among the tree stage's settings). The clock report of the final database measures the same figures on extracted
parasitics (run record "Tree check").

==================================  ============================  ====================================================
figure                              target                        why
==================================  ============================  ====================================================
``clk`` insertion, mean             3.0 ns at most, at ss         the hit port loses about 0.3 ns of slack for each
                                                                  ns, through the derate on the branches that a port
                                                                  register and the reference do not share
spread over all ``clk`` registers   0.25 ns at most               the tree builder's skew limit
west and east port registers        within 0.13 ns of the input   the port budgets count from the mean arrival
                                    delays' reference             (0.105 to 0.128 ns at sign-off of release 2.1)
gated against ungated registers     means within 0.05 ns          the clock gates sit a stage deeper
SRAM clock pins against the lanes   within 0.15 ns                the search step's half-cycle return
hit port, worst slack               setup at ss and hold at ff    release 2.0's tree of 2.94 ns left the hit port
                                    each +0.05 ns or more, at     +0.007 ns of setup at the tree stage
                                    the measured mean arrival
==================================  ============================  ====================================================

The tree builder's own tree missed the insertion on every placement of the compact outline (3.14 to 4.31 ns), and
its depth moved by up to 0.9 ns from one placement to the next. Its gated registers wait behind gates that stand at
their enable logic near the south edge, while their registers spread over up to 1.7 mm, so the tree is designed from
the floorplan instead (``flow/clock_trunk.tcl``):

- Every clock gate is copied once for each subtree of at most 30 of its registers within 200 um, and each copy stands
  at its subtree's median. A gate's copies share its enable and test enable. Within a subtree the copy drives a
  ``clkbuf_4`` beside each cluster of at most 10 registers within 100 um, or the registers themselves where they form
  one cluster, so a closed gate stops the buffers and wires below it as well. A clock driver behind 18 to 24 registers
  (a ``sdlclkp_4``, in the first setting of 24 within 150 um) gave an edge of 240 ps at tt against sign-off's 150 ps
  (run 37), and behind 10 within 100 um none is over (run 38, ``runs/compact_closure.rst``).
- Each SRAM port's clock gate stands at its macro's clock pin, and the two gates of a macro share a tap.
- Registers and gate copies go to the band that holds them, or to the channels between the macros. Each band is cut
  into regions of about 400 registers and rows of at most 400 um, and the south band into slices along x.
- The root inverter stands at the pin. A trunk of ``clkinv_16`` runs along the south band to the west and east, with
  steps of up to 800 um, and a column of inverters climbs the middle of each band. The top row of each band has a line
  of its own from the foot of its column. Every trunk node that also drives the next one has a copy beside it for its
  taps and branches, so that the trunk's stages stay light.
- The tree builder builds the trees below the taps. An early tap then gets a pair of inverters in front of it, with
  delay cells between them, until every tap ends within 0.02 ns of a target 0.03 ns under the latest one. A tap whose
  pair overshoots the target loses it, and its own cell is made smaller a step at a time instead, unless the pair had
  ended nearer. An SRAM's tap aims 0.06 ns lower, since the port gates read later on the final extraction than on
  estimated wires.
- The ``pclk`` tree clocks the register file's gated registers through their gates' own trees, and its ungated port
  registers (``apb_prdata``) about 1.2 ns earlier, at sign-off's limit for port registers. Those more than 0.9 ns
  before ``pclk``'s mean get a ``clkdlybuf4s50_2`` in front of their clock pins.

On the level's placement (run 34) the tree comes to a mean of 3.131 ns at a spread of 0.319 ns after the tree stage
(3.088 and 0.388 ns on the final database), with the port registers within 0.112 ns of the reference, the gated
registers within 0.012 ns of the ungated ones and the SRAM pins within 0.142 ns of the lanes (0.181 on the final
database). The insertion, the spread, the SRAM window on the final database and the hit port's margin of +0.05 ns
stayed missed after three attempts at the tree (runs 30 to 34, run record "Clock tree on the compact outline") and
stood in the pending list. With gate copies of 10 registers and the hit port registers' own leaf drivers (run 45, the
flow of 44a78a9) the tree comes to 3.225 ns at a spread of 0.334 ns after the tree stage and 3.198 and 0.358 ns on
the final database; the SRAM pins stand within 0.082 and 0.092 ns of the lanes, so that target is met and its row is
gone, and the hit port reads setup -0.006 ns at ss on the final stage's parasitics and hold +0.085 ns at ff (sign-off:
+0.029 and +0.069 ns). The insertion, the spread and the hit port's setup margin stay in the pending list. The latest taps are the south band's slice beside the root and the foot of the middle band,
whose trees below the tap the tree builder makes deepest. The tree check prints a listed target as missed and pending
and stops the stage on any other miss.

The low-power revision (release 3.1) moved the gates from the registers to their subtrees. With the copies at the
registers and the SRAM port gates added, the clock group drew 41.5 mW (run 47); with the subtrees it draws 32.0 mW
(run 49). There are 741 copies and 1,332 leaf buffers in place of 1,561 copies. The extra stage raises the tree: in
run 56 the mean insertion is 3.369 ns at a spread of 0.380 ns after the tree stage and 3.331 and 0.401 ns on the
final database, against 3.218 ns with the copies at the registers (run 47). The gated registers stay within 0.018 ns
of the ungated ones and the SRAM pins within 0.074 ns of the lanes at ss, and the hit port reads setup +0.036 ns and
hold +0.026 ns on the final database. The insertion, spread and hit port rows of the pending list carry these figures.

Release 3.2 adds the x-track store and gates for four groups of registers, which put 11,597 of the 15,630 ``clk``
registers behind gates. One gate clocks the whole store and one the projector's queue, since a gate for each of their
entries, whose bits placement spreads along the whole bus, was copied for about 20 subtrees each. With the tap
balance's own-cell steps the mean insertion is 3.232 ns at a spread of 0.304 ns after the tree stage and 3.212 and
0.336 ns on the final database (run 64), the gated registers within 0.014 ns of the ungated ones and the SRAM pins
within 0.076 ns of the lanes, and the hit port reads setup +0.009 ns and hold +0.030 ns on the final database.

Closure stage
-------------

Extracted wires load some long nets past the limits that the estimates of the earlier stages met, the SRAMs' outputs
among them, and the final stage's extraction reads hold at ff up to 0.057 ns better than sign-off's (run record
"Hand-off parasitics", section Margin for closure). A closure stage (``5_3_closure``, ``flow/closure.tcl``) therefore
runs on the routed database between the detailed route and the final stage. It extracts the routed wires at ss and
ff and, on those parasitics, repairs slew and capacitance, then setup with a margin of 0.05 ns and hold with 0.08 ns
(``CLOSURE_SETUP_MARGIN``, ``CLOSURE_HOLD_MARGIN``), margins that allow for the final stage's extraction against
sign-off's. The hit port's balance follows. Only the new and resized cells are then legalized, with every other cell
held in place, and only the nets on them are routed again, so the rest of the routed layout stays as it was. The final
stage starts from this database. Run 31 stops at placement, and the level's closure stage has not run yet.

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
the stacked inverting gates serve only their own group. On a grid of 240 um or finer a group at the centre of a tile's
registers lies within 250 um of each of them. The compact core has fewer tiles than the grade's, so its groups stand
on a grid of 220 um (``SPARE_PITCH``), which keeps the spares near 4% of the other cells. Every tile of the core that
holds registers or clock gates gets a group at their centre, with the general mix. Where a quarter of the tile's
registers belong to the loader, it gets the loader's mix as well. The registers of each lane, of the register file, of
the core control and of the track output (``u_back_core.u_trk_out``) get a group of their own in every tile where they
hold 16 registers or more, at their own centre. These are the places where the late changes of this block land (the
search step's compare and select logic, status, command and read data, the output list's select and clone filter), and
their flops are mostly of size 1, which can carry only a short branch of new wire. A tile's centre can lie 200 um from
them.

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

A few percent of the cell area is the usual share for a block that expects metal changes, and a stepping's metal
costs far less than its full mask set. On the fixed outline, global placement of run 31 puts 2,843 spare cells in 112
groups, 24,889 um2 and 420 um2 of ties, 3.89% of the other cells' 650,222 um2 (without taps and fill). The farthest
register lies 211 um from a group, and none lies beyond 250 um. On trial H's outline, at commit 00a2cd5 with a grid
of 240 um, the same plan gave 3.69%:

==============================  ========  =========  ========
groups                          run 31    trial H    29dc11a
==============================  ========  =========  ========
grid (um)                       220       240        240
general                         52        45         50
loader                          7         11         14
register file, core control     14        13         19
lane                            33        31         38
track output                    6         6          5
spare cells                     2,843     2,708      3,267
share of the other cells        3.89%     3.69%      4.44%
==============================  ========  =========  ========

The third column is the present plan on an earlier trial outline (core 2,624.76 by 1,740.80 um, commit 29dc11a),
with the grade's netlist before late change 3 was written into the RTL (run record "Spare cells on the compact
outline"). There the plan of 1.1 (commit 9df531b) took 26,899 um2 of spares and ties at global placement, 4.14%,
against the present plan's 28,833 um2, and 3.93% against 4.19% on the final database, where repair and hold cells
have joined the other cells. Of the 1,089 registers and clock gates of the track output, 1,088 lay within 200 um of an
output group, and the last (``clones_dropped_inc``) 311 um away, within the reach of a general group. The spares of
the release database are still to be counted, with ``make spare-count`` and the empty change.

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
of 1,737 or 1,738 flops each, and chain 7 for the 1,253 flops of the ``pclk`` domain (run 31), so no chain mixes
clocks and no lockup latch is needed. No chain ends on a synchronizer's first stage. ``scan_en`` opens every clock
gate through its test enable and has its own buffer tree. ``test_mode`` bypasses both reset synchronizers.
