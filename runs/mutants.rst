Mutants and the first bench gaps
================================

The sign-off command's mutant check draws 30 mutants over all modules and 20 more in control logic, and first runs
the bench on the RTL as Yosys reads it.

First run: the bench failed on the Yosys reading
------------------------------------------------

With no mutant on, the workload run failed on three track words whose y peak count was one off::

    ERROR at 67443.8 ns: workload event 1 (sequence 1): track word 0fe2a2850a142850 is not among the 20 expected

Comparing internal signals of the two simulations traced it to the triplet former's curvature
``c = xf + xl - 2*xm``, built from the low bit of the signed ``b``. A one-bit select of a signed element was
zero-extended in simulation and sign-extended by synthesis, so every candidate with an odd ``b`` had ``c`` off by 2 in
the netlist, which moved a stereo entry across a window edge now and then. The netlist would have been wrong in
silicon. The select now zero-extends explicitly. Out-of-range indices in the projector were made provably in range at
the same time.

Second run: 25 of 30
--------------------

=========  ==================================  ===========================================================
mutant     place                               test added
=========  ==================================  ===========================================================
6          clone list entry 9, one index bit   ``near_cut_full`` event 2: twelve clone pairs near the cut
23         tie among equal middle hits         ``search_edges``: 2 to 8 equal middle hits below the midpoint
28         lane 2 tolerance, low bit           ``search_edges``: odd ``tol_search`` with hits exactly at it
94         lane 0 sign of ``c`` not loaded     ``search_edges``: strongly curved tracks
=========  ==================================  ===========================================================

The workload run also fails now when ``event_cycles * lanes`` exceeds the specification's 6,300.

Result
------

28 of 30 over all modules and 19 of 20 in control logic, on the same draw, with the bench at about 21 s for its nine
runs.

Mutant 26 (``stereo_proj.sv``) made the next track's stereo prediction wait for the current search to end. Results
were unchanged and the projector is not the bottleneck of the workload, so it survived until the specification gained
a projector rate (50 cycles a track on average at about six entries a window) and the workload run a check of it on
``projector_load``, whose 90 tracks an event keep the projector busier than the lanes. The RTL takes 45 cycles a
track there (8,143 cycles for 180 tracks), and the mutant about 16 more, which now fails the run.

Survivors 17 and 96
-------------------

Two mutants survive, 17 in ``search_core.sv`` and 96 in ``search_lane.sv``. Neither changes anything at the ports in
the functional mode, so no test can catch them, and the bench is left as it is. Proofs that both equal the RTL
were tried instead, and neither came to an answer.

Mutant 17 holds the lanes' term of ``search_idle`` at idle. The flag only decides when a committed set is applied,
which the specification allows at an event boundary at which no stage holds work. A lane holds work only of an event
whose candidates it took from a case queue, and that event's end records stand behind those candidates in the
queues. Until the end record has left the search side, the triplet former still holds the event (it is forming it or
its queue is not empty), or the dispatcher holds one of its end records, or the merge holds its close, or the end
record waits in the output register. Each of these already keeps the idle condition low, so the lanes' term never
decides it. The ``commit`` run commits with events in flight and checks that every event ran on exactly one set, and
the mutant passes it, as the argument says it must.

Mutant 96 lets lane 1's probe index register load in cycles without a valid compare, so that between searches it
holds 63 instead of the last probe. The register drives the lane's bank address and the index and range flag of the
compare pipeline. The crossbar passes a lane's address to a bank only in a cycle for which the lane asked for that
bank a cycle earlier, and each such request is followed by a load of the index through the valid branch. The
pipeline's copies are read only under a valid compare. With ``scan_en`` high the layer registers' clock gates open
and the difference could reach a track word, but ``scan_en`` is 0 in the functional mode, and the proofs hold it
there.

Proofs
~~~~~~

``tests/mutants/17.patch`` and ``tests/mutants/96.patch`` write each mutant as a change of the RTL, 96 for lane 1 alone
(``PHASE`` 1) as drawn. ``make mutant-proof`` applies the patch to a copy of the RTL, synthesizes the copy with every
register kept, and proves the netlist first against the mutated RTL and then against the unchanged RTL, from reset.
We prove 96 on ``search_core``, the smallest module that holds both the lane and the crossbar, with all its inputs
free.

======  ==============================================================  ===================  =====================
mutant  command                                                         against the mutant   against the RTL
======  ==============================================================  ===================  =====================
17      ``make mutant-proof PATCH=tests/mutants/17.patch``              equivalent           no answer in 1,585 s
96      ``make mutant-proof PATCH=tests/mutants/96.patch``              equivalent           no answer in 1,691 s
        ``MUTANT_TOP=search_core``
======  ==============================================================  ===================  =====================

The result lines of the second proofs are kept with the tool notes (``tools/README.rst``, log excerpts).

The first proofs pass, so each mutated netlist equals its own RTL and the open step is the mutation itself. In 17
every register pairs with its namesake in the states that the design reaches, and the two designs part only in
states that it never reaches, so the proof needs an invariant that ties the lanes' work to the former's queues and
the dispatcher's end records. In 96 the probe index itself differs between searches, and the proof needs one that
ties each bank grant to a valid index. The checker found neither. Smaller forms of 96 (lane 1 with the crossbar
alone, and the two synthesized netlists against each other) gave no answer within 20 minutes either, and the
sign-off command's own attempt at each, held to 20 s of processor time, did not finish.

An undecided proof is not a pass, so both mutants stay survivors. They cost nothing at the bars: the check passes
with 29 of 30 over all modules and 19 of 20 in control logic.

The 100 MHz grade
-----------------

The mutant check of ``make function`` ran on the grade's RTL at commit 1c0a84e, once on the default cores and once
with ``-j 4``. Both runs drew the same mutants and gave the same result:

=======  ========  =================  =========  =========  ==============
draw     caught    proved equivalent  set aside  survivors  score (bar)
=======  ========  =================  =========  =========  ==============
all      26 of 30  1 (28)             1 (10)     4          86.7% (85%)
control  19 of 20  0                  0          1          95% (70%)
=======  ========  =================  =========  =========  ==============

Mutants 28 and 10 were replaced by further draws, so the draw over all modules runs to number 31. Five mutants
survive. Three change nothing at the ports in the functional mode, and two can be seen there:

========  ========================  ===============================================  ====================================
mutant    place                     change                                           outcome
========  ========================  ===============================================  ====================================
15        ``sync_2ff.sv:13``        second flop of the core's reset synchronizer     visible, ``make mutant-tests``
                                    without its reset                                (reset release) fails on it
17        ``rst_sync.sv:35``        APB synchronizer, test-mode input of the output  equivalent, proved
                                    select held at 0
18        ``search_core.sv:124``    lanes' term of ``search_idle`` held at idle      equivalent by argument, proof open
                                    (1.1's 17)
29        ``search_lane.sv:84``     lane 0, bit 14 of the lower near-cut bound held  visible, ``make mutant-tests``
                                    at 0 in the test of the tag-0 prediction         (near cut) fails on it
95        ``search_lane.sv:445``    lane 1's probe index loads without a valid       equivalent by argument, proof open
                                    compare (1.1's 96)
========  ========================  ===============================================  ====================================

The patches of 1.1's 17 and 96 are now ``tests/mutants/18.patch`` and ``95.patch``, and every survivor has its
patch there under its new number.

Mutant 15
~~~~~~~~~

Without its reset the second flop samples the first one at every ``clk`` edge. If ``clk`` has an edge while ``rst_n``
is low, that edge loads the first flop's 0 and the mutant behaves like the RTL from then on. Every core reset of the
bench holds three or more edges, so the bench cannot see it. Since both resets may be asserted at any time, a reset may also hold
no ``clk`` edge at all (a pulse shorter than a period, or ``rst_n`` pulsed while ``clk`` is stopped). The flop then
keeps its 1, the units' reset flops take it at the first edge after the release, and the units leave reset at that
edge instead of the third. One edge later the flop's own 0 arrives and resets them again.

The specification releases the core through two synchronizer flops and one more flop for each unit.
``tests/reset_release_tb.sv`` counts the ``clk`` edges since ``rst_n`` rose and compares all nine unit resets with
that count every nanosecond, through the power-up reset, a reset between two edges, one over a single edge, one over
four edges and one while ``clk`` is stopped. It checks the register file's reset against two ``pclk`` edges in the
same way, and ``hit_ready``, ``trk_valid`` and ``apb_pready`` low in reset. With the mutant the units' resets rise
one edge after the release in both resets without an edge::

    ERROR: tests/reset_release_tb.sv:71: core unit resets are 111111111 at 542.5 ns, expected 000000000 (1 clk edges since rst_n rose)
    RESET RELEASE FAIL, 20 errors

We did not find out whether the one early cycle changes anything at the ports. The test checks the release where the
specification states it, on the units' reset nets. The proof of the mutant against the RTL
(``make mutant-proof PATCH=tests/mutants/15.patch``) gave no answer in 1,800 s.

Mutant 17
~~~~~~~~~

The mutant sits in the test-mode branch of the APB synchronizer's output select. ``test_mode`` is 0 in the
functional mode, so the select always passes the synchronized release and the mutant cannot act. The proof on the
whole block with ``test_mode`` and ``scan_en`` held at 0 passes both steps, the second in 28 s, so the mutant is
equivalent in the functional mode. The sign-off command's own attempt did not prove it, so the check still counts it
as a survivor.

Mutant 29
~~~~~~~~~

The lower bound ``cut - margin`` has bit 14 set when it lies between -16,384 and -1 or between 16,384 and 32,767. In
those ranges the mutant's bound lies 16,384 lower, so lane 0 takes a case-1 track whose tag-0 prediction lies up to
16,384 below the window as near the cut. The flag decides the clone filter, so such a track can be listed as a sent
near-cut track or dropped as a clone, which changes the track words. No event of the bench shows this at the
ports.

``tests/near_cut_tb.sv`` runs four events on the default configuration with their cuts at -100, -8,100, 16,500 and
29,900. Each has eight case-1 first hits from ``cut - margin`` upwards whose tag-0 predictions fall up to about 20
below the window. At every search start of every lane the test compares both near flags (of the first hit and of the
tag-0 prediction) with the plain ``|x - cut| <= margin``, and it fails when a lane never sees a prediction below the
window. Each lane takes 48 starts, 20 of them below the window. With the mutant lane 0 flags all 20 as near::

    ERROR: tests/near_cut_tb.sv:65: lane 0: prediction 29833 near cut 29900 (margin 64) is flagged 1 at 11255.0 ns
    NEAR CUT FAIL, 20 errors

The test reads the flags inside the lanes. A test at the ports would need a clone pair through lane 0 and its words
from the reference model, which we have not written.

Mutants 18 and 95
~~~~~~~~~~~~~~~~~

The arguments for 1.1's 17 and 96 above still hold. The core reset now reaches the units through nine copies, but
all copies leave reset at the same edge, so the former, the dispatcher, the merge and the lanes start together as
before. The lane's later changes (Booth multiples, registered windows, compare operands taken in the read stage)
leave the address pipeline as it was, and the index copies of the pipeline are still read only under a valid
compare.

Proofs and tests
~~~~~~~~~~~~~~~~

======  ==============================================================  ===================  =====================
mutant  command                                                         against the mutant   against the RTL
======  ==============================================================  ===================  =====================
15      ``make mutant-proof PATCH=tests/mutants/15.patch``              equivalent           no answer in 1,800 s
17      ``make mutant-proof PATCH=tests/mutants/17.patch``              equivalent           equivalent, 28 s
18      ``make mutant-proof PATCH=tests/mutants/18.patch``              equivalent           no answer in 1,380 s
95      ``make mutant-proof PATCH=tests/mutants/95.patch``              equivalent           no answer in 1,680 s
        ``MUTANT_TOP=search_core``
======  ==============================================================  ===================  =====================

As in 1.1, the proofs of 18 and 95 end with the checker's search for a relation between the registers used up, so
both stay survivors. The verdict lines of the second proofs are kept with the tool notes, as those of 1.1 are.

``make mutant-tests`` runs both tests on the RTL in about two seconds, and ``make test`` now includes it. With
``PATCH=tests/mutants/NN.patch`` it runs them on a copy of the RTL with that mutant in. Each of 15 and 29 fails its
own test, and both tests pass with 17, 18 and 95 in.

The check passes with 26 of 30 over all modules and 19 of 20 in control logic.

Window edges
------------

A lane finds a hit when ``|x - p| <= tol``, and the locked bench did not catch an off-by-one error in that compare.
``tests/window_edge_tb.sv`` now checks the edges at the ports. It plays case ``window_edge`` (``make cases``), whose
tracks each carry one searched hit exactly ``tol`` or ``tol + 1`` from the prediction, below or above it, in each
searched layer of both seeding cases. The curvatures are 0, 32, -32, 33, -33 and 60, so the doubled tolerance of
``|c| > 32`` is crossed from both sides, and ``tol_search`` runs through 16, 0, 1, 170, 1365, 2730 and 4095 (8,190
when doubled), committed over APB between groups of events. Tracks lie far enough apart that only their own hits are
within reach, and every track has exact hits in its other two searched layers. A hit at the edge therefore gives a
six-hit track, and one past it a five-hit track that names the layer it missed. From 1365 on, some events also place
tag-0 entry ``m - 1`` at ``tol`` or ``tol + 1`` below a case-1 track's tag-0 prediction, which drops the track or keeps
it. The generator checks each track's outcome in the model against the rule, and the test compares every track word,
trailer and counter with the model's.

The ports do not show which lane searched a candidate, so single-lane copies show that every lane meets the edges.
Each copy is one line in ``search_lane.sv``, run with ``make mutant-tests PATCH=tests/mutants/NAME.patch`` at commit
a141e97:

==============================  ====================================================  ==========================
patch                           change                                                window edge test
==============================  ====================================================  ==========================
(none)                          the RTL                                               pass, 153 events, 1,248
                                                                                      track words, 466 us
``window_edge_closed``          found test ``<`` in every lane                        fail, 1,025 errors
``window_edge_wide``            found test ``<= tol + 1`` in every lane               fail, 1,008 errors
``window_edge_lane0_below``     lane 0, ``<`` for hits below the prediction           fail, 250 errors
``window_edge_lane1_above``     lane 1, ``<= tol + 1`` for hits above it              fail, 90 errors
``window_edge_lane2_double``    lane 2, doubled tolerance ``2 * tol_search + 1``      fail, 101 errors
``window_edge_drop``            case-1 drop window one wider in every lane            fail, 37 errors
==============================  ====================================================  ==========================

For example, with the found test closed, a hit exactly at the edge is missed::

    ERROR: tests/flint_ports.svh:48: event 0: track word 0280000000000000 (case 0, missing layer 5) is not expected at 6155.0 ns
    WINDOW EDGE FAIL, 1025 errors

The test takes under 3 s, and ``make mutant-tests`` about 5 s with all three tests. The reset release and near-cut
tests pass with each of these copies, and the window edge test passes with 17, 18 and 95. On the same RTL the locked
bench's ``test=cases``, run by the simulator directly, passed with ``window_edge_wide``, ``window_edge_lane2_double``
and ``window_edge_drop`` in, and failed with the two closed copies.

Two edges stay unchecked. Entry ``m - 1`` is never placed above a case-1 prediction: lying below the cut it would be
the nearest tag-0 hit, so the first drop rule would drop the track whichever way the second decides. The drop edges
are only placed from ``tol_search`` 1365 on, since a nearer entry ``m - 1`` seeds a case-0 twin of the track.
