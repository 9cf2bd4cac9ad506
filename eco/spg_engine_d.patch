diff -ruN a/rtl/spg_engine.sv b/rtl/spg_engine.sv
--- a/rtl/spg_engine.sv
+++ b/rtl/spg_engine.sv
@@ -467,6 +467,7 @@
     .offset_valid(offset_valid),
     .offset_tag(offset_tag),
     .offset_total(offset_total),
+    .count_done_valid(count_done_valid),
     .pointer_beat_valid(pointer_beat_valid),
     .pointer_beat_addr(pointer_beat_addr),
     .pointer_beat_data(pointer_beat_data),
diff -ruN a/rtl/top/axi_rd.sv b/rtl/top/axi_rd.sv
--- a/rtl/top/axi_rd.sv
+++ b/rtl/top/axi_rd.sv
@@ -130,6 +130,7 @@
   end
 
   assign axi_rd_rready = rready_q && port_enable;
-  assign read_idle = (outstanding == '0) && beat_empty;
+  // a request taken this cycle is counted only from the next, so it keeps the port busy now
+  assign read_idle = (outstanding == '0) && beat_empty && !address_push;
 
 endmodule
diff -ruN a/rtl/top/axi_wr.sv b/rtl/top/axi_wr.sv
--- a/rtl/top/axi_wr.sv
+++ b/rtl/top/axi_wr.sv
@@ -52,16 +52,20 @@
   logic bready_q;
   logic [7:0] outstanding;
   logic response;
+  logic address_push;
+  logic data_push;
 
   assign burst_ready = address_ready_q;
   assign data_ready = data_ready_q;
   assign response = axi_wr_bvalid && axi_wr_bready;
+  assign address_push = burst_valid && address_ready_q;
+  assign data_push = data_valid && data_ready_q;
 
   axi_slice #(.WIDTH(REQUEST_W)) u_address (
     .clk(clk),
     .rst_n(rst_n),
     .test_enable(scan_en),
-    .push(burst_valid && address_ready_q),
+    .push(address_push),
     .push_data({burst_id, burst_addr, burst_len}),
     .push_ready(address_ready_q),
     .out_valid(address_valid_q),
@@ -73,7 +77,7 @@
     .clk(clk),
     .rst_n(rst_n),
     .test_enable(scan_en),
-    .push(data_valid && data_ready_q),
+    .push(data_push),
     .push_data({data_word, data_strobe, data_last}),
     .push_ready(data_ready_q),
     .out_valid(data_valid_q),
@@ -100,12 +104,13 @@
       err_write <= 1'b0;
     end else begin
       bready_q <= 1'b1;
-      outstanding <= outstanding + 8'(burst_valid && address_ready_q) - 8'(response);
+      outstanding <= outstanding + 8'(address_push) - 8'(response);
       err_write <= response && axi_wr_bresp[1];
     end
   end
 
   assign axi_wr_bready = bready_q && port_enable;
-  assign write_idle = (outstanding == '0) && !data_valid_q;
+  // a burst or beat taken this cycle is counted only from the next, so it keeps the port busy now
+  assign write_idle = (outstanding == '0) && !data_valid_q && !address_push && !data_push;
 
 endmodule
diff -ruN a/rtl/top/write_merge.sv b/rtl/top/write_merge.sv
--- a/rtl/top/write_merge.sv
+++ b/rtl/top/write_merge.sv
@@ -26,6 +26,7 @@
   input  logic offset_valid,
   input  logic [TAG_W-1:0] offset_tag,
   input  logic [31:0] offset_total,
+  input  logic count_done_valid,
   input  logic pointer_beat_valid,
   input  logic [39:0] pointer_beat_addr,
   input  logic [255:0] pointer_beat_data,
@@ -406,7 +407,8 @@
       column_strobe <= '0;
     end else begin
       write_done_valid <= 1'b0;
-      if (offset_valid) begin
+      // a row of count 0 is never drained, so it would never clear its bit
+      if (offset_valid && !count_done_valid) begin
         known[offset_tag] <= 1'b1;
       end
 
