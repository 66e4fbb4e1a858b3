ECO 3: dead x layers on the routed 100 MHz grade
================================================

Late change 3 (specification, section Dead x layers) was first made as a metal-only stepping of release 2.0, on the
spare cells that the grade carries for it. Three metal-only attempts missed timing at 10 ns, each by more than 6.8 ns
in the clone filter of the track output, so the revision is now an all-layer change. Its flops are still spare flops,
and its logic is new cells, legalized with every cell of the grade held in place. The ECO stage is ``make REV=eco3 eco``
(``flow/eco.tcl``), and the layout patch ``eco/eco3.layout`` is written by ``make REV=eco3 eco-spares``
(``flow/eco_spares.py``) from the grade's final database. All runs below start from the database of run 24 (release
2.0, commit 3ebaa14), which this work rebuilds unchanged.

The change in logic
-------------------

The RTL of the revision is the grade's with ``eco/eco3_rtl.patch``. Synthesis of the patched copy gives 27 more
registers (13,177 against 13,150): ``X_DEAD`` and its transfer copy in the register file, the applied copy in the core
control, and three registers in each lane that hold the dead bits of the decided candidate's case. The rest is logic
in the former's start and launch, each lane's accept decision and missing layer, and the track output's clone filter
and word bits 43:42.

Nets of the start database are located by their function over the registers. ``flow/eco_nets.py`` simulates the cells
on 1,024 random patterns of register values, and the patch writer looks for the net whose pattern equals a function it
states, such as the shared term of one layer in the clone filter or ``tag0_count`` in the former. Where equal indices
are rare in random patterns, the listed entries copy the new track's index on half of them.

Metal-only attempts
-------------------

Before the first attempt the spares were counted by group (``make REV=eco3 eco-spare-count``): 2,929 free in 121
groups, 76 ``buf_4`` of them in general groups. The dead bits' four routes from the core configuration to the former
and the three lanes measure 2.50 to 2.62 mm and would need 30 relays each, and the general groups along them hold 22,
13, 0 and 0, so the check fails for separate routes. All four ends lie within 150 um of each other at the top of the
lane channel, so every attempt carries the six bits on one trunk of ``buf_4`` and ``buf_2`` relays about 450 um apart.

Each figure below is the flow's own timing of the final stage at ss on its extracted parasitics. Slew is the worst
output transition against the 0.75 ns limit.

=========  ======================================  ======  ======  ========  =========  =========  =======  ========
attempt    change                                  spares  nets    WNS (ns)  TNS (ns)   lanes      former   slew
=========  ======================================  ======  ======  ========  =========  =========  =======  ========
1          the logic mapped onto the nearest       321     591     -7.38     -471.6     -3.76      -3.07    4.95 ns
           spares of each type (commit 5fc25ba)
2          taps on the strongest nearby copy of    325     596     -6.89     -361.5     -3.61      -2.17    4.91 ns
           each net, buffers for the core reset
           and apply, lanes first within 280 um
3          as 2, with spares moved and swapped to  325     595     -7.19     -302.6     -2.43      met      5.61 ns
           shorten the wires (four rounds)
=========  ======================================  ======  ======  ========  =========  =========  =======  ========

The lane columns give the worst slack at the lanes' output registers and the former's at ``rd_limit``. The lanes' output
clock gates, whose enables carry the new accept decision, met in every attempt (+0.44 to +1.70 ns). Attempt 3's
netlist was proved equivalent to the eco3 RTL (``make REV=eco3 equiv-final``), so the misses are of timing alone.

The limiting path of all three runs from ``scan_index`` through the list's 16-entry select to the clock gates of the
list entries (``u_back_core.u_trk_out.g_list[5].u_entry_gate``), 0.37 ns positive in release 2.0. The listed track's
marks depend on its missing field and on the flags in that layer's index field, both of which leave the list's select
no earlier than the indices that the filter compares. On spares they add four gate levels after the select, on cells
of size 1 in the 15 general groups around the track output, 300 to 500 um away, and the select's own outputs, driven by
small cells, lose their slew to the new branches (4.9 ns). The lanes' decision logic, about 44 gates a lane in a
region of 400 by 150 um that holds about 100 ``mux2_1``, spread over 300 um as well.

The all-layer change
--------------------

The all-layer change keeps the layout patch's logic and writes each gate as a new cell a size up from the spare's,
placed at the median of the pins it connects (``--all-layer``). Its flops remain spare flops, which are already leaves
of their clock tree and in the scan chains, so no chain changes. In the track output the listed track's marks are made
from each entry's own flops and taken with a decode of ``scan_index``, so that they are ready before the indices
leave the select. Each layer's marks join the last gate of its shared term at an input that no listed index reaches,
found by the simulation, so the list's compare path gains no gate. The stage locks every other cell while it
legalizes the new ones, repairs slew and setup on the new cells and nets alone (margin 0.3 ns), and routes the touched
nets.

The stage was iterated on the flow's timing before sign-off. The first runs missed by 1.69 ns, because the marks'
selects loaded ``scan_index`` and the marks were merged after the shared term. Buffers for the selects, the merge inside
the term and an or of sixteen built of nands and ands (four-input ors take 1.8 ns at ss) brought it to +0.01 ns, and
buffers at the index flops farther than 30 um from their mark cleared the last slew faults.

The development sign-off of this database (run 28, ``make REV=eco3 signoff-revision`` on commit b9d2ecd, 47 minutes
on eight cores) passed 29 checks. It failed the record, which only a run with ``--record`` writes, and equivalence,
which compared the final netlist with a synthesis of the revision's RTL. That synthesis fills the RTL's open values its
own way: four read data registers (``apb_prdata[2..5]``) differed in the snapshot wait with no counter addressed, where
the RTL reads past the counters and gives x. Since commit 8d6261b sign-off compares with the grade's synthesized netlist
carrying the same change, written by the ECO stage without layout, and equivalence passes (6 of 6). The final netlist
is also proved equal to the revision's RTL by ``make REV=eco3 equiv-final`` and by sign-off's RTL check.

==========================================  ====================================================
figure (run 28)                             value
==========================================  ====================================================
cells added (sign-off's count)              961 (the stage counts 964)
cells removed, resized, moved               0, 0, 0
spare flops taken                           27
nets rerouted (sign-off's count)            1,699
nets of the start joined, new nets          435, 863
pins of the start moved onto new nets       87
relays                                      12 on the dead bits, 30 on the transfer copy, 2 on the word decode
setup, ss, func / hold, ff (sign-off)       +0.065 ns / +0.036 ns
power on the sustained workload             161.82 mW, with ``X_DEAD`` at 0 (2.0: 161.77 mW, run 24)
cell area                                   716,770 um2 (2.0: 709,146)
wire length                                 4.800 m (2.0: 4.692)
bench event cycles, lanes                   2,067 x 3 = 6,201
DRC, LVS, antennas, IR, coverage, mutants   pass
==========================================  ====================================================

The worst paths are those of release 2.0. Setup at ss runs from ``hit_last`` into its port register, +0.065 ns against
+0.074 ns in run 24, and hold at ff from ``hit_valid``, +0.036 ns against +0.034 ns. No new cell stands near the west
port registers or on their clock branch: the hit path's delay (0.716 ns through its delay cell) and its capture clock
(11.816 ns) are the same to the picosecond. The 9 ps come from the input delay's reference, the clock pin nearest the
block's mean clock arrival, which moved from ``u_triplet_former.win_x[225]`` (3.180 ns) to a register of the
projector's queue (3.190 ns), as the rerouted nets changed the loads on the clock's first stages by a fraction of a
femtofarad. Past the hit inputs the worst setup path is now the clone filter's, from ``scan_index`` to a list entry's
clock gate, at +0.210 ns against +0.638 ns in run 24's sign-off. The hand-off timing report, on the final stage's own
parasitics, gives this path -0.013 ns (``runs/handoff_100mhz_eco3.rst``), where for release 2.0 the report and
sign-off agreed within 2 ps. On the track output's new wires the stage's extraction is the more pessimistic of the
two; sign-off's figure is the one the revision is signed off at. One more attempt joined the marks further back in
the shared terms, at the missing-layer compares of the new track, and gave -0.25 ns in the stage's timing, since the
marks then met the compare before its last gate, so it was not kept.

The spare flops taken, by group:

===================================  =========================================================================
function                             spares
===================================  =========================================================================
``X_DEAD``                           ``sdfrtp_1`` on ``pclk``, two each of r00c08_regs, r00c09_regs, r00c10_regs
transfer copy                        ``sdfxtp_1`` on ``pclk`` of r00c07_regs, r00c08_regs (2), r00c09_regs (2),
                                     r00c10_regs
applied copy                         ``sdfrtp_1`` on ``clk`` of the general groups r03c04, r04c03, r04c04, r05c03,
                                     r05c04, r06c04, beside the configuration's apply
dead bits of the decided case        ``sdfxtp_1`` on ``clk`` of r07c03, r07c03_lane0 to lane2, r07c04,
                                     r07c04_lane0 and lane1, r08c03, r08c04
===================================  =========================================================================

What was not run or is open
---------------------------

* The locked bench fails on eco3 (15 of 16): its commit run writes a random value to 0x0A8 as an unlisted address and
  expects 0 back, where the specification puts ``X_DEAD``. The revision's bench moves that test to 0x0AC and passes.
  This stands in the pending list.
* The proof that eco3 equals the grade with ``X_DEAD`` held at 0 (``make equiv-x-dead-held``) ended inconclusive at
  its 1,800 s budget. The held copy's netlist is proved equal to its own RTL, and the locked cases at ``X_DEAD`` = 0
  give release 2.0's words on eco3 in the revision's bench.
* The metal-only attempts were judged on the flow's timing only, not by sign-off.
