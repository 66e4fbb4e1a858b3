// Expected words from the reference model's files, and their check at the track port, for a test module that includes
// flint_ports.svh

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

  // expected words of each event, from the model's records
  logic [63:0] expected_tracks [$][$];
  logic [63:0] expected_trailer [$];

  function automatic void read_expected(input string name);
    logic [71:0] expect_words [$];
    logic [63:0] tracks [$];
    expected_tracks.delete();
    expected_trailer.delete();
    read_words(name, expect_words);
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
  endfunction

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

  // a new set of expected events, checked from its first
  task automatic restart_check();
    received_event = 0;
    pending_event = -1;
    track_words = 0;
    pending.delete();
  endtask
