// Four-state start-up of flint_hse, in which no control output may be unknown once reset has acted
`timescale 1ns/1ps
module xprop_tb;

  localparam real CLK_PERIOD = 12.5;
  localparam real PCLK_PERIOD = 40.0;
  localparam string HITS_FILE = "tests/cases/empty_cut.hits.hex";
  localparam int HITS_WORDS = 256;
  localparam int WAIT_LIMIT = 4000;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_SEARCH = 12'h014;
  localparam logic [11:0] ADDR_EVENTS = 12'h080;
  localparam logic [11:0] ADDR_TRACKS = 12'h098;

  `include "flint_ports.svh"

  int track_words = 0;

  // Checks start once both resets have been asserted. Outputs are sampled at the falling edges,
  // away from the rising edges that change them.
  bit checking = 1'b0;

  always @(negedge clk) begin
    if (checking) begin
      if ($isunknown(hit_ready))
        fail($sformatf("hit_ready is %b at %0t", hit_ready, $realtime));
      if ($isunknown(trk_valid))
        fail($sformatf("trk_valid is %b at %0t", trk_valid, $realtime));
      if (trk_valid === 1'b1 && $isunknown(trk_data))
        fail($sformatf("trk_data is %h while trk_valid is high at %0t", trk_data, $realtime));
    end
  end

  always @(negedge pclk) begin
    if (checking) begin
      if ($isunknown(apb_pready))
        fail($sformatf("apb_pready is %b at %0t", apb_pready, $realtime));
      if ($isunknown(apb_pslverr))
        fail($sformatf("apb_pslverr is %b at %0t", apb_pslverr, $realtime));
      if (apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pready === 1'b1 && !apb_pwrite &&
          $isunknown(apb_prdata))
        fail($sformatf("apb_prdata is %h at the end of a read at %0t", apb_prdata, $realtime));
    end
  end

  always @(posedge clk)
    if (rst_n === 1'b1 && trk_valid === 1'b1 && trk_ready === 1'b1 && !trk_data[63])
      track_words++;

  // trk_ready stalls
  int ready_state = 1;

  always @(posedge clk) begin
    ready_state = (ready_state * 1103515245 + 12345) & 32'h7fff_ffff;
    trk_ready <= #(CLK_PERIOD / 10.0) (ready_state[9:8] != 2'b00);
  end

  `include "flint_apb.svh"

  // hit port, with unknown data while no word is offered
  logic [36:0] hits [0:HITS_WORDS];

  task automatic hit_unknown();
    hit_valid = 1'b0;
    hit_data = 'x;
    hit_layer = 'x;
    hit_last = 1'bx;
  endtask

  task automatic send_hits();
    int count;
    int waited;
    count = int'(hits[0]);
    for (int i = 1; i <= count; i++) begin
      @(posedge clk);
      #(CLK_PERIOD / 10.0);
      hit_valid = 1'b1;
      {hit_last, hit_layer, hit_data} = hits[i];
      waited = 0;
      do begin
        @(posedge clk);
        waited++;
      end while (hit_ready !== 1'b1 && waited < WAIT_LIMIT);
      if (hit_ready !== 1'b1) begin
        fail($sformatf("hit word %0d is never taken", i));
        break;
      end
      #(CLK_PERIOD / 10.0);
      hit_unknown();
    end
  endtask

  task automatic wait_hit_ready();
    int waited;
    waited = 0;
    while (hit_ready !== 1'b1 && waited < WAIT_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (hit_ready !== 1'b1)
      fail("hit_ready never rises after the core reset");
  endtask

  logic [31:0] data;
  int events;

  initial begin
    $timeformat(-9, 1, " ns", 0);
    hits[0] = '0;
    $readmemh(HITS_FILE, hits);
    events = 0;
    for (int i = 1; i <= int'(hits[0]); i++)
      events += hits[i][36];
    if (events == 0)
      fail({"no event in ", HITS_FILE});

    // both resets from an unknown level, asserted with an edge
    #1.0;
    rst_n = 1'b0;
    presetn = 1'b0;
    hit_unknown();
    apb_idle();
    #1.0;
    checking = 1'b1;
    repeat (4) @(posedge pclk);
    #(PCLK_PERIOD * 0.3);
    presetn = 1'b1;
    repeat (3) @(posedge clk);
    #(CLK_PERIOD * 0.45);
    rst_n = 1'b1;

    // registers, a commit and a counter read, then the events on the new set
    wait_hit_ready();
    apb_read(ADDR_ID, data);
    apb_read(ADDR_STATUS, data);
    apb_write(ADDR_SEARCH, 32'h0040_0018);
    apb_write(ADDR_CTRL, 32'h1);
    apb_read(ADDR_SEARCH, data);
    send_hits();
    wait_trailers(events, 20 * WAIT_LIMIT);
    apb_read(ADDR_EVENTS, data);
    if (data !== 32'(events))
      fail($sformatf("events counter reads %h after %0d events", data, events));
    apb_read(ADDR_TRACKS, data);

    // the core reset alone, and the APB reset alone, each followed by traffic
    @(posedge clk);
    #(CLK_PERIOD * 0.3);
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #(CLK_PERIOD * 0.45);
    rst_n = 1'b1;
    trailers = 0;
    wait_hit_ready();
    send_hits();
    wait_trailers(events, 20 * WAIT_LIMIT);

    @(posedge pclk);
    #(PCLK_PERIOD * 0.3);
    presetn = 1'b0;
    repeat (3) @(posedge pclk);
    #(PCLK_PERIOD * 0.45);
    presetn = 1'b1;
    apb_read(ADDR_STATUS, data);
    apb_read(ADDR_EVENTS, data);
    repeat (4) @(posedge pclk);

    $display("%0d events, %0d track words, %0d errors", 2 * events, track_words, errors);
    if (errors == 0)
      $display("XPROP PASS");
    else
      $display("XPROP FAIL");
    $finish;
  end

  initial begin
    #2ms;
    fail("watchdog: the run did not end within 2 ms");
    $display("XPROP FAIL");
    $finish;
  end

endmodule
