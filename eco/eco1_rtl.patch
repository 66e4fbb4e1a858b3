--- a/rtl/flint_pkg.sv
+++ b/rtl/flint_pkg.sv
@@ -9,6 +9,9 @@
   parameter int MAX_HITS = 128;
   parameter int CAND_LIMIT = 128;
 
+  // candidates curved beyond this get twice the search tolerance
+  parameter int WIDE_CURVATURE = 32;
+
   typedef logic signed [15:0] coord_t;
   typedef logic [6:0] index_t;
   typedef logic [7:0] count_t;
--- a/rtl/search_lane.sv
+++ b/rtl/search_lane.sv
@@ -177,13 +177,17 @@
   assign step_horner = pred_valid && !pred_done && pred_count != 3'd0;
   assign acc_enable = take || step_first || step_horner;
 
+  logic wide_curve;
+
+  assign wide_curve = (pred_c > 18'(WIDE_CURVATURE)) || (pred_c < -18'(WIDE_CURVATURE));
+
   clk_gate u_acc_gate (.clk(clk), .enable(acc_enable), .scan_en(scan_en), .gclk(acc_gclk));
 
   always_ff @(posedge acc_gclk) begin
     if (step_first) begin
       pred_b_neg <= -19'(pred_b);
       pred_c_neg <= -19'(pred_c);
-      pred_tol <= {1'b0, cfg.tol_search};
+      pred_tol <= wide_curve ? {cfg.tol_search, 1'b0} : {1'b0, cfg.tol_search};
     end
   end
 
