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

Two mutants survive and are listed here as weaknesses of the bench:

* 17, ``search_core.sv``: the lanes' term of ``search_idle`` stuck at idle. By reasoning, every cycle in which a lane
  holds work is also covered by another term of ``search_idle``, so the mutant looks equivalent, but the proof that
  the sign-off command tried did not finish, and none of ours was made.
* 96, ``search_lane.sv``: the probe index register also moves in cycles where no compare is valid. By reasoning it is
  read only under a valid compare and reloaded at each start, so it looks equivalent at the ports. Not proved.
