Spare cells in the base
=======================

Release 1.1 lays out the base again with the spare plan of ``doc/floorplan.rst`` (section "Spare cells"). The RTL and
the synthesized netlist are those of release 1.0; only the layout changes. This record gives the base of run 17, the
release run of 1.1 (``runs/release.rst``, commit bd5e588), against the base of run 16, the release run of 1.0 (commit
2535fd4).

The plan
--------

``make spare-reach`` times each spare cell at ss, 1.60 V, 100 C driving a wire of 0.2 fF/um to one input pin. A
``mux2_1``, ``a21o_1`` or ``sdfrtp_1`` keeps its output transition within the block's 0.75 ns limit up to 250 um of
wire, and most other gates of size 1 with an output stage up to 225 um. That sets a tile of 240 um: a group at the
centre of a tile's registers lies within 240 um of each of them. The global placement stage prints the result:
every register lies within 239 um of a group, none beyond 250 um.

=========================================  ==========================================
figure (run 17)                            value
=========================================  ==========================================
spare groups                               127, on 240 um tiles
spare cells                                3,205, and 127 tie cells
spare area                                 28,038 um2 with the ties
logic area without spares, taps, fill      674,205 um2 (61,028 cells)
spares as a share of the logic area        4.2%
farthest register from a group             239 um
=========================================  ==========================================

A few percent of the cell area is the usual provision for a block that expects metal changes. The two changes of the
specification together took 104 of the 3,205 (``runs/eco1.rst``, ``runs/eco2.rst``).

What the spares changed
-----------------------

Both columns are sign-off figures of the base revision, except the overflow row and the router's violations, which are
the flow's.

==========================================  ====================  ====================
figure                                      run 16 (1.0)          run 17 (1.1)
==========================================  ====================  ====================
setup, ss, func / shift (ns)                +0.824 / +0.920       +0.584 / +1.258
hold, ff (ns)                               +0.079                +0.087
clock skew at the registers (ns)            0.363                 0.337
global route overflow, edges / tracks       9 / 9                 21 / 22
router violations, DRC markers              0, 0                  0, 0
static IR drop, worst rail                  0.44% (7.9 mV)        0.44% (8.0 mV)
power on the sustained workload (mW)        127.86                128.48
cell area (um2)                             677,685               702,244
wire length (m)                             4.854                 4.891
timed endpoints                             56,644                57,152
synthesized cells                           41,329                41,329
==========================================  ====================  ====================

The cell area rose by 24,559 um2: the spares' 28,038 um2, while the other cells take 3,480 um2 less than in run 16
(674,205 against 677,685). The 268 spare flops (149 ``sdfxtp_1``, 115 ``sdfrtp_1``, and four that repair sized up to
``sdfxtp_2``) are clocked and scanned, so they add timed endpoints. In the power analysis of run 17 the spare cells
take 0.82 mW, nearly all of it in the spare flops, which the clock toggles; the block's power rose by 0.62 mW.

The global route ends with 21 gcell edges over the capacity kept for the detailed router, by one or two tracks,
against 9 in run 16. Of the 14 gcells in its congestion report, seven lie along the south edge between x = 2,056 and
2,325 um, below y = 221 um, where the register file's and the core control's spare groups stand beside their
registers; three lie near (1,790, 860) um and four near (870, 1,180 to 1,440) um. The detailed router ended with no
violation.

Setup lost 0.24 ns at sign-off. Its worst path runs from the configuration register ``u_core_ctrl.cfg[556]``, behind
the configuration clock gate, through the triplet former's bound adders (full adders and majority gates, 9.7 ns) to
``bound_lo[70]``. It is launched at 4.31 ns and captured at 3.76 ns after the clock edge, so 0.55 ns of the period goes
to the clock tree's spread between the two. In the flow's final report the worst path is another one of the triplet
former's adder chains (``p1_mid[17]`` to ``p2_above_dist[33]``) at +0.44 ns, where the base of run 16 ended at +0.67
ns, and its capture clock too arrives 0.37 ns before its launch clock. No spare lies on either path. The base's
netlist and constraints are those of run 16, so the difference comes through the placement and the clock tree that
formed around the spare groups. The block still meets every target.
