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
     - An event's x hits precede its stereo hits at the port, and the projector takes tracks as they are accepted behind
       a queue of about twelve, so the stereo half is free after the 768 x words.
     - ``test=workload`` (``event_cycles`` against the goal).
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
