diff -ruN a/rtl/ksf_apb_regs.v b/rtl/ksf_apb_regs.v
--- a/rtl/ksf_apb_regs.v
+++ b/rtl/ksf_apb_regs.v
@@ -25,6 +25,7 @@
 
   output wire         enable,
   output wire         commit_pending,
+  output wire [3:0]   tile_off,
   output wire [17:0]  window,
   output wire [15:0]  inv_lever,
   output wire [15:0]  vdrift,
@@ -122,6 +123,7 @@
     .tiles_seen      (tiles_seen),
     .enable          (enable),
     .commit_pending  (commit_pending),
+    .tile_off        (tile_off),
     .window          (window),
     .inv_lever       (inv_lever),
     .vdrift          (vdrift),
diff -ruN a/rtl/ksf_feeder.v b/rtl/ksf_feeder.v
--- a/rtl/ksf_feeder.v
+++ b/rtl/ksf_feeder.v
@@ -8,6 +8,7 @@
 
   input  wire         enable,
   input  wire         commit_pending,
+  input  wire [3:0]   tile_off,
   output wire         dispatch_idle,
   output wire [3:0]   tiles_seen,
 
@@ -74,9 +75,8 @@
   reg  [3:0] seen;
   reg        best_valid;
   reg  [1:0] best_tile;
-  reg        next_valid;
-  reg  [1:0] next_tile;
-  reg  [3:0] next_count;
+  wire       next_valid;
+  wire [1:0] next_tile;
   wire [3:0] seen_next;
   integer    k;
 
@@ -92,19 +92,51 @@
     end
   end
 
+  // The choice takes, among the tiles in service that have a free road
+  // buffer, the one with the most, and of equal counts the lowest index.
+  // It is made for both values of the pop and selected by the pop last, and
+  // each tile's claim is decided from all pairs of counts at once, so that
+  // neither the pop nor the mask of tiles out of service (TILE_OFF) lies
+  // on a chain through the counts.
+  function [2:0] choose;
+    input [15:0] count;  // free count of tile k in [4k+3:4k]
+    input [3:0]  open;   // tiles that may be chosen
+    reg   [3:0]  claim;
+    integer      i;
+    integer      j;
+    begin
+      for (i = 0; i < 4; i = i + 1) begin
+        claim[i] = open[i] && count[4*i +: 4] != 4'd0;
+        for (j = 0; j < 4; j = j + 1) begin
+          if (j < i && open[j] && count[4*j +: 4] >= count[4*i +: 4]) claim[i] = 1'b0;
+          if (j > i && open[j] && count[4*j +: 4] > count[4*i +: 4]) claim[i] = 1'b0;
+        end
+      end
+      choose = {|claim, claim[3] | claim[2], claim[3] | claim[1]};
+    end
+  endfunction
+
+  reg  [15:0] count_hold;  // next cycle's free counts without a pop
+  reg  [15:0] count_pop;   // and with a pop to the registered choice
+
   always @(*) begin
-    next_valid = 1'b0;
-    next_tile = 2'd0;
-    next_count = 4'd0;
     for (k = 0; k < 4; k = k + 1) begin
-      if (seen_next[k] && free_next[k] != 4'd0 && (!next_valid || free_next[k] > next_count)) begin
-        next_valid = 1'b1;
-        next_tile = k[1:0];
-        next_count = free_next[k];
+      if (!seen[k]) begin
+        count_hold[4*k +: 4] = tile_ready[k] ? NBUF : 4'd0;
+        count_pop[4*k +: 4] = tile_ready[k] ? NBUF : 4'd0;
+      end else begin
+        count_hold[4*k +: 4] = free_count[k] + {3'd0, tile_free[k]};
+        count_pop[4*k +: 4] = free_count[k] + {3'd0, tile_free[k]} - {3'd0, best_tile == k[1:0]};
       end
     end
   end
 
+  wire [3:0] in_service = seen_next & ~tile_off;
+  wire [2:0] choice_hold = choose(count_hold, in_service);
+  wire [2:0] choice_pop = choose(count_pop, in_service);
+
+  assign {next_valid, next_tile} = pop ? choice_pop : choice_hold;
+
   always @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       seen <= 4'd0;
diff -ruN a/rtl/ksf_reg_file.v b/rtl/ksf_reg_file.v
--- a/rtl/ksf_reg_file.v
+++ b/rtl/ksf_reg_file.v
@@ -21,6 +21,7 @@
 
   output reg          enable,
   output reg          commit_pending,
+  output wire [3:0]   tile_off,
   output reg  [17:0]  window,
   output reg  [15:0]  inv_lever,
   output reg  [15:0]  vdrift,
@@ -69,7 +70,7 @@
 
   always @(*) begin
     case (word)
-      10'd0, 10'd1, 10'd2,
+      10'd0, 10'd1, 10'd2, 10'd3,
       10'd4, 10'd5, 10'd6, 10'd7, 10'd8, 10'd9,
       10'd16, 10'd17, 10'd18, 10'd19, 10'd20, 10'd21, 10'd22,
       10'd23, 10'd24, 10'd25, 10'd26, 10'd27, 10'd28, 10'd29: global_hit = 1'b1;
@@ -328,6 +329,16 @@
     end
   end
 
+  // tiles out of dispatch, written directly
+  ksf_reg_bank #(.WIDTH(4)) u_tile_off (
+    .clk     (clk),
+    .rst_n   (rst_n),
+    .scan_en (scan_en),
+    .load    (write_access && word == 10'd3),
+    .d       (access_wdata[3:0]),
+    .q       (tile_off)
+  );
+
   // active copy, loaded from every staged register at once
   wire commit_clk;
 
@@ -532,7 +543,7 @@
   assign global_values[0] = ID_VALUE;
   assign global_values[1] = {30'd0, commit_pending, enable};
   assign global_values[2] = {26'd0, tiles_seen, dispatch_idle, commit_pending};
-  assign global_values[3] = 32'd0;
+  assign global_values[3] = {28'd0, tile_off};
   assign global_values[4] = {16'd0, count_hit_drops};
   assign global_values[5] = {16'd0, count_missing_end};
   assign global_values[6] = {16'd0, count_illegal};
diff -ruN a/rtl/ksf_top.v b/rtl/ksf_top.v
--- a/rtl/ksf_top.v
+++ b/rtl/ksf_top.v
@@ -60,6 +60,7 @@
   wire [3:0]   tiles_seen;
   wire         enable;
   wire         commit_pending;
+  wire [3:0]   tile_off;
   wire [17:0]  window;
   wire [15:0]  inv_lever;
   wire [15:0]  vdrift;
@@ -106,6 +107,7 @@
     .tiles_seen      (tiles_seen),
     .enable          (enable),
     .commit_pending  (commit_pending),
+    .tile_off        (tile_off),
     .window          (window),
     .inv_lever       (inv_lever),
     .vdrift          (vdrift),
@@ -321,6 +323,7 @@
     .scan_en         (scan_en),
     .enable          (enable),
     .commit_pending  (commit_pending),
+    .tile_off        (tile_off),
     .dispatch_idle   (dispatch_idle),
     .tiles_seen      (tiles_seen),
     .head_valid      (head_valid),
