Floorplan trials of the compact outline (run 30)
================================================

The compact outline keeps the three macro columns of the grade and takes the shrink out of the bands, the strips and
the south band. Each floorplan below was tried by placing the netlist, building the stock tree and routing it globally,
and judged on the placed density of each band, the global route's overflow with its map, the worst paths at ss and
the layout picture. Trials 1 to 11 ran on the grade's netlist (release 2.1 without late change 3), trials A to K on
the netlist of the compact RTL, which carries late change 3 as ordinary logic. All trials build the stock tree, so
their tree stage ran with the tree targets widened to let the global route run (the tree itself is recorded in
``tree_compact.rst``). Slack is the flow's own on estimated wires at ss (setup) and ff (hold). Overflow is the global
route's, in tracks over the capacity that it leaves to the detailed router, after the repair on the routes. The pictures and maps were drawn by ``make place grt`` into each
trial's build folder.

Budget
------

The grade places about 0.72 mm2 of cells with spares, tree, hold and repair cells (release 2.0's final database, by
``flow/band_density.py``): the triplet former 171,000 um2, the stereo projector 120,000, core control 60,000, each lane
about 50,000, the register file 46,000, the clock tree 43,000, the track output 39,000, the spares 25,000, the
histogram 22,000 and the loader 15,000. The lane channel is sized from release 2.0's global route: the crossbar and
the lanes' vertical demand peaks at 614 tracks across the 466 um channel, 9.1 a 6.9 um gcell column against about
16.5 after the router's share, so the channel cannot narrow much below 430 um (60% of its capacity) and stays at
466 um in the chosen plan.

Trials
------

=====  ==============================  =========  ==========  ==========  =========  ==========================
trial  floorplan                       core (um)  place WNS   stock tree  GRT        where it overflowed
                                                  (ns)        mean (ns)   overflow
=====  ==============================  =========  ==========  ==========  =========  ==========================
1      former's registers fenced in    2672.60 x  -6.8                    444,690    everywhere, stopped
       the west and middle bands       1713.60                                       at the first pass
2      former fenced in the west band  2698.82 x  -2.99                              former logic dragged into
                                       1697.28                                       the lane channel (-5.58)
3      density cap on the south band   same       stopped                            taps under a partial
                                                                                     blockage (DPL-0033)
4      fence without the queues        same       -5.80
5      free placement, west share      same       +0.13       3.222       87         lane channel at the x
       0.32, middle share 0.28                                                       stack's channel mouths;
                                                                                     south band at the APB pins
6, 7   density caps on bands           same                               ~4,000     placer raised its target
                                                                                     density to 0.78 and 0.81
8      5 with routability-driven       same                               57         as 5
       placement
9      8 with a 60 um channel mouth    same                               68         as 5
10,11  8 with a 466 um lane channel,   same       not finished (session ended)
       south pin pitch 12, density
       0.5
A      8 on the compact netlist        same       -0.49       3.689       3,448      south band
B      A, lane channel 466 um, south   same       -0.11       3.407       1,267      south band at the lane
       pin pitch 12 um                                                               channel's mouth
C      B at density 0.50               same       -0.16       3.975       5,185      south band
D      B on a taller core              2624.76 x  -0.47       3.682       141        corners of the lane
                                       1743.52                                       mouth, south band
E      D with a 430 um lane channel    same       +0.16       3.878       1,480      south band, lane channel
F      D, clk at the middle of the     same       -0.15       3.359       1,600      south band
       south edge, no channel mouth
G      D, clk at the middle of the     same       -0.72       3.393       448        corners of the lane mouth
       south edge
H      G on a taller core              2580.06 x  +0.18       3.690       65         columns below the lane
                                       1773.44                                       mouth's corners
I      G, between D and H              2600.26 x  -0.07       3.472       49         the same
                                       1762.56
J      H, south pin pitch 16 um        2580.06 x  -0.14       3.742       76         the same
                                       1773.44
K      J on a taller core              2560.28 x  +0.14       3.785       81         the same
                                       1784.32
L      H, placement padding of 3       2580.06 x  +0.25       3.455       63         the same
       sites                           1773.44
M      H, a 45 um channel mouth        same       -0.04       3.319       56         the same
N      H, flops padded by 4 sites      same       -0.02       3.430       62         lane channel, south band
O      H, flops padded by 6 sites      same       +0.34       3.966       72         the same
Q      H, the router's rounds run to   same       +0.18       3.690       65         as H
       their limit
P      H, router's share of met1 0.40  same       +0.18       3.690       34         as H
R      H, shares 0.40 and 0.30 on      same       +0.18       3.690       26         as H
       met1 and met2
U      H with a 55 um north strip on   2560.28 x  +0.13       3.636       83         as H
       a taller core                   1789.76
=====  ==============================  =========  ==========  ==========  =========  ==========================

What we learned
---------------

Fences and density caps made things worse. A fence holds the former's registers, but its logic follows them out of
the band and the paths between them go long (trials 1, 2, 4), and a density cap makes the placer raise its target
density for the rest, which overflowed by thousands of tracks (6, 7). Free placement with routability-driven spreading
keeps every band near a density of 0.44 to 0.47. It leaves the former mostly in the lane channel and the west band,
against the x banks' port 1 and port 0 sides of the western stack, rather than in the bands alone.

A 430 um lane channel overflowed (A, E) and 466 um did not, so the channel keeps release 2.0's width. From trial B on,
the overflow lies in the south band, in met1 and met3, where the band's horizontal wiring (register file to core
control, the configuration bus, the APB read path) passes below the lowest x banks beside the soft blockage at the
lane channel's south mouth. Taking that blockage away (F) overflowed by 1,600 tracks, as it did in release 2.0, so the
mouth stays blocked and the band gets height instead: from a core of 1,697 um (B) to 1,744 um (D) the overflow fell
from 1,267 to 141 tracks, and to 65 at 1,773 um (H). The core narrows to keep the die within 4.686 mm2, and the bands
take the cells at the same density.

The clock pin moved to the middle of the south edge in trial F. The farthest register then lies about 0.5 mm nearer to
the root, and the stock tree's mean fell from 3.68 to 3.39 ns on the same outline (D against G). The stock tree's mean
still moves by 0.3 to 0.5 ns from one placement to the next, so it cannot meet the 3.0 ns target (``tree_compact.rst``
has the designed tree).

Outline
-------

We first fixed the outline at trial H: a core of 2,580.06 by 1,773.44 um, die 2,600.38 by 1,795.20 um (4.668 mm2, 1.45
to 1), and moved to trial U below. The global route does not reach zero on either. Between 49 and 83 tracks stay over
the capacity that the router leaves to the detailed router on every outline from H to U, one track on each edge, and
all of them within the layer's full capacity. They move from place to place between runs, and none of the changes
tried next removed them: a taller core (K), wider pin spacing (J), padding (L, N, O), a wider channel mouth (M) or
letting the router run its rounds to the limit (Q, which stopped at the same 65 tracks after seven rounds). Lowering
the router's share took them to 34 and 26 tracks (P, R), which shows they sit where the layers are nearly full rather
than in a kept-back share, so we kept the shares of release 2.0. Trial H's layout was routed in detail with the stock
tree: the router ended with no violations after six rounds, at a worst setup slack of +0.02 ns and hold of -0.03 ns
(the hit port, before the designed tree). The residual overflow stays an open item of the release. It is the same kind
as release 2.0's ten tracks.

Trial H's layout went on through a first sign-off of its layout checks. Routing, antennas, DRC, LVS, the grid, IR drop
(0.56%) and the timing of every path but the hit port passed, but 46 SRAM read data pins drove up to 62.2 fF against
their limit of 27.56 fF (``u_sbank2.u_macro/dout1[21]``). The top banks' read data leaves at their north edge, and with
the stacks 40 um under the north edge only the halo lay above them, so the nearest rows for the output buffers stood
about 300 um away. Trial U keeps the stacks 55 um under the north edge, which gives 15 um of rows above the top banks,
and grows the core by 16 um to give the south band back its height: die 2,580.60 by 1,811.52 um (4.675 mm2, 1.42 to
1). Sign-off then passed the capacitance of every pin at all three corners, and the global route left 83 tracks over,
as H did. This is the outline that was kept.
