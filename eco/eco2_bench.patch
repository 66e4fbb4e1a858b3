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
@@ -868,7 +871,7 @@
       end
       ACCESS_CTRL: begin
         check_bound(request_address, reply_cycles, reply_held,
-                    request_data[1] ? CORE_ACCESS_LIMIT : LOCAL_ACCESS_LIMIT);
+                    (request_data[1] || request_data[2]) ? CORE_ACCESS_LIMIT : LOCAL_ACCESS_LIMIT);
         if (request_data[0] && !reply_error) begin
           transfer = staged;
           core_set = staged;
@@ -881,6 +884,13 @@
         if (reply_data[31:24] !== '0)
           fail($sformatf("counter at %h reads %h with unused bits set", request_address, reply_data));
       end
+      ACCESS_DROPPED: begin
+        check_bound(request_address, reply_cycles, reply_held, CORE_ACCESS_LIMIT);
+        if (reply_error && reply_data !== '0)
+          fail($sformatf("LOAD_STATUS read with pslverr returns %h, not zero", reply_data));
+        if (reply_data[31:1] !== '0)
+          fail($sformatf("LOAD_STATUS reads %h with unused bits set", reply_data));
+      end
       default: ;
     endcase
   endfunction
@@ -972,6 +982,22 @@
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
@@ -994,7 +1020,7 @@
 
   task automatic clear_counters();
     bit error;
-    ctrl_write(CTRL_CLEAR, error);
+    ctrl_write(CTRL_CLEAR | CTRL_CLEAR_DROPPED, error);
     if (error)
       fail("CLEAR ends with pslverr");
     clear_tally();
@@ -1275,6 +1301,7 @@
     end
     wait_drained();
     check_counters(c, case_name[c]);
+    expect_dropped(tally[CNT_HITS_OVERFLOW] != 0, case_name[c]);
   endtask
 
   // ------------------------------------------------------------------
@@ -1412,7 +1439,7 @@
     logic [31:0] data;
     logic [31:0] written [0:REGISTER_WORDS - 1];
     logic [11:0] unlisted [0:8];
-    unlisted = '{12'h00c, 12'h01c, 12'h068, 12'h06c, 12'h07c, 12'h0a4, 12'h0fc, 12'h400, 12'hffc};
+    unlisted = '{12'h00c, 12'h01c, 12'h068, 12'h06c, 12'h07c, 12'h0a8, 12'h0fc, 12'h400, 12'hffc};
 
     reg_read(ADDR_ID, data);
     if (data != ID_VALUE)
@@ -2126,6 +2153,288 @@
   endtask
 
   // ------------------------------------------------------------------
+  // hits dropped status
+
+  localparam int DROP_SWEEP = 32;
+  localparam int SWEEP_WRITE_AT = 14;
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
+      if (!core_abort)
+        hit_words_sent++;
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
+    repeat (3) @(posedge pclk);
+    dropped_read(data, error);
+    if (!error || data != '0)
+      fail($sformatf("LOAD_STATUS read while the core is in reset gives %h, pslverr %0d", data, error));
+    ctrl_write(CTRL_CLEAR_DROPPED, error);
+    if (!error)
+      fail("CLEAR_DROPPED while the core is in reset does not end with pslverr");
+    #(clk_period_ns * 0.37);
+    release_core_reset();
+    dropped_read(data, error);
+    if (data != '0)
+      fail($sformatf("LOAD_STATUS read in the first cycle after the core reset gives %h", data));
+    $display("LOAD_STATUS read in the first cycle after the core reset: pslverr %0d", error);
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
   // run control
 
   // Simulated time that each run needs at most, with margin for a slower block.
@@ -2138,6 +2447,7 @@
       "core_reset": return 3000;
       "apb_reset": return 2000;
       "eco1_cases": return 400;
+      "hits_dropped": return 400;
       default: return 100;
     endcase
   endfunction
@@ -2215,6 +2525,7 @@
       "core_reset": test_core_reset();
       "apb_reset": test_apb_reset();
       "eco1_cases": test_eco1_cases();
+      "hits_dropped": test_hits_dropped();
       default: fail({"unknown test ", test_name});
     endcase
 
--- a/design.json
+++ b/design.json
@@ -72,7 +72,8 @@
       "+test=core_reset +seed=4",
       "+test=apb_reset +seed=1",
       "+test=apb_reset +seed=6",
-      "+test=eco1_cases"
+      "+test=eco1_cases",
+      "+test=hits_dropped"
     ]
   },
   "spec": "doc/specification.rst",
