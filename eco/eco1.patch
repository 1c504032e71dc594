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
--- a/tb/crowberry_rx_tb.sv
+++ b/tb/crowberry_rx_tb.sv
@@ -957,6 +957,123 @@
   endtask
 
   // ------------------------------------------------------------------
+  // test=scan_guard: scan shift and capture entered from the random
+  // power-up state, from a BIST run and from carrier sense, and a working
+  // chip after each. The RTL has no chains, so there the flops run on clk
+  // with every gate open; in a netlist the chains load random data. The
+  // SRAM enable checkers are bound to the macros by a separate build, which
+  // gives their number as +sram_checkers=N.
+  int unsigned scan_samples = 0;
+
+  always @(negedge clk)
+    if (scan_en)
+      scan_samples++;
+
+  // Tester inputs change 1 ns after the rising edge
+  task automatic scan_shift(input int cycles);
+    repeat (cycles) begin
+      @(posedge clk);
+      #(1.0);
+      scan_in = 4'($urandom);
+    end
+  endtask
+
+  // Shift bursts, each followed by a single capture edge
+  task automatic scan_bursts(input int bursts, input int cycles);
+    for (int burst = 0; burst < bursts; burst++) begin
+      scan_shift(cycles);
+      scan_en = 1'b0;
+      scan_shift(1);
+      scan_en = 1'b1;
+    end
+    scan_shift(cycles);
+  endtask
+
+  // The tester holds spi_cs_n low and rst_n high in shift and capture.
+  // The RTL's own assertions are functional rules, which shifted state
+  // need not keep, so they are off from entry until the chip reset.
+  task automatic enter_scan();
+    wait (!spi.busy);
+    @(posedge clk);
+    #(1.0);
+    $assertoff;
+    test_mode = 1'b1;
+    scan_en = 1'b1;
+    spi.spi_cs_n = 1'b0;
+  endtask
+
+  // The pin reset reaches every register while test_mode is high, and the
+  // chip reset then releases the domains through their synchronizers
+  task automatic leave_scan();
+    @(posedge clk);
+    #(1.0);
+    scan_en = 1'b0;
+    spi.spi_cs_n = 1'b1;
+    rst_n = 1'b0;
+    wait_clk_cycles(4);
+    test_mode = 1'b0;
+    chip_reset(RESET_LOW_MIN_NS);
+    $asserton;
+  endtask
+
+  task automatic test_scan_guard();
+    logic [31:0] value;
+    int checkers;
+
+    // From the random power-up state, before any reset
+    $assertoff;
+    rst_n = 1'b1;
+    enter_scan();
+    scan_bursts(4, 200);
+    leave_scan();
+    expect_register_defaults("scan_guard: after shift from power-up");
+    read_id();
+
+    // Entered while every macro runs BIST
+    write_register(ADDR_CONTROL, CONTROL_ALL_RESETS);
+    write_register(ADDR_BIST_CONTROL, 32'h1 << BIST_START);
+    expect_register("scan_guard: STATUS.bist_running", ADDR_STATUS, 32'h1 << STATUS_BIST_RUNNING,
+                    32'h1 << STATUS_BIST_RUNNING);
+    enter_scan();
+    scan_bursts(4, 150);
+    leave_scan();
+    expect_register_defaults("scan_guard: after shift from BIST");
+
+    // Entered from carrier sense with the ADC bus running
+    adc.running = 1'b1;
+    write_register(ADDR_CONTROL, 32'h0000_000F);
+    wait_clk_cycles(500);
+    enter_scan();
+    scan_bursts(4, 150);
+    leave_scan();
+
+    // The chip works afterwards: registers and a clean BIST run
+    expect_register_defaults("scan_guard: after shift from carrier sense");
+    read_id();
+    write_register(ADDR_IRQ_MASK, 32'h0000_0155);
+    expect_register("scan_guard: IRQ_MASK", ADDR_IRQ_MASK, IRQ_ALL, 32'h0000_0155);
+    write_register(ADDR_IRQ_MASK, 32'h0);
+    write_register(ADDR_CONTROL, CONTROL_ALL_RESETS);
+    write_register(ADDR_BIST_CONTROL, 32'h1 << BIST_START);
+    wait_bist_done("scan_guard: BIST after scan", value);
+    expect_equal("scan_guard: BIST_STATUS after scan", value & 32'h07FF_000F, 32'h1 << BIST_DONE);
+    write_register(ADDR_BIST_CONTROL, 32'h0);
+    write_register(ADDR_IRQ_STATUS, IRQ_ALL);
+
+    // Every checker sampled every shift cycle, and saw A_BIST_EN rise and
+    // fall at least once in the last BIST run
+    $display("scan_guard: %0d shift cycles, %0d checker samples, %0d A_BIST_EN changes", scan_samples,
+             sram_scan_samples, sram_bist_en_changes);
+    if ($value$plusargs("sram_checkers=%d", checkers)) begin
+      expect_true(scan_samples > 0 && sram_scan_samples == checkers * scan_samples,
+                  $sformatf("scan_guard: %0d checker samples for %0d shift cycles at %0d macros", sram_scan_samples,
+                            scan_samples, checkers));
+      expect_true(sram_bist_en_changes >= 2 * checkers,
+                  $sformatf("scan_guard: checkers saw %0d A_BIST_EN changes", sram_bist_en_changes));
+    end
+  endtask
+
+  // ------------------------------------------------------------------
   // test=resets: every reset alone in the middle of traffic, in about one
   // block period. Channels 0 and 1 end first and are pending at the decoder
   // reset; channel 3 ends 100 symbols later and channel 2 sends a block cut
@@ -1376,9 +1493,11 @@
       "resets": test_resets();
       "errors": test_errors();
       "matched": test_matched();
+      "scan_guard": test_scan_guard();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     expect_true(irq_watch.quiet_violations == 0, "irq rose while it had to stay low");
+    expect_true(sram_enable_violations == 0, $sformatf("%0d SRAM enable violations", sram_enable_violations));
     $display("test %s: %0d error(s), %0d payload(s), %0d clk cycles", test_name, errors, payloads_taken, clk_cycle);
     if (errors == 0)
       $display("BENCH PASS");
--- a/tb/crowberry_rx_tb_pkg.sv
+++ b/tb/crowberry_rx_tb_pkg.sv
@@ -90,6 +90,11 @@
   localparam real RESET_LOW_MIN_NS = 100.0;
   localparam real CS_AFTER_RESET_NS = 200.0;
 
+  // Samples taken by the SRAM enable checkers
+  int unsigned sram_scan_samples = 0;
+  int unsigned sram_bist_en_changes = 0;
+  int unsigned sram_enable_violations = 0;
+
   // One codeword and its payload, as the model wrote them
   class block_case;
     logic [63:0] rows [64];
--- a/tb/run.sh
+++ b/tb/run.sh
@@ -10,7 +10,7 @@
 kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
 mkdir -p "$build"
 
-all_tests=(workload virus idle mbist resets reset_timing errors matched)
+all_tests=(workload virus idle mbist resets reset_timing errors matched scan_guard)
 tests=("$@")
 [ ${#tests[@]} -eq 0 ] && tests=("${all_tests[@]}")
 
@@ -53,6 +53,7 @@
   [reset_timing]="+test=reset_timing +verilator+rand+reset+2"
   [errors]="+test=errors"
   [matched]="+test=matched"
+  [scan_guard]="+test=scan_guard +verilator+rand+reset+2"
 )
 
 failed=0
--- a/tb/sram_enable_checker.sv
+++ b/tb/sram_enable_checker.sv
@@ -0,0 +1,88 @@
+// Enable rules at the pins of every SRAM macro, bound by module name
+
+module sram_enable_checker (
+  input logic clk,
+  input logic rst_n,
+  input logic scan_en,
+  input logic men,
+  input logic bist_en,
+  input logic bist_men
+);
+  timeunit 1ns;
+  timeprecision 1ps;
+  import crowberry_rx_tb_pkg::*;
+
+  // Pins are sampled on the falling edge of clk, half a cycle from every
+  // register that drives them, so a sample is what the macro takes at the
+  // next rising edge.
+  bit   reset_seen = 1'b0;
+  bit   tracking = 1'b0;
+  logic last_bist_en;
+  logic last_enabled;
+
+  // A_BIST_EN is random until a chip reset has reached the collars, so its
+  // rule holds from the first release of rst_n on, later resets included
+  always @(negedge clk) begin
+    if (rst_n !== 1'b1)
+      reset_seen <= 1'b1;
+
+    if (scan_en) begin
+      sram_scan_samples++;
+      if (men !== 1'b0 || bist_men !== 1'b0) begin
+        sram_enable_violations++;
+        $error("SRAM %m: A_MEN %b, A_BIST_MEN %b while scan_en is high", men, bist_men);
+      end
+    end
+
+    if (tracking && bist_en !== last_bist_en) begin
+      sram_bist_en_changes++;
+      if (last_enabled !== 1'b0 || men !== 1'b0 || bist_men !== 1'b0) begin
+        sram_enable_violations++;
+        $error("SRAM %m: A_BIST_EN %b to %b with an enable high (before %b, A_MEN %b, A_BIST_MEN %b after)",
+               last_bist_en, bist_en, last_enabled, men, bist_men);
+      end
+    end
+
+    tracking <= tracking || (reset_seen && rst_n === 1'b1);
+    last_bist_en <= bist_en;
+    last_enabled <= men | bist_men;
+  end
+
+endmodule
+
+// Every macro kind of the chip, in RTL and in netlists alike
+bind RM_IHPSG13_1P_512x64_c2_bm_bist sram_enable_checker u_enable_check (
+  .clk(crowberry_rx_tb.clk),
+  .rst_n(crowberry_rx_tb.rst_n),
+  .scan_en(crowberry_rx_tb.scan_en),
+  .men(A_MEN),
+  .bist_en(A_BIST_EN),
+  .bist_men(A_BIST_MEN)
+);
+
+bind RM_IHPSG13_1P_512x32_c2_bm_bist sram_enable_checker u_enable_check (
+  .clk(crowberry_rx_tb.clk),
+  .rst_n(crowberry_rx_tb.rst_n),
+  .scan_en(crowberry_rx_tb.scan_en),
+  .men(A_MEN),
+  .bist_en(A_BIST_EN),
+  .bist_men(A_BIST_MEN)
+);
+
+bind RM_IHPSG13_1P_256x48_c2_bm_bist sram_enable_checker u_enable_check (
+  .clk(crowberry_rx_tb.clk),
+  .rst_n(crowberry_rx_tb.rst_n),
+  .scan_en(crowberry_rx_tb.scan_en),
+  .men(A_MEN),
+  .bist_en(A_BIST_EN),
+  .bist_men(A_BIST_MEN)
+);
+
+bind RM_IHPSG13_1P_256x32_c2_bm_bist sram_enable_checker u_enable_check (
+  .clk(crowberry_rx_tb.clk),
+  .rst_n(crowberry_rx_tb.rst_n),
+  .scan_en(crowberry_rx_tb.scan_en),
+  .men(A_MEN),
+  .bist_en(A_BIST_EN),
+  .bist_men(A_BIST_MEN)
+);
