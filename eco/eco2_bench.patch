--- a/tb/flint_hse_tb.sv
+++ b/tb/flint_hse_tb.sv
@@ -29,9 +29,11 @@
   localparam logic [11:0] ADDR_STATUS = 12'h008;
   localparam logic [11:0] ADDR_SEED = 12'h010;
   localparam logic [11:0] ADDR_COUNTERS = 12'h080;
+  localparam logic [11:0] ADDR_LOAD_STATUS = 12'h0a4;
   localparam logic [31:0] ID_VALUE = 32'h4853_4531;
   localparam logic [31:0] CTRL_COMMIT = 32'h1;
   localparam logic [31:0] CTRL_CLEAR = 32'h2;
+  localparam logic [31:0] CTRL_CLEAR_DROPPED = 32'h4;
   localparam logic [31:0] STATUS_BUSY = 32'h1;
   localparam logic [31:0] STATUS_READY = 32'h2;
   localparam int REGISTER_WORDS = 64;
@@ -829,6 +831,7 @@
   localparam int ACCESS_WRITE = 2;
   localparam int ACCESS_CTRL = 3;
   localparam int ACCESS_COUNTER = 4;
+  localparam int ACCESS_DROPPED = 5;
 
   bit apb_locked = 1'b0;
   int apb_issued = 0;
@@ -841,6 +844,8 @@
   bit reply_error;
   int reply_cycles;
   bit reply_held;
+  real access_edge_ns;
+  real reply_edge_ns;
 
   function automatic void check_bound(logic [11:0] address, int cycles, bit held, int limit);
     int allowed;
@@ -868,7 +873,7 @@
       end
       ACCESS_CTRL: begin
         check_bound(request_address, reply_cycles, reply_held,
-                    request_data[1] ? CORE_ACCESS_LIMIT : LOCAL_ACCESS_LIMIT);
+                    (request_data[1] || request_data[2]) ? CORE_ACCESS_LIMIT : LOCAL_ACCESS_LIMIT);
         if (request_data[0] && !reply_error) begin
           transfer = staged;
           core_set = staged;
@@ -881,6 +886,13 @@
         if (reply_data[31:24] !== '0)
           fail($sformatf("counter at %h reads %h with unused bits set", request_address, reply_data));
       end
+      ACCESS_DROPPED: begin
+        check_bound(request_address, reply_cycles, reply_held, LOCAL_ACCESS_LIMIT);
+        if (reply_error)
+          fail("LOAD_STATUS read ends with pslverr");
+        if (reply_data[31:1] !== '0)
+          fail($sformatf("LOAD_STATUS reads %h with unused bits set", reply_data));
+      end
       default: ;
     endcase
   endfunction
@@ -903,8 +915,11 @@
         reply_held = 1'b1;
       leave_pclk_edge();
       apb_penable = 1'b1;
+      access_edge_ns = -1.0;
       forever begin
         @(posedge pclk);
+        if (access_edge_ns < 0.0)
+          access_edge_ns = $realtime;
         if (presetn && apb_release_edges >= 2)
           reply_cycles++;
         else
@@ -918,6 +933,7 @@
       end
       reply_data = apb_prdata;
       reply_error = (apb_pslverr === 1'b1);
+      reply_edge_ns = $realtime;
       leave_pclk_edge();
       apb_psel = 1'b0;
       apb_penable = 1'b0;
@@ -972,6 +988,22 @@
     error = reply_error;
   endtask
 
+  task automatic dropped_read(output logic [31:0] data, output bit error);
+    post_transfer(ACCESS_DROPPED, 1'b0, ADDR_LOAD_STATUS, '0);
+    data = reply_data;
+    error = reply_error;
+  endtask
+
+  task automatic expect_dropped(input bit value, input string what);
+    logic [31:0] data;
+    bit error;
+    dropped_read(data, error);
+    if (error)
+      fail($sformatf("%s: LOAD_STATUS read ends with pslverr", what));
+    else if (data != 32'(value))
+      fail($sformatf("%s: LOAD_STATUS reads %h, HITS_DROPPED should be %0d", what, data, value));
+  endtask
+
   task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input string what);
     logic [31:0] status;
     for (int i = 0; i < STATUS_POLLS; i++) begin
@@ -994,7 +1026,7 @@
 
   task automatic clear_counters();
     bit error;
-    ctrl_write(CTRL_CLEAR, error);
+    ctrl_write(CTRL_CLEAR | CTRL_CLEAR_DROPPED, error);
     if (error)
       fail("CLEAR ends with pslverr");
     clear_tally();
@@ -1275,6 +1307,7 @@
     end
     wait_drained();
     check_counters(c, case_name[c]);
+    expect_dropped(tally[CNT_HITS_OVERFLOW] != 0, case_name[c]);
   endtask
 
   // ------------------------------------------------------------------
@@ -1412,7 +1445,7 @@
     logic [31:0] data;
     logic [31:0] written [0:REGISTER_WORDS - 1];
     logic [11:0] unlisted [0:8];
-    unlisted = '{12'h00c, 12'h01c, 12'h068, 12'h06c, 12'h07c, 12'h0a4, 12'h0fc, 12'h400, 12'hffc};
+    unlisted = '{12'h00c, 12'h01c, 12'h068, 12'h06c, 12'h07c, 12'h0a8, 12'h0fc, 12'h400, 12'hffc};
 
     reg_read(ADDR_ID, data);
     if (data != ID_VALUE)
@@ -2126,6 +2159,1007 @@
   endtask
 
   // ------------------------------------------------------------------
+  // hits dropped status
+
+  localparam int DROP_SWEEP = 32;
+  localparam int SWEEP_WRITE_AT = 14;
+
+  real word_moved_ns = 0.0;
+
+  // Offers words first .. stop-1 of event ev from the calling process, for tests that place single words in time.
+  // It must not run while the hit driver serves an event.
+  task automatic drive_words(input int ev, input int first, input int stop);
+    for (int i = first; i < stop && !core_abort; i++) begin
+      logic [36:0] word;
+      word = hit_word[ev_hit_first[ev] + i];
+      leave_clk_edge();
+      hit_valid = 1'b1;
+      hit_data = word[31:0];
+      hit_layer = word[35:32];
+      hit_last = word[36];
+      do
+        @(posedge clk);
+      while (hit_ready !== 1'b1 && !core_abort);
+      if (!core_abort) begin
+        hit_words_sent++;
+        word_moved_ns = $realtime;
+      end
+    end
+    leave_clk_edge();
+    idle_hit_port();
+  endtask
+
+  // Index of the first word of event ev that the 128-hit limit of its layer drops, or -1.
+  function automatic int first_drop(int ev);
+    int layer_hits [0:11];
+    for (int t = 0; t < 12; t++)
+      layer_hits[t] = 0;
+    for (int i = 0; i < ev_hit_count[ev]; i++) begin
+      logic [3:0] tag;
+      tag = hit_word[ev_hit_first[ev] + i][35:32];
+      if (tag < 12) begin
+        layer_hits[tag]++;
+        if (layer_hits[tag] > 128)
+          return i;
+      end
+    end
+    return -1;
+  endfunction
+
+  // The events of the case: 0 invalid tags and a layer of exactly 128 hits, 1 an overflow in mid-event, 2 128 hits
+  // of one layer then single dropped ones, 3 and 4 no drops, 5 a drop on the last word.
+  task automatic test_hits_dropped();
+    string names [$];
+    int c;
+    int ev;
+    int drop_at;
+    longint sent_before;
+    bit before_done;
+    logic [31:0] data;
+    bit error;
+    string trace;
+    int met;
+    int previous;
+
+    read_manifest("manifest_eco2.txt", names);
+    c = names.size() > 0 ? load_case(names[0]) : -1;
+    if (c < 0 || case_event_count[c] < 6) begin
+      fail("no hits-dropped case of six events");
+      return;
+    end
+    ev = case_event_first[c];
+    if (case_config_count[c] != 0 || !sets_equal(core_set, defaults)) begin
+      fail("the hits-dropped case must run on the defaults");
+      return;
+    end
+
+    // reset value; invalid tags and a full layer drop nothing for overflow
+    wait_core_ready();
+    expect_dropped(1'b0, "after reset");
+    clear_counters();
+    play_events(c, 0, 1, 1'b1);
+    wait_drained();
+    check_counters(-1, "invalid tags and a full layer");
+    expect_dropped(1'b0, "after invalid tags and a full layer");
+
+    // A layer passes 128 hits in mid-event. Both reads run while other words move, the second one a few cycles
+    // after the first dropped word.
+    $display("overflow in mid-event");
+    drop_at = first_drop(ev + 1);
+    if (drop_at < 8 || ev_hit_count[ev + 1] - drop_at < 60) begin
+      fail($sformatf("event 1 of the hits-dropped case drops first at word %0d of %0d", drop_at, ev_hit_count[ev + 1]));
+      return;
+    end
+    before_done = 1'b0;
+    sent_before = hit_words_sent;
+    expect_event(ev + 1, -1);
+    fork
+      begin
+        drive_words(ev + 1, 0, drop_at);
+        wait (before_done);
+        drive_words(ev + 1, drop_at, ev_hit_count[ev + 1]);
+      end
+      begin
+        wait (hit_words_sent >= sent_before + drop_at - 8);
+        expect_dropped(1'b0, "in mid-event before the first drop");
+        before_done = 1'b1;
+        wait (hit_words_sent > sent_before + drop_at);
+        repeat (12) @(posedge clk);
+        expect_dropped(1'b1, "in mid-event after the first drop");
+        if (hit_words_sent >= sent_before + ev_hit_count[ev + 1])
+          fail("the overflow event ended before the read after its first drop");
+      end
+    join
+    wait_drained();
+    check_counters(-1, "overflow in mid-event");
+    expect_dropped(1'b1, "after the overflow event");
+
+    // CLEAR leaves the bit, CLEAR_DROPPED leaves the counters
+    $display("CLEAR and CLEAR_DROPPED apart");
+    ctrl_write(CTRL_CLEAR, error);
+    if (error)
+      fail("CLEAR ends with pslverr");
+    clear_tally();
+    check_counters_zero("after CLEAR alone");
+    expect_dropped(1'b1, "after CLEAR alone");
+    play_events(c, 3, 1, 1'b1);
+    wait_drained();
+    ctrl_write(CTRL_CLEAR_DROPPED, error);
+    if (error)
+      fail("CLEAR_DROPPED ends with pslverr");
+    expect_dropped(1'b0, "after CLEAR_DROPPED alone");
+    check_counters(-1, "after CLEAR_DROPPED alone");
+
+    // a drop on the last word; CTRL writes without bit 2 leave the bit, COMMIT with CLEAR_DROPPED does both
+    play_events(c, 5, 1, 1'b1);
+    wait_drained();
+    expect_dropped(1'b1, "after a drop on the last word of an event");
+    ctrl_write('0, error);
+    if (error)
+      fail("CTRL write of 0 ends with pslverr");
+    commit(CTRL_COMMIT);
+    expect_dropped(1'b1, "after CTRL writes without CLEAR_DROPPED");
+    commit(CTRL_COMMIT | CTRL_CLEAR_DROPPED);
+    expect_dropped(1'b0, "after COMMIT with CLEAR_DROPPED");
+    check_counters(-1, "after COMMIT with CLEAR_DROPPED");
+
+    // A clear meets a drop. Trial d offers one hit past the 128th of its layer d clk cycles after the trial starts,
+    // and writes CLEAR and CLEAR_DROPPED together SWEEP_WRITE_AT cycles after the start. Both clocks repeat their
+    // phases every 16 clk cycles (200 ns), so every trial starts at the same phase and the drop moves by one cycle a
+    // trial. Only a drop in the clear's own cycle reads hits_overflow 0 (an event in the clear's cycle is not
+    // counted) and HITS_DROPPED 1 (the set wins); earlier ones read 0 and 0, later ones 1 and 1.
+    $display("clear meets a drop");
+    expect_event(ev + 2, -1);
+    drive_words(ev + 2, 0, 128);
+    repeat (20) @(posedge clk);
+    trace = "";
+    met = 0;
+    previous = 0;
+    for (int d = 0; d < DROP_SWEEP; d++) begin
+      logic [31:0] count;
+      logic [31:0] status;
+      bit count_error;
+      bit status_error;
+      int kind;
+      @(posedge clk);
+      while (cycle % 16 != 0)
+        @(posedge clk);
+      fork
+        begin
+          repeat (SWEEP_WRITE_AT)
+            @(posedge clk);
+          ctrl_write(CTRL_CLEAR | CTRL_CLEAR_DROPPED, error);
+          if (error)
+            fail("CLEAR with CLEAR_DROPPED ends with pslverr");
+        end
+        begin
+          repeat (d) @(posedge clk);
+          drive_words(ev + 2, 128 + d, 129 + d);
+        end
+      join
+      repeat (16) @(posedge clk);
+      counter_read(CNT_HITS_OVERFLOW, count, count_error);
+      dropped_read(status, status_error);
+      if (count_error || status_error)
+        fail($sformatf("drop at offset %0d: a read ends with pslverr", d));
+      if (count == 0 && status == 0) begin
+        kind = 0;
+      end else if (count == 0 && status == 1) begin
+        kind = 1;
+        met++;
+      end else if (count == 1 && status == 1) begin
+        kind = 2;
+      end else begin
+        kind = 3;
+        fail($sformatf("drop at offset %0d: hits_overflow reads %0d and LOAD_STATUS %h", d, count, status));
+      end
+      if (kind < previous)
+        fail($sformatf("drop at offset %0d comes before the clear, a drop at an earlier offset after it", d));
+      previous = kind;
+      trace = {trace, $sformatf("%0d", kind)};
+    end
+    drive_words(ev + 2, 128 + DROP_SWEEP, ev_hit_count[ev + 2]);
+    wait_drained();
+    $display("clear meets a drop: offsets 0 to %0d give %s (0 before the clear's cycle, 1 in it, 2 after it)",
+             DROP_SWEEP - 1, trace);
+    if (trace.substr(0, 0) != "0" || trace.substr(DROP_SWEEP - 1, DROP_SWEEP - 1) != "2")
+      fail("the offsets of the sweep do not reach from before the clear to after it");
+    if (met != 1)
+      fail($sformatf("%0d drops read as met by the clear, not one: the set must win over the clear", met));
+
+    // APB reset alone, in mid-traffic: the bit lives in the core and stays set
+    $display("APB reset with HITS_DROPPED set");
+    ctrl_write(CTRL_CLEAR, error);
+    if (error)
+      fail("CLEAR ends with pslverr");
+    clear_tally();
+    expect_dropped(1'b1, "before the APB reset");
+    ready_mode = READY_RANDOM;
+    ready_low_pct = 20;
+    fork
+      play_events(c, 3, 2, 1'b1);
+      begin
+        repeat (60 + rand_below(100))
+          @(posedge clk);
+        pulse_apb_reset(2 + rand_below(4));
+        dropped_read(data, error);
+        if (error || data != 32'h1)
+          fail($sformatf("LOAD_STATUS read in the first cycle after the APB reset gives %h, pslverr %0d", data,
+                         error));
+
+        // a read held through an APB reset
+        fork
+          begin
+            dropped_read(data, error);
+            if (error || data != 32'h1)
+              fail($sformatf("LOAD_STATUS read held through an APB reset gives %h, pslverr %0d", data, error));
+          end
+          begin
+            repeat (2 + rand_below(6))
+              @(posedge clk);
+            #(clk_period_ns * 0.33);
+            assert_apb_reset();
+            repeat (3) @(posedge pclk);
+            #(pclk_period_ns * 0.43);
+            release_apb_reset();
+          end
+        join
+      end
+    join
+    wait_drained();
+    check_counters(-1, "events across the APB resets");
+    expect_dropped(1'b1, "after the APB resets");
+
+    // core reset alone, in mid-traffic: the bit returns to 0
+    $display("core reset with HITS_DROPPED set");
+    fork
+      play_events(c, 3, 2, 1'b1);
+      begin
+        repeat (100 + rand_below(200))
+          @(posedge clk);
+        between_clk_edges();
+        assert_core_reset();
+      end
+    join
+    // A LOAD_STATUS read needs no core, so it completes at once in reset, and rst_n has cleared the bit.
+    repeat (3) @(posedge pclk);
+    dropped_read(data, error);
+    if (error || data != '0)
+      fail($sformatf("LOAD_STATUS read while the core is in reset gives %h, pslverr %0d", data, error));
+    ctrl_write(CTRL_CLEAR_DROPPED, error);
+    if (!error)
+      fail("CLEAR_DROPPED while the core is in reset does not end with pslverr");
+    #(clk_period_ns * 0.37);
+    release_core_reset();
+    dropped_read(data, error);
+    if (error || data != '0)
+      fail($sformatf("LOAD_STATUS read in the first cycle after the core reset gives %h, pslverr %0d", data, error));
+    wait_core_ready();
+    expect_dropped(1'b0, "after the core reset");
+    play_events(c, 5, 1, 1'b1);
+    play_events(c, 0, 1, 1'b1);
+    wait_drained();
+    check_counters(-1, "events after the core reset");
+    expect_dropped(1'b1, "after a drop that follows the core reset");
+    ready_mode = READY_ALWAYS;
+  endtask
+
+  // ------------------------------------------------------------------
+  // corners of the hits-dropped status
+
+  // Reads hits_overflow and returns its increase since the last reading, modulo 2^24.
+  task automatic overflow_since(inout logic [23:0] previous, output int increase);
+    logic [31:0] count;
+    bit error;
+    counter_read(CNT_HITS_OVERFLOW, count, error);
+    if (error)
+      fail("hits_overflow read ends with pslverr");
+    increase = int'(count[23:0] - previous);
+    previous = count[23:0];
+  endtask
+
+  // One poll as software counts lost hits. CLEAR_DROPPED goes before the counter read, so that a drop after the
+  // clear is either in this reading or sets the bit again for the next poll.
+  task automatic poll_drops(inout logic [23:0] previous, inout longint lost, output bit seen, output int increase);
+    logic [31:0] data;
+    bit error;
+    increase = 0;
+    dropped_read(data, error);
+    if (error)
+      fail("LOAD_STATUS read in the poll ends with pslverr");
+    seen = data[0];
+    if (!seen)
+      return;
+    ctrl_write(CTRL_CLEAR_DROPPED, error);
+    if (error)
+      fail("CLEAR_DROPPED in the poll ends with pslverr");
+    overflow_since(previous, increase);
+    lost += increase;
+  endtask
+
+  // A CTRL write that must fail, within limit access cycles.
+  task automatic refused_ctrl(input logic [31:0] value, input int limit, input string what);
+    logic [31:0] data;
+    bit error;
+    int cycles;
+    bit held;
+    apb_access(1'b1, ADDR_CTRL, value, data, error, cycles, held);
+    if (!error)
+      fail($sformatf("CTRL write %h %s does not end with pslverr", value, what));
+    check_bound(ADDR_CTRL, cycles, held, limit);
+  endtask
+
+  task automatic read_hit_counters(output logic [31:0] value [0:CNT_HITS_INVALID]);
+    bit error;
+    for (int i = 0; i <= CNT_HITS_INVALID; i++) begin
+      counter_read(i, value[i], error);
+      if (error)
+        fail($sformatf("counter %0d read ends with pslverr", i));
+    end
+  endtask
+
+  // ------------------------------------------------------------------
+  // timing windows of the crossings
+
+  localparam int PHASES = 5;
+  localparam int DROP_OFFSETS = 8;
+  localparam int STATUS_READ_AT = 3;
+  localparam int COUNTER_OFFSETS = 9;
+  localparam int RESET_STEP_NS = 10;
+
+  // Edges of the rules in the interface document, counted from the last clk edge at or before the first access edge:
+  // a LOAD_STATUS read returns a drop moved at edge -13 or earlier and not one moved at -11 or later, and a counter
+  // read counts a drop moved at -1 or earlier and not one moved at 1 or later.
+  localparam int STATUS_SEEN_EDGE = -13;
+  localparam int STATUS_UNSEEN_EDGE = -11;
+  localparam int COUNTER_SEEN_EDGE = -1;
+  localparam int COUNTER_UNSEEN_EDGE = 1;
+
+  // index of the last clk rising edge at or before time t
+  function automatic longint clk_edge_at(real t);
+    return longint'($floor((t - clk_period_ns / 2.0) / clk_period_ns + 1.0e-6));
+  endfunction
+
+  // Both clocks repeat their phases every 16 clk cycles (200 ns), so every trial that starts here meets the same
+  // phase of pclk.
+  task automatic align_clocks();
+    @(posedge clk);
+    while (cycle % 16 != 0)
+      @(posedge clk);
+  endtask
+
+  // Start of trial p of a sweep, at a pclk edge. A pclk cycle is 3.2 clk cycles, so each further pclk edge after
+  // the aligned start moves the pclk edges by a fifth of a clk cycle against the clk edges, and five starts meet every
+  // phase that the two clocks have in this bench.
+  task automatic phase_start(input int p);
+    align_clocks();
+    repeat (p + 1) @(posedge pclk);
+  endtask
+
+  // Time from the last clk edge to the first access edge of the last transfer, in ns.
+  function automatic real access_phase_ns();
+    return access_edge_ns - (clk_period_ns / 2.0 + clk_period_ns * real'(clk_edge_at(access_edge_ns)));
+  endfunction
+
+  // One more word of event fill, offered d clk cycles after the start, against a read of LOAD_STATUS posted
+  // STATUS_READ_AT pclk edges after the start, or of hits_overflow posted at the start. The word's clk edge counts from
+  // the last clk edge at or before the read's first access edge.
+  task automatic read_against_drop(input bit status, input int fill, input int d, output logic [31:0] data,
+                                   output bit error, output longint word_edge);
+    fork
+      begin
+        if (status) begin
+          repeat (STATUS_READ_AT) @(posedge pclk);
+          dropped_read(data, error);
+        end else begin
+          counter_read(CNT_HITS_OVERFLOW, data, error);
+        end
+      end
+      begin
+        repeat (d) @(posedge clk);
+        drive_words(fill, 128, 129);
+      end
+    join
+    word_edge = clk_edge_at(word_moved_ns) - clk_edge_at(access_edge_ns);
+  endtask
+
+  // A LOAD_STATUS read meets a drop. The layer of event fill already holds 128 hits. Trial d of phase p offers the
+  // next word d clk cycles after the start and posts the read STATUS_READ_AT pclk edges after it, so that the word
+  // lies between clk edges -15 and -8 of the read. A read a few pclk cycles later must show the drop, and after the
+  // CLEAR_DROPPED that ends the trial, a read in the first pclk cycle after the write must show 0.
+  task automatic sweep_status_against_drop(input int fill);
+    string trace;
+    string window;
+    longint lowest;
+    longint highest;
+    longint previous;
+    bit zero_seen;
+    bit error;
+    logic [31:0] data;
+    real phase_seen [$];
+    real cleared_edge_ns;
+
+    drive_words(fill, 0, 128);
+    repeat (20) @(posedge clk);
+    ctrl_write(CTRL_CLEAR_DROPPED, error);
+    if (error)
+      fail("CLEAR_DROPPED ends with pslverr");
+    window = "";
+    for (int p = 0; p < PHASES; p++) begin
+      real phase;
+      trace = "";
+      zero_seen = 1'b0;
+      lowest = 0;
+      highest = 0;
+      previous = 0;
+      for (int d = 0; d < DROP_OFFSETS; d++) begin
+        logic [31:0] first_read;
+        bit first_error;
+        longint word_edge;
+        phase_start(p);
+        read_against_drop(1'b1, fill, d, first_read, first_error, word_edge);
+        phase = access_phase_ns();
+        if (d == 0) begin
+          foreach (phase_seen[i])
+            if (phase_seen[i] > phase - 0.01 && phase_seen[i] < phase + 0.01)
+              fail($sformatf("LOAD_STATUS sweep: phase %0d meets pclk at %.2f ns after clk, as an earlier one", p,
+                             phase));
+          phase_seen.push_back(phase);
+        end
+        if (word_edge <= STATUS_SEEN_EDGE && first_read != 32'h1)
+          fail($sformatf("word at clk edge %0d of a LOAD_STATUS read: the read gives %h, not 1", word_edge,
+                         first_read));
+        if (word_edge >= STATUS_UNSEEN_EDGE && first_read != 32'h0)
+          fail($sformatf("word at clk edge %0d of a LOAD_STATUS read: the read gives %h, not 0", word_edge,
+                         first_read));
+        if (first_read == 32'h1 && zero_seen)
+          fail($sformatf("word at clk edge %0d reads 1, a word at an earlier edge read 0", word_edge));
+        zero_seen |= (first_read == 32'h0);
+        if (word_edge == STATUS_SEEN_EDGE + 1)
+          window = {window, $sformatf(" %.2f:%0d", phase, first_read[0])};
+        if (d > 0 && word_edge != previous + 1)
+          fail($sformatf("the words of the sweep moved at clk edges %0d and %0d, not one apart", previous, word_edge));
+        if (d == 0 || word_edge < lowest)
+          lowest = word_edge;
+        if (d == 0 || word_edge > highest)
+          highest = word_edge;
+        previous = word_edge;
+        trace = {trace, $sformatf(" %0d:%0d", word_edge, first_read[0])};
+
+        repeat (4) @(posedge pclk);
+        expect_dropped(1'b1, $sformatf("four pclk cycles after the read of a word at clk edge %0d", word_edge));
+        ctrl_write(CTRL_CLEAR_DROPPED, error);
+        if (error)
+          fail("CLEAR_DROPPED ends with pslverr");
+        cleared_edge_ns = reply_edge_ns;
+        expect_dropped(1'b0, "in the first pclk cycle after CLEAR_DROPPED");
+        if (access_edge_ns > cleared_edge_ns + 2.0 * pclk_period_ns + 0.01)
+          fail("the read after CLEAR_DROPPED does not start in the first pclk cycle after the write");
+      end
+      $display("LOAD_STATUS read meets a drop, pclk %.2f ns after clk, clk edge of the word and bit read:%s", phase,
+               trace);
+      if (lowest > STATUS_SEEN_EDGE - 1 || highest < STATUS_UNSEEN_EDGE + 1)
+        fail($sformatf("the sweep at phase %0d reaches clk edges %0d to %0d, not %0d to %0d", p, lowest, highest,
+                       STATUS_SEEN_EDGE - 1, STATUS_UNSEEN_EDGE + 1));
+    end
+    $display("LOAD_STATUS read, word at clk edge %0d by phase (either value allowed):%s", STATUS_SEEN_EDGE + 1,
+             window);
+  endtask
+
+  // A hits_overflow read meets a drop, as above. Each trial's counter read follows the last one by more than three
+  // pclk cycles, so the snapshot request never waits for the previous handshake.
+  task automatic sweep_counter_against_drop(input int fill);
+    string trace;
+    string window;
+    logic [23:0] count;
+    logic [31:0] data;
+    bit error;
+
+    counter_read(CNT_HITS_OVERFLOW, data, error);
+    count = data[23:0];
+    window = "";
+    for (int p = 0; p < PHASES; p++) begin
+      longint lowest;
+      longint highest;
+      bit zero_seen;
+      trace = "";
+      zero_seen = 1'b0;
+      lowest = 0;
+      highest = 0;
+      for (int d = 1; d <= COUNTER_OFFSETS; d++) begin
+        logic [31:0] first_read;
+        logic [31:0] next_read;
+        bit first_error;
+        bit next_error;
+        longint word_edge;
+        int increase;
+        repeat (4) @(posedge pclk);
+        phase_start(p);
+        read_against_drop(1'b0, fill, d, first_read, first_error, word_edge);
+        increase = int'(first_read[23:0] - count);
+        if (first_error || (increase != 0 && increase != 1))
+          fail($sformatf("word at clk edge %0d of a hits_overflow read: the read gives %0d, before %0d, pslverr %0d",
+                         word_edge, first_read, count, first_error));
+        if (word_edge <= COUNTER_SEEN_EDGE && increase != 1)
+          fail($sformatf("word at clk edge %0d of a hits_overflow read: the read does not count it", word_edge));
+        if (word_edge >= COUNTER_UNSEEN_EDGE && increase != 0)
+          fail($sformatf("word at clk edge %0d of a hits_overflow read: the read counts it", word_edge));
+        if (increase == 1 && zero_seen)
+          fail($sformatf("word at clk edge %0d is counted, a word at an earlier edge was not", word_edge));
+        zero_seen |= (increase == 0);
+        if (word_edge == 0)
+          window = {window, $sformatf(" %.2f:%0d", access_phase_ns(), increase)};
+        if (d == 1 || word_edge < lowest)
+          lowest = word_edge;
+        if (d == 1 || word_edge > highest)
+          highest = word_edge;
+        trace = {trace, $sformatf(" %0d:%0d", word_edge, increase)};
+
+        repeat (4) @(posedge pclk);
+        counter_read(CNT_HITS_OVERFLOW, next_read, next_error);
+        if (next_error || next_read[23:0] != count + 24'd1)
+          fail($sformatf("word at clk edge %0d of a hits_overflow read: the next read gives %0d, not %0d", word_edge,
+                         next_read, count + 24'd1));
+        count = next_read[23:0];
+      end
+      $display("hits_overflow read meets a drop, pclk %.2f ns after clk, clk edge of the word and count:%s",
+               access_phase_ns(), trace);
+      if (lowest > COUNTER_SEEN_EDGE - 1 || highest < COUNTER_UNSEEN_EDGE + 1)
+        fail($sformatf("the sweep at phase %0d reaches clk edges %0d to %0d, not %0d to %0d", p, lowest, highest,
+                       COUNTER_SEEN_EDGE - 1, COUNTER_UNSEEN_EDGE + 1));
+    end
+    $display("hits_overflow read, word at clk edge 0 by phase (either count allowed):%s", window);
+  endtask
+
+  // A clear held through an APB reset, with a drop while presetn is low. presetn falls just after clk edge 5 or 7,
+  // counted as for the read above, when the core has taken the command once. The held write has it taken again after
+  // the reset, so the drop lies between the two takes.
+  task automatic clear_held_with_drop(input int fill);
+    logic [31:0] values [0:1];
+    int reset_edges [0:1];
+    int trials;
+    int errors_before;
+    errors_before = errors;
+    trials = 0;
+    values = '{CTRL_CLEAR_DROPPED, CTRL_CLEAR};
+    reset_edges = '{5, 7};
+    foreach (values[v]) begin
+      foreach (reset_edges[r]) begin
+        logic [31:0] count_before;
+        logic [31:0] count_after;
+        logic [31:0] status;
+        logic [31:0] data;
+        bit error;
+        int cycles;
+        bit held;
+        string what;
+        what = $sformatf("CTRL write %h with presetn from clk edge %0d and a drop", values[v], reset_edges[r]);
+        drive_words(fill, 128, 129);
+        repeat (4) @(posedge clk);
+        counter_read(CNT_HITS_OVERFLOW, count_before, error);
+        if (error)
+          fail("hits_overflow read ends with pslverr");
+        repeat (4) @(posedge pclk);
+        fork
+          apb_access(1'b1, ADDR_CTRL, values[v], data, error, cycles, held);
+          begin
+            real reset_at;
+            wait (apb_penable === 1'b1);
+            @(posedge pclk);
+            reset_at = clk_period_ns * (real'(clk_edge_at($realtime) + reset_edges[r]) + 0.8);
+            #(reset_at - $realtime);
+            assert_apb_reset();
+            drive_words(fill, 128, 129);
+            repeat (4) @(posedge pclk);
+            #(pclk_period_ns * 0.43);
+            if (word_moved_ns + 3.0 * clk_period_ns > $realtime)
+              fail($sformatf("%s: the drop does not set the bit before presetn ends", what));
+            release_apb_reset();
+          end
+        join
+        if (error || !held)
+          fail($sformatf("%s: pslverr %0d, held %0d", what, error, held));
+        check_bound(ADDR_CTRL, cycles, held, CORE_ACCESS_LIMIT);
+        dropped_read(status, error);
+        counter_read(CNT_HITS_OVERFLOW, count_after, error);
+        if (values[v] == CTRL_CLEAR_DROPPED) begin
+          if (status != 32'h0)
+            fail($sformatf("%s: LOAD_STATUS reads %h, the second take must clear the drop", what, status));
+          if (count_after != count_before + 1)
+            fail($sformatf("%s: hits_overflow reads %0d, %0d before", what, count_after, count_before));
+        end else begin
+          if (status != 32'h1)
+            fail($sformatf("%s: LOAD_STATUS reads %h, not 1", what, status));
+          if (count_after != 0)
+            fail($sformatf("%s: hits_overflow reads %0d, the second take must clear the drop", what, count_after));
+        end
+        trials++;
+      end
+    end
+    $display("clears held through an APB reset with a drop between the takes: %0d trials, %0d errors", trials,
+             errors - errors_before);
+  endtask
+
+  // A core reset of at least four cycles; then the core takes the first 129 words of event fill, so that hits_loaded
+  // reads 128 and HITS_DROPPED 1, and the next trial starts.
+  task automatic restart_core(input int fill);
+    if (rst_n) begin
+      between_clk_edges();
+      assert_core_reset();
+    end
+    repeat (4) @(posedge clk);
+    #(clk_period_ns * 0.37);
+    release_core_reset();
+    wait_core_ready();
+    if (fill < 0)
+      return;
+    drive_words(fill, 0, 129);
+    repeat (8) @(posedge pclk);
+    align_clocks();
+  endtask
+
+  // Posted four clk cycles after the start, so that the earliest resets of a sweep come before the transfer. A
+  // LOAD_STATUS read completes at once and goes out 16 cycles after the start, so that its sweep begins more than
+  // three pclk cycles before the read's first access edge.
+  task automatic core_access(input int kind, output logic [31:0] data, output bit error);
+    repeat (kind == 1 ? 16 : 4) @(posedge clk);
+    case (kind)
+      0: counter_read(CNT_HITS_LOADED, data, error);
+      1: dropped_read(data, error);
+      default: begin
+        ctrl_write(CTRL_CLEAR, error);
+        data = '0;
+      end
+    endcase
+  endtask
+
+  // Core accesses against a core reset. A reference access without a reset gives the completing edge, and the trials
+  // let rst_n fall from just after the start down to 5 ns before that edge, RESET_STEP_NS apart. A reset inside the
+  // last three pclk cycles may let a counter read or CLEAR complete normally, at the reference edge and with the
+  // values from before the reset. Every earlier one must give pslverr, and read data 0. A LOAD_STATUS read always
+  // completes at the reference edge without pslverr, with the bit from before the reset when rst_n falls inside the
+  // last three pclk cycles and 0 when it falls earlier.
+  task automatic sweep_core_reset(input int fill);
+    string names [0:2];
+    names = '{"hits_loaded read", "LOAD_STATUS read", "CLEAR write"};
+    for (int kind = 0; kind < 3; kind++) begin
+      real start;
+      real reference_ns;
+      logic [31:0] reference_data;
+      bit error;
+      int trials;
+      int normal;
+      real latest_error;
+      string trace;
+
+      restart_core(fill);
+      start = $realtime;
+      core_access(kind, reference_data, error);
+      reference_ns = reply_edge_ns - start;
+      if (error || (kind == 0 && reference_data != 32'd128) || (kind == 1 && reference_data != 32'h1))
+        fail($sformatf("%s without a core reset gives %h, pslverr %0d", names[kind], reference_data, error));
+      $display("%s without a core reset: setup edge %.1f ns and completing edge %.1f ns after the start", names[kind],
+               access_edge_ns - pclk_period_ns - start, reference_ns);
+
+      trials = int'($floor((reference_ns - 10.0) / RESET_STEP_NS));
+      if (5.0 + RESET_STEP_NS * (trials - 1) < 4.0 * pclk_period_ns)
+        fail($sformatf("%s completes %.1f ns after its start, too soon for the sweep", names[kind], reference_ns));
+      normal = 0;
+      latest_error = -1.0;
+      trace = "";
+      for (int j = trials - 1; j >= 0; j--) begin
+        real before_ns;
+        logic [31:0] data;
+        before_ns = 5.0 + RESET_STEP_NS * j;
+        restart_core(fill);
+        start = $realtime;
+        fork
+          core_access(kind, data, error);
+          begin
+            #(reference_ns - before_ns);
+            assert_core_reset();
+          end
+        join
+        if (error && data != '0)
+          fail($sformatf("%s with rst_n falling %.0f ns before the completing edge ends with pslverr and data %h",
+                         names[kind], before_ns, data));
+        if (kind == 1) begin
+          if (reply_edge_ns - start > reference_ns + 0.01 || reply_edge_ns - start < reference_ns - 0.01)
+            fail($sformatf("%s with rst_n falling %.0f ns before the completing edge completes after %.1f ns, not %.1f",
+                           names[kind], before_ns, reply_edge_ns - start, reference_ns));
+          if (data != (before_ns < 3.0 * pclk_period_ns ? reference_data : 32'h0))
+            fail($sformatf("%s with rst_n falling %.0f ns before the completing edge returns %h", names[kind],
+                           before_ns, data));
+        end else if (before_ns > 3.0 * pclk_period_ns) begin
+          if (!error)
+            fail($sformatf("%s with rst_n falling %.0f ns before the completing edge ends without pslverr",
+                           names[kind], before_ns));
+        end else if (!error) begin
+          if (reply_edge_ns - start > reference_ns + 0.01 || reply_edge_ns - start < reference_ns - 0.01)
+            fail($sformatf("%s with rst_n falling %.0f ns before the completing edge completes after %.1f ns, not %.1f",
+                           names[kind], before_ns, reply_edge_ns - start, reference_ns));
+          if (kind < 2 && data != reference_data)
+            fail($sformatf("%s with rst_n falling %.0f ns before the completing edge returns %h, not %h",
+                           names[kind], before_ns, data, reference_data));
+        end
+        if (error)
+          latest_error = before_ns;
+        else
+          normal++;
+        trace = {trace, kind == 1 ? $sformatf("%0d", data[0]) : error ? "e" : "n"};
+      end
+      if (kind == 1)
+        $display("%s against a core reset, rst_n %0d down to 5 ns before the completing edge: %s (the bit read)",
+                 names[kind], 5 + RESET_STEP_NS * (trials - 1), trace);
+      else
+        $display("%s against a core reset, rst_n %0d down to 5 ns before the completing edge: %s (e pslverr, n normal)",
+                 names[kind], 5 + RESET_STEP_NS * (trials - 1), trace);
+      $display("%s: %0d of %0d complete normally, the latest reset with pslverr falls %.0f ns before the edge",
+               names[kind], normal, trials, latest_error);
+    end
+    restart_core(-1);
+  endtask
+
+  // Every event of projector_retuned differs from its twin in projector_load, so an event of projector_load that
+  // passes on the defaults shows that the core does not run on the retuned set.
+  task automatic test_eco2_corners();
+    string names [$];
+    int drops;
+    int load;
+    int retuned;
+    logic [31:0] set_retuned [0:REGISTER_WORDS - 1];
+    logic [11:0] read_only [$];
+    logic [31:0] write_values [0:1];
+    logic [31:0] data;
+    logic [31:0] status;
+    logic [31:0] counts_before [0:CNT_HITS_INVALID];
+    logic [31:0] counts_after [0:CNT_HITS_INVALID];
+    bit error;
+    int cycles;
+    bit held;
+    bit stuck;
+    bit traffic_done;
+    logic [23:0] previous;
+    longint lost;
+    bit seen;
+    int increase;
+    int polls;
+    int polls_with_drops;
+    int delays [0:8];
+    int held_count;
+    real reset_at [0:1];
+    int fill;
+
+    read_manifest("manifest_eco2.txt", names);
+    drops = names.size() > 0 ? load_case(names[0]) : -1;
+    load = find_case("projector_load");
+    retuned = find_case("projector_retuned");
+    if (drops < 0 || case_event_count[drops] < 6 || case_config_count[drops] != 0) begin
+      fail("no hits-dropped case of six events on the defaults");
+      return;
+    end
+    if (load < 0 || retuned < 0 || case_config_count[load] != 0 || !case_has_one_set(retuned) ||
+        !same_hits(load, retuned)) begin
+      fail("projector_load and projector_retuned must share their hits, the first on the defaults");
+      return;
+    end
+    case_set(retuned, set_retuned);
+    if (sets_equal(set_retuned, defaults)) begin
+      fail("projector_retuned runs on the defaults");
+      return;
+    end
+    wait_core_ready();
+
+    // HITS_DROPPED set, counters running
+    clear_counters();
+    play_events(drops, 1, 1, 1'b1);
+    wait_drained();
+    expect_dropped(1'b1, "after the overflow event");
+
+    // writes to read-only registers
+    $display("writes to read-only registers");
+    read_only.push_back(ADDR_ID);
+    read_only.push_back(ADDR_STATUS);
+    for (int i = 0; i < N_COUNTERS; i++)
+      read_only.push_back(ADDR_COUNTERS + 12'(4 * i));
+    read_only.push_back(ADDR_LOAD_STATUS);
+    write_values = '{CTRL_CLEAR | CTRL_CLEAR_DROPPED, 32'h0};
+    foreach (read_only[i]) begin
+      foreach (write_values[k]) begin
+        apb_access(1'b1, read_only[i], write_values[k], data, error, cycles, held);
+        if (error)
+          fail($sformatf("write of %h to read-only %h ends with pslverr", write_values[k], read_only[i]));
+        check_bound(read_only[i], cycles, held, LOCAL_ACCESS_LIMIT);
+      end
+    end
+    reg_read(ADDR_ID, data);
+    if (data != ID_VALUE)
+      fail($sformatf("ID reads %h after writes to it", data));
+    reg_read(ADDR_STATUS, data);
+    if (data != STATUS_READY)
+      fail($sformatf("STATUS reads %h after writes to it", data));
+    check_counters(-1, "after writes to the counters");
+    expect_dropped(1'b1, "after writes to LOAD_STATUS");
+
+    // COMMIT with CLEAR_DROPPED, with and without CLEAR, while COMMIT_BUSY is 1
+    $display("COMMIT with clears while COMMIT_BUSY is 1");
+    ready_mode = READY_LOW;
+    traffic_done = 1'b0;
+    last_hit_cycle = cycle;
+    fork
+      begin
+        for (int i = 0; i < case_event_count[load]; i++) begin
+          expect_event(case_event_first[load] + i, -1);
+          send_event(case_event_first[load] + i);
+        end
+        traffic_done = 1'b1;
+      end
+      begin
+        while (!traffic_done && !(hit_valid && cycle - last_hit_cycle >= 300))
+          @(posedge clk);
+        stuck = !traffic_done;
+        if (!stuck)
+          fail("the block took every event with its output held, so no commit stays busy");
+        ctrl_write(CTRL_COMMIT, error);
+        if (error)
+          fail("a commit with work in flight ends with pslverr");
+        reg_read(ADDR_STATUS, status);
+        if (!status[0])
+          fail("COMMIT_BUSY is not set while the hit port and the output are stalled");
+        stage_set(set_retuned);
+        read_hit_counters(counts_before);
+        refused_ctrl(CTRL_COMMIT | CTRL_CLEAR_DROPPED, LOCAL_ACCESS_LIMIT, "while COMMIT_BUSY is 1");
+        refused_ctrl(CTRL_COMMIT | CTRL_CLEAR | CTRL_CLEAR_DROPPED, LOCAL_ACCESS_LIMIT, "while COMMIT_BUSY is 1");
+        read_hit_counters(counts_after);
+        for (int i = 0; i <= CNT_HITS_INVALID; i++)
+          if (counts_after[i] != counts_before[i])
+            fail($sformatf("counter %0d reads %0d after the refused writes, %0d before", i, counts_after[i],
+                           counts_before[i]));
+        expect_dropped(1'b1, "after the refused writes while COMMIT_BUSY is 1");
+        reg_read(ADDR_STATUS, status);
+        if (!status[0])
+          fail("COMMIT_BUSY fell while the output is still held");
+        ready_mode = READY_ALWAYS;
+      end
+    join
+    wait_drained();
+    wait_status(STATUS_BUSY, '0, "the commit taken");
+    play_events(load, 0, 1, 1'b1);
+    wait_drained();
+    check_counters(-1, "after the refused writes while COMMIT_BUSY is 1");
+    expect_dropped(1'b1, "after events that follow the refused writes");
+
+    // the same writes while the core is in reset
+    $display("COMMIT with clears while the core is in reset");
+    between_clk_edges();
+    assert_core_reset();
+    repeat (3) @(posedge pclk);
+    refused_ctrl(CTRL_COMMIT | CTRL_CLEAR_DROPPED, CORE_ACCESS_LIMIT, "while the core is in reset");
+    refused_ctrl(CTRL_COMMIT | CTRL_CLEAR | CTRL_CLEAR_DROPPED, CORE_ACCESS_LIMIT, "while the core is in reset");
+    reg_read(ADDR_STATUS, status);
+    if (status[0])
+      fail("COMMIT_BUSY is set after the refused writes in reset");
+    #(clk_period_ns * 0.37);
+    release_core_reset();
+    wait_core_ready();
+    reg_read(ADDR_STATUS, status);
+    if (status != STATUS_READY)
+      fail($sformatf("STATUS reads %h after the core reset, expected CORE_READY alone", status));
+    play_events(load, 1, 1, 1'b1);
+    wait_drained();
+    stage_set(defaults);
+
+    // the read procedure while drops arrive
+    $display("read procedure during drops");
+    clear_counters();
+    previous = '0;
+    lost = 0;
+    polls = 0;
+    polls_with_drops = 0;
+    traffic_done = 1'b0;
+    gap_pct = 40;
+    gap_max = 12;
+    fork
+      begin
+        play_events(drops, 1, 2, 1'b1);
+        wait_drained();
+        traffic_done = 1'b1;
+      end
+      begin
+        seen = 1'b1;
+        while (!traffic_done || seen) begin
+          poll_drops(previous, lost, seen, increase);
+          polls++;
+          if (!traffic_done && increase > 0)
+            polls_with_drops++;
+        end
+      end
+    join
+    gap_pct = 0;
+    $display("read procedure: %0d polls, %0d of them counted drops during traffic, %0d drops counted of %0d",
+             polls, polls_with_drops, lost, tally[CNT_HITS_OVERFLOW]);
+    if (polls_with_drops < 3)
+      fail("fewer than three polls of the read procedure met drops in progress");
+    if (lost != tally[CNT_HITS_OVERFLOW])
+      fail($sformatf("the read procedure counts %0d drops, %0d hits were dropped", lost, tally[CNT_HITS_OVERFLOW]));
+    check_counters(-1, "after the read procedure");
+
+    // CLEAR_DROPPED held through an APB reset
+    $display("CLEAR_DROPPED held through an APB reset");
+    delays = '{0, 1, 2, 3, 5, 8, 12, 17, 24};
+    held_count = 0;
+    foreach (delays[i]) begin
+      play_events(drops, 5, 1, 1'b1);
+      wait_drained();
+      expect_dropped(1'b1, "before CLEAR_DROPPED held through an APB reset");
+      fork
+        apb_access(1'b1, ADDR_CTRL, CTRL_CLEAR_DROPPED, data, error, cycles, held);
+        begin
+          repeat (delays[i]) @(posedge clk);
+          #(clk_period_ns * 0.29);
+          assert_apb_reset();
+          repeat (2 + i % 3) @(posedge pclk);
+          #(pclk_period_ns * 0.43);
+          release_apb_reset();
+        end
+      join
+      if (error)
+        fail($sformatf("CLEAR_DROPPED with an APB reset after %0d cycles ends with pslverr", delays[i]));
+      check_bound(ADDR_CTRL, cycles, held, CORE_ACCESS_LIMIT);
+      held_count += held;
+      expect_dropped(1'b0, $sformatf("after CLEAR_DROPPED with an APB reset after %0d cycles", delays[i]));
+      check_counters(-1, "after CLEAR_DROPPED held through an APB reset");
+    end
+    $display("CLEAR_DROPPED held through an APB reset: %0d of %0d writes held", held_count, $size(delays));
+    if (held_count < 4)
+      fail("fewer than four CLEAR_DROPPED writes were held through the APB reset");
+
+    // COMMIT held through an APB reset: the core ends on the defaults
+    $display("COMMIT held through an APB reset");
+    reset_at = '{0.3, 1.3};
+    foreach (reset_at[i]) begin
+      stage_set(set_retuned);
+      commit(CTRL_COMMIT);
+      fork
+        apb_access(1'b1, ADDR_CTRL, CTRL_COMMIT, data, error, cycles, held);
+        begin
+          wait (apb_psel === 1'b1);
+          #(pclk_period_ns * reset_at[i]);
+          assert_apb_reset();
+          repeat (2) @(posedge pclk);
+          #(pclk_period_ns * 0.43);
+          release_apb_reset();
+        end
+      join
+      if (error || !held)
+        fail($sformatf("COMMIT with an APB reset %.1f cycles into it: pslverr %0d, held %0d", reset_at[i], error,
+                       held));
+      check_bound(ADDR_CTRL, cycles, held, LOCAL_ACCESS_LIMIT);
+      transfer = defaults;
+      core_set = defaults;
+      wait_status(STATUS_BUSY, '0, "the held commit taken");
+      play_events(load, 2 - i, 1, 1'b1);
+      wait_drained();
+    end
+    check_counters(-1, "after the held commits");
+
+    // timing windows, on the layer of 160 hits
+    fill = case_event_first[drops] + 2;
+    if (first_drop(fill) != 128 || ev_hit_count[fill] < 129) begin
+      fail("event 2 of the hits-dropped case does not fill a layer first");
+      return;
+    end
+    $display("LOAD_STATUS read meets a drop");
+    sweep_status_against_drop(fill);
+    $display("hits_overflow read meets a drop");
+    sweep_counter_against_drop(fill);
+    $display("a drop between the two takes of a clear held through an APB reset");
+    clear_held_with_drop(fill);
+    $display("core reset during core accesses");
+    sweep_core_reset(fill);
+  endtask
+
+  // ------------------------------------------------------------------
   // run control
 
   // Simulated time that each run needs at most, with margin for a slower block.
@@ -2138,6 +3172,8 @@
       "core_reset": return 3000;
       "apb_reset": return 2000;
       "eco1_cases": return 400;
+      "hits_dropped": return 400;
+      "eco2_corners": return 1600;
       default: return 100;
     endcase
   endfunction
@@ -2215,6 +3251,8 @@
       "core_reset": test_core_reset();
       "apb_reset": test_apb_reset();
       "eco1_cases": test_eco1_cases();
+      "hits_dropped": test_hits_dropped();
+      "eco2_corners": test_eco2_corners();
       default: fail({"unknown test ", test_name});
     endcase
 
--- a/design.json
+++ b/design.json
@@ -72,7 +72,9 @@
       "+test=core_reset +seed=4",
       "+test=apb_reset +seed=1",
       "+test=apb_reset +seed=6",
-      "+test=eco1_cases"
+      "+test=eco1_cases",
+      "+test=hits_dropped",
+      "+test=eco2_corners"
     ]
   },
   "spec": "doc/specification.rst",
