Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan, and a second set of
cases was later worked through the plan by reading it. Each row gives the failing case, its severity, the fix now in the
specification and the test or run that covers it. Bench runs are named by their plusargs.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - A 128/128 event at four lanes. The former read through the crossbar at lowest priority, three case-0 lanes held
       banks 1, 3 and 5 every cycle, case 1 starved and the event took about 2,050 cycles.
     - serious
     - The former reads the searched half on port 0 in address order and never waits for the lanes.
     - ``test=workload`` (``event_cycles`` against the goal) and the dispatcher assertion that no lane idles while a
       queue it may take holds work.
   * - DR-2
     - One swap for all nine banks put the projector's tail in series with the search (1,600 to 1,700 cycles).
     - serious
     - x and stereo halves change hands separately, the projector works one event behind, at most 16 conversions per
       window.
     - ``test=workload``, and the directed event with more accepted tracks than the projector takes (back-pressure,
       no lost or reordered track).
   * - DR-3
     - Stale entries past a layer's count steered the bisection away from a true hit.
     - serious
     - Twelve counts latched per half, an index at or above the count reads as the largest x and is never a hit.
     - Back-to-back events whose counts fall and rise on one half, against the model.
   * - DR-4
     - Tag-0 hits on both sides of x = 0 within tolerance gave a clone or lost the track.
     - serious
     - Median cut, two case-1 drop rules, clone filter near the cut.
     - Events with tag-0 hits on both sides of the cut, and the bench's clone check on every event.
   * - DR-5
     - ``trk_ready`` into a flop sent a word twice or dropped one on every stall.
     - serious
     - ``trk_ready`` drives the output flops' load enable, a two-entry skid buffer keeps the pop off that path.
     - Random ``trk_ready`` stalls, every word once and in event order.
   * - DR-6
     - A held handshake stalled APB or split a multi-register update across events.
     - serious
     - Staging registers, one commit, applied at a drained event boundary, ``COMMIT_BUSY`` and ``apb_pslverr``.
     - ``test=commit``: a commit during traffic with ``trk_ready`` held low, every APB transfer within its bound, a
       second commit refused, each event matched whole to the old or the new set.
   * - DR-7
     - A reset of one domain alone desynchronized or tore the crossings.
     - serious
     - Four-phase handshakes, transfer and snapshot registers not reset, reload after ``rst_n``, ``apb_pslverr`` on a
       cut handshake.
     - Reset runs of each domain at each handshake phase and in mid-traffic, with an access in the first cycle after,
       and the four-state simulation after reset.
   * - DR-8
     - Events with hits on one side ran on three lanes (2,048 cycles).
     - serious
     - The cut is the event's median tag-0 hit.
     - One-sided events in ``test=workload``.
   * - DR-9
     - The lane count chosen by cell count could miss the event rate.
     - serious
     - The budget is worked again for three or five lanes before adoption.
     - The trial-synthesis run record.
   * - DR-10
     - The plan put port 1 on the top and right edges only, and a macro against the core edge cuts pins off.
     - serious
     - LEF edge table, stacks in ``N`` and ``FN`` facing the lane channel, a routing strip on every macro side.
     - The floorplan script, the CI floorplan check and the first placement's congestion map.
   * - DR-11
     - ECO 1's slack sat on an untouched path, and its register could wrap or be shared.
     - minor
     - Per-candidate 13-bit tolerance register loaded a cycle after the curvature register.
     - Placed timing of that path, and a bench run with committed tolerances that change between events.
   * - DR-12
     - ECO 2's strobe, spare bit and clear were unsound.
     - minor
     - Separate overflow and invalid-tag counters and strobes, a command request with set winning over clear.
     - A 129-hit layer plus an invalid-tag word, each counter checked alone.
   * - DR-13
     - A read and a write could meet on one address at a half handover.
     - minor
     - A half is handed over only when the loader's write pipeline is empty.
     - The bank wrappers' assertion on every run.
   * - DR-14
     - An APB transfer could complete during the register file's reset.
     - minor
     - ``apb_pready`` low until the synchronized release, the held transfer completes after.
     - An APB access in the first cycle after ``presetn`` ends.
   * - DR-15
     - Clock-gate test enables on ``test_mode`` hid the enable logic from capture.
     - minor
     - The test enable is ``scan_en``.
     - The scan shift simulation and the scan netlist.
   * - DR-16
     - The projector had no margin and no bound on hits per window.
     - minor
     - At most 16 conversions per window, the rest counted.
     - An event with a clustered stereo layer.
   * - DR-17
     - Macro delays from a typical-only view were stated as slow-corner facts.
     - minor
     - Budgets carry the 10% typical-view derate and the 5% derate, marked as estimates.
     - The timing constraints and the floorplan document.

Second set of cases
-------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - RC-1
     - With no tag-0 hits the cut became the largest x, so case 1 took no seed and every track of the event was lost.
     - serious
     - An empty tag-0 layer gives the cut -32768 and the margin subtraction saturates, so case 1 seeds every tag-3 hit.
     - Case ``empty_cut`` in ``test=cases``.
   * - RC-2
     - An event without stereo hits latched zero stereo counts over a half that the projector still read.
     - serious
     - The last word of an event is taken only when the loader owns both halves of its event.
     - Case ``stereo_free`` in ``test=cases``: two events that keep the projector busy, then events with no stereo
       hits.
   * - RC-3
     - A commit took effect in the middle of an event, or between search and projection of one track.
     - serious
     - A pending commit holds the former at the next event boundary until seeding, search and projection are empty,
       then one set is applied to all stages.
     - ``test=commit``: the hits of ``projector_load`` with a second set committed during traffic, each event matched
       whole to one set, never the old after the new.
   * - RC-4
     - With stereo hits interleaved, the third event's first stereo word waited about 1,300 cycles for a stereo half.
     - serious
     - An event's x hits precede its stereo hits at the port, and the projector takes tracks as they are accepted
       behind a store of 32 and a queue of twelve, so with the tracks spread over the search the stereo half is free
       after the 768 x words. The projector holds an event's stereo half until its last track is done, and the event
       after next needs that half: where every event accepts its 40 tracks in the last sixth of its search, the loader
       waits for it, and events take about 2,080 cycles with six or seven entries in every window and about 2,135 with
       the stereo hits at random, over the limit of 2,100. 32 such tracks take 2,048.
     - ``test=workload`` (``event_cycles`` against the goal) and ``make event-rate``, whose four placements of 40
       tracks include that one with six or seven entries in every window. The stereo hits at random were a bench
       trial on release 3.2's RTL (run record "Event rate at 40 accepted tracks", section Stereo hits at random),
       not a test.
   * - RC-5
     - A track of the next event could leave before the last tracks of the current one.
     - serious
     - No candidate of the next event is dispatched before the current event's last one, and the x-track stream and
       output send all words of an event, then its trailer, before the next event.
     - Every run checks the words of each event against that event's expectation, up to its trailer.
   * - RC-6
     - After power-up the core loaded its set from a transfer register that had never been written.
     - serious
     - After each ``presetn`` release the transfer register is loaded with the defaults before any request is answered.
     - ``test=workload`` runs on the defaults with no commit, and ``test=apb_reset`` resets ``presetn`` and later
       ``rst_n`` and checks that the core reloads the defaults.

Review of the late changes
--------------------------

The two changes made after netlist freeze, the wide-curvature rule of revision eco1 and the sticky status bit of
revision eco, were reviewed the same way, by working concrete cases through the documents. ECO 2's read of
``LOAD_STATUS`` was later moved from the counter snapshot to a synchronizer of its own (ECO-11), and the rows give the
tests of the eco revision as it is now. Runs named here are those of the eco revision's bench unless a row says
otherwise.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - ECO-1
     - A core reset that starts two or three ``pclk`` cycles before a counter read completes lets the read finish
       without ``apb_pslverr``, with the value copied before the reset, where the documents promised ``apb_pslverr``
       and data 0. The register file sees the reset only through the live flag's synchronizer, which is no faster
       than the acknowledge's. The base has the same window for its counters, and release 1.0 had it for
       ``LOAD_STATUS`` too.
     - serious
     - The interface document, section APB transfers, gives the window from the RTL. Both synchronizers sample at the
       ``pclk`` edge two before ``apb_pready`` rises and the live flag is checked first, so a core reset within the
       last three ``pclk`` cycles before the completing edge may let a core read or clear complete normally (a read
       with the values from before the reset), and an earlier one gives ``apb_pslverr`` and data 0. The specification
       points to that window. A ``LOAD_STATUS`` read now never fails, and returns the bit from before the reset when
       ``rst_n`` falls within the last three ``pclk`` cycles before its first access edge, else 0.
     - ``test=core_reset`` (``seed=1`` and ``seed=4``, in the base bench and in the eco revision's): of the twelve
       reads and twelve ``CLEAR`` writes it places against a core reset, three of each have ``rst_n`` fall 0.9 to 2.5
       ``pclk`` cycles before completion and complete without error, the reads with the value from before the reset.
       Every one whose reset fell earlier (3.3 to 4.0 cycles before completion, or before the access) ends with
       ``apb_pslverr``. The base bench accepts either outcome for every cut access. ``test=eco2_corners`` (eco
       revision's bench) sweeps the fall of ``rst_n`` in quarter-cycle steps against a ``hits_loaded`` read and a
       ``CLEAR`` write, and requires ``apb_pslverr`` (and data 0) for every reset earlier than three ``pclk`` cycles
       before completion. Every one of the 12 points inside the window completed normally, the read with the value
       from before the reset. The same run sweeps ``rst_n`` from 225 down to 5 ns before a ``LOAD_STATUS`` read's
       first access edge: every read completes at that edge without ``apb_pslverr``, those with ``rst_n`` 125 ns or
       more before it read 0, and those 115 ns or less before it read 1.
   * - ECO-2
     - The example that reads ``LOAD_STATUS``, then ``hits_overflow``, then writes 0x6 loses the drops between the
       counter read and the clear: they are neither counted nor left in the bit.
     - minor
     - The interface document, section Load status, writes ``CLEAR_DROPPED`` (0x4) first, then reads
       ``hits_overflow`` and takes the difference from the previous reading modulo 2^24, and says that 0x6 discards
       the drops between the last read and the clear.
     - ``test=eco2_corners`` (eco revision's bench) runs the documented procedure as software would, polling
       ``LOAD_STATUS`` while two overflow events arrive with random gaps, and checks that the differences add up to
       every dropped hit once traffic has ended. Run with the order of the example (counter read, then 0x6), the same
       check failed with 38 of 54 drops counted. ``test=hits_dropped`` checks the rules it rests on.
   * - ECO-3
     - The rows for a drop in the cycle in which the core takes ``CLEAR_DROPPED`` or the snapshot name an internal
       cycle, so a testbench cannot tell from the ports which outcome to expect.
     - minor
     - The interface document, section Load status, gives the rule at the ports. A dropped word sets the bit at the
       third ``clk`` edge after it moved on the hit port (when the loader takes it at once), and the core takes a
       clear or a snapshot in the cycle that begins at the second or third ``clk`` edge after the first access edge.
       With edge 0 the last ``clk`` edge at or before that access edge, a word at edge -1 or earlier always gives 0
       after ``CLEAR_DROPPED`` (and is counted by a ``hits_overflow`` read), a word at edge 1 or later always gives 1
       (and is not counted), and a word at edge 0 may give either.
     - ``test=hits_dropped``, sweep "clear meets a drop": of 32 offsets exactly one meets the clear, the earlier ones
       read 0 and the later ones 1. In the RTL simulation the core takes the clear at the second edge, so the
       meeting word is the one at edge 0. The bench checks the order and the single meeting, not the edge numbers.
       ``test=eco2_corners`` sweeps a dropped word against a ``hits_overflow`` read at each of the five phases that
       ``pclk`` takes against ``clk`` in the bench, from edge -5 or -4 to 3 or 4, and checks the edge numbers: a word
       at -1 or earlier is counted, one at 1 or later is not, and the next read counts it. The word at edge 0 was
       never counted. The ``LOAD_STATUS`` read has its own rule now (ECO-11).
   * - ECO-4
     - A ``CTRL`` write of 0x5 or 0x7 while ``COMMIT_BUSY`` is 1, or while the core is in reset, matches two rows with
       opposite outcomes.
     - minor
     - The interface document, section APB transfers, gives the order of the RTL's checks and a row for each state.
       With ``COMMIT_BUSY`` at 1 the write fails at once and neither the clear nor the commit acts. With the core in
       reset it fails and the set is not committed. From revision eco on the clear test takes bit 1 or bit 2.
     - ``test=eco2_corners`` writes 0x5 and 0x7 while ``COMMIT_BUSY`` is 1 and again with the core in reset. Each
       write must fail at once, the hit counters and ``HITS_DROPPED`` stay as they were, and the events that follow
       run on the set committed before (the staged set differs in every event). In reset the counters are already 0,
       so only the commit's outcome is seen there.
   * - ECO-5
     - The doubled tolerance in the second case-1 drop rule drops a strongly curved case-1 track that the base keeps.
       With ``n0 = 20`` (``m = 10``), entry 10 at 1000 and entry 9 at 975, a track through entry 10 with ``c = 40``
       has ``tol = 32``, so ``|975 - 1000| = 25`` drops it, while the base (``tol = 16``) keeps it. Case 0 does not
       seed it, so it is lost.
     - minor
     - The rule stays as decided. The specification, section Miss patterns, lists the miss, which the base has with
       ``tol_search`` too. Whether the loss is acceptable is for the efficiency study of the wide-curvature rule to
       decide.
     - Case ``eco1_duplicate`` in ``test=eco1_cases`` (in the eco1 and eco revisions' benches): tag-0 entry
       ``m - 1`` at twice ``tol_search`` from the prediction of a track with ``|c| = 33`` is dropped, and the case
       generator checks that the base model keeps that track.
   * - ECO-6
     - A candidate keeps its own tolerance only if each lane keeps the tolerance per stage. With one register per lane,
       a candidate's last compares could use the next candidate's tolerance.
     - minor
     - None needed. The lane loads ``pred_tol`` one cycle after ``pred_c`` in its prediction stage and copies it into
       ``check_tol`` together with the predictions (``check_p``) at the candidate's first compare. The found test and
       the case-1 drop rule both read ``check_tol``, which changes only when the next candidate's predictions arrive.
     - ``test=eco1_cases`` (case ``eco1_curvature``, whose first event has candidates with ``c`` of 32, 33, -32 and
       -33 in turn) and ``test=workload``, ``test=cases`` and the other runs against the eco1 expectations, in the
       eco1 and eco revisions' benches.
   * - ECO-7
     - ``presetn`` during a ``CLEAR`` or ``CLEAR_DROPPED`` write. The transfer held through the reset is decoded again
       after it, so a clear that the core took before the reset acts a second time, and a drop between the two takes
       ends with ``HITS_DROPPED`` at 0.
     - minor
     - The interface document, section APB transfers, says so. In the RTL ``presetn`` returns the transfer state and
       ``cmd_req`` to idle, and the held write then starts a new command handshake, so the clear acts once or twice
       and the cycle in which the core takes it means the last take.
     - ``test=apb_reset`` holds ``CLEAR`` writes through ``presetn`` at each handshake phase and checks that they
       complete without error and leave the counters at 0. It runs no traffic between the takes, so one take cannot
       be told from two. ``test=eco2_corners`` holds ``CLEAR_DROPPED`` through ``presetn`` at nine delays after one
       drop, and checks that each write completes without error and leaves the bit at 0 and the counters unchanged. It
       also lowers ``presetn`` after the core's first take and drives a drop during the reset: after ``CLEAR_DROPPED``
       the bit reads 0 with ``hits_overflow`` one higher, and after ``CLEAR`` the counter reads 0 with the bit at 1.
   * - ECO-8
     - The specification, section Revisions, kept the bit "until a clear command", but ``CLEAR`` alone leaves it. The
       register table gave reset 0 for ``LOAD_STATUS`` and the counters, which ``presetn`` leaves unchanged, and did
       not say what a write to a read-only register does.
     - note
     - The specification names ``CLEAR_DROPPED``. The register table gives 0 (``rst_n``) for the counters and
       ``LOAD_STATUS`` and says which reset clears each ``STATUS`` bit. A write to ``ID``, ``STATUS``, the counters or
       ``LOAD_STATUS`` is decoded in the RTL like one to an unlisted address: it completes in the access phase's first
       cycle without an error and changes nothing.
     - ``test=apb_reset`` (counters unchanged across APB resets) and ``test=hits_dropped`` (``LOAD_STATUS`` reads 1
       in the first ``pclk`` cycle after ``presetn`` and in a read held through it, ``CLEAR`` alone leaves the bit,
       and the bit reads 0 without ``apb_pslverr`` while the core is in reset and in the first ``pclk`` cycle after
       ``rst_n``). ``test=eco2_corners`` writes 0x6 and 0 to ``ID``,
       ``STATUS``, every counter and ``LOAD_STATUS`` with the bit set, and checks that each write completes in the
       first access cycle without an error and that every value reads as before.
   * - ECO-9
     - The event-rate budget was not worked again for the wide-curvature rule, under which about twice as many fake
       tracks may reach the projector.
     - note
     - None in the budget. The eco revision's bench measures ``event_cycles`` = 2067 on the workload at three lanes
       (6,201 <= 6,300), the same as the base, and 8,143 cycles for the 180 tracks of the projector load (about 45 a
       track). The workload gives the same 157 tracks under both rules, so it does not show the extra fakes. The
       specification, section Event rate, allows 50 cycles a track, the implementation plan, section Event flow and
       throughput, estimated about 60, and the bench checks the specification's figure.
     - ``test=workload`` (``event_cycles`` and the projector rate).
   * - ECO-10
     - A ``COMMIT`` held through ``presetn`` is decoded again after the staging registers have returned to their
       defaults, so the core receives the defaults and not the set staged before the reset.
     - minor
     - The interface document, section APB transfers, says so. The core may apply the set of the first run before
       the defaults, when that run's request reached it before the reset.
     - ``test=eco2_corners`` holds a ``COMMIT`` through ``presetn`` (reset 0.3 and 1.3 ``pclk`` cycles after
       ``apb_psel``) with the core on another set, and checks that the write completes and that the next events run
       on the defaults. Whether the earlier set was applied first is not observed.
   * - ECO-11
     - Release 1.0 read ``LOAD_STATUS`` through the counter snapshot. Made as an ECO on the routed database, that
       path changes the register file's transfer state machine, ``apb_pready``, ``apb_pslverr`` and the commit state,
       more than a metal-only change on spare cells can carry.
     - serious
     - ``hits_dropped`` crosses to the register file through a two-flop synchronizer without reset, and the read is a
       plain register read that completes in the access phase's first cycle and never fails. The interface document,
       section Load status, gives its edge rule: the read returns the bit as it stood at the ``pclk`` edge three
       before its first access edge, so with N whole ``clk`` cycles in three ``pclk`` cycles a word moved at ``clk``
       edge -4 - N or earlier reads 1, one two edges later or after 0, and one in between either (-13, -12 and -11
       at 12.5 ns, -16, -15 and -14 at 10 ns). A read in the first ``pclk`` cycle after ``CLEAR_DROPPED`` completes
       returns 0, since the write completes three ``pclk`` edges after the cleared bit entered the synchronizer.
     - ``test=eco2_corners`` sweeps a dropped word across that window against a ``LOAD_STATUS`` read at five phases
       of ``pclk`` against ``clk``, moving ``pclk`` between phases, so the first access edge lies (p + 1/2)/5 of a
       ``clk`` cycle after a ``clk`` edge. Words at -4 - N and earlier must read 1, two edges later and after 0, and a
       read four ``pclk`` cycles later 1. At 10 ns on the grade's RTL (commit 8d61591) the word at -15 read 1 at all
       five phases, so only one side of the open edge was seen there. After each trial a ``CLEAR_DROPPED`` is
       followed by a read in the first ``pclk`` cycle, which must return 0. Every ``LOAD_STATUS`` read of every run
       must complete in the first access cycle without ``apb_pslverr``. ``test=hits_dropped`` reads the bit in reset
       and right after each reset (ECO-8), and the core reset sweep of ECO-1 covers a reset during the read.

Review of the 100 MHz grade
---------------------------

These are the findings of the review of the grade's plan, each with its fix and the run that covers it. The grade's
sign-off is configuration ``flint_hse_100mhz``, and its release run is recorded in the run records (release 2.0).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G-1
     - Sign-off runs the bench at the first clock's period. The ECO 2 bench's ``LOAD_STATUS`` sweep took a ``pclk``
       cycle as 3.2 ``clk`` cycles, so at 10 ns every trial met ``pclk`` at one phase and ``test=eco2_corners``
       failed on the unchanged eco RTL of release 1.1 (a word at edge -14 read 0 where 1 was demanded).
     - serious
     - The sweep's edges, offsets and phases are derived from both periods, and ``pclk`` moves between trials. No
       check was removed or widened. The interface document, section Load status, gives the table for both clocks.
     - The eco bench on the eco RTL of release 1.1 at 12.5 and 10 ns, both 16 of 16 items (commit 8d46d1d), and
       the grade's bench at 10 ns in every sign-off run of the grade (16 of 16 in run 24).
   * - G-2
     - Port budgets kept as a share of the period would leave the block 3.5 ns at the hit port and the chip's wires
       1.6 ns less than they take.
     - serious
     - The grade keeps the 80 MHz delays outside the block, 8.1 ns at the hit port and 5.6 ns at the track port, so
       the block has 1.9 and 4.4 ns. The registers at the west and east pins are placed beside them.
     - Sign-off's port budgets of the grade (``slack``, ``clocks``): in run 24 the hit inputs close at +0.074 ns
       of setup and +0.034 ns of hold, and the port registers lie within 0.105 ns of the mean arrival. The hand-off
       timing of the grade (``runs/handoff_100mhz.rst``).
   * - G-3
     - The locked list of open items allows any row, so a failing bench, gate-level or mutant run could be listed.
     - serious
     - Only a timing target that three well-founded attempts missed may stay listed at a release. Bench,
       gate-level, coverage and mutant items must pass.
     - The release run's report: run 24 gave ``SIGNOFF PASS`` with no row on the list of open items.
   * - G-4
     - The locked bench fixes the lane count at three. One more cycle per candidate gives about 6,450 lane cycles
       against 6,300, and a fourth lane would be reported as three.
     - serious
     - The grade keeps three lanes, the cycle counts of release 1.1 and the event rate goal in core cycles. The
       timing changes of the grade add no cycle per candidate.
     - ``event_lane_cycles`` of the grade's sign-off (2,067 x 3 = 6,201 in run 24).
   * - G-5
     - An IR-drop limit of 3% for the block alone would let the chip reach about 4.4%, since the chip grid's drop
       adds to the block's.
     - serious
     - The grade's limit is 1.5% per rail at 7.5 mW per SRAM.
     - Sign-off's ``ir`` check of the grade (0.55% on ``vssd1`` in run 24).

Review of late change 3
-----------------------

These are the findings of the review of the plan for late change 3, the dead x layers of revision eco3 (block
specification, section Dead x layers), each checked against the grade's documents and RTL. The fixes are in the
specification and in the interface document, both in their sections Dead x layers. The covering runs are those of the
eco3 revision's bench and the ECO's own run record. The bench runs passed in sign-off's bench check of
``flint_hse_100mhz-eco3`` on commit b9d2ecd. The cases of L3-1, L3-3 and L3-4 each failed on a copy of the RTL with
its fault put back. No such copy was run for L3-2.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L3-1
     - A lane takes its next candidate about 20 cycles before the current one's decision, and with three lanes every
       lane takes both cases, so dead bits taken with a candidate belong to the next one at the decision. With
       ``X_DEAD`` = 0x01 and both cases seeding, as the plan then had it, a case-1 candidate with a hit only in x
       layer 4 is rejected when the lane has since taken a case-0 candidate, and in the reverse order a four-hit
       fake is accepted. With the seeding of L3-2 both cases seed only with dead bits in both sets. At 0x09 a
       case-1 candidate with a hit only in x layer 2 is then rejected, and a case-0 candidate with a hit only in x
       layer 3 accepted.
     - serious
     - The dead bits used at a decision are those of the decided candidate's case, kept with it to the decision.
     - ``test=dead_layers`` (eco3 revision's bench), case ``eco3_interleave``: dead layers in both sets, candidates
       of both cases interleaved in each lane. Passed; with the dead bits taken from the lane's next candidate it
       failed with three errors, all in ``eco3_interleave``.
   * - L3-2
     - The cases split an event's tracks at the cut. With ``X_DEAD`` = 0x02 a track above the cut through the dead
       tag-3 module gets no case-1 seed and is lost, so the bit helps only case 0's share.
     - serious
     - Dead bits among x layers 1, 3 and 5 only make case 0 seed every tag-0 entry and case 1 none. Dead bits among
       0, 2 and 4 only make case 1 seed every tag-3 hit and case 0 none, as for an empty tag-0 layer. With bits in
       both sets the split stays, and the interface document states that tracks without a hit in a dead triplet
       layer of their case are lost and that the 128-candidate limit binds sooner when one case seeds the event.
     - ``test=dead_layers``, cases ``eco3_cut_sides`` (one dead triplet layer in each case, tracks on both sides of
       the cut) and ``eco3_full_event`` (a full event that reaches the 128-candidate limit). Passed.
   * - L3-3
     - With ``X_DEAD`` = 0x02, two near-cut case-0 tracks that both miss x layers 1 (dead) and 5 carry index 0 for
       layer 1. The clone filter counts it as shared, so a fourth shared layer drops a track that shares only three
       real hits.
     - minor
     - Bits 43:42 of the track word, 0 before, mark the case's other searched layer without a hit, and the clone
       filter counts a layer as shared only where both tracks have a hit there.
     - ``test=dead_layers``, case ``eco3_clone_mask`` (two near-cut case-0 tracks missing a dead and a live layer),
       and ``test=cases`` on the eco3 revision at ``X_DEAD`` = 0, whose words must equal release 2.0's. Both passed;
       with the clone filter blind to bits 43:42, tracks went missing in ``eco3_clone_mask``.
   * - L3-4
     - With ``X_DEAD`` = 0x0A every case-0 candidate counts two of its three searched layers and is accepted on its
       seed hits alone. A full event gives up to 128 three-hit tracks, about 5,800 projector cycles against 2,100.
     - serious
     - A candidate also needs a found hit in at least one searched layer, so every track has four x hits of its own.
     - ``test=dead_layers``, case ``eco3_two_dead`` (two dead searched layers and candidates with no searched hit).
       Passed; without the rule it failed with four errors there.
   * - L3-5
     - The core control's spare groups stand near the south edge, 1 to 2 mm of wire from the lane channel and the
       triplet former. A spare of size 1 drives 250 um and a ``buf_4`` 850 um, and each control or lane group holds
       one ``buf_2`` and one ``buf_4``, so the groups that the plan named cannot carry the dead bits that far.
     - serious
     - About two ``buf_4`` relays per net and millimetre on spares of the general groups along each route, counted,
       and the groups checked to hold them before the first metal attempt.
     - The ECO's spare count by group and its relays, and its placed timing and slew on the relayed nets, in the run
       record of ECO 3. The count failed for four separate routes (22, 13, 0 and 0 of 30 relays), so the bits run on
       one trunk of 12 relays. Slew on the relayed nets is within the limit at sign-off.

Review of the compact outline
-----------------------------

These are the findings of the review of the plan for release 3.0, the 100 MHz grade's revision eco3 in a die a fifth
smaller (specification, section Compact outline), and of its locked limits, each checked against the floorplan
document, the run records and the limits. The release database has not been built yet, so no row gives its figures.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C-1
     - The bands were budgeted on the cells before placement, 0.56 mm2, while the grade places about 0.72 mm2 with
       spares, tree, hold and repair cells. About 1.5 mm2 of the compact core can hold cells, so they fill about 47%
       of it, against 27% in release 2.0. The lane channel is wire-bound, so the cut falls on the bands, and the south
       band, about 200 um high with its strips, would hold the triplet former (about 0.18 mm2 placed) at a density
       of 0.6 or more.
     - serious
     - Each band is budgeted on its placed cells against its own free area, and the floorplan document states its
       density. The lane channel keeps 466 um and the core was made taller for the south band. The outline was fixed
       only after placement and global route of the compact netlist. The former is not held to the bands that the
       x banks' port 0 sides face: fences and density caps placed worse than free placement in run 30.
     - Run 30 (``runs/compact_floorplan.rst``), trials A to U on the compact netlist. Trial H left 65 tracks of
       global route overflow, below the corners of the lane channel's mouth, and trial U, the fixed outline, 83.
       From H to U 49 to 83 tracks stay over the capacity left to the detailed router, all within the layers' full
       capacity, and stay open. The floorplan document's band table, from ``flow/band_density.py`` on run 31's
       placement (commit fbc65c6): every band 0.44 to 0.46, the whole core 0.459, the histogram's cluster 0.40. The
       former stands 64% in the lane channel and 25% in the west band. Not run: a global route of run 31, and the
       densities after the tree and repair stages.
   * - C-2
     - A tree depth cap of 3.5 ns does not protect the hit port, whose slack falls about 0.3 ns for each ns of
       insertion. In run 19 a tree of 3.37 ns left 38 hit port endpoints failing by up to 0.053 ns. A spread of
       0.25 ns also lets a port register stand 0.25 ns from the input delays' reference, against 0.105 to 0.128 ns
       in release 2.1.
     - serious
     - The tree stage fails when the mean ``clk`` insertion at ss exceeds 3.0 ns, when a west or east port register
       lies more than 0.13 ns from the reference, or when the hit port's setup at ss or hold at ff, with the
       constraints read again at the measured mean, is under +0.05 ns. It also holds the spread, the gated registers
       and the SRAM clock pins to their targets. The same figures are measured on the final database, and
       ``make signoff`` fails on a miss there. Since the hit port keeps only about 0.1 ns between setup at ss and
       hold at ff, the tree stage and the closure stage on the routed database choose the cell on each hit input
       for the better of the two.
     - The tree check in the tree stage (``runs/tree_check.rst``, commit 29ad31d). On release 2.0's databases it
       failed the tree stage on the hit port's setup (+0.007 ns at ss) and left no database, failed the final
       database on the hit port's hold (+0.045 ns at ff), and failed a copy with one port register behind a delay
       buffer. The stock trees of runs 30 and 32 on the compact netlist had means of 3.32 to 4.31 ns, all above the
       target. The designed tree of run 34 (dd65850) meets the port and gated windows but misses the insertion
       (3.131 ns after the tree stage, 3.088 ns on the final database), the spread (0.319 and 0.388 ns), the SRAM
       window on the final database (0.181 ns) and the hit port's +0.05 ns (+0.035 ns setup, +0.039 ns hold) after
       three attempts (``runs/tree_compact.rst``). These four stand in the pending list with their figures, the
       check prints them as missed and pending, and it still stops the stage on any other miss. Sign-off passes the
       hit port at +0.013 ns setup and +0.045 ns hold. From 44a78a9 each hit input keeps a single cell and the
       early hit port registers get leaf drivers of their own (run 45, ``runs/compact_closure.rst``): the SRAM
       window is met on the final database (0.092 ns) and leaves the pending list, the hit port reads -0.006 ns
       setup and +0.085 ns hold there and +0.029 / +0.069 ns at sign-off, and the insertion (3.198 ns) and spread
       (0.358 ns) stay pending.
   * - C-3
     - A goal of at most 4.69e6 um2 passes a die of 2,800 by 1,600 um (1.75 to 1), which the chip cannot tile with
       the other engines, and 4.69 mm2 is 19.9% under 5.858 mm2, not 20%.
     - serious
     - The locked goal is 4.60e6 to 4.686e6 um2, and the project's floorplan check fails a die aspect outside 1.4
       to 1.6 and settings that do not give exactly the outline's die and core.
     - The floorplan check (``runs/floorplan_check.rst``) failed an outline at an aspect of 1.650 and one of
       4,746,870 um2 on their die lines, and ``make check-floorplan-cases`` in CI passes only when both fail. On run
       31's placement (commit fbc65c6) it passes with a die of 2,580.60 by 1,811.52 um, 4,674,809 um2 at 1.425 to 1,
       and sign-off's area goal passed on run 32's database.

Review of the power recovery plan
---------------------------------

These are findings of the review of the plan for release 3.1 (architecture, section Release 3.1), checked against the
kit's SRAM netlist, the SRAM wrappers and the records of release 3.0.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P-1
     - The kit's SRAM control logic registers the chip select on the rising edge and drives the word line from it
       and the low phase of the clock. With each port's clock gate enabled by the select alone, a lane read of x
       bank 2 followed by idle cycles leaves that row's word line on, and with ``X_DEAD`` bit 1 set port 1 of x banks
       0, 2 and 4 is never selected again while the loader writes the row through port 0. A stereo bank's last loader
       write stays driven the same way. The bench's SRAM models and the black-box proof show none of it.
     - serious
     - The gate of each port is open in every cycle that selects the port, in the cycle after it, and while the
       block's reset is asserted (``sram_port_gate``), so the macro registers a deselect before its clock stops.
     - The gate's assertions in every simulation: open when the rule asks, and no port selected under reset, which
       the rule relies on since reset clears the gate's record of the last select. ``make gate-proof`` proves the
       rule on both wrapper kinds with the clock as an input, and fails on a copy whose gates take the select alone
       (``tests/sram_gate_select_only.patch``). ``make wrapper-bench`` and ``make wrapper-bench-netlist`` stop each
       port after a write, a read and reset and check the next access, on the RTL and on the wrappers' netlists
       from synthesis. On the same copy both fail with 12 errors, among them port 1 reading the word that port 0
       wrote last. ``make equiv-release-rtl`` proves ``rtl/`` equal to release 3.0's RTL from reset at every output
       and macro pin, the macro clock pins and the x-track store left out.
   * - P-2
     - The gate copies were already the kit's largest clock gate. Copies of 18 to 24 registers gave an edge of 240 ps
       at tt against 150 ps (run 37), and copies of 10 give 141.4 ps (run 46). A hit port leaf driver of size 1
       behind six registers gave 152 ps (run 43). Fewer and larger copies have no room under the slew limit.
     - serious
     - Each gate copy stands at the root of a subtree of up to 30 registers and drives a ``clkbuf_4`` beside each
       cluster of 10, instead of a larger copy. The hit port's leaf drivers and the SRAM taps keep their form.
       Every balance pad that the balance does not take out stays.
     - Sign-off's clock slew on run 56: clocks pass. The tree check on run 56's final database: the gated registers
       within 0.018 ns of the ungated ones, the SRAM pins within 0.074 ns of the lanes. The per-instance power table
       (``runs/power_compact.rst``): clock group 41.5 mW with the copies at the registers (run 47), 32.0 mW with the
       subtrees (run 49). The release run's figures are in ``runs/release.rst``.
   * - P-3
     - The plan did not show that 150 mW can be reached. 34.7 mW must go, and the SRAM gating gives about 24 mW
       with the extra cycle after each burst.
     - serious
     - The specification's power budget prices each measure from release 3.0's table before it is built and gives
       its result on a trial's sign-off power beside it. The SRAM saving is the views' figure, and the
       specification says that on silicon it is smaller.
     - Sign-off's power of release 3.0 (run 46, 184.7 mW), of each trial (runs 47, 49 and 53) and of the release,
       in ``runs/power_compact.rst`` and the specification's section Power.
