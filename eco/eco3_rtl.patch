--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -25,6 +25,7 @@
   // core side, clk domain
   output logic                        cfg_req,
   output cfg_t                        xfer_cfg,
+  output logic [5:0]                  xfer_x_dead,
   input  logic                        cfg_ack,
   output logic                        snap_req,
   input  logic                        snap_ack,
@@ -48,6 +49,7 @@
   localparam logic [9:0] WORD_SLOPE = 10'd28;
   localparam logic [9:0] WORD_COUNTER = 10'd32;
   localparam logic [9:0] WORD_LOAD_STATUS = 10'd41;
+  localparam logic [9:0] WORD_X_DEAD = 10'd42;
   localparam logic [31:0] ID_VALUE = 32'h4853_4531;
 
   typedef enum logic [2:0] {
@@ -292,6 +294,19 @@
     assign slope_word[k] = {4'b0, odd_value, 4'b0, even_value};
   end
 
+  // dead x layers
+  // This register and its transfer copy are plain enable flops on pclk, unlike the gated words above, because the
+  // metal-only change that adds them has spare flops but no spare clock gates.
+  logic [5:0] x_dead;
+
+  always_ff @(posedge pclk or negedge presetn) begin
+    if (!presetn) begin
+      x_dead <= '0;
+    end else if (stage_write && word == WORD_X_DEAD) begin
+      x_dead <= apb_pwdata[5:0];
+    end
+  end
+
   // read values of the registers that need no core
   always_comb begin
     register_value = '0;
@@ -307,6 +322,7 @@
         WORD_SEARCH: register_value = {4'b0, margin, 4'b0, tol_search};
         WORD_STEREO: register_value = {12'b0, y_min, 4'b0, ywin};
         WORD_LOAD_STATUS: register_value = {31'b0, dropped_sync};
+        WORD_X_DEAD: register_value = {26'b0, x_dead};
         default:     register_value = '0;
       endcase
     end
@@ -517,4 +533,10 @@
     xfer_cfg <= staged;
   end
 
+  always_ff @(posedge pclk) begin
+    if (xfer_load) begin
+      xfer_x_dead <= x_dead;
+    end
+  end
+
 endmodule
--- a/rtl/core_ctrl.sv
+++ b/rtl/core_ctrl.sv
@@ -15,6 +15,7 @@
   // register file side
   input  logic                        cfg_req,
   input  cfg_t                        xfer_cfg,
+  input  logic [5:0]                  xfer_x_dead,
   output logic                        cfg_ack,
   input  logic                        snap_req,
   output logic                        snap_ack,
@@ -27,6 +28,7 @@
 
   // core side
   output cfg_t                        cfg,
+  output logic [5:0]                  cfg_x_dead,
   output logic                        cfg_hold,
   output logic                        core_ready,
   input  logic                        former_idle,
@@ -177,6 +179,17 @@
     end
   end
 
+  // The dead layers cross as xfer_cfg does. The register file holds xfer_x_dead while cfg_req is up, and we load it
+  // only at an apply, after the synchronized request. These flops take a plain enable on clk, because the spare flops
+  // that take them have no clock gate.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      cfg_x_dead <= '0;
+    end else if (apply) begin
+      cfg_x_dead <= xfer_x_dead;
+    end
+  end
+
   // snapshot and command handshakes
   assign snap_take = snap_req_sync & !snap_ack & core_live;
   assign cmd_take = cmd_req_sync & !cmd_ack & core_live;
--- a/rtl/flint_hse.sv
+++ b/rtl/flint_hse.sv
@@ -147,6 +147,7 @@
   logic [2:0][31:0]            sbank_rd1_data;
 
   cfg_t                        cfg;
+  logic [5:0]                  cfg_x_dead;
   logic                        cfg_hold;
   logic                        core_ready;
   logic                        former_idle;
@@ -173,6 +174,7 @@
 
   logic                        cfg_req;
   cfg_t                        xfer_cfg;
+  logic [5:0]                  xfer_x_dead;
   logic                        cfg_ack;
   logic                        snap_req;
   logic                        snap_ack;
@@ -270,6 +272,7 @@
     .rst_n                  (core_rst_n[RST_FORMER]),
     .scan_en                (scan_en),
     .cfg                    (cfg),
+    .x_dead                 (cfg_x_dead),
     .cfg_hold               (cfg_hold),
     .former_idle            (former_idle),
     .x_loaded               (x_loaded),
@@ -292,6 +295,7 @@
     .rst_n               (core_rst_n[RST_SEARCH]),
     .scan_en             (scan_en),
     .cfg                 (cfg),
+    .x_dead              (cfg_x_dead),
     .search_idle         (search_idle),
     .cand_valid          (cand_valid),
     .cand_data           (cand_data),
@@ -473,6 +477,7 @@
     .apb_pslverr (apb_pslverr),
     .cfg_req     (cfg_req),
     .xfer_cfg    (xfer_cfg),
+    .xfer_x_dead (xfer_x_dead),
     .cfg_ack     (cfg_ack),
     .snap_req    (snap_req),
     .snap_ack    (snap_ack),
@@ -493,6 +498,7 @@
     .scan_en     (scan_en),
     .cfg_req     (cfg_req),
     .xfer_cfg    (xfer_cfg),
+    .xfer_x_dead (xfer_x_dead),
     .cfg_ack     (cfg_ack),
     .snap_req    (snap_req),
     .snap_ack    (snap_ack),
@@ -503,6 +509,7 @@
     .hits_dropped (hits_dropped),
     .core_live   (core_live),
     .cfg         (cfg),
+    .cfg_x_dead  (cfg_x_dead),
     .cfg_hold    (cfg_hold),
     .core_ready  (core_ready),
     .former_idle (former_idle),
--- a/rtl/search_core.sv
+++ b/rtl/search_core.sv
@@ -7,6 +7,7 @@
   input  logic              scan_en,
 
   input  cfg_t              cfg,
+  input  logic [5:0]        x_dead,
   output logic              search_idle,
 
   // case queues
@@ -75,6 +76,7 @@
       .rst_n       (rst_n),
       .scan_en     (scan_en),
       .cfg         (cfg),
+      .x_dead      (x_dead),
       .event_info  (event_info),
       .counts      (counts),
       .frame_phase (frame_phase),
--- a/rtl/search_lane.sv
+++ b/rtl/search_lane.sv
@@ -18,6 +18,7 @@
   input  cfg_t              cfg,
   input  event_info_t       event_info [1:0],
   /* verilator lint_on UNUSEDSIGNAL */
+  input  logic [5:0]        x_dead,
   input  count_t            counts [1:0][11:0],
   input  logic [1:0]        frame_phase,
 
@@ -593,6 +594,16 @@
   // ---------------------------------------------------------------------------------------------------------------
   // Decision
 
+  // Dead searched layers of the decided candidate, by position. The register loads every cycle on clk, because the
+  // spare flops that take it have no clock gate. track_case holds from the decision group's load, more than 20 cycles
+  // before the decision, and the applied set never changes while the lane holds work, so the value has long settled
+  // when it is read. Registering keeps the long configuration wires off the decision path.
+  logic [2:0]        decision_dead;
+
+  always_ff @(posedge clk) begin
+    decision_dead <= track_case ? {x_dead[4], x_dead[2], x_dead[0]} : {x_dead[5], x_dead[3], x_dead[1]};
+  end
+
   logic              accept;
   logic              drop_duplicate;
   logic              keep;
@@ -600,23 +611,48 @@
   logic [2:0]        missing;
   logic [5:0][6:0]   hit_idx;
   logic [1:0]        missing_layer;
+  logic [2:0]        counted;
+  logic [2:0]        live_miss;
+  logic [2:0]        other_miss;
   logic              out_gclk;
   logic              out_write;
 
-  assign accept = (found[0] && found[1]) || (found[0] && found[2]) || (found[1] && found[2]);
+  // a dead layer counts as found, but a candidate needs one searched hit of its own
+  always_comb begin
+    for (int k = 0; k < 3; k++) begin
+      counted[k] = found[k] || decision_dead[k];
+      live_miss[k] = !found[k] && !decision_dead[k];
+    end
+  end
+
+  assign accept = ((counted[0] && counted[1]) || (counted[0] && counted[2]) || (counted[1] && counted[2])) &&
+                  (found[0] || found[1] || found[2]);
   assign drop_duplicate = track_case &&
                           ((found[0] && best_index[0] < event_info[track_half].median) || track_drop_below);
   assign keep = accept && !drop_duplicate;
   assign near_cut = (track_case && found[0]) ? near_tag0 : track_near_seed;
-  assign missing_layer = !found[0] ? 2'd0 : !found[1] ? 2'd1 : 2'd2;
+  assign missing_layer = live_miss[0] ? 2'd0 : live_miss[1] ? 2'd1 : live_miss[2] ? 2'd2 :
+                         !found[0] ? 2'd0 : !found[1] ? 2'd1 : 2'd2;
   assign missing = (found[0] && found[1] && found[2]) ? 3'd7 : searched_layer(track_case, missing_layer);
 
   always_comb begin
+    for (int k = 0; k < 3; k++) begin
+      other_miss[k] = !found[k] && decision_dead[k] && missing_layer != 2'(k);
+    end
+  end
+
+  // The missing layer's index field carries a flag for each other searched position without a hit (at most one is
+  // set). The track output reads the flags for the clone filter and the word's mask bits, and clears the field.
+  always_comb begin
     for (int j = 0; j < 6; j++) begin
       if ((j % 2) == int'(track_case)) begin
         hit_idx[j] = (j / 2 == 0) ? track_idx_first : (j / 2 == 1) ? track_idx_mid : track_idx_last;
+      end else if (found[j / 2]) begin
+        hit_idx[j] = best_index[j / 2];
+      end else if (missing_layer == 2'(j / 2)) begin
+        hit_idx[j] = {4'b0, other_miss};
       end else begin
-        hit_idx[j] = found[j / 2] ? best_index[j / 2] : 7'd0;
+        hit_idx[j] = 7'd0;
       end
     end
   end
--- a/rtl/triplet_former.sv
+++ b/rtl/triplet_former.sv
@@ -10,6 +10,7 @@
   input  logic             rst_n,
   input  logic             scan_en,
   input  cfg_t             cfg,
+  input  logic [5:0]       x_dead,
   input  logic             cfg_hold,
   output logic             former_idle,
   input  logic [1:0]       x_loaded,
@@ -107,6 +108,10 @@
   logic [1:0]       half_formed;
   logic             start;
   count_t           tag0_count;
+  logic             dead_even;
+  logic             dead_odd;
+  logic             case0_off;
+  logic             case1_off;
 
   // bank readers
   logic [1:0][2:0][7:0] rd_ptr;
@@ -236,6 +241,13 @@
 
   assign tag0_count = counts[event_half][0];
 
+  // A dead triplet layer of one case hands all seeding to the other case. With dead layers in both sets the split
+  // stays as it is.
+  assign dead_even = x_dead[0] | x_dead[2] | x_dead[4];
+  assign dead_odd = x_dead[1] | x_dead[3] | x_dead[5];
+  assign case0_off = dead_even & !dead_odd;
+  assign case1_off = dead_odd & !dead_even;
+
   // A half stays loaded until the lanes finish it, so we mark the halves already formed.
   assign start = (state == START_IDLE) && x_loaded[event_half] && !half_formed[event_half] && !cfg_hold;
 
@@ -264,10 +276,10 @@
       case (state)
         START_IDLE: begin
           if (start) begin
-            median <= tag0_count[7:1];
-            below_valid <= tag0_count[7:1] != 7'd0;
+            median <= case0_off ? '0 : tag0_count[7:1];
+            below_valid <= !case0_off && tag0_count[7:1] != 7'd0;
             median_second <= 1'b0;
-            state <= (tag0_count == 8'd0) ? START_LAUNCH : START_MEDIAN;
+            state <= (tag0_count == 8'd0 || case0_off) ? START_LAUNCH : START_MEDIAN;
           end
         end
         START_MEDIAN: begin
@@ -412,13 +424,15 @@
         end
       end
 
-      // the median reads come first on bank 0, and case 0 takes only the entries below the median
+      // The median reads come first on bank 0, and case 0 takes only the entries below the median. With case 1 off,
+      // case 0 takes every tag-0 entry and case 1's first stream is empty.
       if (start) begin
         rd_ptr[0][FIRST] <= (tag0_count[7:1] == 7'd0) ? 8'd0 : 8'(tag0_count[7:1]) - 8'd1;
         rd_limit[0][FIRST] <= 8'(tag0_count[7:1]) + 8'd1;
       end
       if (launch) begin
-        rd_limit[0][FIRST] <= 8'(median);
+        rd_limit[0][FIRST] <= case1_off ? tag0_count : 8'(median);
+        rd_limit[1][FIRST] <= case1_off ? 8'd0 : counts[event_half][bank_tag(1)];
       end
     end
   end
--- a/rtl/trk_out.sv
+++ b/rtl/trk_out.sv
@@ -23,13 +23,40 @@
   localparam int LIST_DEPTH = 16;
   localparam int QUEUE_DEPTH = 2;
 
+  // flags of the other searched layers without a hit, which the lanes put into the missing layer's index field
+  function automatic logic [2:0] miss_flags(input logic [5:0][6:0] idx, input logic [2:0] missing);
+    logic [2:0] flags;
+    flags = '0;
+    for (int j = 0; j < 6; j++) begin
+      if (missing == 3'(j)) begin
+        flags = idx[j][2:0];
+      end
+    end
+    return flags;
+  endfunction
+
+  // x layers without a hit: the missing layer, and the searched layers that its flags mark
+  function automatic logic [5:0] layers_without_hit(input logic [5:0][6:0] idx, input logic [2:0] missing);
+    logic [2:0] flags;
+    logic [5:0] layers;
+    flags = miss_flags(idx, missing);
+    for (int j = 0; j < 6; j++) begin
+      layers[j] = (missing == 3'(j)) || (missing[0] == 1'(j) && flags[j / 2]);
+    end
+    return layers;
+  endfunction
+
   // shared found hits of two tracks
   function automatic logic shares_four(input logic [5:0][6:0] idx_a, input logic [2:0] missing_a,
                                        input logic [5:0][6:0] idx_b, input logic [2:0] missing_b);
+    logic [5:0] no_hit_a;
+    logic [5:0] no_hit_b;
     logic [2:0] shared;
+    no_hit_a = layers_without_hit(idx_a, missing_a);
+    no_hit_b = layers_without_hit(idx_b, missing_b);
     shared = '0;
     for (int j = 0; j < 6; j++) begin
-      if (missing_a != 3'(j) && missing_b != 3'(j) && idx_a[j] == idx_b[j]) begin
+      if (!no_hit_a[j] && !no_hit_b[j] && idx_a[j] == idx_b[j]) begin
         shared = shared + 3'd1;
       end
     end
@@ -66,6 +93,8 @@
 
   // words
   logic [5:0][6:0] found_idx;
+  logic [2:0] missing_flags;
+  logic [1:0] other_missing;
   logic [63:0] track_word;
   logic [63:0] trailer_word;
   logic [8:0] sent_count;
@@ -79,8 +108,20 @@
     end
   end
 
+  // the other searched layers without a hit, the lower in bit 42
+  assign missing_flags = miss_flags(in_data.idx, in_data.missing);
+
+  always_comb begin
+    case (in_data.missing[2:1])
+      2'd0: other_missing = {missing_flags[2], missing_flags[1]};
+      2'd1: other_missing = {missing_flags[2], missing_flags[0]};
+      2'd2: other_missing = {missing_flags[1], missing_flags[0]};
+      default: other_missing = 2'b00;
+    endcase
+  end
+
   assign track_word = {1'b0, in_data.seq, in_data.seed_case, in_data.missing, in_data.y_valid, in_data.y_bin,
-                       in_data.y_peak, 2'b00, found_idx};
+                       in_data.y_peak, other_missing, found_idx};
   assign trailer_word = {1'b1, in_data.seq, sent_count, in_data.candidates, 41'd0};
 
   // clone filter decision
