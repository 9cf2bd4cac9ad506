--- a/rtl/tile/spg_issue_check.sv
+++ b/rtl/tile/spg_issue_check.sv
@@ -159,15 +159,37 @@
                            && !accumulator_dirty[fill_accumulator] && !hold_row_end;
   end
 
-  // bank arbitration, lower lane first
+  // bank arbitration, first from the priority lane on
+  // The pointer counts in Gray code (lanes 0, 1, 2, 3 as 00, 01, 11, 10), so that a step changes one flop
+  // and the spare gates decode it without exclusive-or.
+  logic [1:0]       priority_code;
+  logic [1:0]       priority_lane;
+  logic [LANES-1:0] blocked;
+  logic             conflict;
+
+  assign priority_lane = {priority_code[1], priority_code[1] ^ priority_code[0]};
+
   always_comb begin
     for (int lane = 0; lane < LANES; lane++) begin
-      grant[lane] = request[lane];
-      for (int lower = 0; lower < lane; lower++) begin
-        if (request[lower] && bank[lower] == bank[lane]) begin
-          grant[lane] = 1'b0;
+      blocked[lane] = 1'b0;
+      for (int other = 0; other < LANES; other++) begin
+        if (other != lane && request[other] && bank[other] == bank[lane]
+            && 2'(other - priority_lane) < 2'(lane - priority_lane)) begin
+          blocked[lane] = 1'b1;
         end
       end
+      grant[lane] = request[lane] && !blocked[lane];
+    end
+  end
+
+  // a conflict leaves a requesting lane without its grant
+  assign conflict = |(request & blocked);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      priority_code <= '0;
+    end else if (conflict) begin
+      priority_code <= {priority_code[0], !priority_code[1]};
     end
   end
 
