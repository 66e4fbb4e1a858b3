// Event rate of full events with 40 accepted tracks each, sent back to back, against the specification's limit
`timescale 1ns/1ps
module event_rate_tb;

  localparam real CLK_PERIOD = 10.0;
  localparam real PCLK_PERIOD = 40.0;
  localparam int WAIT_LIMIT = 20000;
  localparam int LANES = 3;
  localparam int EVENT_LANE_CYCLES_LIMIT = 6300;
  localparam string PLACEMENTS [4] = '{"random", "adjacent", "aligned", "aligned_end"};

  // Each placement's file holds a block of BLOCK_EVENTS events sent four times. The span runs from the trailer of the
  // second block's last event to that of the fourth's, so both ends close the same event after the same events, and
  // the projector lags the search by about as many cycles at both. The first two blocks bring the block to that
  // periodic state from reset.
  localparam int BLOCK_EVENTS = 16;
  localparam int LEAD_EVENTS = 2 * BLOCK_EVENTS;

  `include "flint_ports.svh"
  `include "flint_expect.svh"

  assign trk_ready = 1'b1;

  // trailers, and the end records that leave the merge and release the x half
  longint cycle = 0;
  longint trailer_cycle [$];
  longint release_cycle [$];
  int     events;

  always @(posedge clk) begin
    cycle++;
    if (rst_n === 1'b1 && trk_valid === 1'b1 && trk_data[63])
      trailer_cycle.push_back(cycle);
    if (rst_n === 1'b1 && dut.u_search_core.u_merge.search_release === 1'b1)
      release_cycle.push_back(cycle);
  end

  // Inside the block over the span: the peak of the x records taken from the merge and not yet out at the track
  // port, the cycles in which the merge holds a record that the projector cannot take, and the loader's waits for a
  // stereo half
  int held;
  int held_peak;
  int merge_stalled;
  int stereo_wait;
  int stereo_wait_longest;
  int stereo_wait_run;

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      held = 0;
    end else begin
      if (dut.u_search_core.u_merge.xt_valid === 1'b1 && dut.u_search_core.u_merge.xt_ready === 1'b1)
        held++;
      if (trk_valid === 1'b1 && trk_ready === 1'b1)
        held--;
    end
    if (rst_n === 1'b1 && trailer_cycle.size() >= LEAD_EVENTS && trailer_cycle.size() < events) begin
      if (held > held_peak)
        held_peak = held;
      if (dut.u_search_core.u_merge.xt_valid === 1'b1 && dut.u_search_core.u_merge.xt_ready === 1'b0)
        merge_stalled++;
      if (dut.u_hit_loader.in_valid === 1'b1 && dut.u_hit_loader.need_stereo === 1'b1 &&
          dut.u_hit_loader.s_free[dut.u_hit_loader.half] === 1'b0) begin
        stereo_wait++;
        stereo_wait_run++;
        if (stereo_wait_run > stereo_wait_longest)
          stereo_wait_longest = stereo_wait_run;
      end else begin
        stereo_wait_run = 0;
      end
    end
  end

  // One placement: its events back to back from reset, with hit_valid high throughout
  task automatic send_placement(input string folder, input string placement);
    logic [71:0] hit_words [$];
    read_words({folder, "/", placement, ".hits.hex"}, hit_words);
    read_expected({folder, "/", placement, ".eco3.expect.hex"});
    events = expected_trailer.size();

    power_up();
    restart_check();
    trailer_cycle.delete();
    release_cycle.delete();
    held_peak = 0;
    merge_stalled = 0;
    stereo_wait = 0;
    stereo_wait_longest = 0;
    stereo_wait_run = 0;

    @(posedge clk);
    #(CLK_PERIOD / 10.0);
    foreach (hit_words[i])
      offer_hit(hit_words[i][36:0]);
    hit_idle();
    wait_trailers(trailers + events - trailer_cycle.size(), WAIT_LIMIT);
  endtask

  task automatic measure(input string placement);
    int first;
    int intervals;
    longint span;
    longint longest;
    longint lag_first;
    longint lag_last;

    if (events <= LEAD_EVENTS || events % BLOCK_EVENTS != 0 || received_event != events ||
        trailer_cycle.size() != events || release_cycle.size() != events) begin
      fail($sformatf("%s: %0d events of which %0d checked, %0d trailers, %0d x halves released", placement,
                     events, received_event, trailer_cycle.size(), release_cycle.size()));
      return;
    end
    first = LEAD_EVENTS - 1;
    intervals = events - LEAD_EVENTS;
    span = trailer_cycle[events - 1] - trailer_cycle[first];
    longest = 0;
    for (int e = first + 1; e < events; e++)
      if (trailer_cycle[e] - trailer_cycle[e - 1] > longest)
        longest = trailer_cycle[e] - trailer_cycle[e - 1];
    lag_first = trailer_cycle[first] - release_cycle[first];
    lag_last = trailer_cycle[events - 1] - release_cycle[events - 1];

    $display("%s: trailers %0d to %0d, %.1f cycles an event (limit %0d), longest %0d; x records held %0d at most, merge stalled %0d cycles; loader waited %0d cycles for a stereo half, longest %0d; projector lag %0d and %0d",
             placement, first + 1, events, real'(span) / intervals, EVENT_LANE_CYCLES_LIMIT / LANES, longest,
             held_peak, merge_stalled, stereo_wait, stereo_wait_longest, lag_first, lag_last);
    if (span * LANES > longint'(EVENT_LANE_CYCLES_LIMIT) * intervals)
      fail($sformatf("%s: %.1f cycles an event at %0d lanes exceeds %0d", placement, real'(span) / intervals,
                     LANES, EVENT_LANE_CYCLES_LIMIT));

    // A lag that differs at the two ends by more than a cycle an event would move the mean
    if (lag_last - lag_first > intervals || lag_first - lag_last > intervals)
      fail($sformatf("%s: the projector lags by %0d cycles at the span's first trailer and %0d at its last",
                     placement, lag_first, lag_last));
  endtask

  initial begin
    string folder;
    $timeformat(-9, 1, " ns", 0);
    hit_idle();
    apb_quiet();
    if (!$value$plusargs("events=%s", folder))
      fail("no +events=FOLDER given");

    foreach (PLACEMENTS[p]) begin
      send_placement(folder, PLACEMENTS[p]);
      measure(PLACEMENTS[p]);
    end

    if (errors == 0)
      $display("EVENT RATE PASS");
    else
      $display("EVENT RATE FAIL, %0d errors", errors);
    $finish;
  end

  initial begin
    #20ms;
    fail("watchdog: the run did not end within 20 ms");
    $display("EVENT RATE FAIL");
    $finish;
  end

endmodule
