--- a/rtl/tile/spg_issue_check.sv
+++ b/rtl/tile/spg_issue_check.sv
@@ -169,36 +169,58 @@
                            && !accumulator_dirty[fill_accumulator] && !hold_row_end;
   end
 
-  // arbitration for the adders, lower lane first
+  // arbitration for the adders, in rotating order from the lane that the pointer names
   // the requests and the lane-pair comparisons are kept as nets, and the stall is formed from them rather
-  // than from the grants, so that a later metal-only change of the priority finds them and leaves the stall
-  // each grant leaves through a kit buffer, so that the change moves only the buffer's input
+  // than from the grants, so the stall is the same under either priority
+  // each grant leaves through a kit buffer, and the change moves only the buffer's input
+  localparam int POINTER_W = $clog2(LANES);
+
   (* keep *) logic [LANES*LANES-1:0] pipe_differs;
-  logic [LANES-1:0]                  grant_fixed;
+  logic [LANES-1:0]                  grant_rotating;
+  logic [POINTER_W-1:0]              priority_lane;
   logic                              conflict;
 
   always_comb begin
     pipe_differs = '0;
     conflict = 1'b0;
     for (int lane = 0; lane < LANES; lane++) begin
-      grant_fixed[lane] = request[lane];
       for (int lower = 0; lower < lane; lower++) begin
         pipe_differs[lower*LANES+lane] = pipe_of[lower] != pipe_of[lane];
         if (request[lower] && !pipe_differs[lower*LANES+lane]) begin
-          grant_fixed[lane] = 1'b0;
           conflict = conflict || request[lane];
         end
       end
     end
+    // A lane's rank is its distance above the pointer, modulo LANES. The distances are cast from unsigned,
+    // because a size cast of an int stays signed and would not rank the pointer's own lane first.
+    for (int lane = 0; lane < LANES; lane++) begin
+      grant_rotating[lane] = request[lane];
+      for (int other = 0; other < LANES; other++) begin
+        if (other != lane && request[other] && pipe_of[other] == pipe_of[lane]
+            && POINTER_W'(unsigned'(other - int'(priority_lane)))
+               < POINTER_W'(unsigned'(lane - int'(priority_lane)))) begin
+          grant_rotating[lane] = 1'b0;
+        end
+      end
+    end
   end
 
   for (genvar lane = 0; lane < LANES; lane++) begin : g_grant
     spg_keep_buffer u_grant (
-      .a (grant_fixed[lane]),
+      .a (grant_rotating[lane]),
       .y (grant[lane])
     );
   end
 
+  // the pointer steps to the next lane after every cycle in which two requesting lanes name one adder
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      priority_lane <= '0;
+    end else if (conflict) begin
+      priority_lane <= priority_lane + 1'b1;
+    end
+  end
+
   assign stall = |(pending & ~request) || conflict || hold_row_end;
   assign advance = !stall;
 
