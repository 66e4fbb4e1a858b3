Spare cells on the compact outline
==================================

Release 3.0 keeps the spare plan of release 1.1 at about 4% of the cell area and gives the groups at the track
output, in each lane and at the register file gates of size 2 and ``buf_4`` relays (floorplan document, section
"Spare cells"). The reason is late change 3 of release 2.1, whose metal-only attempts on size-1 spares 300 to 500 um
from the track output's list select missed 10 ns by more than 6.8 ns. This record gives the plan on the compact level
and the first runs of the level's ECO stage.

The level ``flint_hse_compact`` was laid out from synthesis to the final database at commit 29dc11a, and with the plan
of 1.1 at commit 9df531b, on four threads. Both use the netlist of the grade's RTL as it stands, which does not yet hold
late change 3. The spare count and the empty change then ran on the level's final database at commit 12ac3d9, and on
release 2.0's routed database as a stand-in, read in place.

The plan on the level
---------------------

The global placement stage prints the groups and their area::

    spare group r05c10_output (output, clk): 28 cells at 2550.1 1344.1 um
    spare group r06c10_output (output, clk): 28 cells at 2550.1 1527.6 um
    spares: 3267 cells in 126 groups, 28360 um2 and 473 um2 of ties, 4.44% of the other cells' 650098 um2;
    farthest register 225 um from a group, 0 beyond 250 um

Figures are the flow's own. Shares are of the other standard cells without taps and fill.

=============================================  ======================  ======================
figure                                         plan of 1.1 (9df531b)   present plan (29dc11a)
=============================================  ======================  ======================
groups: general, loader, control, lane,        50, 14, 19, 38, 0       50, 14, 19, 38, 5
output
spare cells                                    3,089                   3,267
spare area with ties, global placement         26,899 um2, 4.14%       28,833 um2, 4.44%
spare area with ties, final database           26,912 um2, 3.93%       28,839 um2, 4.19%
farthest register from a group                 225 um                  225 um
global route overflow, tracks / edges          1,362 / 834             1,211 / 763
router violations                              0                       0
setup at ss, worst / total (ns)                -0.07 / -0.37           -0.17 / -0.42
hold at ff (ns)                                +0.02                   +0.02
clk insertion at ss, mean / spread (ns)        3.545 / 0.324           3.445 / 0.288
=============================================  ======================  ======================

Two output groups stand at the list entries, and three at the queue, skid and output registers. The port registers
beside the east pins drew those three to 18 to 35 um from the core edge, and they now stand 40 um inside it. Of the
1,089 registers and clock gates of the track output, 1,088 lie within 200 um of an output group. The size-2 cells that
the lane and register file groups took in place of cells of size 1 cost 6 um2 per lane group and 4 um2 per register file
group. The output groups add 1,320 um2, and the register file's second ``buf_4`` and ``and2_2`` 285 um2.

Setup misses at the west port registers in both runs (``u_hit_in.port_data[22]`` and ``[3]``), where no group
changed. The hit port's slack follows the clock tree's depth, which moves from one placement to the next, and both
trees are deeper than the 3.0 ns that the tree check of release 3.0 allows. The global route overflows in both by a
similar amount, and the router ends without a violation.

Spare count
-----------

``make spare-count`` on the six databases gives these totals (the release databases of 3.0, 3.1 and 3.2 from their
release runs):

==============================  ======  ======  =====  =====  ==========
database                        groups  spares  free   taken  area (um2)
==============================  ======  ======  =====  =====  ==========
compact level, final (29dc11a)  126     3,267   3,267  0      28,366
release 3.0, run 46 (4f1e9f2)   115     2,935   2,935  0      25,601
release 3.1, run 58 (2f964d3)   123     3,183   3,183  0      27,873
release 3.2, run 64 (961bf63)   107     2,682   2,682  0      23,192
release 2.0                     121     2,929   2,929  0      24,846
release 2.1, revision eco3      121     2,929   2,902  27     24,846
==============================  ======  ======  =====  =====  ==========

Areas leave out the tie cells (473 and 454 um2). The 27 taken spares of revision eco3 are the flops that its record
lists, group by group. On the compact level each cell counts, by mix, as follows (flops by clock, a few sized up by
repair)::

    cell           general  loader control    lane  output   free  taken
    a21o_1              50      28      19       0       0     97      0
    a21o_2               0       0      19       0      10     29      0
    a21oi_1             50      14      19       0       0     83      0
    a22o_2               0       0       0       0      10     10      0
    and2_1              50      28      19       0       0     97      0
    and2_2               0       0      19       0      10     29      0
    and3_2               0       0       0      38       0     38      0
    and4_2               0       0       0       0       5      5      0
    buf_2               50      14      19      38      10    131      0
    buf_4               50      14      38      38      10    150      0
    dlygate4sd3_1       50      14      19       0       0     83      0
    inv_1              100      28      38       0       0    166      0
    inv_2                0       0       0      38      10     48      0
    mux2_1             100      56      57     152       0    365      0
    mux2_2               0       0      19      76      20    115      0
    nand2_1            100      28      38       0       0    166      0
    nand2_2              0       0       0      38      10     48      0
    nand3_1             50      14      19       0       0     83      0
    nand4_1              0       0      19     114       0    133      0
    nand4b_1             0       0      19       0       0     19      0
    nor2_1             100      28      38      38       0    204      0
    nor2_2               0       0       0       0       5      5      0
    nor3_1              50      14      19       0       0     83      0
    nor4_1               0       0      19       0       0     19      0
    o21a_1               0       0       0      38       0     38      0
    o21ai_1             50      14      19       0       0     83      0
    or2_1               50      28      38       0       0    116      0
    or2_2                0       0      19      38      10     67      0
    or3_1                0       0       0      38       0     38      0
    or3_2                0       0      19      38       0     57      0
    or4_1                0       0      19     114       0    133      0
    or4_2                0       0      19      38      10     67      0
    xnor2_1             50      28      19       0      10    107      0
    xor2_1              50      28      19       0       0     97      0
    sdfrtp_1_clk        48      14      19       0       5     86      0
    sdfrtp_1_pclk        3       0      18       0       0     21      0
    sdfrtp_2_clk         2       0       1       0       0      3      0
    sdfxtp_1_clk        50      14      20      37       5    126      0
    sdfxtp_1_pclk        2       0      18       0       0     20      0
    sdfxtp_2_clk         0       0       0       1       0      1      0
    sdfxtp_2_pclk        1       0       0       0       0      1      0

The empty change
----------------

``make eco`` with ``eco/empty.layout`` on each final database:

=====================================  =================  =================
figure                                 compact level      release 2.0
=====================================  =================  =================
cells added, removed, resized, moved   0, 0, 0, 0         0, 0, 0, 0
spares taken, nets rerouted            0, 0               0, 0
router violations, antenna nets        0, 0               0, 0
setup / hold at the start (ns)         -0.17 / +0.02      +0.08 / +0.03
setup / hold after the route (ns)      -0.15 / +0.02      +0.08 / +0.02
stage time                             29 s               20 s
=====================================  =================  =================

The start's timing is read on its extracted parasitics and the end's on the global route's estimate. Two trial
patches on release 2.0's database, kept out of the repository, showed the check and the stage's other modes. A
patch taking one spare buffer onto a spare flop's data input took one spare, rerouted three nets and changed no cell.
A patch adding one buffer failed as a metal-only change, as it must, with the stage's message "a metal-only change
adds, removes, resizes and moves no cell" after its count::

    eco: cells added 1, removed 0, resized 0, moved 0, spares taken 0, nets rerouted 3

The same patch with ``ECO_ALL_LAYER=1`` passed with one cell added and no router violation. The netlist mode, with
the empty patch on the level's synthesized netlist, wrote the netlist back with its 43,063 cells.

Not run
-------

* No sign-off ran on any of these databases, and the hand-off views were not built.
* The floorplan check fails on both compact runs before any spare is placed: the scan netlist fills 56.00% of the
  core against the 44.0% still set for the flow.
* The figures hold for the netlist without late change 3. The plan must be counted again on the release database,
  with ``make spare-count`` and the empty change.
