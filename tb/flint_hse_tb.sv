// Top-level testbench of flint_hse
`timescale 1ns/1ps
module flint_hse_tb;

  // case files
  localparam string CASE_DIR = "tests/cases";
  localparam int HITS_WORDS = 32768;
  localparam int EXPECT_WORDS = 8192;
  localparam int CONFIG_WORDS = 256;
  localparam int COUNTER_WORDS = 16;

  // counters in register order
  localparam int N_COUNTERS = 9;
  localparam int CNT_EVENTS = 0;
  localparam int CNT_HITS_LOADED = 1;
  localparam int CNT_HITS_OVERFLOW = 2;
  localparam int CNT_HITS_INVALID = 3;
  localparam int CNT_CANDIDATES = 4;
  localparam int CNT_CANDIDATES_DROPPED = 5;
  localparam int CNT_TRACKS = 6;
  localparam int CNT_CLONES_DROPPED = 7;
  localparam int CNT_STEREO_EXCESS = 8;

  // register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_SEED = 12'h010;
  localparam logic [11:0] ADDR_COUNTERS = 12'h080;
  localparam logic [31:0] ID_VALUE = 32'h4853_4531;
  localparam logic [31:0] CTRL_COMMIT = 32'h1;
  localparam logic [31:0] CTRL_CLEAR = 32'h2;
  localparam logic [31:0] STATUS_BUSY = 32'h1;
  localparam logic [31:0] STATUS_READY = 32'h2;
  localparam int REGISTER_WORDS = 64;

  // access bounds in pclk cycles of the access phase
  localparam int LOCAL_ACCESS_LIMIT = 1;
  localparam int CORE_ACCESS_LIMIT = 20;
  localparam int RELEASE_GRACE = 2;
  localparam int STATUS_POLLS = 400;

  // event rate
  localparam int LANES = 3;
  localparam int PROJECTOR_TRACK_CYCLES_LIMIT = 50;
  localparam int PROJECTOR_LOAD_TRACKS = 90;
  localparam int SKIP_EVENTS = 2;
  localparam int EVENT_LANE_CYCLES_LIMIT = 6300;

  // trk_ready modes
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;

  localparam int STALL_LIMIT = 20000;
  localparam int ERROR_PRINT_LIMIT = 30;

  // ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        pclk = 1'b0;
  logic        presetn = 1'b1;
  logic        hit_valid = 1'b0;
  logic        hit_ready;
  logic [31:0] hit_data = '0;
  logic [3:0]  hit_layer = '0;
  logic        hit_last = 1'b0;
  logic        trk_valid;
  logic        trk_ready = 1'b0;
  logic [63:0] trk_data;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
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
    .trk_ready(trk_ready),
    .trk_data(trk_data),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  // run options
  string test_name = "workload";
  string case_filter = "";
  int seed = 1;
  real clk_period_ns = 12.5;
  real pclk_period_ns = 40.0;
  real pclk_start_ns = 5.0;
  int watchdog_us = 0;
  int errors = 0;

  // failure reporting
  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_PRINT_LIMIT)
      $display("ERROR at %0t: %s", $realtime, message);
    else if (errors == ERROR_PRINT_LIMIT + 1)
      $display("ERROR further errors are counted only");
  endfunction

  function automatic void note(string message);
    $display("NOTE %s", message);
  endfunction

  task automatic finish_bench();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Our own generator keeps the stimulus the same on every simulator for one seed.
  logic [31:0] rng_state = 32'h2545_f491;

  function automatic logic [31:0] rand32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int rand_below(int limit);
    if (limit <= 1)
      return 0;
    return int'(rand32() % limit);
  endfunction

  // cycle count of clk
  longint cycle = 0;

  // The bench changes its outputs a tenth of a period after a rising edge, never at the edge: the
  // simulator lets a nonblocking write made by a timed process at an edge reach the design's flops
  // at that same edge.
  function automatic real edge_phase(real period, real first_edge);
    real since;
    since = $realtime - first_edge;
    if (since < 0.0)
      return period;
    return since - period * $floor(since / period);
  endfunction

  task automatic leave_clk_edge();
    real phase;
    phase = edge_phase(clk_period_ns, clk_period_ns / 2.0);
    if (phase < 0.1 * clk_period_ns)
      #(0.1 * clk_period_ns - phase);
  endtask

  task automatic leave_pclk_edge();
    real phase;
    phase = edge_phase(pclk_period_ns, pclk_start_ns);
    if (phase < 0.1 * pclk_period_ns)
      #(0.1 * pclk_period_ns - phase);
  endtask

  always @(posedge clk)
    cycle <= cycle + 1;

  // ------------------------------------------------------------------
  // case tables

  string case_name[$];
  int case_event_first[$];
  int case_event_count[$];
  int case_config_first[$];
  int case_config_count[$];
  logic [23:0] case_counter[$];

  logic [63:0] config_word[$];
  logic [36:0] hit_word[$];

  int ev_hit_first[$];
  int ev_hit_count[$];
  int ev_track_first[$];
  int ev_track_count[$];
  logic [63:0] ev_trailer[$];
  int ev_loaded[$];
  int ev_overflow[$];
  int ev_invalid[$];

  logic [63:0] track_word[$];
  bit track_near[$];

  logic [36:0] hits_buffer [0:HITS_WORDS];
  logic [71:0] expect_buffer [0:EXPECT_WORDS];
  logic [63:0] config_buffer [0:CONFIG_WORDS];
  logic [23:0] counter_buffer [0:COUNTER_WORDS];

  function automatic bit file_exists(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  function automatic int find_case(string name);
    foreach (case_name[c])
      if (case_name[c] == name)
        return c;
    return -1;
  endfunction

  // Loads one case and returns its index, or -1 when it cannot be read.
  function automatic int load_case(string name);
    string base;
    int c;
    int count;
    int hits;
    int events;
    int layer_hits [0:15];
    int track_total;
    int event_index;
    int expect_tracks;

    c = find_case(name);
    if (c >= 0)
      return c;
    base = {CASE_DIR, "/", name};
    if (!file_exists({base, ".hits.hex"}) || !file_exists({base, ".expect.hex"}) ||
        !file_exists({base, ".config.hex"}) || !file_exists({base, ".counters.hex"})) begin
      fail($sformatf("case %s: a file is missing in %s", name, CASE_DIR));
      return -1;
    end

    hits_buffer[0] = '0;
    expect_buffer[0] = '0;
    config_buffer[0] = '0;
    counter_buffer[0] = '0;
    $readmemh({base, ".hits.hex"}, hits_buffer);
    $readmemh({base, ".expect.hex"}, expect_buffer);
    $readmemh({base, ".config.hex"}, config_buffer);
    $readmemh({base, ".counters.hex"}, counter_buffer);

    c = case_name.size();
    case_name.push_back(name);

    // hit words, split into events at hit_last
    hits = int'(hits_buffer[0]);
    if (hits < 1 || hits > HITS_WORDS) begin
      fail($sformatf("case %s: hit file holds %0d words", name, hits));
      hits = 0;
    end
    case_event_first.push_back(ev_hit_first.size());
    events = 0;
    for (int i = 1; i <= hits; i++) begin
      logic [36:0] word;
      word = hits_buffer[i];
      if ($isunknown(word)) begin
        fail($sformatf("case %s: hit word %0d is unreadable", name, i));
        word = '0;
      end
      if (i == 1 || hits_buffer[i - 1][36]) begin
        ev_hit_first.push_back(hit_word.size());
        ev_hit_count.push_back(0);
        ev_loaded.push_back(0);
        ev_overflow.push_back(0);
        ev_invalid.push_back(0);
        for (int t = 0; t < 16; t++)
          layer_hits[t] = 0;
        events++;
      end
      hit_word.push_back(word);
      ev_hit_count[ev_hit_count.size() - 1]++;
      if (word[35:32] < 12) begin
        if (layer_hits[word[35:32]] < 128) begin
          layer_hits[word[35:32]]++;
          ev_loaded[ev_loaded.size() - 1]++;
        end else begin
          ev_overflow[ev_overflow.size() - 1]++;
        end
      end else if (word[35:32] < 15) begin
        ev_invalid[ev_invalid.size() - 1]++;
      end
    end
    if (hits > 0 && !hits_buffer[hits][36])
      fail($sformatf("case %s: the last hit word has no hit_last", name));
    case_event_count.push_back(events);

    // expected records
    count = int'(expect_buffer[0]);
    if (count < 0 || count > EXPECT_WORDS) begin
      fail($sformatf("case %s: expect file holds %0d words", name, count));
      count = 0;
    end
    event_index = -1;
    expect_tracks = 0;
    track_total = 0;
    for (int i = 1; i <= count; i++) begin
      logic [71:0] record;
      int first_event;
      record = expect_buffer[i];
      first_event = case_event_first[c];
      case (record[71:64])
        8'h01: begin
          event_index++;
          expect_tracks = int'(record[47:32]);
          if (event_index >= events) begin
            fail($sformatf("case %s: more expected events than events in the hit file", name));
          end else begin
            if (int'(record[63:48]) != event_index)
              fail($sformatf("case %s: expected event %0d is numbered %0d", name, event_index, record[63:48]));
            ev_track_first.push_back(track_word.size());
            ev_track_count.push_back(0);
            ev_trailer.push_back('0);
          end
        end
        8'h02, 8'h03: begin
          if (event_index < 0 || event_index >= events) begin
            fail($sformatf("case %s: track record outside an event", name));
          end else begin
            track_word.push_back(record[63:0]);
            track_near.push_back(record[71:64] == 8'h03);
            ev_track_count[first_event + event_index]++;
            track_total++;
          end
        end
        8'h04: begin
          if (event_index >= 0 && event_index < events) begin
            ev_trailer[first_event + event_index] = record[63:0];
            if (ev_track_count[first_event + event_index] != expect_tracks)
              fail($sformatf("case %s: event %0d lists %0d tracks, its record says %0d", name, event_index,
                             ev_track_count[first_event + event_index], expect_tracks));
          end
        end
        default:
          fail($sformatf("case %s: expect word %0d has kind %h", name, i, record[71:64]));
      endcase
    end
    if (event_index + 1 != events)
      fail($sformatf("case %s: %0d expected events for %0d events of hits", name, event_index + 1, events));
    while (ev_track_first.size() < ev_hit_first.size()) begin
      ev_track_first.push_back(track_word.size());
      ev_track_count.push_back(0);
      ev_trailer.push_back('0);
    end

    // register writes
    count = int'(config_buffer[0]);
    if (count < 0 || count > CONFIG_WORDS) begin
      fail($sformatf("case %s: config file holds %0d words", name, count));
      count = 0;
    end
    case_config_first.push_back(config_word.size());
    case_config_count.push_back(count);
    for (int i = 1; i <= count; i++)
      config_word.push_back(config_buffer[i]);
    if (count > 0 && !(config_buffer[count][47:32] == 16'(ADDR_CTRL) && config_buffer[count][31:0] == CTRL_COMMIT))
      fail($sformatf("case %s: the register writes do not end with a commit", name));

    // counters
    if (int'(counter_buffer[0]) != N_COUNTERS)
      fail($sformatf("case %s: counter file holds %0d words", name, counter_buffer[0]));
    for (int i = 0; i < N_COUNTERS; i++)
      case_counter.push_back(counter_buffer[i + 1]);

    // the counts that follow from the hits alone
    begin
      longint loaded;
      longint overflow;
      longint invalid;
      loaded = 0;
      overflow = 0;
      invalid = 0;
      for (int e = 0; e < events; e++) begin
        loaded += ev_loaded[case_event_first[c] + e];
        overflow += ev_overflow[case_event_first[c] + e];
        invalid += ev_invalid[case_event_first[c] + e];
      end
      if (24'(events) != case_counter[N_COUNTERS * c + CNT_EVENTS] ||
          24'(loaded) != case_counter[N_COUNTERS * c + CNT_HITS_LOADED] ||
          24'(overflow) != case_counter[N_COUNTERS * c + CNT_HITS_OVERFLOW] ||
          24'(invalid) != case_counter[N_COUNTERS * c + CNT_HITS_INVALID])
        fail($sformatf("case %s: counter file disagrees with the hits (%0d events, %0d loaded, %0d over, %0d invalid)",
                       name, events, loaded, overflow, invalid));
      if (24'(track_total) != 24'(case_counter[N_COUNTERS * c + CNT_TRACKS] +
                                  case_counter[N_COUNTERS * c + CNT_CLONES_DROPPED]))
        fail($sformatf("case %s: %0d listed tracks against tracks plus clones in the counter file", name,
                       track_total));
    end
    return c;
  endfunction

  string manifest [$];

  function automatic void load_all_cases();
    read_manifest(manifest);
    foreach (manifest[i])
      void'(load_case(manifest[i]));
  endfunction

  // Case names from the manifest, in its order.
  function automatic void read_manifest(ref string names[$]);
    int fd;
    string line;
    string name;
    fd = $fopen({CASE_DIR, "/manifest.txt"}, "r");
    if (fd == 0) begin
      fail({"cannot read ", CASE_DIR, "/manifest.txt"});
      return;
    end
    while (!$feof(fd)) begin
      line = "";
      if ($fgets(line, fd) == 0)
        break;
      name = "";
      if ($sscanf(line, "%s", name) == 1 && name.len() > 0 && name.substr(0, 0) != "#")
        names.push_back(name);
    end
    $fclose(fd);
  endfunction

  // Whether case c writes registers before its event e.
  function automatic bit case_has_group(int c, int e);
    for (int i = 0; i < case_config_count[c]; i++)
      if (int'(config_word[case_config_first[c] + i][63:48]) == e)
        return 1'b1;
    return 1'b0;
  endfunction

  // A case whose writes all apply from event 0 runs on one set throughout.
  function automatic bit case_has_one_set(int c);
    for (int i = 0; i < case_config_count[c]; i++)
      if (config_word[case_config_first[c] + i][63:48] != 16'd0)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit same_hits(int a, int b);
    if (case_event_count[a] != case_event_count[b])
      return 1'b0;
    for (int e = 0; e < case_event_count[a]; e++) begin
      int ea;
      int eb;
      ea = case_event_first[a] + e;
      eb = case_event_first[b] + e;
      if (ev_hit_count[ea] != ev_hit_count[eb])
        return 1'b0;
      for (int i = 0; i < ev_hit_count[ea]; i++)
        if (hit_word[ev_hit_first[ea] + i] != hit_word[ev_hit_first[eb] + i])
          return 1'b0;
    end
    return 1'b1;
  endfunction

  // ------------------------------------------------------------------
  // register image

  logic [31:0] staged [0:REGISTER_WORDS - 1];
  logic [31:0] transfer [0:REGISTER_WORDS - 1];

  // An APB reset returns the transfer register to the defaults, but the core keeps the set it runs on until
  // its own reset reloads it, so the bench tracks that set apart.
  logic [31:0] core_set [0:REGISTER_WORDS - 1];

  logic [31:0] defaults [0:REGISTER_WORDS - 1];
  int config_list [$];

  function automatic bit is_config_word(int word);
    return (word >= 4 && word <= 6) || (word >= 8 && word <= 25) || (word >= 28 && word <= 30);
  endfunction

  function automatic logic [31:0] field_mask(int word);
    case (word)
      4: return 32'h0fff_ffff;
      6: return 32'h000f_0fff;
      default: return 32'h0fff_0fff;
    endcase
  endfunction

  function automatic logic [31:0] pair_word(int b, int c);
    return {4'h0, 12'(c), 4'h0, 12'(b)};
  endfunction

  // Loops run over config_list, a queue, because loops with constant bounds are unrolled at every
  // inlined call and made the bench slow to compile.
  function automatic void init_register_map();
    int geometry_b [0:17];
    int geometry_c [0:17];
    geometry_b = '{-218, 38, 294, -243, -230, 13, 26, 269, 282,
                   -294, -38, 218, -282, -269, -26, -13, 230, 243};
    geometry_c = '{185, 6, 339, 231, 207, 1, 3, 282, 310,
                   339, 6, 185, 310, 282, 3, 1, 207, 231};
    for (int w = 0; w < REGISTER_WORDS; w++)
      defaults[w] = '0;
    defaults[4] = {4'h0, 12'd32, 16'd256};
    defaults[5] = {4'h0, 12'd64, 4'h0, 12'd16};
    defaults[6] = {12'h0, 4'd3, 4'h0, 12'd2048};
    for (int i = 0; i < 18; i++)
      defaults[8 + i] = pair_word(geometry_b[i], geometry_c[i]);
    defaults[28] = pair_word(38, -38);
    defaults[29] = pair_word(35, -35);
    defaults[30] = pair_word(32, -32);
    config_list.delete();
    for (int w = 0; w < REGISTER_WORDS; w++)
      if (is_config_word(w))
        config_list.push_back(w);
  endfunction

  function automatic void image_defaults();
    staged = defaults;
    transfer = defaults;
  endfunction

  // ------------------------------------------------------------------
  // scoreboard

  typedef struct {
    int event_old;
    int event_new;
    int event_sequence;
  } expected_t;

  expected_t expected[$];
  logic [63:0] received[$];
  int events_since_reset = 0;
  int events_checked = 0;
  int events_on_old = 0;
  int events_on_new = 0;
  int events_on_both = 0;
  bit new_set_seen = 1'b0;
  longint trailer_cycle[$];
  longint tally [0:N_COUNTERS - 1];
  longint last_progress = 0;
  longint last_hit_cycle = 0;
  longint hit_words_moved = 0;
  longint hit_words_sent = 0;

  function automatic void clear_tally();
    for (int i = 0; i < N_COUNTERS; i++)
      tally[i] = 0;
  endfunction

  function automatic logic [63:0] with_sequence(logic [63:0] word, int event_sequence);
    logic [63:0] result;
    result = word;
    result[62:59] = 4'(event_sequence);
    return result;
  endfunction

  function automatic int shared_hits(logic [63:0] a, logic [63:0] b);
    int count;
    count = 0;
    for (int j = 0; j < 6; j++)
      if (int'(a[57:55]) != j && int'(b[57:55]) != j && a[7 * j +: 7] == b[7 * j +: 7])
        count++;
    return count;
  endfunction

  // Judges the words received for one event against the model's event ev.
  function automatic bit event_matches(int ev, int event_sequence, logic [63:0] trailer, output string why);
    int first;
    int count;
    bit used [];
    bit near [];
    int listed [$];
    logic [63:0] model_trailer;

    first = ev_track_first[ev];
    count = ev_track_count[ev];
    used = new[count];
    near = new[received.size()];
    why = "";

    foreach (received[i]) begin
      bit found;
      found = 1'b0;
      for (int j = 0; j < count && !found; j++) begin
        if (!used[j] && with_sequence(track_word[first + j], event_sequence) == received[i]) begin
          used[j] = 1'b1;
          near[i] = track_near[first + j];
          found = 1'b1;
        end
      end
      if (!found) begin
        why = $sformatf("track word %h is not among the %0d expected", received[i], count);
        return 1'b0;
      end
    end

    model_trailer = with_sequence(ev_trailer[ev], event_sequence);
    if (trailer[63:59] != model_trailer[63:59] || trailer[49:41] != model_trailer[49:41] || trailer[40:0] != '0 ||
        int'(trailer[58:50]) != received.size()) begin
      why = $sformatf("trailer %h, model %h, %0d track words received", trailer, model_trailer, received.size());
      return 1'b0;
    end

    foreach (received[i]) begin
      if (near[i] && listed.size() < 16) begin
        foreach (listed[k]) begin
          if (shared_hits(received[i], received[listed[k]]) >= 4) begin
            why = $sformatf("track word %h is a clone of %h", received[i], received[listed[k]]);
            return 1'b0;
          end
        end
        listed.push_back(i);
      end
    end

    for (int j = 0; j < count; j++) begin
      bit covered;
      if (used[j])
        continue;
      covered = 1'b0;
      if (track_near[first + j])
        foreach (listed[k])
          if (shared_hits(track_word[first + j], received[listed[k]]) >= 4)
            covered = 1'b1;
      if (!covered) begin
        why = $sformatf("track %h is missing", with_sequence(track_word[first + j], event_sequence));
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic string describe_event(int ev);
    foreach (case_name[c])
      if (ev >= case_event_first[c] && ev < case_event_first[c] + case_event_count[c])
        return $sformatf("%s event %0d", case_name[c], ev - case_event_first[c]);
    return "unknown event";
  endfunction

  function automatic void receive_word(logic [63:0] word);
    expected_t front;
    bit old_ok;
    bit new_ok;
    string old_why;
    string new_why;

    last_progress = cycle;
    if (expected.size() == 0) begin
      fail($sformatf("output word %h while no event is outstanding", word));
      return;
    end
    if (!word[63]) begin
      received.push_back(word);
      if (received.size() > 511)
        fail("an event sends more than 511 track words");
      return;
    end

    front = expected.pop_front();
    old_ok = event_matches(front.event_old, front.event_sequence, word, old_why);
    new_ok = 1'b0;
    new_why = "";
    if (front.event_new >= 0)
      new_ok = event_matches(front.event_new, front.event_sequence, word, new_why);
    events_checked++;

    if (!old_ok && !new_ok) begin
      fail($sformatf("%s (sequence %0d): %s", describe_event(front.event_old), front.event_sequence, old_why));
      if (front.event_new >= 0)
        fail($sformatf("  and against the new set: %s", new_why));
    end else if (front.event_new >= 0) begin
      if (new_ok && !old_ok) begin
        new_set_seen = 1'b1;
        events_on_new++;
      end else if (old_ok && !new_ok) begin
        events_on_old++;
        if (new_set_seen)
          fail($sformatf("%s ran on the old set after an event had run on the new one",
                         describe_event(front.event_old)));
      end else begin
        events_on_both++;
      end
    end

    tally[CNT_TRACKS] += received.size();
    tally[CNT_CANDIDATES] += word[49:41];
    trailer_cycle.push_back(cycle);
    received.delete();
  endfunction

  // Registers an event that is about to be offered; ev_new is its twin under a second set.
  function automatic void expect_event(int ev, int ev_new);
    expected_t entry;
    entry.event_old = ev;
    entry.event_new = ev_new;
    entry.event_sequence = events_since_reset % 16;
    expected.push_back(entry);
    events_since_reset++;
    tally[CNT_EVENTS] += 1;
    tally[CNT_HITS_LOADED] += ev_loaded[ev];
    tally[CNT_HITS_OVERFLOW] += ev_overflow[ev];
    tally[CNT_HITS_INVALID] += ev_invalid[ev];
  endfunction

  // ------------------------------------------------------------------
  // clk side monitor: reset behaviour, output protocol, output words

  int core_release_edges = 2;
  bit trk_waiting = 1'b0;
  logic [63:0] trk_held;
  int ready_mode = READY_ALWAYS;
  int ready_low_pct = 0;
  int ready_redraw_pct = 100;
  bit ready_level = 1'b1;

  always @(posedge clk) begin
    if (!rst_n) begin
      core_release_edges <= 0;
      trk_waiting <= 1'b0;
      if (hit_ready !== 1'b0)
        fail("hit_ready is not low while rst_n is asserted");
      if (trk_valid !== 1'b0)
        fail("trk_valid is not low while rst_n is asserted");
    end else begin
      if (core_release_edges < 2) begin
        core_release_edges <= core_release_edges + 1;
        if (hit_ready !== 1'b0)
          fail("hit_ready is high while the release of rst_n is synchronized");
        if (trk_valid !== 1'b0)
          fail("trk_valid is high while the release of rst_n is synchronized");
      end
      if ($isunknown({hit_ready, trk_valid}))
        fail("hit_ready or trk_valid is unknown");
      if (trk_valid === 1'b1 && $isunknown(trk_data))
        fail("trk_data is unknown while trk_valid is high");
      if (trk_waiting) begin
        if (trk_valid !== 1'b1)
          fail($sformatf("trk_valid fell before the word %h moved", trk_held));
        else if (trk_data !== trk_held)
          fail($sformatf("trk_data changed from %h to %h before the word moved", trk_held, trk_data));
      end
      if (trk_valid === 1'b1 && trk_ready === 1'b1) begin
        trk_waiting <= 1'b0;
        receive_word(trk_data);
      end else begin
        trk_waiting <= (trk_valid === 1'b1);
        trk_held <= trk_data;
      end
      if (hit_valid && hit_ready === 1'b1) begin
        last_progress <= cycle;
        last_hit_cycle <= cycle;
        hit_words_moved <= hit_words_moved + 1;
      end
    end
  end

  // trk_ready stimulus
  initial begin
    forever begin
      @(posedge clk);
      #(0.1 * clk_period_ns);
      case (ready_mode)
        READY_ALWAYS: trk_ready = 1'b1;
        READY_LOW: trk_ready = 1'b0;
        default: begin
          if (rand_below(100) < ready_redraw_pct)
            ready_level = (rand_below(100) >= ready_low_pct);
          trk_ready = ready_level;
        end
      endcase
    end
  end

  // stall watchdog: work is outstanding and neither port moves
  always @(posedge clk) begin
    if (rst_n && ready_mode != READY_LOW && expected.size() > 0 && cycle - last_progress > STALL_LIMIT) begin
      fail($sformatf("no word moved on either port for %0d cycles with %0d events outstanding, hit_valid %0d",
                     STALL_LIMIT, expected.size(), hit_valid));
      finish_bench();
    end
  end

  // ------------------------------------------------------------------
  // pclk side monitor

  int apb_release_edges = 2;

  always @(posedge pclk) begin
    if (!presetn) begin
      apb_release_edges <= 0;
      if (apb_pready !== 1'b0)
        fail("apb_pready is not low while presetn is asserted");
    end else begin
      if (apb_release_edges < 2) begin
        apb_release_edges <= apb_release_edges + 1;
        if (apb_pready !== 1'b0)
          fail("apb_pready is high while the release of presetn is synchronized");
      end
      if ($isunknown(apb_pready))
        fail("apb_pready is unknown");
      if (apb_psel && apb_penable && apb_pready === 1'b1 && $isunknown({apb_pslverr, apb_prdata}))
        fail("apb_pslverr or apb_prdata is unknown at the end of a transfer");
    end
  end

  // ------------------------------------------------------------------
  // APB master

  // One process drives the bus and checks each transfer; callers post their transfer to it, so
  // that this code exists once and not at each call site.
  localparam int ACCESS_RAW = 0;
  localparam int ACCESS_READ = 1;
  localparam int ACCESS_WRITE = 2;
  localparam int ACCESS_CTRL = 3;
  localparam int ACCESS_COUNTER = 4;

  bit apb_locked = 1'b0;
  int apb_issued = 0;
  int apb_served = 0;
  int request_kind;
  bit request_write;
  logic [11:0] request_address;
  logic [31:0] request_data;
  logic [31:0] reply_data;
  bit reply_error;
  int reply_cycles;
  bit reply_held;

  function automatic void check_bound(logic [11:0] address, int cycles, bit held, int limit);
    int allowed;
    allowed = limit + (held ? RELEASE_GRACE : 0);
    if (cycles > allowed)
      fail($sformatf("APB transfer to %h took %0d access cycles, the bound is %0d", address, cycles, allowed));
  endfunction

  // Checks of a finished transfer, by kind.
  function automatic void check_transfer();
    int word;
    word = int'(request_address[11:2]);
    case (request_kind)
      ACCESS_READ: begin
        if (reply_error)
          fail($sformatf("read of %h ends with pslverr", request_address));
        check_bound(request_address, reply_cycles, reply_held, LOCAL_ACCESS_LIMIT);
      end
      ACCESS_WRITE: begin
        if (reply_error)
          fail($sformatf("write of %h to %h ends with pslverr", request_data, request_address));
        check_bound(request_address, reply_cycles, reply_held, LOCAL_ACCESS_LIMIT);
        if (is_config_word(word))
          staged[word] = request_data & field_mask(word);
      end
      ACCESS_CTRL: begin
        check_bound(request_address, reply_cycles, reply_held,
                    request_data[1] ? CORE_ACCESS_LIMIT : LOCAL_ACCESS_LIMIT);
        if (request_data[0] && !reply_error) begin
          transfer = staged;
          core_set = staged;
        end
      end
      ACCESS_COUNTER: begin
        check_bound(request_address, reply_cycles, reply_held, CORE_ACCESS_LIMIT);
        if (reply_error && reply_data !== '0)
          fail($sformatf("counter read with pslverr returns %h, not zero", reply_data));
        if (reply_data[31:24] !== '0)
          fail($sformatf("counter at %h reads %h with unused bits set", request_address, reply_data));
      end
      default: ;
    endcase
  endfunction

  // Cycles counts the access-phase edges at which the register file was out of reset, and held tells
  // that presetn or its release fell within the transfer.
  initial begin
    forever begin
      wait (apb_issued != apb_served);
      leave_pclk_edge();
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = request_write;
      apb_paddr = request_address;
      apb_pwdata = request_write ? request_data : rand32();
      reply_held = 1'b0;
      reply_cycles = 0;
      @(posedge pclk);
      if (!presetn || apb_release_edges < 2)
        reply_held = 1'b1;
      leave_pclk_edge();
      apb_penable = 1'b1;
      forever begin
        @(posedge pclk);
        if (presetn && apb_release_edges >= 2)
          reply_cycles++;
        else
          reply_held = 1'b1;
        if (presetn && apb_pready === 1'b1)
          break;
        if (reply_cycles > 400) begin
          fail($sformatf("APB transfer to %h never completes", request_address));
          break;
        end
      end
      reply_data = apb_prdata;
      reply_error = (apb_pslverr === 1'b1);
      leave_pclk_edge();
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite = 1'b0;
      apb_paddr = 12'(rand32());
      apb_pwdata = rand32();
      check_transfer();
      apb_served++;
    end
  end

  task automatic post_transfer(input int kind, input bit write, input logic [11:0] address,
                               input logic [31:0] data);
    wait (!apb_locked);
    apb_locked = 1'b1;
    request_kind = kind;
    request_write = write;
    request_address = address;
    request_data = data;
    apb_issued++;
    wait (apb_served == apb_issued);
    apb_locked = 1'b0;
  endtask

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error, output int cycles, output bit held);
    post_transfer(ACCESS_RAW, write, address, data);
    read_data = reply_data;
    error = reply_error;
    cycles = reply_cycles;
    held = reply_held;
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    post_transfer(ACCESS_READ, 1'b0, address, '0);
    data = reply_data;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    post_transfer(ACCESS_WRITE, 1'b1, address, data);
  endtask

  // A CTRL write; a commit that is accepted copies the staged set to the transfer image.
  task automatic ctrl_write(input logic [31:0] value, output bit error);
    post_transfer(ACCESS_CTRL, 1'b1, ADDR_CTRL, value);
    error = reply_error;
  endtask

  task automatic counter_read(input int index, output logic [31:0] data, output bit error);
    post_transfer(ACCESS_COUNTER, 1'b0, ADDR_COUNTERS + 12'(4 * index), '0);
    data = reply_data;
    error = reply_error;
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] status;
    for (int i = 0; i < STATUS_POLLS; i++) begin
      reg_read(ADDR_STATUS, status);
      if ((status & mask) == value)
        return;
      if (core_abort)
        return;
    end
    fail($sformatf("STATUS never shows %s", what));
  endtask

  task automatic commit(input logic [31:0] value);
    bit error;
    ctrl_write(value, error);
    if (error)
      fail($sformatf("CTRL write %h ends with pslverr", value));
    wait_status(STATUS_BUSY, '0, "the commit taken");
  endtask

  task automatic clear_counters();
    bit error;
    ctrl_write(CTRL_CLEAR, error);
    if (error)
      fail("CLEAR ends with pslverr");
    clear_tally();
  endtask

  // Reads all counters and compares those the bench knows. With a whole case c run once from a
  // clear, the counters of its file are checked as well.
  int check_issued = 0;
  int check_served = 0;
  int check_case_id;
  bit check_zero;
  string check_what;

  task automatic check_counters(input int c, input string what);
    check_case_id = c;
    check_zero = 1'b0;
    check_what = what;
    check_issued++;
    wait (check_served == check_issued);
  endtask

  task automatic check_counters_zero(input string what);
    check_case_id = -1;
    check_zero = 1'b1;
    check_what = what;
    check_issued++;
    wait (check_served == check_issued);
  endtask

  task automatic check_requested();
    logic [31:0] value [0:N_COUNTERS - 1];
    bit error [0:N_COUNTERS - 1];
    int c;
    string what;
    c = check_case_id;
    what = check_what;
    for (int i = 0; i < N_COUNTERS; i++) begin
      counter_read(i, value[i], error[i]);
      if (error[i])
        fail($sformatf("%s: counter %0d read ends with pslverr", what, i));
    end
    if (check_zero) begin
      for (int i = 0; i < N_COUNTERS; i++)
        if (!error[i] && value[i] != '0)
          fail($sformatf("%s: counter %0d reads %0d, not zero", what, i, value[i]));
      return;
    end
    for (int i = 0; i <= CNT_TRACKS; i++) begin
      if (i == CNT_CANDIDATES_DROPPED)
        continue;
      if (value[i][23:0] != 24'(tally[i]))
        fail($sformatf("%s: counter %0d reads %0d, expected %0d", what, i, value[i][23:0], 24'(tally[i])));
    end
    if (c >= 0) begin
      for (int i = 0; i < N_COUNTERS; i++) begin
        if (i == CNT_TRACKS || i == CNT_CLONES_DROPPED)
          continue;
        if (value[i][23:0] != case_counter[N_COUNTERS * c + i])
          fail($sformatf("%s: counter %0d reads %0d, the model has %0d", what, i, value[i][23:0],
                         case_counter[N_COUNTERS * c + i]));
      end
      if (24'(value[CNT_TRACKS] + value[CNT_CLONES_DROPPED]) !=
          24'(case_counter[N_COUNTERS * c + CNT_TRACKS] + case_counter[N_COUNTERS * c + CNT_CLONES_DROPPED]))
        fail($sformatf("%s: tracks plus clones_dropped read %0d, the model has %0d", what,
                       value[CNT_TRACKS][23:0] + value[CNT_CLONES_DROPPED][23:0],
                       case_counter[N_COUNTERS * c + CNT_TRACKS] + case_counter[N_COUNTERS * c + CNT_CLONES_DROPPED]));
    end
  endtask


  initial begin
    forever begin
      wait (check_issued != check_served);
      check_requested();
      check_served++;
    end
  end

  // ------------------------------------------------------------------
  // configuration sets

  // Stages every configuration register whose staged value differs from the wanted one.
  task automatic stage_set(input logic [31:0] wanted [0:REGISTER_WORDS - 1]);
    foreach (config_list[k])
      if (staged[config_list[k]] != wanted[config_list[k]])
        reg_write(12'(4 * config_list[k]), wanted[config_list[k]]);
  endtask

  // The set that event e of case c runs on: the defaults with every write of the groups up to e.
  function automatic void event_set(input int c, input int e, output logic [31:0] set [0:REGISTER_WORDS - 1]);
    set = defaults;
    if (c < 0)
      return;
    for (int i = 0; i < case_config_count[c]; i++) begin
      logic [63:0] entry;
      entry = config_word[case_config_first[c] + i];
      if (int'(entry[63:48]) <= e && entry[47:44] == 4'h0 && is_config_word(int'(entry[43:34])))
        set[entry[43:34]] = entry[31:0] & field_mask(int'(entry[43:34]));
    end
  endfunction

  function automatic void case_set(input int c, output logic [31:0] set [0:REGISTER_WORDS - 1]);
    event_set(c, 0, set);
  endfunction

  function automatic bit sets_equal(input logic [31:0] a [0:REGISTER_WORDS - 1],
                                    input logic [31:0] b [0:REGISTER_WORDS - 1]);
    foreach (config_list[k])
      if (a[config_list[k]] != b[config_list[k]])
        return 1'b0;
    return 1'b1;
  endfunction

  // Brings the core onto the set of event e of case c, with a commit unless it is there already.
  task automatic commit_event_set(input int c, input int e, input logic [31:0] ctrl_value);
    logic [31:0] set [0:REGISTER_WORDS - 1];
    event_set(c, e, set);
    stage_set(set);
    if (!sets_equal(core_set, set) || ctrl_value != CTRL_COMMIT)
      commit(ctrl_value);
  endtask

  task automatic commit_case_set(input int c, input logic [31:0] ctrl_value);
    commit_event_set(c, 0, ctrl_value);
  endtask

  // ------------------------------------------------------------------
  // hit driver

  bit core_abort = 1'b0;
  int gap_pct = 0;
  int gap_max = 1;

  task automatic idle_hit_port();
    logic [31:0] junk;
    junk = rand32();
    hit_valid = 1'b0;
    hit_data = junk;
    hit_layer = junk[3:0];
    hit_last = junk[4];
  endtask

  // Offers the words of event ev from one driver process; returns early when the core is reset.
  int hit_issued = 0;
  int hit_served = 0;
  int request_event;

  initial begin
    forever begin
      wait (hit_issued != hit_served);
      for (int i = 0; i < ev_hit_count[request_event] && !core_abort; i++) begin
        logic [36:0] word;
        word = hit_word[ev_hit_first[request_event] + i];
        leave_clk_edge();
        if (gap_pct > 0 && rand_below(100) < gap_pct) begin
          idle_hit_port();
          repeat (1 + rand_below(gap_max)) @(posedge clk);
          leave_clk_edge();
        end
        if (core_abort)
          break;
        hit_valid = 1'b1;
        hit_data = word[31:0];
        hit_layer = word[35:32];
        hit_last = word[36];
        do
          @(posedge clk);
        while (hit_ready !== 1'b1 && !core_abort);
        if (!core_abort)
          hit_words_sent++;
      end
      leave_clk_edge();
      idle_hit_port();
      hit_served++;
    end
  end

  task automatic send_event(input int ev);
    request_event = ev;
    hit_issued++;
    wait (hit_served == hit_issued);
  endtask

  task automatic wait_drained();
    while (expected.size() > 0 && !core_abort)
      @(posedge clk);
  endtask

  // Plays events first .. first+count-1 of case c, with its register writes unless skip_writes. One
  // process does this for every caller, as for the APB transfers.
  int play_issued = 0;
  int play_served = 0;
  int play_case_id;
  int play_first;
  int play_count;
  bit play_skip_writes;

  task automatic play_events(input int c, input int first, input int count, input bit skip_writes);
    play_case_id = c;
    play_first = first;
    play_count = count;
    play_skip_writes = skip_writes;
    play_issued++;
    wait (play_served == play_issued);
  endtask

  task automatic play_requested();
    int c;
    int first;
    int count;
    bit skip_writes;
    c = play_case_id;
    first = play_first;
    count = play_count;
    skip_writes = play_skip_writes;
    for (int i = first; i < first + count && i < case_event_count[c]; i++) begin
      int ev;
      ev = case_event_first[c] + i;
      if (!skip_writes && case_has_group(c, i)) begin
        wait_drained();
        if (core_abort)
          return;
        if (i == 0)
          wait_status(STATUS_READY, STATUS_READY, "CORE_READY");
        for (int k = 0; k < case_config_count[c]; k++) begin
          logic [63:0] entry;
          entry = config_word[case_config_first[c] + k];
          if (int'(entry[63:48]) != i)
            continue;
          if (entry[47:32] == 16'(ADDR_CTRL))
            commit(entry[31:0]);
          else
            reg_write(entry[43:32], entry[31:0]);
        end
      end
      if (core_abort)
        return;
      expect_event(ev, -1);
      send_event(ev);
      if (core_abort)
        return;
    end
  endtask

  initial begin
    forever begin
      wait (play_issued != play_served);
      play_requested();
      play_served++;
    end
  end

  // A whole case from a clear: its set, its events, its counters.
  // CORE_READY crosses to pclk through a synchronizer, so right after a short core reset it can
  // still read 1. We wait for hit_ready, which rises only once the core holds its set, and then
  // for the crossing.
  task automatic wait_core_ready();
    for (int i = 0; i < 4000 && hit_ready !== 1'b1; i++)
      @(posedge clk);
    if (hit_ready !== 1'b1)
      fail("hit_ready never rises with the block idle");
    repeat (4) @(posedge pclk);
    wait_status(STATUS_READY, STATUS_READY, "CORE_READY");
  endtask

  task automatic run_case(input int c);
    $display("case %s: %0d events", case_name[c], case_event_count[c]);
    wait_drained();
    wait_core_ready();
    if (case_has_one_set(c)) begin
      commit_case_set(c, CTRL_COMMIT);
      clear_counters();
      play_events(c, 0, case_event_count[c], 1'b1);
    end else begin
      commit_case_set(-1, CTRL_COMMIT);
      clear_counters();
      play_events(c, 0, case_event_count[c], 1'b0);
    end
    wait_drained();
    check_counters(c, case_name[c]);
  endtask

  // ------------------------------------------------------------------
  // resets

  task automatic assert_core_reset();
    core_abort = 1'b1;
    rst_n = 1'b0;
    core_set = transfer;
    expected.delete();
    received.delete();
    events_since_reset = 0;
    new_set_seen = 1'b0;
    clear_tally();
  endtask

  task automatic release_core_reset();
    rst_n = 1'b1;
    core_abort = 1'b0;
    last_progress = cycle;
  endtask

  task automatic assert_apb_reset();
    presetn = 1'b0;
    image_defaults();
  endtask

  task automatic release_apb_reset();
    presetn = 1'b1;
  endtask

  // A point between clock edges, away from both.
  task automatic between_clk_edges();
    @(posedge clk);
    #(clk_period_ns * (0.2 + 0.5 * rand_below(100) / 100.0));
  endtask

  task automatic between_pclk_edges();
    @(posedge pclk);
    #(pclk_period_ns * (0.2 + 0.5 * rand_below(100) / 100.0));
  endtask

  // ------------------------------------------------------------------
  // tests

  // Every listed case in turn, with the stalls of the run.
  task automatic test_cases(input string skip);
    int ids [$];
    foreach (manifest[i]) begin
      int c;
      if (manifest[i] == skip)
        continue;
      if (case_filter != "" && manifest[i] != case_filter)
        continue;
      c = find_case(manifest[i]);
      if (c >= 0)
        ids.push_back(c);
    end
    if (ids.size() == 0)
      fail("no case to run");
    foreach (ids[i])
      run_case(ids[i]);
  endtask

  task automatic test_workload();
    int c;
    longint span;
    int intervals;
    int event_cycles;
    c = find_case("workload");
    if (c < 0) begin
      fail("no workload case");
      return;
    end
    ready_mode = READY_ALWAYS;
    gap_pct = 0;
    trailer_cycle.delete();
    run_case(c);
    intervals = trailer_cycle.size() - SKIP_EVENTS;
    if (intervals < 4) begin
      fail($sformatf("only %0d trailers to measure the event rate from", trailer_cycle.size()));
      return;
    end
    span = trailer_cycle[trailer_cycle.size() - 1] - trailer_cycle[SKIP_EVENTS - 1];
    event_cycles = int'((span + intervals - 1) / intervals);
    $display("workload: %0d events, trailers %0d to %0d span %0d cycles", trailer_cycle.size(), SKIP_EVENTS,
             trailer_cycle.size(), span);
    $display("FIGURE event_cycles %0d", event_cycles);
    $display("FIGURE lanes %0d", LANES);
    if (event_cycles * LANES > EVENT_LANE_CYCLES_LIMIT)
      fail($sformatf("event rate: %0d cycles an event at %0d lanes exceeds %0d", event_cycles, LANES,
                     EVENT_LANE_CYCLES_LIMIT));

    // Projector rate, on events whose 90 tracks each keep the projector busier than the lanes
    c = find_case("projector_load");
    if (c < 0) begin
      fail("no projector_load case");
      return;
    end
    trailer_cycle.delete();
    run_case(c);
    if (trailer_cycle.size() < 3) begin
      fail($sformatf("only %0d trailers to measure the projector rate from", trailer_cycle.size()));
      return;
    end
    span = trailer_cycle[trailer_cycle.size() - 1] - trailer_cycle[0];
    $display("projector: %0d cycles for the tracks of %0d events", span, trailer_cycle.size() - 1);
    if (span > longint'(PROJECTOR_TRACK_CYCLES_LIMIT) * PROJECTOR_LOAD_TRACKS * (trailer_cycle.size() - 1))
      fail($sformatf("projector rate: %0d cycles for %0d tracks exceeds %0d a track", span,
                     PROJECTOR_LOAD_TRACKS * (trailer_cycle.size() - 1), PROJECTOR_TRACK_CYCLES_LIMIT));
  endtask

  // Register file seen from APB alone.
  task automatic test_register_file();
    logic [31:0] data;
    logic [31:0] written [0:REGISTER_WORDS - 1];
    logic [11:0] unlisted [0:8];
    unlisted = '{12'h00c, 12'h01c, 12'h068, 12'h06c, 12'h07c, 12'h0a4, 12'h0fc, 12'h400, 12'hffc};

    reg_read(ADDR_ID, data);
    if (data != ID_VALUE)
      fail($sformatf("ID reads %h", data));
    reg_read(ADDR_CTRL, data);
    if (data != '0)
      fail($sformatf("CTRL reads %h", data));
    reg_read(ADDR_STATUS, data);
    if (data != STATUS_READY)
      fail($sformatf("STATUS reads %h after reset, expected CORE_READY alone", data));
    check_staging_defaults("after reset");

    foreach (config_list[k]) begin
      written[config_list[k]] = rand32();
      reg_write(12'(4 * config_list[k]), written[config_list[k]]);
    end
    foreach (unlisted[i]) begin
      bit error;
      int cycles;
      bit held;
      apb_access(1'b1, unlisted[i], rand32(), data, error, cycles, held);
      if (error)
        fail($sformatf("write to unlisted address %h ends with pslverr", unlisted[i]));
      check_bound(unlisted[i], cycles, held, CORE_ACCESS_LIMIT);
      apb_access(1'b0, unlisted[i], '0, data, error, cycles, held);
      if (error || data != '0)
        fail($sformatf("read of unlisted address %h gives %h, pslverr %0d", unlisted[i], data, error));
      check_bound(unlisted[i], cycles, held, CORE_ACCESS_LIMIT);
    end
    foreach (config_list[k]) begin
      int w;
      w = config_list[k];
      reg_read(12'(4 * w), data);
      if (data != (written[w] & field_mask(w)))
        fail($sformatf("register %h reads %h after writing %h", 12'(4 * w), data, written[w]));
    end
    reg_read(ADDR_STATUS, data);
    if (data != STATUS_READY)
      fail($sformatf("STATUS reads %h after staging writes", data));
    stage_set(defaults);
  endtask

  // Events and stretches of events that the reset and commit tests replay out of their case. A
  // probe is a short event with tracks, and no two probes share a set. The reload stretch is two or
  // more events on one set other than the defaults.
  int probe_case [$];
  int probe_event [$];
  int reload_case = -1;
  int reload_first = 0;
  int reload_count = 0;
  int defaults_case = -1;
  int twin_old = -1;
  int twin_new = -1;

  function automatic int event_words(int c, int i);
    return ev_hit_count[case_event_first[c] + i];
  endfunction

  function automatic int case_words(int c);
    int words;
    words = 0;
    for (int i = 0; i < case_event_count[c]; i++)
      words += event_words(c, i);
    return words;
  endfunction

  function automatic void pick_events();
    logic [31:0] set_a [0:REGISTER_WORDS - 1];
    logic [31:0] set_b [0:REGISTER_WORDS - 1];
    int reload_words;

    probe_case.delete();
    probe_event.delete();
    reload_case = -1;
    reload_words = 0;
    defaults_case = -1;

    // Two cases with the same hits on different sets. The second one serves the commit run alone, so
    // that its long events do not become probes.
    foreach (case_name[a]) begin
      foreach (case_name[b]) begin
        if (twin_old >= 0 || a == b || !case_has_one_set(a) || !case_has_one_set(b))
          continue;
        event_set(a, 0, set_a);
        event_set(b, 0, set_b);
        if (!sets_equal(set_a, set_b) && same_hits(a, b)) begin
          twin_old = a;
          twin_new = b;
        end
      end
    end

    foreach (case_name[c]) begin
      int start;
      if (case_name[c] == "workload" || c == twin_new)
        continue;
      if (case_config_count[c] == 0 && case_words(c) > 0 &&
          (defaults_case < 0 || case_words(c) < case_words(defaults_case)))
        defaults_case = c;

      // stretches of one set, split at each group of writes
      start = 0;
      while (start < case_event_count[c]) begin
        int stop;
        int best;
        bit fresh;
        stop = start + 1;
        while (stop < case_event_count[c] && !case_has_group(c, stop))
          stop++;
        best = -1;
        for (int i = start; i < stop; i++)
          if (ev_track_count[case_event_first[c] + i] > 0 &&
              (best < 0 || event_words(c, i) < event_words(c, best)))
            best = i;
        event_set(c, start, set_a);
        if (best >= 0) begin
          fresh = 1'b1;
          foreach (probe_case[p]) begin
            event_set(probe_case[p], probe_event[p], set_b);
            if (sets_equal(set_a, set_b)) begin
              fresh = 1'b0;
              if (event_words(c, best) < event_words(probe_case[p], probe_event[p])) begin
                probe_case[p] = c;
                probe_event[p] = best;
              end
            end
          end
          if (fresh) begin
            probe_case.push_back(c);
            probe_event.push_back(best);
          end
        end
        if (stop - start >= 2 && !sets_equal(set_a, defaults)) begin
          int words;
          words = 0;
          for (int i = start; i < stop; i++)
            words += event_words(c, i);
          if (reload_case < 0 || words < reload_words) begin
            reload_case = c;
            reload_first = start;
            reload_count = stop - start;
            reload_words = words;
          end
        end
        start = stop;
      end
    end

    if (probe_case.size() < 2)
      fail($sformatf("only %0d sets among the cases' events", probe_case.size()));
    if (reload_case < 0)
      fail("no case has two events on one set other than the defaults");
    if (defaults_case < 0)
      fail("no case runs on the defaults");
    foreach (probe_case[p])
      $display("probe %0d: %s event %0d", p, case_name[probe_case[p]], probe_event[p]);
    if (reload_case >= 0)
      $display("reload stretch: %s events %0d to %0d", case_name[reload_case], reload_first,
               reload_first + reload_count - 1);
  endfunction

  // Commits the set of probe p (unless the core has it) and plays the probe event.
  task automatic probe_traffic(input int p);
    commit_event_set(probe_case[p], probe_event[p], CTRL_COMMIT);
    play_events(probe_case[p], probe_event[p], 1, 1'b1);
    wait_drained();
  endtask

  // After a core reset has been asserted: hold it, release it between edges, offer the first word
  // of probe p and an APB counter read in the first cycles after the release, then check the probe
  // event, which must run on the last committed set.
  task automatic restart_after_core_reset(input int p, input int low_cycles);
    logic [31:0] data;
    bit error;
    repeat (low_cycles) @(posedge clk);
    #(clk_period_ns * 0.37);
    release_core_reset();
    fork
      play_events(probe_case[p], probe_event[p], 1, 1'b1);
      begin
        counter_read(CNT_EVENTS, data, error);
        if (data != '0)
          fail($sformatf("events counter reads %0d right after the core reset", data));
        first_read_errors += error;
        first_reads++;
      end
    join
    wait_drained();
    wait_status(STATUS_READY | STATUS_BUSY, STATUS_READY, "CORE_READY without a commit in flight");
  endtask

  // The probe whose set the transfer image holds.
  function automatic int probe_on_transfer();
    logic [31:0] set [0:REGISTER_WORDS - 1];
    foreach (probe_case[p]) begin
      event_set(probe_case[p], probe_event[p], set);
      if (sets_equal(set, transfer))
        return p;
    end
    return -1;
  endfunction

  int cut_errors = 0;
  int first_reads = 0;
  int first_read_errors = 0;

  task automatic test_core_reset();
    int delays [0:11];
    logic [31:0] data;
    bit error;
    bit done;
    int probes;
    delays = '{0, 1, 2, 3, 4, 6, 8, 11, 14, 18, 24, 32};
    pick_events();
    if (probe_case.size() < 2 || reload_case < 0)
      return;
    probes = probe_case.size();

    // mid-traffic, on a set other than the defaults, which the core must reload
    $display("core reset in mid-traffic");
    commit_event_set(reload_case, reload_first, CTRL_COMMIT);
    for (int round = 0; round < 2; round++) begin
      bit placed;
      int p;
      placed = 1'b0;
      done = 1'b0;
      ready_mode = READY_RANDOM;
      ready_low_pct = 30;
      fork
        begin
          play_events(reload_case, reload_first, reload_count, 1'b1);
          wait_drained();
          done = 1'b1;
        end
        begin
          int checked;
          checked = events_checked;
          // first during the load of the first event, then once output words are moving
          if (round == 0) begin
            repeat (20 + rand_below(200))
              if (!done)
                @(posedge clk);
          end else begin
            while (!done && received.size() == 0 && events_checked == checked)
              @(posedge clk);
          end
          if (!done) begin
            between_clk_edges();
            assert_core_reset();
            placed = 1'b1;
          end
        end
      join
      if (!placed) begin
        note("the events ended before the core reset could be placed");
        between_clk_edges();
        assert_core_reset();
      end

      // the first cycles after the release, on a hit of the reload stretch
      repeat (3 + rand_below(6)) @(posedge clk);
      #(clk_period_ns * 0.37);
      release_core_reset();
      fork
        play_events(reload_case, reload_first, reload_count, 1'b1);
        begin
          counter_read(CNT_EVENTS, data, error);
          if (data != '0)
            fail($sformatf("events counter reads %0d right after the core reset", data));
        end
      join
      wait_drained();
      check_counters(-1, "reload stretch after a core reset");
      p = probe_on_transfer();
      if (p < 0)
        fail("the committed set is none of the probes' sets");
    end
    ready_mode = READY_ALWAYS;

    // a commit written while the core is in reset becomes its reload
    $display("commit while the core is in reset");
    for (int p = 0; p < probes; p++) begin
      logic [31:0] set [0:REGISTER_WORDS - 1];
      between_clk_edges();
      assert_core_reset();
      event_set(probe_case[p], probe_event[p], set);
      stage_set(set);
      ctrl_write(CTRL_COMMIT, error);
      if (error)
        fail("a commit while the core is in reset ends with pslverr");
      restart_after_core_reset(p, 2 + p % 3);
    end

    // a core reset at each phase of the commit handshake; the core must come up on the new set
    $display("core reset across the commit handshake");
    foreach (delays[i]) begin
      int p;
      logic [31:0] set [0:REGISTER_WORDS - 1];
      p = i % probes;
      event_set(probe_case[p], probe_event[p], set);
      stage_set(set);
      ctrl_write(CTRL_COMMIT, error);
      if (error)
        fail("commit ends with pslverr");
      repeat (delays[i]) @(posedge clk);
      #(clk_period_ns * 0.41);
      assert_core_reset();
      restart_after_core_reset(p, 2 + i % 3);
    end

    // a core reset at each phase of the snapshot handshake
    $display("core reset across the snapshot handshake");
    foreach (delays[i]) begin
      longint count_before;
      int p;
      p = i % probes;
      probe_traffic(p);
      count_before = tally[CNT_EVENTS];
      fork
        counter_read(CNT_EVENTS, data, error);
        begin
          repeat (delays[i]) @(posedge clk);
          #(clk_period_ns * 0.33);
          assert_core_reset();
        end
      join
      if (!error && data != '0 && data != 32'(count_before))
        fail($sformatf("counter read cut by a core reset returns %0d, neither %0d nor 0", data, count_before));
      cut_errors += error;
      restart_after_core_reset(p, 2 + i % 4);
      check_counters(-1, "after a core reset across a snapshot");
    end
    $display("snapshot cut by a core reset: %0d of %0d reads end with pslverr", cut_errors, $size(delays));
    cut_errors = 0;

    // a core reset at each phase of the clear handshake
    $display("core reset across the clear handshake");
    foreach (delays[i]) begin
      int p;
      p = i % probes;
      probe_traffic(p);
      fork
        ctrl_write(CTRL_CLEAR, error);
        begin
          repeat (delays[i]) @(posedge clk);
          #(clk_period_ns * 0.29);
          assert_core_reset();
        end
      join
      cut_errors += error;
      restart_after_core_reset(p, 2 + i % 4);
      check_counters(-1, "after a core reset across a clear");
    end
    $display("clear cut by a core reset: %0d of %0d writes end with pslverr", cut_errors, $size(delays));
    clear_counters();
    check_counters_zero("clear after the cut clears");

    $display("counter reads in the first cycle after a core reset: %0d of %0d end with pslverr",
             first_read_errors, first_reads);

    // the core reset cleared the counters; one whole case checks everything once more
    run_case(defaults_case);
  endtask

  // An APB reset pulse released between edges; the caller's next access starts in the first cycle.
  task automatic pulse_apb_reset(input int low_cycles);
    between_pclk_edges();
    assert_apb_reset();
    repeat (low_cycles) @(posedge pclk);
    #(pclk_period_ns * 0.43);
    release_apb_reset();
  endtask

  task automatic check_staging_defaults(input string what);
    logic [31:0] data;
    foreach (config_list[k]) begin
      int w;
      w = config_list[k];
      reg_read(12'(4 * w), data);
      if (data != defaults[w])
        fail($sformatf("%s: register %h reads %h, default %h", what, 12'(4 * w), data, defaults[w]));
    end
  endtask

  task automatic test_apb_reset();
    int delays [0:9];
    int on_defaults;
    logic [31:0] data;
    bit error;
    bit done;
    int cycles;
    bit held;
    int probes;
    delays = '{0, 1, 2, 3, 5, 8, 12, 17, 24, 36};
    pick_events();
    if (probe_case.size() < 2 || reload_case < 0 || defaults_case < 0)
      return;
    probes = probe_case.size();
    on_defaults = -1;
    foreach (probe_case[p]) begin
      logic [31:0] set [0:REGISTER_WORDS - 1];
      event_set(probe_case[p], probe_event[p], set);
      if (sets_equal(set, defaults))
        on_defaults = p;
    end
    if (on_defaults < 0) begin
      fail("no probe runs on the defaults");
      return;
    end

    // mid-traffic: the core keeps its set and its counters
    $display("APB reset in mid-traffic");
    commit_event_set(reload_case, reload_first, CTRL_COMMIT);
    clear_counters();
    done = 1'b0;
    ready_mode = READY_RANDOM;
    ready_low_pct = 20;
    fork
      begin
        play_events(reload_case, reload_first, reload_count, 1'b1);
        wait_drained();
        done = 1'b1;
      end
      begin
        repeat (20 + rand_below(100))
          @(posedge clk);

        // a STATUS read held through the reset
        fork
          begin
            apb_access(1'b0, ADDR_STATUS, '0, data, error, cycles, held);
            if (error || !held)
              fail($sformatf("STATUS read held through the APB reset: pslverr %0d, held %0d", error, held));
            if (data != STATUS_READY)
              fail($sformatf("STATUS read held through the APB reset returns %h", data));
            check_bound(ADDR_STATUS, cycles, held, LOCAL_ACCESS_LIMIT);
          end
          begin
            @(posedge pclk);
            #(pclk_period_ns * 0.6);
            assert_apb_reset();
            repeat (3) @(posedge pclk);
            #(pclk_period_ns * 0.43);
            release_apb_reset();
          end
        join

        // a read of staged values in the first cycle after the release
        pulse_apb_reset(2 + rand_below(4));
        reg_read(ADDR_SEED, data);
        if (data != defaults[4])
          fail($sformatf("SEED reads %h right after the APB reset", data));
        check_staging_defaults("after the APB reset");
        if (done)
          note("the events ended before the APB resets were over");
      end
    join
    wait_drained();
    ready_mode = READY_ALWAYS;
    check_counters(-1, "reload stretch across APB resets");

    // the transfer register holds the defaults now, and a core reset reloads them
    $display("core reset after the APB reset reloads the defaults");
    between_clk_edges();
    assert_core_reset();
    repeat (3) @(posedge clk);
    #(clk_period_ns * 0.37);
    release_core_reset();
    run_case(defaults_case);

    // the core waits for a register file that is still in reset
    $display("core reset released while the APB reset holds");
    between_clk_edges();
    assert_core_reset();
    between_pclk_edges();
    assert_apb_reset();
    repeat (3) @(posedge clk);
    #(clk_period_ns * 0.37);
    release_core_reset();
    fork
      play_events(probe_case[on_defaults], probe_event[on_defaults], 1, 1'b1);
      begin
        repeat (200) begin
          @(posedge clk);
          if (hit_ready === 1'b1)
            fail("hit_ready rises while the register file that holds the set is in reset");
        end
        #(pclk_period_ns * 0.43);
        release_apb_reset();
      end
    join
    wait_drained();

    // an APB reset at each phase of the commit handshake
    $display("APB reset across the commit handshake");
    foreach (delays[i]) begin
      int p;
      logic [31:0] set [0:REGISTER_WORDS - 1];
      p = i % probes;
      event_set(probe_case[p], probe_event[p], set);
      stage_set(set);
      ctrl_write(CTRL_COMMIT, error);
      if (error)
        fail("commit ends with pslverr");
      repeat (delays[i]) @(posedge clk);
      #(clk_period_ns * 0.41);
      assert_apb_reset();
      repeat (2 + i % 3) @(posedge pclk);
      #(pclk_period_ns * 0.43);
      release_apb_reset();

      // The core holds the old or the new set now, so the probe is committed afresh.
      reg_read(ADDR_STATUS, data);
      if (data[0])
        fail("COMMIT_BUSY is set right after the APB reset");
      stage_set(set);
      commit(CTRL_COMMIT);
      play_events(probe_case[p], probe_event[p], 1, 1'b1);
      wait_drained();
    end

    // an APB reset at each phase of the snapshot handshake; the held read completes normally
    $display("APB reset across the snapshot handshake");
    foreach (delays[i]) begin
      probe_traffic(i % probes);
      fork
        begin
          counter_read(CNT_EVENTS, data, error);
          if (error)
            fail("counter read held through an APB reset ends with pslverr");
          else if (data != 32'(tally[CNT_EVENTS] & 64'hff_ffff))
            fail($sformatf("counter read held through an APB reset returns %0d, expected %0d", data,
                           tally[CNT_EVENTS]));
        end
        begin
          repeat (delays[i]) @(posedge clk);
          #(clk_period_ns * 0.33);
          assert_apb_reset();
          repeat (2 + i % 3) @(posedge pclk);
          #(pclk_period_ns * 0.43);
          release_apb_reset();
        end
      join
      check_counters(-1, "after an APB reset across a snapshot");
    end

    // an APB reset at each phase of the clear handshake; the held clear completes
    $display("APB reset across the clear handshake");
    foreach (delays[i]) begin
      probe_traffic(i % probes);
      fork
        begin
          ctrl_write(CTRL_CLEAR, error);
          if (error)
            fail("clear held through an APB reset ends with pslverr");
        end
        begin
          repeat (delays[i]) @(posedge clk);
          #(clk_period_ns * 0.29);
          assert_apb_reset();
          repeat (2 + i % 3) @(posedge pclk);
          #(pclk_period_ns * 0.43);
          release_apb_reset();
        end
      join
      clear_tally();
      check_counters_zero("after a clear held through an APB reset");
    end
    run_case(defaults_case);
  endtask

  // Commits during traffic with the output held: bounded APB, one set per event, busy commit refused.
  task automatic test_commit();
    int old_case;
    int new_case;
    logic [31:0] data;
    logic [31:0] set_new [0:REGISTER_WORDS - 1];
    logic [31:0] set_third [0:REGISTER_WORDS - 1];
    bit error;
    bit new_set_taken;
    bit traffic_done;
    bit stuck;
    int offered_after;

    test_register_file();
    pick_events();
    if (defaults_case < 0)
      return;
    if (twin_old < 0) begin
      fail("no two cases share their hits on different sets, so no commit under traffic can be judged");
      return;
    end
    old_case = twin_old;
    new_case = twin_new;
    $display("commit under traffic, %s then %s", case_name[old_case], case_name[new_case]);

    commit_case_set(old_case, CTRL_COMMIT);
    clear_counters();
    case_set(new_case, set_new);

    // Events are offered with the output held low until the block is full; then the new set is
    // committed. An event offered after COMMIT_BUSY was seen low can only run on the new set.
    ready_mode = READY_LOW;
    new_set_taken = 1'b0;
    traffic_done = 1'b0;
    last_hit_cycle = cycle;
    offered_after = 0;
    fork
      begin
        for (int i = 0; i < case_event_count[old_case]; i++) begin
          if (new_set_taken) begin
            expect_event(case_event_first[new_case] + i, -1);
            offered_after++;
          end else
            expect_event(case_event_first[old_case] + i, case_event_first[new_case] + i);
          send_event(case_event_first[old_case] + i);
        end
        traffic_done = 1'b1;
      end
      begin
        // A word that waits this long means that a reader still owns a half, so that a stage holds
        // work and the commit cannot be taken before the output moves again.
        while (!traffic_done && !(hit_valid && cycle - last_hit_cycle >= 300))
          @(posedge clk);
        stuck = !traffic_done;
        $display("commit with %0d events in flight, output held, hit port %s", expected.size(),
                 stuck ? "stalled" : "idle");
        if (!stuck)
          note("the block took every event with its output held; the busy commit is not tried");

        stage_set(set_new);
        ctrl_write(CTRL_COMMIT, error);
        if (error)
          fail("a commit with work in flight ends with pslverr");
        reg_read(ADDR_STATUS, data);
        if (stuck && !data[0])
          fail("COMMIT_BUSY is not set while the hit port and the output are stalled");

        // a second commit while busy is refused and changes nothing
        if (stuck) begin
          set_third = set_new;
          set_third[4] = set_new[4] ^ 32'h0000_0100;
          set_third[5] = set_new[5] ^ 32'h0000_0004;
          stage_set(set_third);
          ctrl_write(CTRL_COMMIT, error);
          if (!error)
            fail("a commit while COMMIT_BUSY is set does not end with pslverr");
          transfer = set_new;
          reg_read(ADDR_SEED, data);
          if (data != set_third[4])
            fail($sformatf("SEED reads %h after the refused commit, staged %h", data, set_third[4]));
        end

        // every other transfer completes in bound while the core is stuck
        for (int i = 0; i < N_COUNTERS; i++) begin
          counter_read(i, data, error);
          if (error)
            fail("counter read while the output is held ends with pslverr");
        end
        reg_read(ADDR_ID, data);
        if (data != ID_VALUE)
          fail($sformatf("ID reads %h", data));
        reg_read(ADDR_STATUS, data);
        if (stuck && !data[0])
          fail("COMMIT_BUSY fell while the output is still held");
        stage_set(set_new);

        // release the output and wait for the set to be taken
        ready_mode = READY_RANDOM;
        ready_low_pct = 40;
        ready_redraw_pct = 20;
        for (int poll = 0; poll < 5000 && !new_set_taken; poll++) begin
          reg_read(ADDR_STATUS, data);
          if (!data[0])
            new_set_taken = 1'b1;
        end
        if (!new_set_taken)
          fail("COMMIT_BUSY never falls after the output is released");
      end
    join
    wait_drained();
    $display("commit under traffic: %0d events on the old set, %0d on the new, %0d offered after the commit was taken",
             events_on_old, events_on_new, offered_after);

    // Every event of the pair differs between the sets, so each event names its set.
    if (events_on_both != 0)
      fail($sformatf("%0d events of the commit under traffic match both sets", events_on_both));
    if (events_on_old == 0)
      fail("no event of the commit under traffic ran on the old set");
    if (events_on_new + offered_after == 0)
      fail("no event of the commit under traffic ran on the new set");
    check_counters(-1, "commit under traffic");

    // the whole new case on the new set
    play_events(new_case, 0, case_event_count[new_case], 1'b1);
    wait_drained();

    // commit and clear in one write: the clear first, then the set
    begin
      int p;
      p = (probe_on_transfer() + 1) % probe_case.size();
      commit_event_set(probe_case[p], probe_event[p], CTRL_COMMIT | CTRL_CLEAR);
      clear_tally();
      check_counters_zero("after commit and clear in one write");
      ready_mode = READY_ALWAYS;
      ready_redraw_pct = 100;
      play_events(probe_case[p], probe_event[p], 1, 1'b1);
      wait_drained();
      check_counters(-1, "after commit and clear");
    end
  endtask

  // ------------------------------------------------------------------
  // run control

  // Simulated time that each run needs at most, with margin for a slower block.
  function automatic int watchdog_limit_us(string name);
    case (name)
      "workload": return 800;
      "cases": return 1500;
      "stalls": return 2500;
      "commit": return 1500;
      "core_reset": return 3000;
      "apb_reset": return 2000;
      default: return 100;
    endcase
  endfunction

  initial begin
    real period;

    $timeformat(-9, 1, " ns", 0);
    if ($value$plusargs("test=%s", test_name))
      ;
    if ($value$plusargs("case=%s", case_filter))
      ;
    if ($value$plusargs("seed=%d", seed))
      ;
    if ($value$plusargs("period_ns=%f", period))
      clk_period_ns = period;
    rng_state = 32'h2545_f491 ^ (32'(seed) * 32'h9e37_79b9);
    pclk_start_ns = 1.3 + 5.7 * (seed % 7);
    if (rng_state == 0)
      rng_state = 1;
    init_register_map();
    image_defaults();
    core_set = defaults;
    clear_tally();
    load_all_cases();

    // clocks
    fork
      forever #(clk_period_ns / 2.0) clk = ~clk;
      begin
        #(pclk_start_ns);
        forever begin
          pclk = ~pclk;
          #(pclk_period_ns / 2.0);
        end
      end
    join_none

    // watchdog
    watchdog_us = watchdog_limit_us(test_name);
    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: the run did not end within %0d us", watchdog_us));
        finish_bench();
      end
    join_none

    // Both resets are asserted with an edge, so that they act before the first clock edge even on a
    // netlist that starts from random state; then they are released apart.
    idle_hit_port();
    #1.0;
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (4) @(posedge pclk);
    #(pclk_period_ns * 0.3);
    release_apb_reset();
    repeat (3) @(posedge clk);
    #(clk_period_ns * 0.45);
    release_core_reset();
    wait_status(STATUS_READY, STATUS_READY, "CORE_READY after reset");

    case (test_name)
      "workload": test_workload();
      "cases": test_cases("workload");
      "stalls": begin
        ready_mode = READY_RANDOM;
        ready_low_pct = (seed % 2 == 1) ? 30 : 60;
        ready_redraw_pct = (seed % 2 == 1) ? 100 : 15;
        gap_pct = (seed % 2 == 1) ? 25 : 10;
        gap_max = (seed % 2 == 1) ? 2 : 40;
        test_cases("workload");
      end
      "commit": test_commit();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      default: fail({"unknown test ", test_name});
    endcase

    wait_drained();
    if (hit_words_moved != hit_words_sent)
      fail($sformatf("%0d hit words moved on the port, the driver sent %0d", hit_words_moved, hit_words_sent));
    if (expected.size() != 0)
      fail($sformatf("%0d events never completed", expected.size()));
    if (events_checked == 0)
      fail("no event was checked");
    $display("%0d events checked", events_checked);
    finish_bench();
  end

endmodule
