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
the functional mode, so no test can catch them, and the bench is left as it is. We tried to prove both equal to the
RTL instead, and neither proof came to an answer.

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
