--- a/rtl/tile/spg_rank.sv
+++ b/rtl/tile/spg_rank.sv
@@ -32,7 +32,10 @@
   input  logic                    row_swap,
   output logic [PANEL_COLS-1:0]   active_bitmap,
   output logic [TAG_W-1:0]        active_tag,
-  output logic                    busy
+  output logic                    busy,
+
+  // a product whose column has no bitmap bit, for the tile's sticky flag
+  output logic                    missing_column
 );
 
   localparam int SLOT_DEPTH = 8;
@@ -480,8 +483,8 @@
 
   assign slot_valid = slot_count != '0;
 
-  // a product whose column has no bitmap bit enters the slot queue, and a metal-only change can take this
-  // from the kit buffer's output for a sticky flag
+  // a product whose column has no bitmap bit enters the slot queue, and the tile's sticky flag takes this
+  // from the kit buffer's output
   logic column_missing;
   logic column_missing_buffered;
 
@@ -492,6 +495,8 @@
     .y (column_missing_buffered)
   );
 
+  assign missing_column = column_missing_buffered;
+
   // the buffered condition is read here only so that synthesis keeps the buffer, which it drops when
   // unloaded, and it never changes busy because it implies stage2_valid
   assign busy = next_state != NEXT_EMPTY || active_valid || ram_rows != '0 || writing
--- a/rtl/tile/spg_tile.sv
+++ b/rtl/tile/spg_tile.sv
@@ -47,9 +47,8 @@
   localparam int SYMBOLIC_ENTRY_W = 29;
   localparam int SLOT_ENTRY_W = 4 + 2 * LANES + LANES * SLOT_W + 32;
 
-  // scan chains and spares are added by the flow
+  // scan chains are added by the flow
   assign scan_out = '0;
-  assign spare_out = '0;
 
   // port registers
   logic                      core_rst_n;
@@ -256,6 +255,7 @@
   logic [PANEL_COLS-1:0]   active_bitmap;
   logic [TAG_W-1:0]        active_tag;
   logic                    rank_busy;
+  logic                    missing_column;
 
   spg_rank u_rank (
     .clk               (clk),
@@ -279,9 +279,28 @@
     .row_swap          (row_swap),
     .active_bitmap     (active_bitmap),
     .active_tag        (active_tag),
-    .busy              (rank_busy)
+    .busy              (rank_busy),
+    .missing_column    (missing_column)
   );
 
+  // sticky missing-column flag
+  // The flag has no reset. The register block holds spare_in[0] high while the engine is in reset, and the
+  // reset that follows a job error leaves the flag as it is. It is stored inverted so that the spare flop's
+  // inverting output drives the pin.
+  logic flag_clear_q;
+  logic column_flag_n;
+
+  always_ff @(posedge clk) begin
+    flag_clear_q <= spare_in[0];
+    if (missing_column) begin
+      column_flag_n <= 1'b0;
+    end else if (flag_clear_q) begin
+      column_flag_n <= 1'b1;
+    end
+  end
+
+  assign spare_out = {1'b0, !column_flag_n};
+
   // issue check and lanes
   logic                    advance;
   logic                    operand_load;
