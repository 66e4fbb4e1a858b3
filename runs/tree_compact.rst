Clock tree on the compact outline
=================================

The tree stage must leave a mean ``clk`` insertion of at most 3.0 ns at ss, with the spread, port, gated and SRAM
windows and the hit port's slack of the tree check (``flow/tree_corner.tcl``). The stock tree misses the insertion on
every placement. The stage (``flow/cts.tcl``) builds a designed tree (``flow/clock_trunk.tcl``). On the level's own
placement (run 34) it comes to a mean of 3.131 ns at a spread of 0.319 ns after the tree stage, with the port, gated
and SRAM windows met, and to 3.088 ns at 0.388 ns on the final database. The insertion, the spread, the SRAM window on
the final database and the hit port's margin stay missed after three attempts, and stand in the pending list. This
record gives what was measured on each placement and what is open.

All figures are in ns at ss (hold at ff), from the tree check's reports on estimated wires. "Tree alone" means the
check ran on the tree before repair, "repaired" on the stage's database after repair, as the stage runs it.

Stock tree
----------

On the earlier placements (clk pin at x = 842 um) the whole stage ran with the flow's settings of that time. trialD
has the compact outline of trialG below, with the pin still at x = 842 um.

=====================  ==========  ========  ===========  =========  ===========  =============  ============
placement              mean (ss)   spread    port offset  gated gap  SRAM offset  hit setup ss   hit hold ff
=====================  ==========  ========  ===========  =========  ===========  =============  ============
trialB (lane 466)      3.407       0.125     +0.039       +0.011     -0.103       -0.023         -0.006
trialA (lane 430)      3.689       0.194     -0.038       -0.005     +0.115       +0.044         -0.037
trialC (density 0.5)   3.975       0.145     -0.048       +0.022     -0.338       +0.001         +0.014
trialD (compact)       3.682       0.135     -0.056       +0.018     -0.091       -0.017         -0.037
=====================  ==========  ========  ===========  =========  ===========  =============  ============

trialG has the compact outline (core 2,624.76 by 1,743.52 um) with the clk pin in the middle of the south edge
(x = 1,322 um). Its placed database was copied into a build folder of its own (``g1``), and the tree stage ran on it
alone.
The simple changes first:

===================================  =========  =====  ======  ======  =====  ======  ========  =======
tree on trialG                       check on   mean   spread  port    gated  SRAM    hit ss    hit ff
===================================  =========  =====  ======  ======  =====  ======  ========  =======
stock                                alone      3.383  0.202   -0.071  +0.032 +0.122  +0.055    -0.091
stock                                repaired   3.393  0.259   -0.075  +0.039 +0.201  -0.012    +0.015
gates moved to their registers'      alone      3.668  0.088   -0.026  +0.018 -0.100  -0.007    -0.120
median, then detailed placement      repaired   3.676  0.136   -0.030  +0.019 +0.106  -0.013    -0.016
``-clone_clock_gates``               alone      3.659  0.150   -0.060  +0.006 -0.094  -0.050    -0.140
                                     repaired   3.653  0.217   -0.062  +0.006 +0.087  +0.011    -0.008
gates copied per 24 registers        alone      3.876  0.254   -0.074  +0.014 -0.170  -0.069
``-distance_between_buffers 600``    alone      3.735  0.155   -0.052  +0.024 -0.106  -0.005
clock cells alone in ``-buf_list``   alone      3.873  0.120   -0.037  +0.002 -0.063  -0.055
===================================  =========  =====  ======  ======  =====  ======  ========  =======

The stock rows read the constraints between two parasitic estimates before repair, as the check does (below). The
earlier order, constraints first, had left the hit hold at ff at -0.006 to -0.037 ns on every placement.

Where the time goes
-------------------

In the stock tree on trialG the latest register (a stereo projector register in the east band) sees the root
``buf_16`` at the pin at 0.39 ns, a first branch that goes west to x = 1,046 um before it turns east, the east band at
1.60 ns, its leaf buffer at 2.57 ns and its clock gate at 2.90 ns. The gate's own tree ends at 3.50 ns. The tree
builder reports that clk reaches a clock gate 1.47 ns before its last register: the gates stand at their enable logic,
and their registers do not. Each of the twelve queue gates of the stereo projector drives 104 registers over 1.1 by
1.7 mm, the configuration gate 572 registers over 1,286 um of the south band, and a lane's accumulator gate 340
registers over 0.9 mm. Moving a gate to the median of its registers leaves that span behind it, so it did not help.

A chain of ``clkinv_16`` on estimated met3 wires at ss takes, per step, 0.12 ns over 200 um, 0.16 ns over 400 um, 0.19
to 0.21 ns over 600 um, 0.23 to 0.27 ns over 800 um and 0.28 ns over 1,000 um. A ``clkbuf_16`` takes 0.37 ns over
600 um. Long steps of inverters thus carry the clock at about 0.33 ns/mm, if nothing else hangs on them. The farthest
registers lie 2.9 mm from the pin. A clock gate at ss takes 0.38 to 0.46 ns into 5 to 12 registers.

Designed tree
-------------

``flow/clock_trunk.tcl`` builds the tree in four steps.

1. Every clock gate of clk is copied once for each cluster of its registers of at most ``TRUNK_GATE_SINKS`` (24)
   within a span of ``TRUNK_GATE_SPAN`` (150 um), and each copy stands at its cluster's median. On trialG the 90
   gates get 871 copies, so that no gate drives more than 24 registers nearby.
2. Registers and gate copies are put into the west, lane, middle, east and south bands by the macro plan, or into the
   channels between the macros where every band lies farther than 60 um. Each band is cut into regions of about
   ``TRUNK_TAP_SINKS`` (400) registers, a gate copy counting with its registers. A row of channel registers is cut
   into slices no wider than half a trunk step (400 um), which matters for the rows north of the top banks. Every
   SRAM's clock pins get a tap of their own, since the tree builder sets them apart from the registers by the macro's
   clock delay.
3. The root inverter stands at the pin and drives a bus of ``clkinv_16`` along the south band, west and east, with
   steps up to ``TRUNK_SEGMENT`` (800 um). A column of inverters climbs the middle of each band. A node that drives
   both the next node and taps or branches gets a copy beside it on the same input, which takes the taps, so that
   the trunk's stages stay light. The top row of each
   band (``TRUNK_EXPRESS_ROWS``) gets a line of its own from the column's foot, which carries no other tap. Its last
   stage is doubled, and the copy drives the channel taps near the top, so that they do not load the row's taps. The
   top of a column and every node with a single tap drive their taps themselves, and every other node drives branches
   of up to three taps, channel taps apart from the band's own. A tap is an inverter at its region's median, or a
   ``clkbuf_16`` where an inverter would leave the clock inverted.
4. The tree builder builds the trees below the taps (``-clk_nets``), and the pclk tree. The taps are then evened out
   at ss to ``TRUNK_LEAD`` (0.03 ns) under the latest one, within ``TRUNK_TOLERANCE`` (0.02 ns), measured again in
   each of up to 20 rounds. An early tap first gets a pair of inverters in front of it, the first of about the tap's
   own input capacitance, then delay cells between the two, and smaller sizes of the second inverter for the last
   steps. The last round only takes back steps that made a tap worse.

The tree builder's trees below the taps take 0.8 to 1.0 ns, three or four levels for 400 registers. The latest taps
(the stereo projector's queues east of the middle band) end at about 3.1 ns before the delay cells.

Attempts on trialG, tree alone. The first rows have no delay cells, so their spread is that of the unbalanced taps:

===========================================================  =====  ======  ======  ======  ======  ======
designed tree on trialG                                      mean   spread  port    gated   SRAM    hit ss
===========================================================  =====  ======  ======  ======  ======  ======
bus and columns, 450 um steps, taps on the trunk nodes,       2.707  1.096   +0.385  +0.073  +0.519  +0.134
300 sinks a tap (a gate copy counted once), no delay cells
800 um steps, branches of two taps, no delay cells            2.681  1.188   +0.320  -0.041  +0.333  -0.074
SRAM taps, delay cells to 0.1 ns under the latest tap         3.245  0.412   -0.174  -0.004  -0.118  +0.049
400 registers a tap, branches of three                        2.968  0.375   -0.157  +0.029  -0.134  -0.011
delay cells to 0.15 ns under the latest, 20 rounds            2.948  0.400   +0.184  +0.027  -0.136  +0.070
channel regions                                               2.937  0.362   +0.126  +0.054  -0.131  +0.091
a single tap on a node without branch (committed settings)    2.919  0.322   +0.106  +0.047  +0.119  +0.136
===========================================================  =====  ======  ======  ======  ======  ======

The stage itself, repaired, run by ``make cts`` on the copy of trialG (``make -o`` kept the copied placement):

==================  =====  ======  ======  ======  ======  ========  ========  ==========  ============
commit, placement   mean   spread  port    gated   SRAM    hit ss    hit ff    stage WNS   stage hold
==================  =====  ======  ======  ======  ======  ========  ========  ==========  ============
e61dbcf, trialG     2.937  0.404   +0.191  +0.028  -0.133  +0.016    +0.031    0.00        +0.04
420c66e, trialG     2.936  0.363   +0.125  +0.053  -0.129  -0.001    +0.053    0.00        +0.05
420c66e, trialD     3.523  0.223   +0.069  -0.011  -0.091  +0.008    +0.020    +0.01       +0.02
7a71ff8, trialG     2.912  0.322   +0.100  +0.046  +0.122  +0.020    +0.039    +0.02       +0.04
7a71ff8, trialD     3.485  0.332   -0.133  +0.009  -0.118  -0.018    +0.025    0.00        +0.02
==================  =====  ======  ======  ======  ======  ========  ========  ==========  ============

On trialG with 7a71ff8 the insertion, the port, gated and SRAM windows and the spread at ff are met. The spread at ss
(0.322 against 0.25) and the hit port's slack (setup +0.020 at ss into ``u_hit_in.port_layer[3]``, hold +0.039 at ff
into ``u_hit_in.port_valid``, against +0.05) miss. With 420c66e every target at ff was met, while the gated gap and
the hit setup at ss missed, so the hit port's slack moves by a few tens of ps from one tree to the next. Setup after
repair has no failing endpoint, and hold has a worst slack of +0.04 ns. The repaired design is 2,756,391 um2 against
2,736,540 um2 with the stock tree. Before repair the stage reports a worst setup slack of -32 ns, on the enable nets
that now reach up to 24 gate copies each across the die. Repair buffers them.

On trialD, with the pin at x = 842 um, the designed tree comes out at 3.485 to 3.523 ns (3.682 with the stock tree).
Its farthest registers, in the north of the east band, stand about 3.4 mm from the pin.

Express lines and paired delay cells
------------------------------------

With 7a71ff8 the taps were evened out by delay cells straight in front of them. A ``clkbuf_16`` has a fifth of the
input capacitance of the ``clkinv_16`` tap it feeds, so every cell sped up the other taps on the same node, and a
smaller tap did the same. The taps never settled (ends 2.78 to 3.08 ns on trialG after 20 rounds). The pair of
inverters keeps the trunk's load as it was, so each tap moves alone, and the second inverter's sizes give steps of
0.02 to 0.1 ns. With this balance the taps end within a few tens of ps of the target, and the spread is set by the
registers inside the latest taps (0.05 to 0.1 ns) and by the lead.

On trialU (core 2,560.28 by 1,789.76 um, pin in the middle of the south edge) the previous tree's latest taps were
the rows north of the top banks (3.51 ns, two slices of 1,280 um each) and the top rows of the lane and east bands
(3.2 to 3.3 ns). A tap's time splits into the trunk up to the tap (2.0 to 2.15 ns for the top rows, where a column
node that feeds branches takes 0.37 to 0.51 ns against 0.2 to 0.23 ns for a node with one load), the tap itself
(0.3 to 0.45 ns into 40 to 46 leaf buffers), the tree builder's leaf buffer in front of every gate copy (about
0.3 ns) and the copy (0.45 ns into 6 to 11 registers):

.. code-block:: text

  clk_trunk_column_east_6_3   clkinv_16   at 2495 1744  fan  5  arr 2.037
  clk_tap_48                  clkinv_16   at 2484 1746  fan 46  arr 2.439
  clkbuf_leaf_3_clk_tap_48    clkbuf_2    at 2438 1686  fan  1  arr 2.753
  u_back_core.u_trk_out...    sdlclkp_4   at 2440 1695  fan 11  arr 3.228

Trials on the copy of trialU (``u1``) and on trialG (``g1``), tree alone. "Latest tap" is the mean of the latest tap
before any delay cell, which bounds the mean after balance from below by about the lead:

=====================================================================  =======  ===========  =====  ======
tree                                                                   copy     latest tap   mean   spread
=====================================================================  =======  ===========  =====  ======
7a71ff8 (balance to 0.15 ns under the latest)                          u1       3.512        3.338  0.396
7a71ff8                                                                g1       3.108        2.920  0.320
tree builder with ``-max_skew 0.06`` below the taps                    g1       3.289        3.122  0.394
regions of 250 registers, or gate copies of 12 (two channel slices)    u1       3.8 to 4.0
channel slices of 400 um and a line of its own for each top row        u1       3.189
lines from the pin rather than the column's foot (root loaded 10-fold) u1       3.406
gate copies on taps of their own without the tree builder              u1       3.509
clock cells alone in the tree builder's ``-buf_list``                  u1       3.308
bus nodes evenly spaced rather than under each column                  u1       3.408
lines for the two top rows, or every row from the pin                  u1, g1   3.29 to 3.36
paired delay cells, lead 0.05, channel taps on the lines' tops         u1       3.189        3.156  0.302
same                                                                   g1       3.107        3.089  0.258
doubled top stage, lead 0.08                                           u1       3.231        3.159  0.363
same, no lines of their own                                            u1       3.493        3.455  0.244
trunk steps of 600 um (500, 700 and 1,000 um were later still)         u1       3.147
same                                                                   g1       3.281
a copy of each trunk node for its taps                                 u1       3.141
same                                                                   g1       3.333
same, lead 0.05                                                        u1       3.141        3.108  0.290
same, lead 0.04                                                        u1       3.141        3.119  0.240
same, lead 0.03                                                        u1       3.141        3.121  0.240
same, lead 0, tolerance 0.015                                          u1       3.141        3.170  0.415
lead 0.03, regions of 350 registers                                    u1       3.220        3.221  0.405
lead 0.03, gate copies of 16 registers                                 u1       3.165        3.152  0.298
=====================================================================  =======  ===========  =====  ======

The tree builder's ``-max_skew`` below the taps left the registers inside one tap 0.05 to 0.15 ns apart and added
levels. The tool's own ``repair_clock_tree`` (``-max_skew`` 0.15 or 0.2, after the balance on trialU) changed no
cell, reporting a skew of 326 ps for clk. Trees of the structure with a different row, node or branch rule moved the latest tap between 3.0 and 3.4 ns
on one copy or the other, without a rule that lowers it on both. Part of that is the tree builder's own choice of
levels below a tap: the same region of the east band took 0.75 ns behind a tap that drove 39 leaf buffers, and
1.02 ns where the builder put two levels of ``buf_12`` in front of them (trialG, tap at y = 1,092 um, with the node
copies).

The stage, repaired, run by ``make cts`` on the copies (``make -o`` kept the copied placements, trialU with
``CORE_SIZE='2560.28 1789.76' NORTH_STRIP=55 SPARE_PITCH=240``):

===================  =====  ======  ======  ======  ======  ========  ========  ==========  ============
commit, placement    mean   spread  port    gated   SRAM    hit ss    hit ff    stage WNS   stage hold
===================  =====  ======  ======  ======  ======  ========  ========  ==========  ============
44d0050, trialU      3.196  0.282   +0.085  -0.017  +0.135  +0.007    +0.032    0.00        +0.03
44d0050, trialG      3.136  0.293   -0.094  +0.023  +0.087  +0.032    -0.004    +0.03       -0.01
node copies, trialU  3.100  0.282   -0.059  +0.010  -0.079  +0.020    +0.045    0.00        +0.05
node copies, trialG  3.306  0.432   -0.094  +0.008  +0.039  +0.012    -0.020    +0.01       -0.02
lead 0.03, trialU    3.105  0.260   -0.073  +0.006  +0.074  +0.028    +0.034    +0.02       +0.03
lead 0.03, trialG    3.332  0.254   +0.053  -0.002  +0.102  +0.006    -0.011    0.00        -0.01
===================  =====  ======  ======  ======  ======  ========  ========  ==========  ============

"Node copies" is a63fbe0, which adds the copies of the trunk nodes (lead 0.05 ns), and "lead 0.03" the commit that
sets the lead to 0.03 ns. At ff every row meets the spread (0.183 to 0.232 ns) and the windows. Repair widens the
spread at ss by about 0.02 ns (0.240 for the tree alone on trialU, 0.260 repaired). On trialU the tree with node copies has 99 trunk inverters and adds 40 pairs and 99 delay
cells in front of 46 taps, and the repaired design is 2,763,073 um2. On trialG the mean is 0.2 to 0.4 ns later than
with 7a71ff8, whose lead of 0.15 ns left most taps short of the target and so the mean lower, at a spread of 0.322 ns,
and with node copies the deeper tree under one east tap sets the target.

Open
----

- The insertion and the spread on trialU. With the taps evened out, the mean comes to about the latest tap less the
  lead, so a mean under 3.0 ns with a spread under 0.25 ns needs the latest taps to end by about 3.05 ns. With node
  copies they end at 3.08 to 3.14 ns on trialU (the channel rows north of the top banks and the east band) and at
  3.33 ns on trialG (an east tap with a deeper tree). Each of them passes four to six trunk stages of 0.2 to 0.3 ns
  and the 1.1 ns of its own tap, whose depth the tree builder chooses.
- The hit port's slack at ss and ff follows from the same balance, through the place of the west port registers
  against the mean arrival.
- On trialD the port registers (-0.133) miss as well, and the mean (3.485 ns with 7a71ff8) is far from the target,
  since the pin stands 480 um farther from the east band there. trialD was not run again.
- The gate copies (871 on trialG, 961 on trialU) share the enable and scan enable nets of their original. Equivalence
  of the copied netlist with the RTL has not been run.
- trialF, extracted parasitics and the final database were not checked.

On the level's own placement (run 33)
-------------------------------------

The designed tree then ran on the level's placement of commit ec51edd's RTL (run 32's placement, the hit port's
valid register without reset), with the hit port's balance after the repair:

==========================================  =====  ======  ======  ======  ======  ========  ========
tree stage, level placement                 mean   spread  port    gated   SRAM    hit ss    hit ff
==========================================  =====  ======  ======  ======  ======  ========  ========
designed tree as merged (0825a16)           3.316  0.329   -0.072  +0.014  +0.062  +0.006    +0.005
rows of at most 400 um in every band        3.125  0.345   -0.102  -0.004  +0.155  +0.014    +0.037
(4fdb2bc)
==========================================  =====  ======  ======  ======  ======  ========  ========

On the merged tree the latest unit was the thin middle band, one region of registers 60 um wide from y = 212 to
1,795 um under a single tap, which ended at 3.32 ns before the balance. Cutting every band into rows of at most
400 um (``TRUNK_ROW_SPAN``) took the latest unit to 3.16 ns and the mean to 3.125 ns. The latest units are then the
south band's slice beside the root (x 1,126 to 1,600 um, up to 107 registers on one leaf) and the foot of the middle
band, and the balance ends its taps between 3.02 and 3.20 ns, so the spread stays at 0.345 ns.

Sign-off of run 33's layout then failed on two points that the tree made: a delay cell of the balance, a
``clkbuf_1``, drove the second inverter of a pair (a ``clkinv_16``) with a slew of 0.80 ns against the limit of 0.75
ns, and setup at ss read -0.137 ns into ``u_back_core.u_stereo_proj.walk_index[16]``, whose capture clock passed that
pair. Run 34 leaves ``clkbuf_1`` out of the delay cells:

==========================================  =====  ======  ======  ======  ======  ========  ========
run 34 (dd65850)                            mean   spread  port    gated   SRAM    hit ss    hit ff
==========================================  =====  ======  ======  ======  ======  ========  ========
tree stage, estimated wires                 3.131  0.319   -0.105  -0.012  +0.142  +0.035    +0.039
final database, final stage's parasitics    3.088  0.388   -0.112  -0.010  +0.181  -0.061    +0.039
==========================================  =====  ======  ======  ======  ======  ========  ========

At ff the spread is 0.206 and 0.166 ns and every window is met. Sign-off of run 34's layout passed slack (setup
+0.013 ns, hold +0.045 ns, both at the hit port) and the electrical limits. The final stage's parasitics read setup
about 0.1 ns worse than sign-off's (``handoff_extraction.rst``), hence the hit port's -0.061 ns there.

This is the third attempt at the tree, after the tree builder's own tree and its variants (3.14 to 4.31 ns over runs
30 and 32) and the first designed tree (2.91 ns at a spread of 0.32 on trialG, 3.33 ns on the level's placement). The
insertion, the spread, the SRAM window on the final database and the hit port's margin stay missed, and stand in the
pending list with run 34's figures (keys ``tree-insertion``, ``tree-spread``, ``tree-sram`` and ``tree-hit``): the tree
check prints them as missed and pending and stops only on a target that is not listed. The port and gated windows are
met. The release goes on from this tree.
