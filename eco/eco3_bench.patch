--- a/tb/flint_hse_tb.sv
+++ b/tb/flint_hse_tb.sv
@@ -4,8 +4,9 @@
 
   // case files
   localparam string CASE_DIR = "tests/cases";
-  // expected words and counters under the doubled tolerance of wide curvature
+  // expected words and counters under the doubled tolerance of wide curvature, and of cases with dead x layers
   localparam string EXPECT_SUFFIX = ".eco1";
+  localparam string DEAD_SUFFIX = ".eco3";
   localparam int HITS_WORDS = 32768;
   localparam int EXPECT_WORDS = 8192;
   localparam int CONFIG_WORDS = 256;
@@ -30,6 +31,8 @@
   localparam logic [11:0] ADDR_SEED = 12'h010;
   localparam logic [11:0] ADDR_COUNTERS = 12'h080;
   localparam logic [11:0] ADDR_LOAD_STATUS = 12'h0a4;
+  localparam logic [11:0] ADDR_X_DEAD = 12'h0a8;
+  localparam int WORD_X_DEAD = 42;
   localparam logic [31:0] ID_VALUE = 32'h4853_4531;
   localparam logic [31:0] CTRL_COMMIT = 32'h1;
   localparam logic [31:0] CTRL_CLEAR = 32'h2;
@@ -235,8 +238,8 @@
     return -1;
   endfunction
 
-  // Loads one case and returns its index, or -1 when it cannot be read.
-  function automatic int load_case(string name);
+  // Loads one case with the expected files of a suffix and returns its index, or -1 when it cannot be read.
+  function automatic int load_case(string name, string suffix = EXPECT_SUFFIX);
     string base;
     int c;
     int count;
@@ -251,8 +254,8 @@
     if (c >= 0)
       return c;
     base = {CASE_DIR, "/", name};
-    if (!file_exists({base, ".hits.hex"}) || !file_exists({base, EXPECT_SUFFIX, ".expect.hex"}) ||
-        !file_exists({base, ".config.hex"}) || !file_exists({base, EXPECT_SUFFIX, ".counters.hex"})) begin
+    if (!file_exists({base, ".hits.hex"}) || !file_exists({base, suffix, ".expect.hex"}) ||
+        !file_exists({base, ".config.hex"}) || !file_exists({base, suffix, ".counters.hex"})) begin
       fail($sformatf("case %s: a file is missing in %s", name, CASE_DIR));
       return -1;
     end
@@ -262,9 +265,9 @@
     config_buffer[0] = '0;
     counter_buffer[0] = '0;
     $readmemh({base, ".hits.hex"}, hits_buffer);
-    $readmemh({base, EXPECT_SUFFIX, ".expect.hex"}, expect_buffer);
+    $readmemh({base, suffix, ".expect.hex"}, expect_buffer);
     $readmemh({base, ".config.hex"}, config_buffer);
-    $readmemh({base, EXPECT_SUFFIX, ".counters.hex"}, counter_buffer);
+    $readmemh({base, suffix, ".counters.hex"}, counter_buffer);
 
     c = case_name.size();
     case_name.push_back(name);
@@ -490,14 +493,20 @@
   logic [31:0] defaults [0:REGISTER_WORDS - 1];
   int config_list [$];
 
+  // X_DEAD joins the set in the dead-layer run alone. The other runs never write it, so they keep to X_DEAD 0 and
+  // to the words of the grade.
+  bit x_dead_listed = 1'b0;
+
   function automatic bit is_config_word(int word);
-    return (word >= 4 && word <= 6) || (word >= 8 && word <= 25) || (word >= 28 && word <= 30);
+    return (word >= 4 && word <= 6) || (word >= 8 && word <= 25) || (word >= 28 && word <= 30) ||
+           (x_dead_listed && word == WORD_X_DEAD);
   endfunction
 
   function automatic logic [31:0] field_mask(int word);
     case (word)
       4: return 32'h0fff_ffff;
       6: return 32'h000f_0fff;
+      WORD_X_DEAD: return 32'h0000_003f;
       default: return 32'h0fff_0fff;
     endcase
   endfunction
@@ -572,11 +581,27 @@
     return result;
   endfunction
 
+  // Whether x layer j of a track word has a hit: it has none where 57:55 names it, or where it is one of the
+  // case's two other searched layers and bit 42 (the lower of them) or bit 43 (the higher) marks it.
+  function automatic bit has_hit(logic [63:0] word, int j);
+    int missing;
+    int other;
+    missing = int'(word[57:55]);
+    if (missing == 7)
+      return 1'b1;
+    if (j == missing)
+      return 1'b0;
+    if (j % 2 != (word[58] ? 0 : 1) || missing % 2 != j % 2)
+      return 1'b1;
+    other = (word[58] ? 6 : 9) - j - missing;
+    return !(j < other ? word[42] : word[43]);
+  endfunction
+
   function automatic int shared_hits(logic [63:0] a, logic [63:0] b);
     int count;
     count = 0;
     for (int j = 0; j < 6; j++)
-      if (int'(a[57:55]) != j && int'(b[57:55]) != j && a[7 * j +: 7] == b[7 * j +: 7])
+      if (has_hit(a, j) && has_hit(b, j) && a[7 * j +: 7] == b[7 * j +: 7])
         count++;
     return count;
   endfunction
@@ -1372,26 +1397,31 @@
       run_case(ids[i]);
   endtask
 
-  // The directed cases of the wide-curvature rule, from a list of their own so that the other runs keep their cases
-  // and probes.
-  task automatic test_eco1_cases();
+  // Loads the cases of a list with the expected files of a suffix, and runs each in turn.
+  task automatic run_manifest(input string file_name, input string suffix, input string what);
     string names [$];
     int ids [$];
-    read_manifest("manifest_eco1.txt", names);
+    read_manifest(file_name, names);
     foreach (names[i]) begin
       int c;
-      c = load_case(names[i]);
+      c = load_case(names[i], suffix);
       if (c >= 0)
         ids.push_back(c);
     end
     if (ids.size() == 0)
-      fail("no wide-curvature case to run");
-    ready_mode = READY_RANDOM;
-    ready_low_pct = 25;
+      fail({"no ", what, " to run"});
     foreach (ids[i])
       run_case(ids[i]);
   endtask
 
+  // The directed cases of the wide-curvature rule, from a list of their own so that the other runs keep their cases
+  // and probes.
+  task automatic test_eco1_cases();
+    ready_mode = READY_RANDOM;
+    ready_low_pct = 25;
+    run_manifest("manifest_eco1.txt", EXPECT_SUFFIX, "wide-curvature case");
+  endtask
+
   task automatic test_workload();
     int c;
     longint span;
@@ -1445,7 +1475,7 @@
     logic [31:0] data;
     logic [31:0] written [0:REGISTER_WORDS - 1];
     logic [11:0] unlisted [0:8];
-    unlisted = '{12'h00c, 12'h01c, 12'h068, 12'h06c, 12'h07c, 12'h0a8, 12'h0fc, 12'h400, 12'hffc};
+    unlisted = '{12'h00c, 12'h01c, 12'h068, 12'h06c, 12'h07c, 12'h0ac, 12'h0fc, 12'h400, 12'hffc};
 
     reg_read(ADDR_ID, data);
     if (data != ID_VALUE)
@@ -3259,6 +3289,247 @@
   endtask
 
   // ------------------------------------------------------------------
+  // dead x layers
+
+  task automatic list_x_dead();
+    if (x_dead_listed)
+      return;
+    x_dead_listed = 1'b1;
+    config_list.push_back(WORD_X_DEAD);
+  endtask
+
+  task automatic expect_x_dead(input logic [31:0] value, input string what);
+    logic [31:0] data;
+    reg_read(ADDR_X_DEAD, data);
+    if (data != value)
+      fail($sformatf("%s: X_DEAD reads %h, expected %h", what, data, value));
+  endtask
+
+  // All ones, alternate bits and random values: bits 31:6 read 0, and bits 5:0 read what was written.
+  task automatic test_x_dead_register();
+    logic [31:0] values [$];
+    values = {32'hffff_ffff, 32'hffff_ffc0, 32'h0000_0015, 32'h0000_002a, 32'h0000_0040, 32'h8000_0001};
+    repeat (6)
+      values.push_back(rand32());
+    foreach (values[i]) begin
+      reg_write(ADDR_X_DEAD, values[i]);
+      expect_x_dead(values[i] & 32'h3f, $sformatf("after writing %h", values[i]));
+    end
+    stage_set(core_set);
+  endtask
+
+  // Plays event e of case c alone and waits for it, after checking that the bench expects the core on its set.
+  task automatic play_on_set(input int c, input int e, input string what);
+    logic [31:0] set [0:REGISTER_WORDS - 1];
+    event_set(c, e, set);
+    if (!sets_equal(core_set, set))
+      fail($sformatf("%s: the core is expected on another set than %s", what, case_name[c]));
+    play_events(c, e, 1, 1'b1);
+    wait_drained();
+  endtask
+
+  // A core reset between edges, held for three cycles, and the wait for the reloaded set.
+  task automatic pulse_core_reset();
+    between_clk_edges();
+    assert_core_reset();
+    repeat (3) @(posedge clk);
+    #(clk_period_ns * 0.37);
+    release_core_reset();
+    wait_core_ready();
+  endtask
+
+  // Each reset alone with X_DEAD applied: rst_n reloads the committed value, presetn clears the staged one and
+  // leaves the core on what it applied, and a core reset after that reloads 0.
+  task automatic test_x_dead_resets(input int dead, input int live);
+    $display("resets with X_DEAD applied");
+    commit_case_set(dead, CTRL_COMMIT);
+    pulse_core_reset();
+    expect_x_dead(32'h02, "after the core reset");
+    play_on_set(dead, 1, "after the core reset");
+
+    reg_write(ADDR_X_DEAD, 32'h15);
+    pulse_apb_reset(2 + rand_below(4));
+    expect_x_dead('0, "in the first cycle after the APB reset");
+    check_staging_defaults("after the APB reset");
+    play_on_set(dead, 2, "after the APB reset");
+
+    pulse_core_reset();
+    play_on_set(live, 3, "after a core reset that follows the APB reset");
+  endtask
+
+  // Counters and the count of events on the old and the new set from zero, before events that may run on either.
+  task automatic start_set_change();
+    clear_counters();
+    events_on_old = 0;
+    events_on_new = 0;
+    events_on_both = 0;
+    new_set_seen = 1'b0;
+  endtask
+
+  task automatic wait_commit_taken(output bit taken, input string what);
+    logic [31:0] status;
+    taken = 1'b0;
+    for (int poll = 0; poll < 5000 && !taken; poll++) begin
+      reg_read(ADDR_STATUS, status);
+      taken = !status[0];
+    end
+    if (!taken)
+      fail({"COMMIT_BUSY never falls ", what});
+  endtask
+
+  task automatic end_set_change(input string what);
+    wait_drained();
+    ready_mode = READY_ALWAYS;
+    if (events_on_both != 0)
+      fail($sformatf("%s: %0d events match both sets", what, events_on_both));
+    check_counters(-1, what);
+  endtask
+
+  // A new X_DEAD applies only at an event boundary with no work, and every event runs on one whole set. The twins
+  // share their hits and differ in X_DEAD alone, and each of their events gives other words on the two sets.
+  task automatic test_x_dead_commits(input int dead, input int live);
+    int events;
+    bit taken;
+    bit written;
+    bit traffic_done;
+    bit stuck;
+    bit error;
+    logic [31:0] status;
+    logic [31:0] set_live [0:REGISTER_WORDS - 1];
+    logic [31:0] set_dead [0:REGISTER_WORDS - 1];
+
+    events = case_event_count[dead];
+    case_set(live, set_live);
+    case_set(dead, set_dead);
+    if (!same_hits(dead, live) || sets_equal(set_dead, set_live) || events < 4) begin
+      fail("the X_DEAD twins must share four events or more of hits on different sets");
+      return;
+    end
+
+    // X_DEAD written while an event loads and staged alone, then committed during the next event but one
+    $display("X_DEAD written during events");
+    commit_case_set(live, CTRL_COMMIT);
+    start_set_change();
+    taken = 1'b0;
+    ready_mode = READY_RANDOM;
+    ready_low_pct = 30;
+    fork
+      begin
+        for (int i = 0; i < events; i++) begin
+          int ev_live;
+          int ev_dead;
+          ev_live = case_event_first[live] + i;
+          ev_dead = case_event_first[dead] + i;
+          if (i == 3)
+            wait (taken);
+          if (i < 2)
+            expect_event(ev_live, -1);
+          else if (taken)
+            expect_event(ev_dead, -1);
+          else
+            expect_event(ev_live, ev_dead);
+          send_event(ev_live);
+        end
+      end
+      begin
+        longint start;
+        start = hit_words_sent;
+        wait (hit_words_sent > start + ev_hit_count[case_event_first[live]] / 2);
+        stage_set(set_dead);
+        expect_x_dead(32'h02, "during an event, before the commit");
+        wait (hit_words_sent > start + ev_hit_count[case_event_first[live]] + ev_hit_count[case_event_first[live] + 1] +
+              ev_hit_count[case_event_first[live] + 2] / 2);
+        ctrl_write(CTRL_COMMIT, error);
+        if (error)
+          fail("a commit of X_DEAD during an event ends with pslverr");
+        wait_commit_taken(taken, "after a commit of X_DEAD");
+      end
+    join
+    $display("X_DEAD written during events: %0d events on X_DEAD 0 before the commit was taken, %0d on 0x02",
+             events_on_old + 2, events_on_new + events - 3);
+    end_set_change("X_DEAD written during events");
+
+    // A commit of X_DEAD 0 while the output is held and COMMIT_BUSY is set. X_DEAD 0x15 written after it, and a
+    // second commit that is refused, must change nothing that the core runs on.
+    $display("X_DEAD written while COMMIT_BUSY is set");
+    start_set_change();
+    taken = 1'b0;
+    written = 1'b0;
+    traffic_done = 1'b0;
+    ready_mode = READY_LOW;
+    last_hit_cycle = cycle;
+    fork
+      begin
+        for (int i = 0; i < 2 * events && !written; i++) begin
+          expect_event(case_event_first[dead] + i % events, case_event_first[live] + i % events);
+          send_event(case_event_first[dead] + i % events);
+        end
+        traffic_done = 1'b1;
+        wait (taken);
+        for (int i = 0; i < 3; i++) begin
+          expect_event(case_event_first[live] + i, -1);
+          send_event(case_event_first[live] + i);
+        end
+      end
+      begin
+        while (!traffic_done && !(hit_valid && cycle - last_hit_cycle >= 300))
+          @(posedge clk);
+        if (traffic_done)
+          fail("the block took every event with its output held, so no commit stays busy");
+        stage_set(set_live);
+        ctrl_write(CTRL_COMMIT, error);
+        if (error)
+          fail("a commit with work in flight ends with pslverr");
+        reg_read(ADDR_STATUS, status);
+        stuck = status[0];
+        if (!stuck)
+          fail("COMMIT_BUSY is not set while the hit port and the output are stalled");
+        reg_write(ADDR_X_DEAD, 32'h15);
+        expect_x_dead(32'h15, "while COMMIT_BUSY is set");
+        ctrl_write(CTRL_COMMIT, error);
+        if (stuck && !error)
+          fail("a commit of X_DEAD while COMMIT_BUSY is set does not end with pslverr");
+        reg_read(ADDR_STATUS, status);
+        if (!status[0])
+          fail("COMMIT_BUSY fell while the output is still held");
+        written = 1'b1;
+        ready_mode = READY_RANDOM;
+        ready_low_pct = 30;
+        wait_commit_taken(taken, "after the output is released");
+        expect_x_dead(32'h15, "after the commit was taken");
+      end
+    join
+    $display("X_DEAD written while COMMIT_BUSY is set: %0d events on 0x02, %0d on X_DEAD 0 before the commit was taken",
+             events_on_old, events_on_new);
+    end_set_change("X_DEAD written while COMMIT_BUSY is set");
+    stage_set(set_live);
+  endtask
+
+  // The wide-curvature cases go first, on X_DEAD 0, because the bench keeps to twelve runs. Then the cases with dead
+  // x layers, the register, resets and commits of X_DEAD.
+  task automatic test_dead_layers();
+    int dead;
+    int live;
+
+    test_eco1_cases();
+    list_x_dead();
+    expect_x_dead('0, "before the dead-layer cases");
+    run_manifest("manifest_eco3.txt", DEAD_SUFFIX, "dead-layer case");
+    ready_mode = READY_ALWAYS;
+
+    $display("X_DEAD register");
+    test_x_dead_register();
+    dead = find_case("eco3_cut_sides");
+    live = find_case("eco3_cut_sides_live");
+    if (dead < 0 || live < 0 || !case_has_one_set(dead) || !case_has_one_set(live)) begin
+      fail("no X_DEAD twins eco3_cut_sides and eco3_cut_sides_live of one set each");
+      return;
+    end
+    test_x_dead_resets(dead, live);
+    test_x_dead_commits(dead, live);
+  endtask
+
+  // ------------------------------------------------------------------
   // run control
 
   // Simulated time that each run needs at most, with margin for a slower block.
@@ -3273,6 +3544,7 @@
       "eco1_cases": return 400;
       "hits_dropped": return 400;
       "eco2_corners": return 1600;
+      "dead_layers": return 2000;
       default: return 100;
     endcase
   endfunction
@@ -3352,6 +3624,7 @@
       "eco1_cases": test_eco1_cases();
       "hits_dropped": test_hits_dropped();
       "eco2_corners": test_eco2_corners();
+      "dead_layers": test_dead_layers();
       default: fail({"unknown test ", test_name});
     endcase
 
--- a/design.json
+++ b/design.json
@@ -72,7 +72,7 @@
       "+test=core_reset +seed=4",
       "+test=apb_reset +seed=1",
       "+test=apb_reset +seed=6",
-      "+test=eco1_cases",
+      "+test=dead_layers",
       "+test=hits_dropped",
       "+test=eco2_corners"
     ]
