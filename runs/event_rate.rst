Event rate at 40 accepted tracks
================================

Runs 59 to 64 give the block the event rate of the specification's section Event rate on events of about 40 accepted
tracks, and keep the power goal on the workload that now carries that load. Run 65 tried a finer grid of spare
cells. A bench trial on release 3.2's RTL drew the stereo hits at random.

Cause
-----

The sustained workload of release 3.1 had 16 to 21 accepted tracks an event. At about 40 the projector is busy for
about 1,944 of the 2,048 cycles of search (48.6 cycles a track), so it has almost no spare rate after a burst. The
x-track queue in front of it held twelve entries, and each event's end record takes one. A burst of more than about
twelve tracks filled it, ``xt_ready`` fell, the merge stopped taking tracks from the lanes and the search waited.

``make event-rate`` sends full events of 1,536 words with 256 candidates, 40 accepted tracks and six or seven entries
in every stereo window, back to back, and measures the mean over trailers 32 to 64, whose two ends close the same event
after the same history. It places the ten aligned positions in four ways: drawn, in rows of five on each side of the
cut, in rows that the two cases search at the same time, and in those rows at the end of the search. On release 3.1's
RTL, and with the queue's depth changed alone, it gave these cycles per event (limit 2,100):

=====  ========  =======  ================  ===================
depth  drawn     in rows  rows searched     rows at the end of
                          together          the search
=====  ========  =======  ================  ===================
12     2,092.3   2,383.5  2,673.6           2,839.3
16     2,053.0   2,297.6  2,514.8           2,655.4
20     2,048.2   2,211.9  2,349.2           2,471.8
24     2,048.2   2,140.4  2,201.6           2,164.3
28     2,048.2   2,103.8  2,149.1           2,077.0
32     2,048.2   2,079.6  2,121.8           2,077.0
40     2,048.2   2,056.1  2,081.2           2,077.0
48     2,048.2   2,056.1  2,055.0           2,077.0
=====  ========  =======  ================  ===================

From a depth of 28 the rows at the end of the search stay at 2,077.0: the projector ends such an event about 1,280
cycles after its search, and the loader, which has sent the next event but one's x words by then, waits about 480
cycles an event for the stereo half. The locked bench's new workload gave 2,495 cycles an event at a depth of 12.

Fix
---

A single queue of 48 (run 59) missed timing at placement by up to 2.36 ns at 528 endpoints, 496 of them in the
projector, the worst on its read of the queue (from ``queue_rd`` through the 48-way read mux and the prediction's start
to ``queue_count``). The depth was
therefore added as ``xtrack_store``, a first-in first-out store of 32 entries ahead of the queue of twelve, read only at
its head by its own output register, which takes a track straight from the input while the store is empty. 45 records
can then wait between the merge and the projector.

The store asserts that it is never written while full nor read while empty. ``make event-rate`` stops on each
assertion with ``PATCH=tests/store_write_full.patch`` and ``PATCH=tests/store_read_empty.patch``.

=========================  ==========================  ==========================
placement                  queue of 12 (release 3.1)   store of 32 and queue of 12
=========================  ==========================  ==========================
drawn                      2,092.3                     2,048.2
in rows                    2,383.5                     2,056.3
rows searched together     2,673.6                     2,064.2
rows at the end            2,839.3                     2,078.2
locked bench, workload     2,495 (7,485 at 3 lanes)    2,075 (6,225 at 3 lanes)
=========================  ==========================  ==========================

Power
-----

The store first had a clock gate for each entry, as the queue did (run 60). Synthesis and placement spread each
entry's 104 bits along the whole bus, so the split of each gate into subtrees of 30 registers within 200 um gave
about 20 copies a gate: 629 copies for the store and 228 for the queue, each a sink of the free-running tree. Sign-off
power rose from 144.2 mW (run 58) to 148.9 mW on release 3.1's workload and was 155.6 mW on the new one.

======  ==========================================  ===============  =========  ========  ========
run     change                                      power (mW)       clock      setup     hold
                                                                     group      (ns)      (ns)
======  ==========================================  ===============  =========  ========  ========
60      store of 32, a gate for each entry          148.9 (old       36.9       +0.015    -0.014
                                                    workload)
60      the same                                    155.6            37.1
62      one gate each for the store and the queue   150.6            32.4       +0.004    +0.024
63      gates for four register groups              148.1            32.4       +0.013    +0.018
64      release run of 961bf63 (``release.rst``)    148.1            32.4       +0.013    +0.018
======  ==========================================  ===============  =========  ========  ========

One gate for the whole store and one for the queue, open in the cycles that write them, with the write pointer
picking the entry, leaves 144 and 73 copies. The second measure gates 953 registers that were clocked in every
cycle and held by their enables: the former's window slots (544, a gate for each of 32 slots), the layer counts of
each half (192), the merge's output record (113) and the store's output register (104). Their names stay as they
were, so that the proof against release 3.0's RTL pairs them; with the registers renamed into generate blocks that
proof gave no answer within its budget of 1,800 s.

Clock tree
----------

With one gate for the store and the queue, the tree stage stopped (run 61): tap 28, which clocks the hit port
registers, stayed 0.16 ns under the balance's target, and the port registers ended 0.215 ns from the input delays'
reference against 0.130. The tap lacked less than the delay of the pair of inverters that the balance puts in front
of an early tap, so the pair overshot and was taken out, and the tap was left alone. In run 63 tap 26 lacked about
0.3 ns, and its pair left it 0.15 ns late. The balance now takes out a pair that overshoots either way and makes the
tap's own cell smaller a step at a time, and gives the pair back where it ended nearer the target.

=============================  ===========  ============  ============
tree stage, slow corner        run 56       run 62        run 63
=============================  ===========  ============  ============
mean insertion (ns)            3.369        3.432         3.232
spread (ns)                    0.380        0.316         0.304
port registers from the        within       -0.104        -0.066
reference (ns)
=============================  ===========  ============  ============

Spare cells
-----------

The spare plan put 2,682 spares in 107 groups on the release's placement, 2.91% of the other cells' 810,555 um2
against the plan's about 4% (3,183 in 123 groups in release 3.1). Finer spare grids at global placement gave:

============  ======  ======  =========================================  =====
grid (um)     groups  spares  general, loader, control, lane, output     share
============  ======  ======  =========================================  =====
220 (flow)    107     2,682   56, 8, 12, 25, 6                           2.91%
200           120     2,984                                              3.24%
190           144     3,561   79, 10, 13, 33, 9                          3.86%
180           162     4,065   85, 11, 18, 37, 11                         4.43%
============  ======  ======  =========================================  =====

A layout with the grid of 190 um (run 65) stopped at the tree stage: the track port registers ended 0.156 ns early
against the reference (target 0.130), with several taps left 0.07 ns under the balance's target after a step that
overshot. The grid stays at 220 um in this release.

Stereo hits at random
---------------------

The events of ``make event-rate`` space the 64 stereo hits of each layer that fall in the tracks' windows evenly, so
that every window holds six or seven entries. The trial drew them instead uniformly at random between the event's
first x position less 2,048 and its last plus 2,048, sorted, with 64 hits above every window as before; every event
still sent 40 tracks, whose windows held 6.15 to 6.38 entries on average for each placement and draw, and up to 14 to
18. It ran the bench of ``make event-rate`` on the RTL of commit 01cbe8b (release 3.2's), at ``clk`` 10 ns, on copies
of the case generator and the bench changed for it (the changes are not in the repository): 64 distinct events sent
once for each placement, and the mean taken over trailers 4 to 64 after a lead of four events, four draws of the
random numbers each. Every track word and trailer matched the model. The bench's check that the projector lags by the
same at both ends of the span does not hold for distinct events and failed on some.

Cycles per event, one figure a draw (limit 2,100); the evenly spaced events were drawn once, and the last two
rows twice:

=====================================  ==================================  =============
placement                              stereo hits at random               evenly spaced
=====================================  ==================================  =============
drawn                                  2,051.9, 2,055.7, 2,056.0, 2,050.8  2,042.8
in rows                                2,040.4, 2,057.5, 2,046.8, 2,048.0  2,051.6
rows searched together                 2,073.7, 2,061.1, 2,061.8, 2,089.6  2,055.9
rows at the end (26 to 30, 58 to 62)   2,135.6, 2,130.9, 2,130.0, 2,131.7  2,076.2
the same rows three positions earlier  2,065.3, 2,066.2
rows of four at the end (32 tracks)    2,046.2, 2,047.8
=====================================  ==================================  =============

With the rows at the end of the search the loader waited about 515 cycles an event for a stereo half with the hits at
random, longest 708 to 855, against about 460 and 559 with them evenly spaced. The projector holds an event's
stereo half until the event's last track is done, and the event after next needs that half for its stereo words, so
tracks accepted at the end of the search keep it past the point where those words arrive, at any depth of the store.

Measured as ``make event-rate`` measures (a block of 16 events sent four times, the mean over trailers 32 to 64), the
four draws with the stereo hits at random gave 2,113.3 to 2,160.3 cycles an event for the rows at the end of the
search, and 2,067.4, 2,073.0, 2,086.1 and 2,100.9 for the rows that both cases search together; the drawn placement
gave 2,048.2 to 2,048.8 and the rows 2,047.5 to 2,061.9.

Not checked
-----------

The trials ran sign-off's power, slack, electrical and clocks checks only, on the flow at 8 threads. Run 59 went to
placement only. The global route of run 63 overflowed by 178 tracks on 170 edges (79 on 79 in run 58), which the
detailed router cleared. The whole-design proof of ``rtl/`` against release 2.1's revision eco3 (``make
equiv-eco3-rtl``), with the store taken out and the macro clocks driven from ``clk``, ended undecided at its budget of
1,800 s on the RTL of commit 8fca94c, as it has since the hit port's valid register lost its reset
(``compact_rtl.rst``). It was not run on the RTL with the register gates.
