--- a/rtl/top/csr.sv
+++ b/rtl/top/csr.sv
@@ -30,7 +30,11 @@
 
   input  logic [31:0] stat_products [TILES],
   input  logic stat_busy [TILES],
-  output logic cfg_clear [TILES]
+  output logic cfg_clear [TILES],
+
+  // TILE_FLAGS
+  input  logic tile_flag [TILES],
+  output logic flag_clear [TILES]
 );
 
   localparam logic [31:0] ID_VALUE = 32'h5350_4701;
@@ -68,6 +72,7 @@
   logic [31:0] tile_products [TILES];
   logic tile_busy [TILES];
   logic clear_q;
+  logic flag_clear_n [TILES];
 
   logic write_strobe;
   logic start_request;
@@ -271,6 +276,23 @@
     end
   end
 
+  // TILE_FLAGS clears
+  // The clears are held asserted while the register block is in reset, because the tiles' flags have no
+  // reset of their own. They are stored inverted so that spare flops with inverting outputs can carry them.
+  always_ff @(posedge clk) begin
+    for (int t = 0; t < TILES; t++) begin
+      if (!rst_n) begin
+        flag_clear_n[t] <= 1'b0;
+      end else begin
+        flag_clear_n[t] <= !(write_strobe && access_index == 10'd60 && access_wdata[t]);
+      end
+    end
+  end
+
+  for (genvar t = 0; t < TILES; t++) begin : g_flag_clear
+    assign flag_clear[t] = !flag_clear_n[t];
+  end
+
   // read path
   always_comb begin
     access_rdata = '0;
@@ -283,6 +305,11 @@
       10'd32: access_rdata = products_total;
       10'd33: access_rdata = cycles;
       10'd34: access_rdata = cycles_snap;
+      10'd60: begin
+        for (int t = 0; t < TILES; t++) begin
+          access_rdata[t] = tile_flag[t];
+        end
+      end
       default: begin
         for (int i = 0; i < 9; i++) begin
           if (access_index == 10'(4 + 2 * i)) begin
--- a/rtl/spg_engine.sv
+++ b/rtl/spg_engine.sv
@@ -175,10 +175,12 @@
   logic cfg_clear [TILES];
   logic [31:0] stat_products [TILES];
   logic stat_busy [TILES];
-  // spare pins are for the respin and have no reader in stepping A
+  // spare_out[1] has no reader
   // verilator lint_off UNUSEDSIGNAL
   logic [1:0] spare_out [TILES];
   // verilator lint_on UNUSEDSIGNAL
+  logic tile_flag [TILES];
+  logic flag_clear [TILES];
 
   spg_reset_sync u_core_reset (
     .clk(clk),
@@ -254,9 +256,32 @@
     .c_nnz(offset_total),
     .stat_products(stat_products),
     .stat_busy(stat_busy),
-    .cfg_clear(cfg_clear)
+    .cfg_clear(cfg_clear),
+    .tile_flag(tile_flag),
+    .flag_clear(flag_clear)
   );
 
+  // spine registers of the tile flags
+  // Flags and clears cross the spine through two registers each way. Each register takes the inverse of the
+  // one before, so that spare flops with inverting outputs chain with no gate between them.
+  logic flag_spine [TILES];
+  logic flag_spine_n [TILES];
+  logic clear_spine [TILES];
+  logic clear_spine_n [TILES];
+
+  always_ff @(posedge clk) begin
+    for (int t = 0; t < TILES; t++) begin
+      flag_spine[t] <= spare_out[t][0];
+      flag_spine_n[t] <= !flag_spine[t];
+      clear_spine[t] <= flag_clear[t];
+      clear_spine_n[t] <= !clear_spine[t];
+    end
+  end
+
+  for (genvar t = 0; t < TILES; t++) begin : g_tile_flag
+    assign tile_flag[t] = !flag_spine_n[t];
+  end
+
   assign job_finished = dispatch_idle && tags_idle && pointers_done && merge_idle;
 
   axi_rd u_axi_rd (
@@ -520,7 +545,7 @@
     .cfg_clear(cfg_clear[0]),
     .stat_products(stat_products[0]),
     .stat_busy(stat_busy[0]),
-    .spare_in(2'b00),
+    .spare_in({1'b0, !clear_spine_n[0]}),
     .spare_out(spare_out[0])
   );
 
@@ -554,7 +579,7 @@
     .cfg_clear(cfg_clear[1]),
     .stat_products(stat_products[1]),
     .stat_busy(stat_busy[1]),
-    .spare_in(2'b00),
+    .spare_in({1'b0, !clear_spine_n[1]}),
     .spare_out(spare_out[1])
   );
 
@@ -588,7 +613,7 @@
     .cfg_clear(cfg_clear[2]),
     .stat_products(stat_products[2]),
     .stat_busy(stat_busy[2]),
-    .spare_in(2'b00),
+    .spare_in({1'b0, !clear_spine_n[2]}),
     .spare_out(spare_out[2])
   );
 
@@ -622,7 +647,7 @@
     .cfg_clear(cfg_clear[3]),
     .stat_products(stat_products[3]),
     .stat_busy(stat_busy[3]),
-    .spare_in(2'b00),
+    .spare_in({1'b0, !clear_spine_n[3]}),
     .spare_out(spare_out[3])
   );
 
