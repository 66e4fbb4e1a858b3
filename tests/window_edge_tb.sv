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

  assign trk_ready = 1'b1;

  // generated files: a word count, then the words, after comment lines
  function automatic void read_words(input string name, ref logic [71:0] words [$]);
    int fd;
    int count;
    string line;
    logic [71:0] value;
    fd = $fopen(name, "r");
    if (fd == 0) begin
      fail({"cannot read ", name});
      return;
    end
    count = -1;
    while ($fgets(line, fd) > 0) begin
      if (line.len() < 2 || line.substr(0, 1) == "//" || $sscanf(line, "%h", value) != 1)
        continue;
      if (count < 0)
        count = int'(value);
      else
        words.push_back(value);
    end
    $fclose(fd);
    if (count != words.size())
      fail($sformatf("%s holds %0d words after a count of %0d", name, words.size(), count));
  endfunction

  logic [71:0] hit_words [$];
  logic [71:0] config_words [$];
  logic [71:0] expect_words [$];
  logic [71:0] counter_words [$];

  // expected words of each event, from the model's records
  logic [63:0] expected_tracks [$][$];
  logic [63:0] expected_trailer [$];
  int          event_first_word [$];

  task automatic load_case();
    logic [63:0] tracks [$];
    read_words({CASE_FILES, ".hits.hex"}, hit_words);
    read_words({CASE_FILES, ".config.hex"}, config_words);
    read_words({CASE_FILES, ".eco1.expect.hex"}, expect_words);
    read_words({CASE_FILES, ".eco1.counters.hex"}, counter_words);

    event_first_word.push_back(0);
    foreach (hit_words[i])
      if (hit_words[i][36])
        event_first_word.push_back(i + 1);

    foreach (expect_words[i]) begin
      case (expect_words[i][71:64])
        8'h01: tracks.delete();
        8'h02, 8'h03: tracks.push_back(expect_words[i][63:0]);
        8'h04: begin
          expected_tracks.push_back(tracks);
          expected_trailer.push_back(expect_words[i][63:0]);
        end
        default: fail($sformatf("expect record %0d has kind %h", i, expect_words[i][71:64]));
      endcase
    end
    if (expected_trailer.size() != event_first_word.size() - 1 || counter_words.size() != COUNTERS)
      fail($sformatf("%0d expected events for %0d events of hits, %0d counters", expected_trailer.size(),
                     event_first_word.size() - 1, counter_words.size()));
  endtask

  // output check: the track words of each event in any order, then its trailer
  int          received_event = 0;
  int          pending_event = -1;
  int          track_words = 0;
  logic [63:0] pending [$];

  always @(posedge clk) begin
    if (rst_n === 1'b1 && trk_valid === 1'b1 && trk_ready === 1'b1) begin
      if (received_event >= expected_trailer.size()) begin
        fail($sformatf("word %h after the last event at %t", trk_data, $realtime));
      end else begin
        if (pending_event != received_event) begin
          pending = expected_tracks[received_event];
          pending_event = received_event;
        end
        if (trk_data[63]) begin
          if (trk_data !== expected_trailer[received_event])
            fail($sformatf("event %0d: trailer %h, expected %h", received_event, trk_data,
                           expected_trailer[received_event]));
          foreach (pending[i])
            fail($sformatf("event %0d: track word %h (case %0d, missing layer %0d) never arrives", received_event,
                           pending[i], pending[i][58], pending[i][57:55]));
          pending.delete();
          received_event++;
        end else begin
          automatic int match[$] = pending.find_first_index(word) with (word === trk_data);
          track_words++;
          if (match.size() == 0)
            fail($sformatf("event %0d: track word %h (case %0d, missing layer %0d) is not expected at %t",
                           received_event, trk_data, trk_data[58], trk_data[57:55], $realtime));
          else
            pending.delete(match[0]);
        end
      end
    end
  end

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
