--- a/rtl/channel_buffer.sv
+++ b/rtl/channel_buffer.sv
@@ -3,6 +3,7 @@
   input  logic        clk,
   input  logic        rst_n,
   input  logic        scan_en,
+  input  logic        test_mode,
 
   input  logic        rd_req,
   input  logic [8:0]  rd_addr,
@@ -36,6 +37,7 @@
     .clk        (clk),
     .rst_n      (rst_n),
     .scan_en    (scan_en),
+    .test_mode  (test_mode),
     .req        (macro_req),
     .we         (macro_we),
     .addr       (macro_addr),
--- a/rtl/channel_demod.sv
+++ b/rtl/channel_demod.sv
@@ -97,9 +97,11 @@
   logic energy_clk;
   logic datapath_clk;
 
+  // The detector loads on a restart or a valid sample, so its gate opens
+  // only on those edges.
   clock_gate u_energy_gate (
     .clk(clk),
-    .enable(enable_q || !rst_n),
+    .enable(energy_restart || (enable_q && sample_valid) || !rst_n),
     .scan_en(scan_en),
     .gclk(energy_clk)
   );
--- a/rtl/decoder.sv
+++ b/rtl/decoder.sv
@@ -10,6 +10,7 @@
   input  logic             clk,
   input  logic             rst_n,
   input  logic             scan_en,
+  input  logic             test_mode,
 
   input  logic [3:0]       chan_rst_n,
   input  logic [3:0]       block_done,
@@ -272,6 +273,7 @@
       .clk(clk),
       .rst_n(rst_n),
       .scan_en(scan_en),
+      .test_mode(test_mode),
       .req(c_req[bank]),
       .we(c_we[bank]),
       .addr(c_addr[bank]),
@@ -289,6 +291,7 @@
       .clk(clk),
       .rst_n(rst_n),
       .scan_en(scan_en),
+      .test_mode(test_mode),
       .req(a_req[bank]),
       .we(a_we[bank]),
       .addr(a_addr[bank]),
@@ -306,6 +309,7 @@
       .clk(clk),
       .rst_n(rst_n),
       .scan_en(scan_en),
+      .test_mode(test_mode),
       .req(b_req[bank]),
       .we(b_we[bank]),
       .addr(b_addr[bank]),
--- a/rtl/frame_buffer.sv
+++ b/rtl/frame_buffer.sv
@@ -3,6 +3,7 @@
   input  logic        clk,
   input  logic        rst_n,
   input  logic        scan_en,
+  input  logic        test_mode,
 
   input  logic        rd_req,
   input  logic [8:0]  rd_addr,
@@ -37,6 +38,7 @@
     .clk        (clk),
     .rst_n      (rst_n),
     .scan_en    (scan_en),
+    .test_mode  (test_mode),
     .req        (macro_req),
     .we         (macro_we),
     .addr       (macro_addr),
--- a/rtl/rx_core.sv
+++ b/rtl/rx_core.sv
@@ -232,6 +232,7 @@
     .clk(clk),
     .rst_n(channel_rst_n[0]),
     .scan_en(scan_en),
+    .test_mode(test_mode),
     .rd_req(buffer_rd_req[0]),
     .rd_addr(buffer_rd_addr[0]),
     .rdata(buffer_rdata[0]),
@@ -279,6 +280,7 @@
     .clk(clk),
     .rst_n(channel_rst_n[1]),
     .scan_en(scan_en),
+    .test_mode(test_mode),
     .rd_req(buffer_rd_req[1]),
     .rd_addr(buffer_rd_addr[1]),
     .rdata(buffer_rdata[1]),
@@ -326,6 +328,7 @@
     .clk(clk),
     .rst_n(channel_rst_n[2]),
     .scan_en(scan_en),
+    .test_mode(test_mode),
     .rd_req(buffer_rd_req[2]),
     .rd_addr(buffer_rd_addr[2]),
     .rdata(buffer_rdata[2]),
@@ -373,6 +376,7 @@
     .clk(clk),
     .rst_n(channel_rst_n[3]),
     .scan_en(scan_en),
+    .test_mode(test_mode),
     .rd_req(buffer_rd_req[3]),
     .rd_addr(buffer_rd_addr[3]),
     .rdata(buffer_rdata[3]),
@@ -410,6 +414,7 @@
     .clk(clk),
     .rst_n(decoder_rst_n),
     .scan_en(scan_en),
+    .test_mode(test_mode),
     .chan_rst_n(channel_rst_n),
     .block_done(block_done),
     .block_half(block_half),
@@ -450,6 +455,7 @@
     .clk(clk),
     .rst_n(core_rst_n),
     .scan_en(scan_en),
+    .test_mode(test_mode),
     .rd_req(fb_rd_req),
     .rd_addr(fb_rd_addr),
     .rd_valid(fb_rd_valid),
--- a/rtl/sram_256x32.sv
+++ b/rtl/sram_256x32.sv
@@ -4,6 +4,7 @@
   input  logic        clk,
   input  logic        rst_n,
   input  logic        scan_en,
+  input  logic        test_mode,
   input  logic        req,
   input  logic        we,
   input  logic [7:0]  addr,
@@ -32,13 +33,26 @@
 
   assign access = req && !bist_owns;
 
+  // One gated clock serves both ports, so that BIST reads are timed from
+  // the edge that clocks them. The gate opens for an access or while the
+  // collar owns the macro.
   clock_gate u_macro_gate (
     .clk(clk),
-    .enable(access),
+    .enable(access || bist_owns),
     .scan_en(scan_en),
     .gclk(macro_clk)
   );
 
+  // Scan shift and capture leave both enables low, so a shifted collar
+  // state never starts an access or moves A_BIST_EN under an enable.
+  logic macro_blocked;
+  logic macro_men;
+  logic macro_bist_men;
+
+  assign macro_blocked = scan_en || test_mode;
+  assign macro_men = access && !macro_blocked;
+  assign macro_bist_men = bist_men && !macro_blocked;
+
   // Read register
   logic        func_read_pending;
   logic        read_clk;
@@ -75,7 +89,7 @@
   // Macro
   RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
     .A_CLK(macro_clk),
-    .A_MEN(access),
+    .A_MEN(macro_men),
     .A_WEN(we),
     .A_REN(!we),
     .A_ADDR(addr),
@@ -83,9 +97,9 @@
     .A_DLY(1'b1),
     .A_DOUT(macro_dout),
     .A_BM({32{1'b1}}),
-    .A_BIST_CLK(bist_clk),
+    .A_BIST_CLK(macro_clk),
     .A_BIST_EN(bist_en),
-    .A_BIST_MEN(bist_men),
+    .A_BIST_MEN(macro_bist_men),
     .A_BIST_WEN(bist_wen),
     .A_BIST_REN(bist_ren),
     .A_BIST_ADDR(bist_addr),
--- a/rtl/sram_256x48.sv
+++ b/rtl/sram_256x48.sv
@@ -4,6 +4,7 @@
   input  logic        clk,
   input  logic        rst_n,
   input  logic        scan_en,
+  input  logic        test_mode,
   input  logic        req,
   input  logic        we,
   input  logic [7:0]  addr,
@@ -32,13 +33,26 @@
 
   assign access = req && !bist_owns;
 
+  // One gated clock serves both ports, so that BIST reads are timed from
+  // the edge that clocks them. The gate opens for an access or while the
+  // collar owns the macro.
   clock_gate u_macro_gate (
     .clk(clk),
-    .enable(access),
+    .enable(access || bist_owns),
     .scan_en(scan_en),
     .gclk(macro_clk)
   );
 
+  // Scan shift and capture leave both enables low, so a shifted collar
+  // state never starts an access or moves A_BIST_EN under an enable.
+  logic macro_blocked;
+  logic macro_men;
+  logic macro_bist_men;
+
+  assign macro_blocked = scan_en || test_mode;
+  assign macro_men = access && !macro_blocked;
+  assign macro_bist_men = bist_men && !macro_blocked;
+
   // Read register
   logic        func_read_pending;
   logic        read_clk;
@@ -75,7 +89,7 @@
   // Macro
   RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
     .A_CLK(macro_clk),
-    .A_MEN(access),
+    .A_MEN(macro_men),
     .A_WEN(we),
     .A_REN(!we),
     .A_ADDR(addr),
@@ -83,9 +97,9 @@
     .A_DLY(1'b1),
     .A_DOUT(macro_dout),
     .A_BM({48{1'b1}}),
-    .A_BIST_CLK(bist_clk),
+    .A_BIST_CLK(macro_clk),
     .A_BIST_EN(bist_en),
-    .A_BIST_MEN(bist_men),
+    .A_BIST_MEN(macro_bist_men),
     .A_BIST_WEN(bist_wen),
     .A_BIST_REN(bist_ren),
     .A_BIST_ADDR(bist_addr),
--- a/rtl/sram_512x32.sv
+++ b/rtl/sram_512x32.sv
@@ -4,6 +4,7 @@
   input  logic        clk,
   input  logic        rst_n,
   input  logic        scan_en,
+  input  logic        test_mode,
   input  logic        req,
   input  logic        we,
   input  logic [8:0]  addr,
@@ -32,13 +33,26 @@
 
   assign access = req && !bist_owns;
 
+  // One gated clock serves both ports, so that BIST reads are timed from
+  // the edge that clocks them. The gate opens for an access or while the
+  // collar owns the macro.
   clock_gate u_macro_gate (
     .clk(clk),
-    .enable(access),
+    .enable(access || bist_owns),
     .scan_en(scan_en),
     .gclk(macro_clk)
   );
 
+  // Scan shift and capture leave both enables low, so a shifted collar
+  // state never starts an access or moves A_BIST_EN under an enable.
+  logic macro_blocked;
+  logic macro_men;
+  logic macro_bist_men;
+
+  assign macro_blocked = scan_en || test_mode;
+  assign macro_men = access && !macro_blocked;
+  assign macro_bist_men = bist_men && !macro_blocked;
+
   // Read register
   logic        func_read_pending;
   logic        read_clk;
@@ -75,7 +89,7 @@
   // Macro
   RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
     .A_CLK(macro_clk),
-    .A_MEN(access),
+    .A_MEN(macro_men),
     .A_WEN(we),
     .A_REN(!we),
     .A_ADDR(addr),
@@ -83,9 +97,9 @@
     .A_DLY(1'b1),
     .A_DOUT(macro_dout),
     .A_BM({32{1'b1}}),
-    .A_BIST_CLK(bist_clk),
+    .A_BIST_CLK(macro_clk),
     .A_BIST_EN(bist_en),
-    .A_BIST_MEN(bist_men),
+    .A_BIST_MEN(macro_bist_men),
     .A_BIST_WEN(bist_wen),
     .A_BIST_REN(bist_ren),
     .A_BIST_ADDR(bist_addr),
--- a/rtl/sram_512x64.sv
+++ b/rtl/sram_512x64.sv
@@ -4,6 +4,7 @@
   input  logic        clk,
   input  logic        rst_n,
   input  logic        scan_en,
+  input  logic        test_mode,
   input  logic        req,
   input  logic        we,
   input  logic [8:0]  addr,
@@ -32,13 +33,26 @@
 
   assign access = req && !bist_owns;
 
+  // One gated clock serves both ports, so that BIST reads are timed from
+  // the edge that clocks them. The gate opens for an access or while the
+  // collar owns the macro.
   clock_gate u_macro_gate (
     .clk(clk),
-    .enable(access),
+    .enable(access || bist_owns),
     .scan_en(scan_en),
     .gclk(macro_clk)
   );
 
+  // Scan shift and capture leave both enables low, so a shifted collar
+  // state never starts an access or moves A_BIST_EN under an enable.
+  logic macro_blocked;
+  logic macro_men;
+  logic macro_bist_men;
+
+  assign macro_blocked = scan_en || test_mode;
+  assign macro_men = access && !macro_blocked;
+  assign macro_bist_men = bist_men && !macro_blocked;
+
   // Read register
   logic        func_read_pending;
   logic        read_clk;
@@ -75,7 +89,7 @@
   // Macro
   RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
     .A_CLK(macro_clk),
-    .A_MEN(access),
+    .A_MEN(macro_men),
     .A_WEN(we),
     .A_REN(!we),
     .A_ADDR(addr),
@@ -83,9 +97,9 @@
     .A_DLY(1'b1),
     .A_DOUT(macro_dout),
     .A_BM({64{1'b1}}),
-    .A_BIST_CLK(bist_clk),
+    .A_BIST_CLK(macro_clk),
     .A_BIST_EN(bist_en),
-    .A_BIST_MEN(bist_men),
+    .A_BIST_MEN(macro_bist_men),
     .A_BIST_WEN(bist_wen),
     .A_BIST_REN(bist_ren),
     .A_BIST_ADDR(bist_addr),
