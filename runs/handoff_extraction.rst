Hand-off parasitics: the final stage's extraction against sign-off's
=====================================================================

In release 2.1 the hand-off timing report of eco3 (``runs/handoff_100mhz_eco3.rst``) failed setup at ss by
0.013 ns on the clone filter's path, from ``u_back_core.u_trk_out.scan_index[1]`` to the clock gate of list entry
13, while sign-off passed the same layout. The report timed the final stage's own parasitics, and the SPEF files of
the hand-off came from the same extraction. Sign-off extracts afresh and gives that endpoint +0.224 ns. The +0.210 ns of
``runs/eco3.rst`` is the worst endpoint of the same start in sign-off, the gate of list entry 1, which the final
stage's parasitics give +0.001 ns.

Everything here was run on release 2.1's eco3 database (``build/flint_hse_eco3/6_final.odb`` and its DEF, built from
commit 3cf75d0 in run 29) and on run 29's sign-off folder of ``flint_hse_100mhz-eco3``. The hand-off trial ran the
flow of commit 167f7f1.

Cause
-----

Both extractions read the same layout, since sign-off reads the final DEF. Both take the kit's
``rules.openrcx.sky130A.max.calibre`` at ss and ``min`` at ff, and each of these files holds one model, which both
use. The timer is not the cause either: the flow's timer on sign-off's SPEF gives the path +0.223 ns against sign-off's
+0.224 ns. What differs is the extractor. The final stage uses the layout tool's own, and sign-off uses OpenROAD's,
with the kit's resistance for each cut.

On the path the difference is in the data wires. The clock arrives about 90 ps earlier at both ends, so that with
the reconvergence pessimism the clock costs only 12 ps of the 236 ps, and the data takes 0.223 ns longer:

=================================  ===========  ==================
ns                                 final stage  sign-off's SPEF
=================================  ===========  ==================
launch clock at ``scan_index[1]``  3.153        3.242
data, Q to the gate's GATE pin     8.358        8.135
capture clock at the gate          12.183       12.274
clock reconvergence pessimism      0.170        0.179
slack                              -0.013       +0.223
=================================  ===========  ==================

The 25 data nets of the path carry 345.7 fF in the final stage's SPEF and 319.6 fF in sign-off's (+8.2%). Short
nets gain the most, the clock tree's trunk nets come out lighter, and resistance is about 3% lower throughout:

=========================================  ============  ===============  =============  ================
net                                        C final (fF)  C sign-off (fF)  R final (ohm)  R sign-off (ohm)
=========================================  ============  ===============  =============  ================
``_01932_``, 1.6 um of met1, two vias      0.471         0.315            20.9           21.7
``_03119_``, fanout 7                      12.04         9.74             211.0          219.1
``net22138``, buffer, fanout 10            53.25         50.33            517.2          533.8
``net21029``, last buffer to the gate      41.78         40.16            386.0          388.4
``clknet_0_clk``, clock root               124.66        135.28           226.0          265.0
``clknet_5_6_0_clk``, clock trunk          103.54        118.54           228.0          252.6
=========================================  ============  ===============  =============  ================

Over the whole block the final stage's extraction gives the signal nets 5.0% more capacitance (the median net 18%
more) and the clock nets 3.9% more, with their trunks 7 to 13% less.

We then extracted parts of the layout alone with both extractors. Straight lines on met1 to met4, alone and in pairs
at minimum pitch, agree within 2.3%. Vias do not: the final stage's extractor adds 0.044 fF for each ``L1M1_PR``,
0.072 fF for each ``M1M2_PR``, 0.083 fF for each ``M2M3_PR`` and 0.064 fF for each ``M3M4_PR``, where OpenROAD adds
nothing. Then 24 of the path's nets were taken with their routing out of the DEF:

===================================================  ===========  ========
capacitance of the 24 nets (fF)                      final stage  OpenROAD
===================================================  ===========  ========
the nets and their own cells alone                   173.2        166.3
with the 9,861 cells placed around them              184.5        166.3
in the design                                        311.5        285.2
===================================================  ===========  ========

So of the 26.2 fF difference, 6.9 fF comes with the nets' own vias and pins, 11.3 fF from the cells' metal under the
wires, which OpenROAD's extractor does not see at all, and 8.0 fF from the neighbouring nets. The rules define
capacitance for lines over, under and beside other lines. They define none for vias or for the cells' own metal, and
the final stage's extractor adds figures of its own for both. A via's pads lie on the net's own wire, and its li1 pad
lies on the cell's pin, whose capacitance is already in the Liberty pin capacitance, so the via part counts metal
twice. The cells' metal does load a wire, but sign-off does not count it. None of the extractor's settings brought
its figure to sign-off's (``tools/README.rst``).

Fix
---

The hand-off now delivers OpenROAD's extraction, made from the final DEF with each corner's rules and the kit's cut
resistances from its Magic technology file (``CUT_RESISTANCE``), which is how sign-off extracts. The flow's own tool
was seen to fail here, in that it does not give the kit's rule-based extraction on this layout. The Liberty views,
the SDC's reference registers and the timing reports are all made on these SPEF files, so the reports time what is
delivered. On this database the three SPEF files equal sign-off's except for the date line. The final stage keeps its
own extraction, and ``make handoff-excerpt`` now times the same reports on it as well and sets their worst paths beside
the hand-off's and sign-off's, read from sign-off's timing folder. A missing sign-off report, an empty one, one whose
last path has lost its slack line, and a slack line it cannot read each stopped the excerpt with an error.

The trial ran ``make BUILD_DIR=build/eco3 FINAL_FROM=7_eco -o build/eco3/6_final.odb -o build/eco3/6_final.gds
SIGNOFF_TIMING=build/signoff_eco3/timing HANDOFF_EXCERPT=build/eco3/handoff_excerpt.rst handoff handoff-excerpt``
on a copy of the database and of sign-off's timing folder. The excerpt's table:

=====  =====  ============  ===========  ========  ========
mode   check  corner        final stage  hand-off  sign-off
=====  =====  ============  ===========  ========  ========
func   setup  ss_100C_1v60  -0.013       0.065     0.065
func   hold   ff_n40C_1v95  0.047        0.036     0.036
shift  setup  ss_100C_1v60  0.326        0.466     0.468
shift  hold   ff_n40C_1v95  0.047        0.036     0.036
=====  =====  ============  ===========  ========  ========

With the hand-off parasitics every path meets in both modes, and the worst paths are sign-off's: ``hit_last`` into
its port register for setup in the functional mode, ``rst_n`` into the configuration request's synchronizer in the
shift mode, and ``hit_valid`` for hold in both. The final stage's worst setup path is the clone filter's, at -0.013 ns.
The views read back in a fresh session, where the hand-off SDC without port drivers gives 0.116 ns in the functional
mode and 0.526 ns in the shift mode.

Margin for closure
------------------

The flow's timer timed every endpoint with less than 3 ns of slack on both extractions. For setup at ss the
final stage's parasitics give a median endpoint 0.122 ns less slack than sign-off's, and up to 0.328 ns less on
wire-heavy paths. They give more slack at 339 of 4,721 endpoints, by up to 0.183 ns on the SRAM reads into the triplet
former, which have 1.5 ns. Among the 494 endpoints within 1 ns of failing in sign-off, none reads more than 0.035 ns
better on the final stage's parasitics. For hold at ff the final stage reads better at most endpoints, by 4.5 ps at
the median and up to 0.057 ns, and by 0.011 ns on the worst path, at the hit port.

The setup difference is pessimism of the final stage's extraction against sign-off, part of it counted twice, so
closure need not cover it. A layout that meets setup on the final stage's parasitics meets it in sign-off to within
5 ps on every path within 0.5 ns of the limit, which the repair's ``SETUP_MARGIN`` of 0.1 ns covers. For hold the
final stage's figures are slightly optimistic, and closure needs 0.06 ns of hold margin over them, which the repair's
``HOLD_MARGIN`` of 0.1 ns gives. The hit port is the exception that matters: its hold slack at ff is 0.036 ns in
sign-off and 0.047 ns on the final stage's parasitics. The tree check of release 3.0, which is to measure that slack
again on the final database against +0.05 ns, therefore needs 0.011 ns more when it takes the final stage's
parasitics, or else the hand-off parasitics.

Not checked
-----------

No sign-off was run for this record, and ``runs/handoff_compact.rst`` is not written yet, since the compact outline
has no release database. The extractions of single nets and test layouts were one-off sessions, not kept in the
flow. The Liberty views made on the new parasitics were read back but not compared with release 2.1's. The excerpt
takes sign-off's timing folder as given and cannot tell whether it belongs to the same database.
