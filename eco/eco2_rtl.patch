--- a/rtl/flint_hse.sv
+++ b/rtl/flint_hse.sv
@@ -166,8 +166,9 @@
   logic                        snap_ack;
   logic [N_COUNTERS-1:0][23:0] snapshot;
   logic                        cmd_req;
-  logic [0:0]                  command;
+  logic [1:0]                  command;
   logic                        cmd_ack;
+  logic                        hits_dropped;
   logic                        core_live;
 
   // reset synchronizers
@@ -465,6 +466,7 @@
     .cmd_req     (cmd_req),
     .command     (command),
     .cmd_ack     (cmd_ack),
+    .hits_dropped (hits_dropped),
     .core_live   (core_live),
     .core_ready  (core_ready)
   );
@@ -484,6 +486,7 @@
     .cmd_req     (cmd_req),
     .command     (command),
     .cmd_ack     (cmd_ack),
+    .hits_dropped (hits_dropped),
     .core_live   (core_live),
     .cfg         (cfg),
     .cfg_hold    (cfg_hold),
--- a/rtl/core_ctrl.sv
+++ b/rtl/core_ctrl.sv
@@ -1,4 +1,4 @@
-// Core side of the register file crossings: applied configuration, counters and their snapshot.
+// Core side of the register file crossings: applied configuration, counters and their snapshot, and load status.
 // Three four-phase handshakes arrive from the pclk domain (configuration, snapshot, command), each request through
 // sync_2ff and each answer on a flop. After the core reset we take the first configuration request as the reload and
 // keep core_ready low until then. Later requests are commits, which raise cfg_hold and are applied once the former,
@@ -20,8 +20,9 @@
   output logic                        snap_ack,
   output logic [N_COUNTERS-1:0][23:0] snapshot,
   input  logic                        cmd_req,
-  input  logic [0:0]                  command,
+  input  logic [1:0]                  command,
   output logic                        cmd_ack,
+  output logic                        hits_dropped,
   output logic                        core_live,
 
   // core side
@@ -35,6 +36,7 @@
 );
 
   localparam int CMD_CLEAR_COUNTERS = 0;
+  localparam int CMD_CLEAR_DROPPED = 1;
 
   typedef enum logic [2:0] {
     CFG_RELOAD,
@@ -55,6 +57,8 @@
   logic       snap_clk;
   logic       cmd_take;
   logic       clear_counters;
+  logic       clear_dropped;
+  logic       overflow_strobe;
   logic [3:0] settle;
   logic [N_COUNTERS-1:0][23:0] counter;
 
@@ -177,6 +181,7 @@
   assign snap_take = snap_req_sync & !snap_ack & core_live;
   assign cmd_take = cmd_req_sync & !cmd_ack & core_live;
   assign clear_counters = cmd_take & command[CMD_CLEAR_COUNTERS];
+  assign clear_dropped = cmd_take & command[CMD_CLEAR_DROPPED];
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -203,6 +208,19 @@
     end
   end
 
+  // sticky load status, a drop wins over the clear
+  assign overflow_strobe = count_inc[CNT_HITS_OVERFLOW] != 2'd0;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      hits_dropped <= 1'b0;
+    end else if (overflow_strobe) begin
+      hits_dropped <= 1'b1;
+    end else if (clear_dropped) begin
+      hits_dropped <= 1'b0;
+    end
+  end
+
   // snapshot, read by the register file only while snap_req is up
   clk_gate u_snap_gate (
     .clk     (clk),
--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -1,7 +1,8 @@
 // APB register file in the pclk domain, with the staging, transfer and command registers toward the core.
 // Staging writes and simple reads complete in the access phase's first cycle. A commit copies the staged set into the
-// transfer register and raises cfg_req, which also serves the core's reload after its reset. Counter reads and CLEAR
-// run a snapshot or command handshake and fail when the core is in reset, or goes into reset, before it answers.
+// transfer register and raises cfg_req, which also serves the core's reload after its reset. Counter reads and the two
+// clear bits run a snapshot or command handshake and fail when the core is in reset, or goes into reset, before it
+// answers. The load status is a level from the core, read through a synchronizer like a staging register.
 module apb_regs
   import flint_pkg::*;
 #(
@@ -29,8 +30,9 @@
   input  logic                        snap_ack,
   input  logic [N_COUNTERS-1:0][23:0] snapshot,
   output logic                        cmd_req,
-  output logic [0:0]                  command,
+  output logic [1:0]                  command,
   input  logic                        cmd_ack,
+  input  logic                        hits_dropped,
   input  logic                        core_live,
   input  logic                        core_ready
 );
@@ -45,6 +47,7 @@
   localparam logic [9:0] WORD_GEOM = 10'd8;
   localparam logic [9:0] WORD_SLOPE = 10'd28;
   localparam logic [9:0] WORD_COUNTER = 10'd32;
+  localparam logic [9:0] WORD_LOAD_STATUS = 10'd41;
   localparam logic [31:0] ID_VALUE = 32'h4853_4531;
 
   typedef enum logic [2:0] {
@@ -96,6 +99,8 @@
   logic [3:0]    counter_index;
   logic          commit_bit;
   logic          clear_bit;
+  logic          clear_dropped_bit;
+  logic          dropped_sync;
   cfg_t          staged;
   logic [17:0][31:0] geom_word;
   logic [2:0][31:0]  slope_word;
@@ -138,6 +143,14 @@
     .q     (ready_sync)
   );
 
+  // The load status synchronizer has no reset either, so that the first read after an APB reset returns the bit.
+  sync_2ff u_dropped_sync (
+    .clk   (pclk),
+    .rst_n (1'b1),
+    .d     (hits_dropped),
+    .q     (dropped_sync)
+  );
+
   // address decode
   assign word = apb_paddr[11:2];
   assign is_geom = (word >= WORD_GEOM) && (word < WORD_GEOM + 10'd18);
@@ -148,6 +161,7 @@
   assign counter_index = 4'(word - WORD_COUNTER);
   assign commit_bit = apb_pwdata[0];
   assign clear_bit = apb_pwdata[1];
+  assign clear_dropped_bit = apb_pwdata[2];
   assign stage_write = (state == APB_IDLE) & apb_psel & apb_pwrite;
   assign stage_open = !presetn;
 
@@ -292,6 +306,7 @@
         WORD_SEED:   register_value = {4'b0, tol_mid, window};
         WORD_SEARCH: register_value = {4'b0, margin, 4'b0, tol_search};
         WORD_STEREO: register_value = {12'b0, y_min, 4'b0, ywin};
+        WORD_LOAD_STATUS: register_value = {31'b0, dropped_sync};
         default:     register_value = '0;
       endcase
     end
@@ -321,7 +336,7 @@
             if (commit_bit && commit_busy) begin
               respond = 1'b1;
               fail = 1'b1;
-            end else if (clear_bit) begin
+            end else if (clear_bit || clear_dropped_bit) begin
               if (live_sync) begin
                 next_state = APB_CMD_START;
               end else begin
@@ -433,7 +448,7 @@
   // The command word is held data for the core, read only while cmd_req is up.
   always_ff @(posedge pclk) begin
     if (cmd_start) begin
-      command <= apb_pwdata[1:1];
+      command <= apb_pwdata[2:1];
     end
   end
 
