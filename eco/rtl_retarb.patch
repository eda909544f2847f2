--- a/rtl/tre_cellmgr_retarb.sv
+++ b/rtl/tre_cellmgr_retarb.sv
@@ -13,6 +13,8 @@
   logic [1:0] rr_pointer;
   logic [3:0] lane_request;
   logic       lane_any;
+  logic [3:0] lane_beats [4];
+  logic [3:0] lane_best;
   logic [1:0] lane_pick;
   logic       lane_win;
 
@@ -24,12 +26,32 @@
 
   assign lane_any = |lane_request;
 
-  // Pick the first requesting lane at or after the round-robin pointer
+  // Compare each pair of lanes: the larger fill count wins, and on equal
+  // counts the lane that comes first at or after the round-robin pointer
+  always_comb begin
+    for (int lane = 0; lane < 4; lane++) begin
+      for (int other = 0; other < 4; other++) begin
+        if (other == lane) begin
+          lane_beats[lane][other] = 1'b1;
+        end else begin
+          lane_beats[lane][other] = (lane_fill[lane] > lane_fill[other])
+            | ((lane_fill[lane] == lane_fill[other]) & (2'(lane - rr_pointer) < 2'(other - rr_pointer)));
+        end
+      end
+    end
+  end
+
+  always_comb begin
+    for (int lane = 0; lane < 4; lane++) begin
+      lane_best[lane] = lane_request[lane] & (&lane_beats[lane]);
+    end
+  end
+
   always_comb begin
     lane_pick = rr_pointer;
-    for (int offset = 3; offset >= 0; offset--) begin
-      if (lane_request[rr_pointer + 2'(offset)]) begin
-        lane_pick = rr_pointer + 2'(offset);
+    for (int lane = 0; lane < 4; lane++) begin
+      if (lane_best[lane]) begin
+        lane_pick = 2'(lane);
       end
     end
   end
