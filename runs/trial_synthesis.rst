Trial synthesis and lane count
==============================

The first synthesis of the whole RTL, with all nine macros, was run at three, four and five search lanes to set
``N_LANES``. Synthesis targeted 12.5 ns at the slow corner (ss, 1.60 V, 100 C) with the flow's constraints, and
counted every cell of the flat netlist, clock gates and the nine macros included.

=====  ======  =========  ============  ====================================
lanes  cells   registers  area (um2)    worst path by the synthesis estimate
=====  ======  =========  ============  ====================================
3      41,447  12,361     2,455,558     triplet former window pointer to the case-0 coefficient register
4      45,096  13,064     2,491,386     projector multiplier to its prediction register
5      49,123  13,767     2,526,833     projector queue read pointer to the excess strobe
=====  ======  =========  ============  ====================================

Three lanes come nearest the planned 37,000 cells, so the block is built with three. Each lane costs about 3,700
cells. The rest is over its plan mainly in the triplet former (about 10,700 cells against 6,500, most of it in the two
candidate queues and the window buffers) and the stereo projector (about 9,000 against 3,500, of which the twelve-entry
x-track queue is about 2,600).

Throughput at three lanes
-------------------------

The budget was worked again for three lanes before they were adopted. Each lane takes one candidate every 24 cycles,
so 256 candidates take 256 x 24 / 3 = 2,048 cycles, against 2,100 allowed (6,300 / 3), which leaves 52 cycles for the
start and drain of a burst. The three lanes sit at the three phases of the search step, so no two of them ever want
one bank in the same cycle and no bank conflict adds to this. The loader needs 1,536 cycles for a full event and the
projector about 54 cycles per accepted track, both well inside 2,048. A unit test of the search side with a former
that always had a candidate ready gave 2,040 to 2,061 cycles per 256-candidate event at three lanes (about 6,150
cycles times lanes). The figure that counts is the testbench's sustained workload.
