Flint-HSE block specification
=============================

Flint-HSE is one hybrid track-seeding engine of the scintillating-fiber tracker trigger ASIC. The chip carries
sixteen of them. Each takes whole events of sorted hits on its west edge, stores them in nine SRAMs, forms three-hit
seeds in the x layers, extends every seed through the other x layers, fits a y line from the stereo layers, and sends
one 64-bit word per track out of its east edge. Configuration and counters are on an APB slave. The block is built in
sky130hd with the kit's 1rw1r SRAM macros and runs at 100 MHz at the slow corner, the block's second speed grade.
Release 3.0 is that grade's revision eco3 in a smaller die (section Compact outline).

This document fixes the function. The reference model (``model/flint_model.py``) implements exactly these rules, for
each revision of the block, and is the judge of the testbench. Ports and registers are in the interface document, the
floorplan and clocking in the implementation plan.

Geometry and data
-----------------

An event has twelve layers in three stations. The layer tag on ``hit_layer`` is ``4*s + k`` for station ``s`` (0 to
2) and layer ``k`` within the station (0 x1, 1 u, 2 v, 3 x2).

==================  ======================  ===================================================================
tag                 meaning                 stored in
==================  ======================  ===================================================================
0, 3, 4, 7, 8, 11   x layers                x bank 0 to 5, in this order
1, 2, 5, 6, 9, 10   stereo layers u and v   stereo bank 0, 1, 2 (station), v in the upper half of the bank half
12, 13, 14          invalid                 dropped and counted (``hits_invalid``)
15                  no hit                  nothing (a word that only carries ``hit_last``)
==================  ======================  ===================================================================

We number the x layers ``j = 0..5`` in tag order, so x layer ``j`` is x bank ``j``, and station ``s`` has its x1
layer at ``j = 2s`` and its x2 layer at ``j = 2s+1``. The stereo layers are numbered ``l = 2s + (k-1)``, so ``l = 0``
is the u layer of station 0 and ``l = 5`` the v layer of station 2.

A hit word on ``hit_data`` holds the coordinate in bits 31:16 as a signed 16-bit number in units of 1/16 mm
(62.5 um), and a hit identifier in bits 15:0 that the block stores but does not interpret. For an x layer the
coordinate is x, for a stereo layer it is the coordinate across the tilted fibers (u or v). Within a layer the hits of
an event arrive in ascending coordinate (equal values allowed). Layers may be interleaved in any order, but for the
stated event rate every x-layer hit of an event must arrive before its first stereo hit.

A layer holds at most 128 hits per event. The 129th and later hits of a layer are dropped and counted in
``hits_overflow``. The hit at position ``i`` of layer ``t`` (0 for the first one sent) is stored at index ``i`` and is
named by that index in the track word. At the end of each event the twelve layer counts ``n_t`` (0 to 128) are
latched with the event. Every reader treats an index ``i >= n_t`` as holding the largest coordinate, +32767, for
steering a search, and never takes such an entry as a hit. Entries at or beyond the count hold older data, which no
result may depend on.

Events
------

An event ends with the word that has ``hit_last`` set, which may carry a hit or be a tag-15 word. The last word still
ends the event when its hit is dropped (tags 12 to 14, counted as invalid, or past the 128th of its layer, counted as
overflow). A tag-15 word without ``hit_last`` is ignored and not counted. An event with no
hits is a single tag-15 word with ``hit_last``. Events are numbered from 0 after the core reset, and the low four bits
of that number (the event sequence) are carried in every output word.

Events are stored alternately in two halves. Event ``e`` uses half ``e mod 2`` of all nine banks. The x half and the
stereo half of a half change hands separately:

* The loader owns an x half until it has taken the last word of the event in it and its write pipeline is empty.
  The half then passes to the seeding and search side and returns to the loader when the last search decision of
  that event is made.
* The loader owns a stereo half on the same terms. The half passes to the projector with the event and returns when
  the projector has finished the event's trailer.
* A word is taken only when the loader owns the half it is written to (x words the x half, stereo words the stereo
  half). The word with ``hit_last`` is taken only when the loader owns both halves of its event, because it latches
  all twelve counts. Words that are stored nowhere (tags 12 to 15 without ``hit_last``) need no half.
* While a word cannot be taken, ``hit_ready`` is low.

Seeding
-------

Seeding runs in two cases so that the search traffic spreads over all six x banks. For an event, let ``n0`` be the
tag-0 count and ``m = n0 >> 1``. The cut is the coordinate of tag-0 entry ``m`` when ``n0 > 0``, and -32768 when the
tag-0 layer is empty.

* Case 0 seeds from the x1 layers (x layers 0, 2, 4): first hit in layer 0, middle hit in layer 2, last hit in layer
  4. Its first hits are the tag-0 entries with index below ``m``. It searches the x2 layers 1, 3 and 5.
* Case 1 seeds from the x2 layers (x layers 1, 3, 5). Its first hits are the tag-3 entries with a coordinate at or
  above ``cut - margin``, computed with saturation at -32768. It searches the x1 layers 0, 2 and 4.

For both cases, with first, middle and last layers ``F``, ``M``, ``L`` of the case:

1. First hits are taken in index order. For each first hit ``xf``, the last-layer partners are the hits with
   ``|xl - xf| <= window``, in index order. Only the first eight partners are used.
2. The middle layer is searched among the first eight hits, in index order, whose coordinate is at or above
   ``xf - (window >> 1) - tol_mid`` (computed in 18-bit signed arithmetic) and at most
   ``xf + (window >> 1) + tol_mid``.
3. For each partner, the midpoint is ``mid = (xf + xl) >>> 1`` (arithmetic shift). The middle hit is the one of those
   (up to eight) hits nearest to ``mid``, the lower index winning a tie. It is taken if ``|xm - mid| <= tol_mid``.
   Otherwise the pair gives no candidate.
4. A candidate carries the three seed indices and the parabola coefficients ``a = xm``, ``b = xl - xf`` and
   ``c = xf + xl - 2*xm`` (signed, exact).
5. Each case keeps at most 128 candidates per event, in the order of steps 1 to 3. Further candidates are not formed
   and are counted once each in ``candidates_dropped``, over all remaining first hits of the case.

With a single tag-0 hit, ``m`` is 0, so case 0 has no seeds and that hit is the cut.

Each x layer is read once per case for this, in address order.

Prediction
----------

The parabola is written in a station coordinate ``z`` that is -1, 0 and +1 at the case's first, middle and last
seed layers. A layer at ``z`` is predicted at ``a + (b*z + c*z*z)/2``. The block takes ``z*256`` and ``z*z*256`` as
configured constants, ``B`` and ``C`` (signed 12-bit), one pair for each case and each of the nine layers that the case
predicts (its three searched x layers and the six stereo layers). The prediction is

    ``p = a + ((B*b + C*c) >>> 9)``

computed exactly in at least 32-bit signed arithmetic and then saturated to the 16-bit range.

Search
------

For each searched layer, the lane makes eight probes. Seven bisection probes over indices 0 to 127 find the
insertion point of the prediction ``p``, in this order: ``pos = 0``, and for ``step`` in 64, 32, 16, 8, 4, 2, 1 the
entry at ``pos + step - 1`` is read and ``pos`` advances by ``step`` when that entry is below ``p``. The eighth probe
reads the entry at ``pos`` itself, which the bisection has not read when ``pos`` is 127. An index at or above the
layer count reads as +32767 and is never a hit.

The nearest hit of the layer is the probed entry with index below the count that has the smallest ``|x - p|``, the
lower index winning a tie. It is found if ``|x - p| <= tol``, where ``tol`` is the candidate's search tolerance (the
configured ``tol_search``, doubled for a strongly curved candidate from revision eco1 on, see Revisions). The
candidate is accepted as a track when at least two of its three searched layers have a found hit, so every track has
five or six x hits. Revision eco3 counts a dead layer as found (section Dead x layers).

A case-1 track is then dropped, as a duplicate of a case-0 track, when either holds:

* its tag-0 hit is found and has an index below ``m``;
* ``m >= 1`` and the tag-0 entry ``m - 1`` lies within ``tol`` of the tag-0 prediction (``|x - p| <= tol``).

Only tracks that survive these rules go on to the projector. A track is near the cut when its tag-0 coordinate (the found tag-0 hit, or else its tag-0 prediction) lies within
``margin`` of the cut, both sides included.

Revisions
---------

The 80 MHz grade exists in three revisions. ``base`` is the design frozen at netlist freeze, ``eco1`` adds the
wide-curvature rule below, and ``eco``, the revision handed over, adds to eco1 a sticky status bit, ``HITS_DROPPED``.
The 100 MHz grade has the function of revision ``eco``, with both changes in its netlist. The core sets
that bit whenever it drops a hit past the 128th of its layer (every hit that ``hits_overflow`` counts) and keeps it
until a write of ``CLEAR_DROPPED`` or the core reset (``CLEAR`` alone leaves it). The bit reaches the register file
through a two-flop synchronizer, so a read of it never needs the core or fails, and shows a drop or a clear a few
``pclk`` cycles after the core has made it. Release 1.0 carried the bit in the counter snapshot instead, and the read
was changed so that ECO 2 can be made in metal on spare cells. The clear still travels in the command request and
fails while the core is in reset. Its register, the edge rules of its read and the outcomes of its clear
are in the interface document. Everything else in this specification holds for all three revisions, and the base
revision is unchanged by the later two. The 100 MHz grade has a second stepping, revision ``eco3``, which adds the
dead x layers of section Dead x layers. Its base revision is release 2.0.

From revision eco1 on, a candidate whose curvature ``c = xf + xl - 2*xm`` (exact, as formed in Seeding) has a
magnitude strictly greater than 32 is searched with twice the configured tolerance:

    ``tol = 2 * tol_search`` when ``|c| > 32``, else ``tol = tol_search``

The bound 32 is a constant of the design (``WIDE_CURVATURE``), not a register. So ``c = 32`` and ``c = -32`` keep
``tol_search``, while ``c = 33`` and ``c = -33`` get the double. The doubled value replaces ``tol`` in every use that
the candidate makes of it: the found test in each of its three searched layers, and the case-1 drop rule on tag-0
entry ``m - 1``. ``tol_mid``, ``margin``, ``window`` and ``ywin`` do not change.

The double is exact. ``tol_search`` is a 12-bit field (at most 4095) and the lane keeps each candidate's tolerance in
13 bits, so ``2 * 4095 = 8190`` neither wraps nor saturates, and the residual compare is 17 bits wide.

=========================  ==============  ======================  ==============
``c``                      ``tol_search``  ``tol`` in eco1, eco    ``tol`` in base
=========================  ==============  ======================  ==============
-32 to 32                  16              16                      16
33 or -33                  16              32                      16
beyond 32 in magnitude     4095            8190                    4095
=========================  ==============  ======================  ==============

Stereo projection
-----------------

For each track and each of the six stereo layers, the projector computes the x prediction ``p`` at that layer as
above. The window holds the entries with ``p - ywin <= u <= p + ywin`` and index below the count. The window start is
found by the seven bisection probes of the search, for ``p - ywin`` (in 18-bit signed arithmetic), without the eighth.
Entries are then read from ``pos`` on in index order, and those inside the window are converted, at most 16 for each
window. (Only entry 127 can lie below the window there.) When the window holds a seventeenth entry, ``stereo_excess`` counts the window
once.

A converted entry ``u`` gives the y-slope bin ``bin = (((u - p) * K) >>> 12) + 32``, with ``K`` the layer's signed
12-bit slope scale. Bins outside 0 to 63 are not counted.

Y histogram
-----------

Each track has its own 64-bin histogram, cleared before its first conversion. Every counted bin adds one, and a bin
saturates at 15. The y line is the bin with the largest count, the lowest bin winning a tie, and its count is the peak. A track with
no counted entry gets bin 0 and peak 0.
The track's y line is valid when the peak is at least ``y_min``. A track without a valid y line is sent all the same.

Clone filter
------------

Rare clones remain where the two cases' predictions differ by more than the tolerance. The track output drops a track
that is near the cut and shares four or more x hits (the same index in the same x layer, both found, seed hits
included) with a track of
the same event that was already sent and was also near the cut. It keeps up to 16 such sent tracks per event. A
near-cut track that finds the list full is sent unchecked and is not listed. Each dropped track counts in
``clones_dropped``. Which of two clones is sent depends on the order in which their searches end, and that order is
free.

Output words
------------

Every accepted track that the clone filter keeps leaves as one track word, and every event ends with one trailer word,
also an event without tracks. All words of an event leave before any word of the next event. The order of the track
words within an event is free. The formats are in the interface document.

Miss patterns
-------------

Like any triplet seeding, this one misses tracks in known ways. The bench holds the block to the model, and the model
to these rules, which hold for every revision while no x layer is marked dead:

* A case-0 track (tag-0 hit below the cut) with no hit in x layer 0, 2 or 4 is not seeded by case 0. It is found by
  case 1 only when its tag-3 hit lies at or above ``cut - margin`` and no case-1 drop rule applies.
* A case-1 track with no hit in x layer 1, 3 or 5 is not found.
* A case-1 track whose tag-0 hit is entry ``m`` or above, so that case 0 does not seed it, is dropped when another
  hit at tag-0 entry ``m - 1`` lies within ``tol`` of its tag-0 prediction. The doubled tolerance of a strongly
  curved track widens this from revision eco1 on. For example, with ``n0 = 20`` (``m = 10``), entry 10 at 1000,
  entry 9 at 975 and ``tol_search = 16``, a track through entry 10 with its tag-0 prediction at 1000 and ``c = 40``
  is kept by the base (``|975 - 1000| = 25 > 16``) and dropped from eco1 on (``25 <= 32``).
* A track with two or more missing x layers is not found.
* A track whose partner is beyond the first eight within the window, or whose middle hit is beyond the first eight
  hits of the middle range, is not found.
* Candidates past the 128th of a case in an event are not formed.
* When the tag-0 layer is empty, the cut is -32768, case 0 has no seeds and case 1 takes every tag-3 hit, so tracks
  with a complete x2 triplet are still found.

Configuration
-------------

The register file holds every constant in staging registers that APB writes at any time. Writing the commit bit
copies the whole staged set into a transfer register and starts one request to the core. The core applies a
committed set at the first event boundary at which the seeding, search and projection stages hold no work. While a
commit waits, the triplet former does not start the next event, so every event is processed from start to end with
one complete set. With the core configured at the ``COMMIT`` write (``CORE_READY`` at 1), an event whose last word
moves more than three ``pclk`` and four ``clk`` cycles after the write completes runs with that set or a later one.

After the core reset ends, the core asks the register file for the last committed set and keeps ``hit_ready`` low
until it has loaded it. After the register file's reset ends, the transfer register is loaded with the default values
before any request is answered, so a core that has never seen a commit runs on the defaults.

Counters and status
-------------------

The core keeps these counters, each 24 bits wide, wrapping, cleared by the core reset and by the clear command.

======================  ==============================================================
counter                 counts
======================  ==============================================================
``events``              events taken (words with ``hit_last``)
``hits_loaded``         hits stored (tags 0 to 11, within the 128 limit)
``hits_overflow``       hits dropped past the 128th of a layer
``hits_invalid``        words with tags 12 to 14
``candidates``          candidates formed by both cases
``candidates_dropped``  candidates not formed past the 128th of a case
``tracks``              track words sent
``clones_dropped``      tracks dropped by the clone filter
``stereo_excess``       stereo windows that held more than 16 entries
======================  ==============================================================

An APB read of a counter takes a snapshot of all counters in the core and returns the one addressed.

Clocks and resets
-----------------

``clk`` clocks everything but the register file, which runs on ``pclk``. ``clk`` runs at 80 to 100 MHz and ``pclk``
at 15 to 25 MHz, asynchronous at any phase. ``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain.
Each is asserted asynchronously and released through a two-flop synchronizer in its own domain. In the ``clk`` domain
the release then passes one more flop on its way to each unit.

While ``rst_n`` or its synchronized release is active, ``hit_ready`` and ``trk_valid`` are low, every half is empty,
the event number returns to 0, the counters are cleared and the core's configuration returns to the defaults. The
core then reloads the last committed set as described above.

While ``presetn`` or its synchronized release is active, ``apb_pready`` is low and the staging registers return to the
defaults. An APB transfer held through that time completes once the register file is out of reset. The core keeps the
set it last loaded.

``pclk`` may stop between APB transfers while ``rst_n`` is high. From the release of ``rst_n`` until ``hit_ready``
rises it must run, because the core's reload after its reset comes from the register file.

An APB access that needs the core (a counter read or a command, but not a read of ``LOAD_STATUS``) while the core is
in reset, or whose handshake a core reset cuts, completes with ``apb_pslverr`` set and read data zero, and changes
nothing. A core reset that starts just before such an access completes may instead let it complete normally, within
the window that the interface document gives in its section APB transfers. A commit written while the core is in
reset is kept and is taken by the core as its reload.

Modes
-----

In the functional mode ``test_mode`` and ``scan_en`` are 0. In the shift mode both are 1, both clocks run at 25 MHz
and the eight scan chains shift from ``scan_in`` to ``scan_out``. ``test_mode`` bypasses both reset synchronizers.
``scan_en`` opens every clock gate.

Speed grades
------------

Release 1.1 is the 80 MHz grade. The 100 MHz grade has the same function, that of release 1.1 with both late
changes, and carries a quarter more events per second at the same cycle counts. The chip's hit distributor and track
receiver are those of the 80 MHz chip, so the delays outside the block stay as they were and the block keeps the rest
of the shorter period. Its outline, SRAMs and pin order are those of release 1.1, so that the chip floorplan of sixteen
engines stands.

========================================  ===========================================  ========================
target                                    100 MHz grade                                80 MHz grade (1.1)
========================================  ===========================================  ========================
``clk``                                   10.0 ns at ss, 1.60 V, 100 C with OCV        12.5 ns
setup and hold uncertainty                375 ps and 50 ps, hold also at ff            the same
``pclk``, scan shift on both clocks       25 MHz, ``pclk`` asynchronous                the same
hit port, west edge                       8.1 ns outside, 1.9 ns inside                8.1 and 4.4 ns
track port, east edge                     5.6 ns outside, 4.4 ns inside                5.6 and 6.9 ns
APB, south edge                           20 ns outside                                the same
outline                                   die area 5.85 to 5.86 mm2, the nine SRAMs,   fixed at RTL freeze
                                          pins on the same edges in the same order
signal layers                             met1 to met4, met5 power only                the same
static IR drop                            1.5% per rail, 7.5 mW per SRAM               3% per rail, 6 mW
cells                                     at most 74,000                               the same
search lanes                              three                                        the same
search step                               three cycles or fewer                        the same
extension decision                        within 40 cycles without bank contention     the same
event rate                                ``event_cycles * lanes`` at most 6,300       the same
test                                      full scan, clock gating                      the same
coverage, mutants                         90% of lines and branches, 85% and 70%       the same
========================================  ===========================================  ========================

The port delays count from the mean clock arrival at the block's registers, in the functional mode. The IR drop limit
is the block's half of the chip's 3% per rail, since the chip grid's own drop adds to it, and the SRAM power is the
6 mW estimate at 80 MHz scaled with the clock. A pin moves only where a timing report gives the reason, which the
integration notes then record.

Event rate
----------

The block is built with three search lanes, the count whose first synthesis came nearest the planned size (41,447
cells, against 45,096 at four lanes and 49,123 at five). Each lane extends one candidate every 24 cycles (eight probes
of three cycles, with the three searched layers interleaved), so an event of 256 candidates takes about 2,048 cycles of
search. Three lanes at three different phases never want one bank in the same cycle, whatever their cases. Loading
takes one cycle a hit, so a full event of 1,536 hits loads in 1,536 cycles under the search of the previous event, and
the projector has about 2,048 cycles for the event's tracks. The limit is ``event_cycles * lanes <= 6,300``, that is
2,100 cycles per event at three lanes, measured on the sustained workload of the testbench, whose full events hold 128
hits in every layer, x hits first, 256 candidates, about 40 accepted tracks and about six entries in each stereo
window, with the tracks spread, in rows or at the end of the search from event to event.

The projector finishes a track in 50 cycles or fewer on average while its six windows hold about six entries each, so
it keeps up with about 40 accepted tracks an event spread over the search. Such an event keeps the projector busy for
about 1,950 of its 2,048 cycles, so the projector cannot catch up after a burst, and tracks that lie close together
are accepted close together. Two rows of five positions that the two cases search at the same time give 40 tracks
within a few hundred cycles. Accepted tracks therefore wait in a store of 32 entries in front of the projector's queue
of twelve, so that 45 can wait between the lanes' merge and the projector. Of the single queues tried, 40 entries was
the shallowest that met the limit for such rows. The store is read only at its head, so it adds nothing to the
projector's paths.

``make event-rate`` sends 64 such events for each placement of the tracks and measures the rate over the last 32.
Drawn at random they take 2,048 cycles per event, in rows 2,056, and in rows that both cases search together 2,064.
The projector holds an event's stereo half until its last track is done, and the event after next needs that half.
Where every event accepts its 40 tracks in the last sixth of its search, the loader waits for it, and events take
about 2,080 cycles with six or seven entries in every window and about 2,135 with the stereo hits at random, over the
limit. 32 such tracks take 2,048 (run record "Event rate at 40 accepted tracks", section Stereo hits at random).

Dead x layers
-------------

Commissioning of the tracker has found x layers with dead fiber modules. A track through a dead module has no hit in
that layer and has spent its one allowed miss before the search starts. Revision ``eco3``, the second stepping of the
100 MHz grade, lets software mark such layers dead and then counts a dead layer as found. Release 2.0 stays the base
revision of the grade and is not changed. While no layer is marked dead, every port and register of ``eco3`` behaves
exactly as in release 2.0.

The register ``X_DEAD`` holds one bit for each x layer, bit ``j`` for x layer ``j`` (section Geometry and data). It
belongs to the configuration set like every other constant (section Configuration). It is staged at any time,
committed with the rest of the set and applied at an event boundary at which the core holds no work, and ``presetn``
resets it to 0. Its default is 0, so a core that has never seen a commit has no dead layer. Its address and the
outcome of each write and reset are in the interface document.

Each x layer is a triplet layer of one case and a searched layer of the other, so the seeding follows the dead layers:

* With dead bits among x layers 1, 3 and 5 only (case 1's triplet layers), case 0 takes every tag-0 entry as a first
  hit, not only those below ``m``, and case 1 forms no candidate. The cut and ``m`` are found as usual, so the near-cut
  rule and the clone filter work as before.
* With dead bits among x layers 0, 2 and 4 only, case 1 takes every tag-3 hit and case 0 forms no candidate, as for
  an empty tag-0 layer. The cut is -32768 and ``m`` is 0, so neither case-1 drop rule applies. Case 1 still searches
  x layer 0.
* With dead bits in both sets, the cases split the event at the cut as they do with none.

A searched layer of a candidate counts when it has a found hit or is dead. The candidate is accepted when at least two
of its three searched layers count and at least one of them has a found hit, so every track keeps at least four x
hits of its own. A dead layer is still searched, and a hit found there is reported and counts as found. The case-1
drop rules and the near-cut rule read found hits only and do not change.

An accepted track can therefore have two searched layers without a hit, at least one of them dead. The track word
names both, and its index fields of both are 0. The clone filter counts an x layer as shared only where both tracks
have a hit there with the same index.

With dead bits in one set only, one case seeds every track of the event. A track then needs hits in all three of that
case's triplet layers, since the other case no longer finds it, and in a full event that case's limit of 128
candidates binds sooner. With dead bits in both sets, a track without a hit in a dead triplet layer of its own case
is not seeded by that case. It is lost, apart from the case-0 tracks near the cut that case 1 still finds (section
Miss patterns). The interface document gives the track word, the clone filter's rule and the outcome of each pattern
of dead bits.

The stepping is made in metal on release 2.0's routed database, on the spare cells that release 2.0 carries
(implementation plan, section Spare cells). No cell is added, removed, resized or moved, and the placement, the clock
tree and the base layers stay those of release 2.0. Every new flop is a spare flop of its own clock domain, which is
already a leaf of that domain's clock tree and in a scan chain. The revision must meet the grade's targets (section
Speed grades) and is signed off against the grade's limits as configuration ``flint_hse_100mhz-eco3``, beside
``flint_hse_100mhz``. If three well-founded metal-only attempts miss timing at 10 ns, the change is made instead as an
all-layer ECO within the rules for late changes. Under those rules at most 400 cells move, the clock tree and the
placement of the other cells stay frozen, and new flops join existing clock leaves and scan chains. The run records
then keep the metal-only attempts.

Three metal-only attempts missed timing at 10 ns in the track output's clone filter, so revision eco3 is the
all-layer ECO (run record of ECO 3). Its flops are spare flops, so the clock tree and the chains keep their leaves, its
logic is new cells, and no cell of release 2.0 moves, goes or changes size.

Compact outline
---------------

The chip carries sixteen engines, and its floorplan needs each of them in a smaller die than the 5.858 mm2 of
releases 1.0 to 2.1. Release 3.0 is the 100 MHz grade in a die about a fifth smaller. It is built as the level
``flint_hse_compact``, whose top module is ``flint_hse``, and is signed off as configuration ``flint_hse_compact``
against its own locked limits.

The function is that of revision eco3 of release 2.1. Late change 3 is written into the RTL and synthesized with the
rest of the design, as release 2.0 did with the first two changes, so ``X_DEAD`` and the dead bits that the lanes
carry are held in ordinary flops, not in spares. The ports, the edge of each interface, the port budgets, the clocks,
resets and modes, the three search lanes and the testbench with its figures (``event_cycles`` and ``lanes``) are
those of the grade. Every rule of this specification that holds for revision eco3 holds for release 3.0.

The RTL differs from revision eco3 in one more place. A counter read whose address names no counter when the core's
snapshot arrives now returns 0, where the register file read past the end of the snapshot and left the value open.
This can only happen when the master changes the address during the wait (interface document, section APB
transfers). The read of every counter that is addressed is unchanged.

What changes is the outline. The nine SRAMs keep their size, their stacks and their orientation, so the smaller die
comes out of the bands of standard cells, the strips around the macros and the south band. Utilization is reported
and is no longer a target. The core clock pin moves to the middle of the south edge, which brings the farthest
registers about 0.5 mm nearer to the tree's root, and every other pin keeps its edge and its order along it. The
outline is fixed at a die of 2,580.60 by 1,811.52 um (4,674,809 um2, 1.425 to 1). The macro stacks stand at least
55 um under its north edge, because the top banks' read data leaves at their north edge and needs rows there for its
buffers. The floorplan and clocking document derives the outline, and the integration notes give the pin positions.

The clock tree is now held to targets of its own, because the hit port's margin depends on the tree's depth. The port
registers' clock is taken late and the input delays' reference early, and the difference grows with the insertion
delay, so the hit port loses about 0.3 ns of slack for each ns of insertion. In run 19 a tree of 3.37 ns left 38 hit
port endpoints failing by up to 0.053 ns, and at 2.954 ns (run 24) the port kept +0.072 ns. The flow checks the tree
after the tree stage's repair, at ss and ff, and fails the stage on a miss. The same figures are measured again on the
final database with extracted parasitics.

====================================  ======================================  ============================
target                                release 3.0                             100 MHz grade (2.1)
====================================  ======================================  ============================
``clk``                               10.0 ns at ss, 1.60 V, 100 C with OCV   the same
setup and hold uncertainty            375 ps and 50 ps, hold also at ff       the same
``pclk``, scan shift on both clocks   25 MHz, ``pclk`` asynchronous           the same
hit port, west edge                   8.1 ns outside, 1.9 ns inside           the same
track port, east edge                 5.6 ns outside, 4.4 ns inside           the same
APB, south edge                       20 ns outside                           the same
die area                              4.60e6 to 4.686e6 um2                   5.85 to 5.86 mm2
die aspect, width over height         1.4 to 1.6                              1.494
utilization                           reported only                           44.0%, fixed in release 1.1
signal layers                         met1 to met4, met5 power only           the same
static IR drop                        1.5% per rail, 7.5 mW per SRAM          the same
cells                                 at most 74,000                          the same
search lanes                          three                                   the same
event rate                            ``event_cycles * lanes`` at most 6,300  the same
``clk`` insertion, mean               3.0 ns at most, at ss                   3.5 ns, not checked by the
                                                                              flow
spread over all ``clk`` registers     0.25 ns at most                         the same, as the tree
                                                                              builder's skew limit
west and east port registers          within 0.13 ns of the input delays'     none
                                      reference
gated against ungated registers       means within 0.05 ns                    the same, measured only
SRAM clock pins against the lanes     within 0.15 ns                          the same, measured only
hit port, worst slack                 setup at ss and hold at ff each         none
                                      +0.05 ns or more, with the constraints
                                      read again at the measured mean
test                                  full scan, clock gating                 the same
coverage, mutants                     90% of lines and branches, 85% and 70%  the same
====================================  ======================================  ============================

The port delays count from the mean clock arrival at the block's registers, as in the grade. The input delays'
reference is the clock pin of the register nearest that mean. The tree's spread, port, gated and SRAM figures hold at
both ss and ff. The die area goal stands in the locked limits, and the aspect is held by the project's floorplan check.

Power
-----

Release 3.1 is the compact outline with its power recovered. It is built as the level ``flint_hse_compact_lp`` and
signed off as configuration ``flint_hse_compact_lp``, with the function, ports, clocks, modes, port budgets and
outline of release 3.0. Its power on the bench's sustained workload must be 150 mW or less, against 184.7 mW for
release 3.0 (run 46). Power is sign-off's figure: the final netlist with its extracted parasitics, at tt, on the
activity of the workload run at the 10 ns period.

Each of the nine SRAMs is charged a fixed 7.5 mW (the 6 mW estimate at 80 MHz, scaled with the clock), 67.5 mW in all,
and no measure changes that part. The kit's SRAM views charge each port's clock pin on every clock edge, whether the
port is selected or not. On silicon the macro gates its word line, sense amplifiers and write drivers with the
select, so stopping a port's clock saves only what its clock buffers and input registers draw. The SRAM saving in
this section is therefore the views' figure, and the saving on silicon is smaller.

Release 3.0 spends its power as follows (``runs/power_compact.rst``, run 46): 67.5 mW of SRAM estimate, 39.9 mW at
the SRAM clock pins, 42.9 mW in the clock tree and 34.3 mW in registers, repair cells and logic. Against release 2.1
(161.8 mW, rebuilt as run 50) the whole rise of 22.9 mW is in the clock tree, which grew from 19.8 to 42.9 mW. The
tree builder's leaf buffers went from 12.8 to 21.1 mW, and the trunk, taps, balance pads and 1,724 clock gate copies
(5.3 mW) are new. A closed gate copy stops only the net to its own ten registers, so the buffers that clock the copies
run in every cycle, although the gates are open for 3.1% of the cycles on average.

Each measure is priced from that table before it is built, and judged on sign-off's power figure of a trial.

===================================  =====================================  =========================================
measure                              budget                                 result
===================================  =====================================  =========================================
SRAM port clock gating               27.2 mW, from each port's duty on      -31.0 mW, 184.7 to 153.7 mW (run 47); the
                                     the workload                           SRAM clock pins draw 12.6 mW, not 39.9
gates at the root of their subtree   about 12 mW: the copies' 5.3 mW and    -9.5 mW, 153.7 to 144.2 mW (run 49); the
                                     the share of the tree builder's        clock group goes from 41.5 to 32.0 mW
                                     buffers that clocks them
register clock gating                about 6.3 mW: 1,597 registers of 11    not taken in release 3.1: the proof of
                                     groups with enables open 0.04% to      the changed RTL against release 3.0 gave
                                     38% of the cycles                      no answer within its budget; four groups
                                                                            taken in release 3.2 (below)
power recovery sizing                1 to 2 mW of the 7.9 mW of repair      -0.34 mW (run 53), not taken: it resized
                                     cells and 3.2 mW of logic              7,052 cells and routed 14,459 nets again
===================================  =====================================  =========================================

An SRAM port's clock passes a clock gate in its wrapper. The macro registers its chip select on the rising edge and
drives the word line, and on port 0 the write driver, from that registered select in the low phase of its clock, so a
clock that stopped right after a selected cycle would leave the last row's word line on until the next edge. The gate
is therefore open in every cycle that selects the port, in the cycle after it, and while the block's reset is
asserted. The first cycle after reset then finds every port deselected in the macro. ``scan_en`` opens the gate for
shift. The selects are register outputs, so the gate's enable has the whole cycle less the gate's setup.

The register groups of measure 3 are listed in the run record "Power recovery on the compact outline", which gives
their enables and duties. Release 3.1 gates 61.2% of the ``clk`` registers (7,332 of 11,980), as release 3.0 did
(61.3% of 11,962). The 18 new registers hold the SRAM ports' selects of the previous cycle.

Release 3.2 adds the projector's x-track store (section Event rate) and keeps the goal of 150 mW on the sustained
workload, which now carries about 40 accepted tracks an event. The store with a clock gate for each entry, as the
queue had, took sign-off power from 144.2 to 148.9 mW on release 3.1's workload, and the new workload took the same
layout to 155.6 mW (run 60, run record "Event rate at 40 accepted tracks"). Synthesis and placement spread each
entry's bits along the whole bus, so each entry's gate was copied for about 20 subtrees, and every copy is clocked in
every cycle.

===================================  =====================================  =========================================
measure                              what it takes away                     result
===================================  =====================================  =========================================
one gate each for the store and      the 857 copies of the 44 entry gates   -5.0 mW, 155.6 to 150.6 mW (run 62); 217
the queue, the write pointer         on the free-running tree               copies remain
picking the entry
gates for four register groups       953 registers clocked in every         -2.5 mW, 150.6 to 148.1 mW (run 63)
                                     cycle and loaded in about 1% of the
                                     cycles
===================================  =====================================  =========================================

The four groups are the triplet former's window slots (544 registers, a gate for each of 32 slots), the layer counts
of each half (192), the merge's output record (113) and the store's output register (104). They keep their register
names, and the proof against release 3.0's RTL decides in under a minute. Release 3.2 draws 148.1 mW (run
64) and gates 75.2% of the ``clk`` registers (11,597 of 15,429).
