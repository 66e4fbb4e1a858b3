Clock tree on the compact outline
=================================

The tree stage must leave a mean ``clk`` insertion of at most 3.0 ns at ss, with the spread, port, gated and SRAM
windows and the hit port's slack of the tree check (``flow/tree_corner.tcl``). The stock tree misses the insertion on
every trial placement, and no designed tree has passed yet. This record gives what was measured and where the designed
trunk stands. The stage (``flow/cts.tcl``) still builds the stock tree.

Stock tree
----------

The trial placements were run through the whole tree stage, repair included, with the flow's settings:

=====================  ==========  ========  ===========  =========  ===========  =============  ============
placement              mean (ss)   spread    port offset  gated gap  SRAM offset  hit setup ss   hit hold ff
=====================  ==========  ========  ===========  =========  ===========  =============  ============
trialB (lane 466)      3.407       0.125     +0.039       +0.011     -0.103       -0.023         -0.006
trialA (lane 430)      3.689       0.194     -0.038       -0.005     +0.115       +0.044         -0.037
trialC (density 0.5)   3.975       0.145     -0.048       +0.022     -0.338       +0.001         +0.014
=====================  ==========  ========  ===========  =========  ===========  =============  ============

All figures are in ns, from the tree check's reports of the placements under ``/var/cache/flint_hse/build``. Besides
the insertion, the hit port's hold at ff misses on all three, although the stage's own repair ends with a worst hold
slack of -0.00 ns on trialB. The repair reads the constraints before the parasitics and the check reads them after, so
the input delays take a different reference register. Reading the constraints between two estimates in
``flow/cts.tcl``, as the check does, is the likely cure, but it has not been run.

With ``-clone_clock_gates`` the tree builder made 88 copies of gates on trialB, and the tree alone (no repair) came out
at a mean of 3.536 ns, spread 0.252 ns, so cloning by the builder alone does not help on this placement.

Where the time goes
-------------------

In the stock tree a west port register sees 15 cells from the pin, and reaches 2.3 ns at the region level. The
root's first cells wander (841,14 to 1051,362 to 1226,677 to 889,860 um) before they turn west. Behind a clock gate the
gate's loads span half the die: each of the twelve queue gates of the stereo projector drives 104 registers from
x 1,558 to 2,638 um and from the south edge to the north, and the configuration gate drives 572 registers along the
whole south band. The gates stand near their enable logic at the south edge, so their trees run 1,500 um after the
gate.

At ss a ``clkbuf_16`` is slow even lightly loaded: 0.34 ns into 0.05 pF, 0.39 ns into 0.19 pF and 0.71 to 0.78 ns
into 0.43 pF (1,060 um of clock wire estimate at about 0.18 fF/um). A ``clkinv_16`` takes 0.15 to 0.20 ns into 0.06 to
0.13 pF. A trunk of inverters with a repeater every 300 to 450 um runs at about 0.6 ns/mm, and the farthest registers
(north of the east band) lie 3.1 mm from the pin, so the trunk alone takes about 1.8 ns there before a gate (0.35 to
0.45 ns) and a local tree (0.3 to 0.5 ns).

Designed trunk
--------------

``flow/clock_trunk.tcl`` builds the trunk from the macro plan (``2_3_macro_plan.tcl``), the macros' heights and the
placed registers:

- Registers go to their band (west, lane, middle, east by x, the south band below its top edge) and each band is cut
  into regions of about ``TRUNK_TAP_SINKS`` registers, in rows, with two columns in the lane band. On trialB that gives
  25 regions.
- Each clock gate gets one copy for each region that holds at least ``TRUNK_GATE_SINKS`` of its registers, at their
  median. Smaller groups join the nearest copy in their band.
- A region's ungated registers and SRAM clock pins hang on a free tap, its gate copies on a gated tap.
- The root stands at the pin. A spine runs in the corridor between the macro rows nearest the middle of the taps (y
  627 or 1,183 um on trialB), with a hub where it crosses each band. Hubs drive the band's branches, branches the taps.
  Long edges get repeaters, and each tap's edge takes one more where the count of inverters would be odd.
- The tree builder then builds the trees below the taps and the gate copies, with ``-clk_nets``.
- Since each listed net is balanced on its own, a last step adds buffers in front of the early taps and gate copies
  until they end near the latest one.

Attempts on trialB, tree only (no repair), estimated wires at ss. t4 and t5 used ``TRUNK_TAP_SINKS`` 500,
``TRUNK_GATE_SINKS`` 8, ``TRUNK_SEGMENT`` 450, ``TRUNK_BRANCH_TAPS`` 4, ``TRUNK_LEAD`` 0.1 and ``TRUNK_TOLERANCE``
0.03, with ``clkbuf_1``, ``clkbuf_2`` and ``clkdlybuf4s15_1``, ``s25_1``, ``s50_1`` as padding. The script that
made t5 is the committed ``flow/clock_trunk.tcl``, run in a session of its own between the stage's reading of the
placed database and its tree.

===  =====================================  =====  ======  =========  =========  ===========  ================
run  trunk                                  mean   spread  gated gap  SRAM       port range   units before pad
===  =====================================  =====  ======  =========  =========  ===========  ================
t1   ``clkbuf_16`` nodes, 49 taps, 282      3.799  2.363   +0.373     3.10-3.96  -0.55/+0.42
     gates and copies, no padding
t3   ``clkinv_16`` nodes, repeaters every   2.968  2.154   +0.317     2.23-2.92  -0.33/+0.13  2.02 to 4.16
     450 um, no padding
t4   as t3, copies kept within their band,  5.067  0.418   +0.021     4.87-5.14  -0.06/+0.06  1.83 to 4.18
     ``sdlclkp_4``, padding (target moved)
t5   as t4, padding to a fixed target       4.139  0.581   -0.166     3.88-4.46  -0.13/+0.39  1.83 to 4.18
===  =====================================  =====  ======  =========  =========  ===========  ================

The trunk of inverters brings most registers to about 2.0 to 2.8 ns, well under the stock tree, but the latest units
end at 3.8 to 4.2 ns: the y histogram's gates, the track output's list gates and a copy of the configuration gate that
drives 384 registers in one region of the south band, all far east or behind a heavy gate. Padding every other unit to
them puts the mean above the stock tree's. The padding also overshoots where it stands in front of gate copies that
share a tap net, so that the latest unit moved from 4.18 to 4.51 ns in t5.

Open
----

- No tree passes the check; the stage keeps the stock tree, and ``flow/clock_trunk.tcl`` is not called by it.
- The trunk's far branches need fewer and lighter stages: hubs now drive up to seven loads (0.47 ns), and the parity
  repeater at a tap costs another 0.18 ns. Feeding gate copies one level above the free taps would let the gate's
  delay replace padding on the ungated side.
- Gate copies need an upper size as well, so that no copy drives hundreds of registers.
- The padding should act on taps alone, with the gate copies of a region balanced by the tree builder or by sizing.
- The repair and the check should read the constraints in the same order (hit hold at ff above), not yet run.
- Nothing here was timed at ff, repaired, or run on trialA.
