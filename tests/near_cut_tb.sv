// Near-cut tests of the search lanes against the plain window |x - cut| <= margin, for cuts far from zero
`timescale 1ns/1ps
module near_cut_tb;

  localparam real CLK_PERIOD = 10.0;
  localparam real PCLK_PERIOD = 40.0;
  localparam int WAIT_LIMIT = 20000;
  localparam int LANES = 3;

  `include "flint_ports.svh"

  assign trk_ready = 1'b1;


  function automatic bit near(int x, int cut, int margin);
    return x >= cut - margin && x <= cut + margin;
  endfunction

  // Each search start loads the near flags of the track registers. Both flags are compared with the plain window
  // around the event's cut, and the starts whose prediction lies below the window are counted per lane.
  int starts [LANES];
  int below [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_lane_check
    always @(posedge clk) begin
      if (rst_n === 1'b1 && dut.u_search_core.g_lane[l].u_lane.release_pred === 1'b1) begin
        automatic int cut = int'(dut.u_search_core.g_lane[l].u_lane.pred_cut);
        automatic int margin = int'(dut.u_search_core.g_lane[l].u_lane.cfg.margin);
        automatic int predicted = int'(dut.u_search_core.g_lane[l].u_lane.check_p[0]);
        automatic int first = int'(dut.u_search_core.g_lane[l].u_lane.pred_first_x);
        starts[l]++;
        if (predicted < cut - margin)
          below[l]++;
        if (dut.u_search_core.g_lane[l].u_lane.near_predicted !== near(predicted, cut, margin))
          fail($sformatf("lane %0d: prediction %0d near cut %0d (margin %0d) is flagged %b at %t", l, predicted,
                         cut, margin, dut.u_search_core.g_lane[l].u_lane.near_predicted, $realtime));
        if (dut.u_search_core.g_lane[l].u_lane.near_first !== near(first, cut, margin))
          fail($sformatf("lane %0d: first hit %0d near cut %0d (margin %0d) is flagged %b at %t", l, first,
                         cut, margin, dut.u_search_core.g_lane[l].u_lane.near_first, $realtime));
      end
    end
  end

  task automatic send_word(input int coordinate, input logic [3:0] tag, input bit last);
    @(posedge clk);
    #(CLK_PERIOD / 10.0);
    offer_hit({last, tag, 16'(coordinate), 16'(coordinate)});
    hit_idle();
  endtask

  // One event around a cut at base - 100. Case 1 pairs first hits from base - 164 up with last hits 256 above, and
  // with the default geometry the tag-0 prediction of such a candidate lies up to about 20 below base - 164, so just
  // outside the window. Case 0 has no seed, as its one first hit has no partner.
  task automatic send_event(input int base);
    send_word(base - 5000, 4'd0, 1'b0);
    send_word(base - 100, 4'd0, 1'b0);
    for (int i = 0; i < 8; i++)
      send_word(base - 164 + 4 * i, 4'd3, 1'b0);
    for (int i = 0; i < 12; i++)
      send_word(base - 40 + 4 * i, 4'd7, 1'b0);
    for (int i = 0; i < 8; i++)
      send_word(base + 92 + 4 * i, 4'd11, 1'b0);
    send_word(0, 4'd15, 1'b1);
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 0);
    hit_idle();
    apb_quiet();
    power_up();

    // cuts whose lower window edge is negative, and at or above 16384
    send_event(0);
    send_event(-8000);
    send_event(16600);
    send_event(30000);
    wait_trailers(4, WAIT_LIMIT);

    for (int l = 0; l < LANES; l++) begin
      $display("lane %0d: %0d search starts, %0d with the prediction below the window", l, starts[l], below[l]);
      if (below[l] == 0)
        fail($sformatf("lane %0d never had a prediction below the window", l));
    end
    if (errors == 0)
      $display("NEAR CUT PASS");
    else
      $display("NEAR CUT FAIL, %0d errors", errors);
    $finish;
  end

  initial begin
    #2ms;
    fail("watchdog: the run did not end within 2 ms");
    $display("NEAR CUT FAIL");
    $finish;
  end

endmodule
