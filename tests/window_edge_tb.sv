// Window edges of the lanes' found test at the ports, against the reference model's words for case window_edge
`timescale 1ns/1ps
module window_edge_tb;

  localparam real CLK_PERIOD = 10.0;
  localparam real PCLK_PERIOD = 40.0;
  localparam int WAIT_LIMIT = 50000;
  localparam string CASE_FILES = "tests/cases/window_edge";
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_COUNTERS = 12'h080;
  localparam int COUNTERS = 9;

  `include "flint_ports.svh"
  `include "flint_apb.svh"
  `include "flint_expect.svh"

  assign trk_ready = 1'b1;

  logic [71:0] hit_words [$];
  logic [71:0] config_words [$];
  logic [71:0] counter_words [$];
  int          event_first_word [$];

  task automatic load_case();
    read_words({CASE_FILES, ".hits.hex"}, hit_words);
    read_words({CASE_FILES, ".config.hex"}, config_words);
    read_expected({CASE_FILES, ".eco1.expect.hex"});
    read_words({CASE_FILES, ".eco1.counters.hex"}, counter_words);

    event_first_word.push_back(0);
    foreach (hit_words[i])
      if (hit_words[i][36])
        event_first_word.push_back(i + 1);

    if (expected_trailer.size() != event_first_word.size() - 1 || counter_words.size() != COUNTERS)
      fail($sformatf("%0d expected events for %0d events of hits, %0d counters", expected_trailer.size(),
                     event_first_word.size() - 1, counter_words.size()));
  endtask

  task automatic wait_commit_taken();
    logic [31:0] status;
    for (int polls = 0; polls < 200; polls++) begin
      apb_read(ADDR_STATUS, status);
      if (!status[0])
        return;
    end
    fail("a commit is never taken");
  endtask

  // The writes of the sets that start at event e, each group ending with its commit. They go in when every earlier
  // event has left, so that the core takes the set at once and no earlier event runs with it.
  task automatic apply_writes(input int e);
    bit any;
    any = 1'b0;
    foreach (config_words[i])
      if (int'(config_words[i][63:48]) == e)
        any = 1'b1;
    if (!any)
      return;
    wait_trailers(e, WAIT_LIMIT);
    foreach (config_words[i])
      if (int'(config_words[i][63:48]) == e)
        apb_write(config_words[i][43:32], config_words[i][31:0]);
    wait_commit_taken();
  endtask

  task automatic send_event(input int e);
    @(posedge clk);
    #(CLK_PERIOD / 10.0);
    for (int i = event_first_word[e]; i < event_first_word[e + 1]; i++)
      offer_hit(hit_words[i][36:0]);
    hit_idle();
  endtask

  initial begin
    logic [31:0] value;
    $timeformat(-9, 1, " ns", 0);
    hit_idle();
    apb_idle();
    load_case();

    power_up();

    for (int e = 0; e < expected_trailer.size(); e++) begin
      apply_writes(e);
      send_event(e);
    end
    wait_trailers(expected_trailer.size(), WAIT_LIMIT);

    for (int i = 0; i < COUNTERS; i++) begin
      apb_read(ADDR_COUNTERS + 12'(4 * i), value);
      if (value !== {8'h00, counter_words[i][23:0]})
        fail($sformatf("counter %0d reads %0d, expected %0d", i, value, counter_words[i][23:0]));
    end

    $display("window edge: %0d events, %0d track words, %0d register writes, %0d counters, %0d errors, at %t",
             received_event, track_words, config_words.size(), COUNTERS, errors, $realtime);
    if (errors == 0)
      $display("WINDOW EDGE PASS");
    else
      $display("WINDOW EDGE FAIL, %0d errors", errors);
    $finish;
  end

  initial begin
    #5ms;
    fail("watchdog: the run did not end within 5 ms");
    $display("WINDOW EDGE FAIL");
    $finish;
  end

endmodule
