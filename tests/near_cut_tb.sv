// Near-cut tests of the search lanes against the plain window |x - cut| <= margin, for cuts far from zero
`timescale 1ns/1ps
module near_cut_tb;

  localparam real CLK_PERIOD = 10.0;
  localparam real PCLK_PERIOD = 40.0;
  localparam int WAIT_LIMIT = 20000;
  localparam int LANES = 3;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n;
  logic        presetn;
  logic        hit_valid;
  logic        hit_ready;
  logic [31:0] hit_data;
  logic [3:0]  hit_layer;
  logic        hit_last;
  logic        trk_valid;
  logic [63:0] trk_data;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [7:0]  scan_out;

  flint_hse dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .hit_valid(hit_valid),
    .hit_ready(hit_ready),
    .hit_data(hit_data),
    .hit_layer(hit_layer),
    .hit_last(hit_last),
    .trk_valid(trk_valid),
    .trk_ready(1'b1),
    .trk_data(trk_data),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(12'h0),
    .apb_pwdata(32'h0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #(PCLK_PERIOD / 4.0);
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $error("%s", message);
  endfunction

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

  int trailers = 0;

  always @(posedge clk)
    if (rst_n === 1'b1 && trk_valid === 1'b1 && trk_data[63])
      trailers++;

  task automatic hit_idle();
    hit_valid = 1'b0;
    hit_data = '0;
    hit_layer = '0;
    hit_last = 1'b0;
  endtask

  task automatic send_word(input int coordinate, input logic [3:0] tag, input bit last);
    int waited;
    @(posedge clk);
    #(CLK_PERIOD / 10.0);
    hit_valid = 1'b1;
    hit_data = {16'(coordinate), 16'(coordinate)};
    hit_layer = tag;
    hit_last = last;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (hit_ready !== 1'b1 && waited < WAIT_LIMIT);
    if (hit_ready !== 1'b1)
      fail($sformatf("a hit of tag %0d is never taken", tag));
    #(CLK_PERIOD / 10.0);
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

  task automatic wait_trailers(input int count);
    int waited;
    waited = 0;
    while (trailers < count && waited < WAIT_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (trailers < count)
      fail($sformatf("%0d of %0d trailers received", trailers, count));
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 0);
    hit_idle();
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (4) @(posedge pclk);
    #(PCLK_PERIOD * 0.3);
    presetn = 1'b1;
    repeat (3) @(posedge clk);
    #(CLK_PERIOD * 0.4);
    rst_n = 1'b1;

    // cuts whose lower window edge is negative, and at or above 16384
    send_event(0);
    send_event(-8000);
    send_event(16600);
    send_event(30000);
    wait_trailers(4);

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
