Congestion at the lane channel's south mouth
============================================

The first global route on met1 to met4, with 0.45, 0.35, 0.1 and 0.1 of the capacity of met1 to met4 kept back for
the detailed router, ended with 226 gcell edges over that capacity by 235 tracks, all within the raw capacity::

    [INFO GRT-9010] 226 gcell edges exceed the adjusted capacity by 235 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (786.6, 165.6) (814.2, 193.2) um: 107% of what detailed routing can fill

The congestion map (``flow/congestion_map.py``) put the overflow in two places: the corner where the lane channel
meets the south band, beside the bottom-right corner of ``u_xbank0``, and a vertical strip below the bottom-left
corner of ``u_xbank1`` down to the core edge. Most nets there were the lanes' own logic and gated clock nets. The
placer had packed the three lanes at the south end of the channel at a density of 0.55, where every wire between the
south band and the rest of the die also passes, together with the lowest banks' bottom-edge pins (port 0 and
``addr1[7:4]``).

Two changes followed, one at a time. A target density of 0.45 spread the lanes further up the channel and into the
empty bands and removed the strip below ``u_xbank1``. A soft blockage over the channel's south mouth, from a halo
below the lowest x banks to the channel mouth above their bottom edge, then kept the lane logic out of the junction.
A density of 0.40 was tried on top and kept nothing: the overflow stayed at single gcells and the slack after the tree
fell, so 0.45 stands.

============================  ==============  ===========  ============  =========
run                           overflow         WNS at GR    WNS after    hold (ns)
                              (edges/tracks)   (ns)         tree (ns)
============================  ==============  ===========  ============  =========
density 0.55                  226 / 235        +1.10        +1.06         +0.10
density 0.45                  101 / 112        +0.85        +0.29         +0.10
density 0.45, mouth blocked   50 / 51          -1.07        -1.02         +0.10
density 0.40, mouth blocked   46 / 47          +0.93        +0.20         +0.10
============================  ==============  ===========  ============  =========

The misses with the mouth blocked were the reset's crossing bound, whose cause lay in the constraints (see the record
of the reset budget). What was then left lay on single gcells inside the lane channel, one track over the kept-back
capacity each, among the lanes' densest logic. Layer adjustments of 0.3 on met2 or 0.4 on met1 only moved it between
directions, and more congestion rounds of the global route changed nothing, so the adjustments stay as they are.

Sites kept free beside every cell during global placement (``GPL_PADDING``) thin out the pins of that logic, and are
dropped again before legalization, so the rows are not spent on them. One site halved the overflow and two left
nine edges; three made it worse again, with less slack, so two stands. The first two rows come from the synthesis
before the synchronized resets were kept apart (record of the reset crossing), the last two from the one after it:

============================  ==============  ===========  ============  =========
padding (run 8 RTL)           overflow         WNS at GR    WNS after    hold (ns)
                              (edges/tracks)   (ns)         tree (ns)
============================  ==============  ===========  ============  =========
none                          62 / 66          +0.75        +0.93         +0.10
1 site                        32 / 32          +1.14        +0.40         +0.10
2 sites                       9 / 9            +0.62        +0.39         +0.10
3 sites                       30 / 30          +0.44        +0.17         +0.10
============================  ==============  ===========  ============  =========

The nine that remain are single gcells in the lane channel at the height of ``u_xbank2`` and ``u_xbank3``, and in the
south band below the stereo banks. They are within the raw capacity, the router's own check calls the design
routable (``GRT-9041``), and detailed routing ends with no violation.

Residual overflow of the signed-off base
----------------------------------------

The global route of the base (runs 9 and 10, the same database) leaves these nine gcell edges one track over the
capacity kept back for the detailed router. Boxes are in microns, from ``5_1_grt_congestion.rpt``. The lane channel
runs from x = 775.1 to 1,241.5 um, between the western and eastern stacks of x banks.

=========  ==========================================  =================  ===========================================
direction  gcell (x1, y1) to (x2, y2)                  capacity / usage   where
=========  ==========================================  =================  ===========================================
vertical   (917.7, 793.5) to (924.6, 800.4)            10 / 11            lane channel, beside ``u_xbank2`` and 3
vertical   (1,035.0, 1,104.0) to (1,041.9, 1,110.9)    15 / 16            lane channel, upper lanes
vertical   (1,041.9, 1,104.0) to (1,048.8, 1,110.9)    16 / 17            lane channel, upper lanes
vertical   (1,069.5, 1,104.0) to (1,076.4, 1,110.9)    16 / 17            lane channel, upper lanes
vertical   (1,076.4, 1,104.0) to (1,083.3, 1,110.9)    10 / 11            lane channel, upper lanes
horizontal (1,966.5, 138.0) to (1,973.4, 144.9)        14 / 15            south band below the stereo banks
horizontal (2,325.3, 41.4) to (2,332.2, 48.3)          15 / 16            south band below the stereo banks
horizontal (2,325.3, 69.0) to (2,332.2, 75.9)          15 / 16            south band below the stereo banks
horizontal (2,325.3, 103.5) to (2,332.2, 110.4)        14 / 15            south band below the stereo banks
=========  ==========================================  =================  ===========================================

Starting detailed routing with no overflow is the flow's working rule, not a target of the specification, and the
detailed route of the base ends with no violation. The ECOs reroute nets of the lanes, so five of these edges lie where
their new wires run, and the router's violation count after each ECO is the figure to watch there.
