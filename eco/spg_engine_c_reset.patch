--- a/rtl/spg_engine.sv
+++ b/rtl/spg_engine.sv
@@ -198,20 +198,29 @@
 
   // a job error resets the units and the tiles through the same pipeline, so that the next job starts from
   // cleared row buffers and tables.
+  // The pipeline also takes the synchronizer's output, which falls at once with rst_n: a pulse between two
+  // edges then holds the units and the tiles in reset at as many edges as a pulse across one edge.
+  logic pipeline_in;
+  assign pipeline_in = reset_stage && core_reset_n;
+
   always_ff @(posedge clk) begin
     reset_stage <= core_reset_n;
-    csr_rst_n <= reset_stage;
-    axi_rst_n <= reset_stage && !flush;
-    dispatch_rst_n <= reset_stage && !flush;
-    fetch_rst_n <= reset_stage && !flush;
-    xbar_rst_n <= reset_stage && !flush;
-    allocate_rst_n <= reset_stage && !flush;
-    merge_rst_n <= reset_stage && !flush;
+    csr_rst_n <= pipeline_in;
+    axi_rst_n <= pipeline_in && !flush;
+    dispatch_rst_n <= pipeline_in && !flush;
+    fetch_rst_n <= pipeline_in && !flush;
+    xbar_rst_n <= pipeline_in && !flush;
+    allocate_rst_n <= pipeline_in && !flush;
+    merge_rst_n <= pipeline_in && !flush;
     for (int t = 0; t < TILES; t++) begin
-      tile_rst_n[t] <= reset_stage && !flush;
+      tile_rst_n[t] <= pipeline_in && !flush;
     end
   end
 
+  // the AXI ports open only once the register block, and with it the masters, has left reset
+  logic port_enable;
+  assign port_enable = core_reset_n && csr_rst_n;
+
   reg_front u_reg_front (
     .reg_clk(reg_clk),
     .reg_rst_n(reg_reset_n),
@@ -288,7 +297,7 @@
     .clk(clk),
     .rst_n(axi_rst_n),
     .scan_en(scan_en),
-    .port_enable(core_reset_n),
+    .port_enable(port_enable),
     .dispatch_req_valid(dispatch_req_valid),
     .dispatch_req_id(dispatch_req_id),
     .dispatch_req_addr(dispatch_req_addr),
@@ -482,7 +491,7 @@
     .clk(clk),
     .rst_n(axi_rst_n),
     .scan_en(scan_en),
-    .port_enable(core_reset_n),
+    .port_enable(port_enable),
     .burst_valid(burst_valid),
     .burst_id(burst_id),
     .burst_addr(burst_addr),
