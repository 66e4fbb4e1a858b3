--- a/tb/flint_hse_tb.sv
+++ b/tb/flint_hse_tb.sv
@@ -4,6 +4,8 @@
 
   // case files
   localparam string CASE_DIR = "tests/cases";
+  // expected words and counters under the doubled tolerance of wide curvature
+  localparam string EXPECT_SUFFIX = ".eco1";
   localparam int HITS_WORDS = 32768;
   localparam int EXPECT_WORDS = 8192;
   localparam int CONFIG_WORDS = 256;
@@ -247,8 +249,8 @@
     if (c >= 0)
       return c;
     base = {CASE_DIR, "/", name};
-    if (!file_exists({base, ".hits.hex"}) || !file_exists({base, ".expect.hex"}) ||
-        !file_exists({base, ".config.hex"}) || !file_exists({base, ".counters.hex"})) begin
+    if (!file_exists({base, ".hits.hex"}) || !file_exists({base, EXPECT_SUFFIX, ".expect.hex"}) ||
+        !file_exists({base, ".config.hex"}) || !file_exists({base, EXPECT_SUFFIX, ".counters.hex"})) begin
       fail($sformatf("case %s: a file is missing in %s", name, CASE_DIR));
       return -1;
     end
@@ -258,9 +260,9 @@
     config_buffer[0] = '0;
     counter_buffer[0] = '0;
     $readmemh({base, ".hits.hex"}, hits_buffer);
-    $readmemh({base, ".expect.hex"}, expect_buffer);
+    $readmemh({base, EXPECT_SUFFIX, ".expect.hex"}, expect_buffer);
     $readmemh({base, ".config.hex"}, config_buffer);
-    $readmemh({base, ".counters.hex"}, counter_buffer);
+    $readmemh({base, EXPECT_SUFFIX, ".counters.hex"}, counter_buffer);
 
     c = case_name.size();
     case_name.push_back(name);
@@ -414,19 +416,19 @@
   string manifest [$];
 
   function automatic void load_all_cases();
-    read_manifest(manifest);
+    read_manifest("manifest.txt", manifest);
     foreach (manifest[i])
       void'(load_case(manifest[i]));
   endfunction
 
-  // Case names from the manifest, in its order.
-  function automatic void read_manifest(ref string names[$]);
+  // Case names from a manifest, in its order.
+  function automatic void read_manifest(input string file_name, ref string names[$]);
     int fd;
     string line;
     string name;
-    fd = $fopen({CASE_DIR, "/manifest.txt"}, "r");
+    fd = $fopen({CASE_DIR, "/", file_name}, "r");
     if (fd == 0) begin
-      fail({"cannot read ", CASE_DIR, "/manifest.txt"});
+      fail({"cannot read ", CASE_DIR, "/", file_name});
       return;
     end
     while (!$feof(fd)) begin
@@ -1337,6 +1339,26 @@
       run_case(ids[i]);
   endtask
 
+  // The directed cases of the wide-curvature rule, from a list of their own so that the other runs keep their cases
+  // and probes.
+  task automatic test_eco1_cases();
+    string names [$];
+    int ids [$];
+    read_manifest("manifest_eco1.txt", names);
+    foreach (names[i]) begin
+      int c;
+      c = load_case(names[i]);
+      if (c >= 0)
+        ids.push_back(c);
+    end
+    if (ids.size() == 0)
+      fail("no wide-curvature case to run");
+    ready_mode = READY_RANDOM;
+    ready_low_pct = 25;
+    foreach (ids[i])
+      run_case(ids[i]);
+  endtask
+
   task automatic test_workload();
     int c;
     longint span;
@@ -2115,6 +2137,7 @@
       "commit": return 1500;
       "core_reset": return 3000;
       "apb_reset": return 2000;
+      "eco1_cases": return 400;
       default: return 100;
     endcase
   endfunction
@@ -2191,6 +2214,7 @@
       "commit": test_commit();
       "core_reset": test_core_reset();
       "apb_reset": test_apb_reset();
+      "eco1_cases": test_eco1_cases();
       default: fail({"unknown test ", test_name});
     endcase
 
--- a/design.json
+++ b/design.json
@@ -71,7 +71,8 @@
       "+test=core_reset +seed=1",
       "+test=core_reset +seed=4",
       "+test=apb_reset +seed=1",
-      "+test=apb_reset +seed=6"
+      "+test=apb_reset +seed=6",
+      "+test=eco1_cases"
     ]
   },
   "spec": "doc/specification.rst",
