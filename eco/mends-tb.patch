diff -ruN a/tb/crowberry_rx_tb.sv b/tb/crowberry_rx_tb.sv
--- a/tb/crowberry_rx_tb.sv
+++ b/tb/crowberry_rx_tb.sv
@@ -1463,9 +1463,214 @@
   endtask
 
   // ------------------------------------------------------------------
+  // test=carrier_loss: two blocks whose carrier is gone by their last
+  // symbol. Channel 1's energy threshold is raised above its signal at
+  // block symbol 800 while the signal goes on, and channel 0's signal stops
+  // at a drawn symbol. Both blocks must be written, counted and decoded.
+  localparam int THRESHOLD_SYMBOL = 800;
+  localparam int CARRIER_LOSS_CASE = 5;
+
+  task automatic test_carrier_loss();
+    xorshift picker;
+    int fade_symbol;
+    int block_start [2];
+    int got;
+
+    power_up();
+    set_channels(450.0, 8.0, -10.0e3, 10.0e3, 0.0, 0.0);
+    write_register(ADDR_IRQ_MASK, 32'h1 << IRQ_PAYLOAD_READY);
+    write_register(ADDR_CONTROL, 32'h0000_0003);
+    picker = new(32'h00FA_DE00);
+    fade_symbol = 1000 + int'(picker.next() % 2001);
+    $display("carrier_loss: channel 0 fades at block symbol %0d", fade_symbol);
+
+    // Channel 0 sends random bits, channel 1 a codeword without errors
+    forget_blocks();
+    irq_watch.forget();
+    for (int ch = 0; ch < 2; ch++)
+      block_start[ch] = adc.symbols_queued[ch] + 4 + PREAMBLE_SYMBOLS + SYNC_SYMBOLS;
+    send_block(0, -1, 4, 1'b1);
+    adc.send_silence(1, 4);
+    adc.send_block(1, cases[CARRIER_LOSS_CASE], sync_words[1], 8);
+    note_block(1, CARRIER_LOSS_CASE, -1, 1'b1);
+
+    // Threshold 255 on channel 1 inside its block
+    wait (adc.symbols_sent[1] >= block_start[1] + THRESHOLD_SYMBOL);
+    write_register(channel_config_address(1), 32'h0006_FF03);
+    expect_register("carrier_loss: CH_STATUS[1] after the threshold write", channel_status_address(1), 32'h7, 32'h6);
+
+    // Channel 0's samples go to zero
+    wait (adc.symbols_sent[0] >= block_start[0] + fade_symbol);
+    adc.amplitude[0] = 0.0;
+    adc.noise_sigma[0] = 0.0;
+    wait_clk_cycles(2000);
+    expect_register("carrier_loss: CH_STATUS[0] after the fade", channel_status_address(0), 32'h7, 32'h6);
+
+    // Both blocks end without carrier
+    wait_block_ends(4'h3);
+    wait_clk_cycles(4000);
+    for (int ch = 0; ch < 2; ch++)
+      expect_register($sformatf("carrier_loss: CH_STATUS[%0d] after the block", ch), channel_status_address(ch),
+                      32'h0000_FF07, 32'h0000_0100);
+
+    // 400,000 cycles for the two payloads
+    collect_payloads(2, 400000.0 * period_ns / 1000.0, 1'b1, 1'b0, got);
+    expect_true(got == 2, $sformatf("carrier_loss: %0d of 2 payloads arrived", got));
+    expect_all_delivered("carrier_loss");
+    expect_register("carrier_loss: SLOT_STATUS after release", ADDR_SLOT_STATUS, 32'h0000_00FF, 32'h0);
+    expect_no_overflow("carrier_loss");
+  endtask
+
+  // ------------------------------------------------------------------
+  // test=queue_depth: eight full halves wait while the decoder holds a
+  // block for want of a slot. The first block of each channel fills the
+  // four slots, which the host keeps. Channel 0's second block (half 1) is
+  // decoded and waits. The second and third blocks of channels 1 to 3 end,
+  // then the third and fourth of channel 0, the fourth into half 1 again.
+  // A tone after it keeps channel 0 receiving while STATUS is read.
+  task automatic test_queue_depth();
+    logic [31:0] value;
+    int got;
+
+    power_up();
+    set_channels(450.0, 8.0, -30.0e3, -10.0e3, 10.0e3, 30.0e3);
+    write_register(ADDR_IRQ_MASK, 32'h1 << IRQ_PAYLOAD_READY);
+    write_register(ADDR_CONTROL, 32'h0000_000F);
+
+    // Blocks in order of their end, channel 0 first in each round
+    forget_blocks();
+    for (int round = 0; round < 4; round++) begin
+      for (int ch = 0; ch < 4; ch++) begin
+        if (ch == 0 || round < 3)
+          send_block(ch, 4 * round + ch, (round == 0) ? 4 + 2 * ch : 4, 1'b1);
+      end
+    end
+    for (int i = 0; i < 4; i++)
+      adc.send_bits(0, 32'h0, 32);
+
+    // Second round, with channel 0's block waiting for a slot and three others queued
+    wait (adc.mark_count[3] >= 2);
+    wait_clk_cycles(20000);
+    expect_register("queue_depth: IRQ_STATUS.fb_overflow with the slots full", ADDR_IRQ_STATUS,
+                    32'h1 << IRQ_FB_OVERFLOW, 32'h1 << IRQ_FB_OVERFLOW);
+    expect_register("queue_depth: SLOT_STATUS with the slots full", ADDR_SLOT_STATUS, 32'h0000_FFFF, 32'h0000_E40F);
+    expect_register("queue_depth: STATUS decoder bits in the second round", ADDR_STATUS, 32'h0000_1F00, 32'h0000_0700);
+
+    // After channel 0's fourth block, channel 0 has carrier and is receiving,
+    // the decoder is busy and eight halves wait
+    wait (adc.mark_count[0] >= 4);
+    wait_clk_cycles(4000);
+    read_register(ADDR_STATUS, value);
+    $display("queue_depth: STATUS 0x%05h with every half full", value);
+    expect_equal("queue_depth: STATUS with every half full", value, 32'h0000_1111);
+    for (int ch = 0; ch < 4; ch++)
+      expect_blocks_received("queue_depth", ch, (ch == 0) ? 4 : 3);
+
+    // Released slots take the four kept payloads, then the held block and
+    // the eight queued ones in the order of their ends
+    irq_watch.forget();
+    check_words = 16;
+    collect_payloads(13, 3000.0, 1'b1, 1'b0, got);
+    check_words = PAYLOAD_WORDS;
+    expect_true(got == 13, $sformatf("queue_depth: %0d of 13 payloads arrived", got));
+    expect_all_delivered("queue_depth");
+    for (int b = 5; b < blocks.size(); b++) begin
+      expect_true(blocks[b].delivered && blocks[b].ready_cycle > blocks[b - 1].ready_cycle,
+                  $sformatf("queue_depth: channel %0d %s came out of order", blocks[b].channel, block_name(blocks[b])));
+    end
+    expect_register("queue_depth: STATUS decoder bits at the end", ADDR_STATUS, 32'h0000_1F00, 32'h0);
+    expect_register("queue_depth: SLOT_STATUS at the end", ADDR_SLOT_STATUS, 32'h0000_00FF, 32'h0);
+    expect_register("queue_depth: channel_overflow bits", ADDR_IRQ_STATUS, 32'h0000_001E, 32'h0);
+  endtask
+
+  // ------------------------------------------------------------------
+  // test=threshold_writes: the host brings and takes channel 2's carrier
+  // with threshold writes at random points of the sample period, on a
+  // steady input and outside any block. The registers show no difference
+  // there, so that part fails only through the RTL's schedule_overrun
+  // assertion and needs a simulator with assertions on. The run ends with a
+  // disable and an enable on a silent input.
+  localparam int THRESHOLD_REPEATS = 256;
+  localparam real TWO_PI = 6.283185307179586;
+  localparam logic [31:0] CONFIG_THRESHOLD_30 = {12'h000, SOFT_SHIFT_RESET, 8'd30, 2'b00, SYNC_THRESHOLD_RESET};
+  localparam logic [31:0] CONFIG_THRESHOLD_100 = {12'h000, SOFT_SHIFT_RESET, 8'd100, 2'b00, SYNC_THRESHOLD_RESET};
+  localparam logic [31:0] CONFIG_THRESHOLD_4 = {12'h000, SOFT_SHIFT_RESET, 8'd4, 2'b00, SYNC_THRESHOLD_RESET};
+
+  task automatic test_threshold_writes();
+    xorshift picker;
+    logic [31:0] disabled_status [4];
+
+    // I = 120 and Q = -80 give an energy level of about 50
+    power_up();
+    set_channels(0.0, 0.0, 0.0, 0.0, 0.0, 0.0);
+    adc.amplitude[2] = $sqrt(120.0 * 120.0 + 80.0 * 80.0);
+    adc.offset_hz[2] = -DEVIATION_HZ;
+    for (int i = 0; i < 160; i++)
+      adc.send_bits(2, 32'h0, 32);
+    write_register(channel_config_address(2), CONFIG_THRESHOLD_100);
+    write_register(ADDR_CONTROL, 32'h0000_0004);
+    wait_clk_cycles(2000);
+    adc.phase[2] = TWO_PI + $atan2(-80.0, 120.0);
+    wait_clk_cycles(4000);
+    expect_register("threshold_writes: CH_STATUS[2] in carrier sense", channel_status_address(2), 32'h7, 32'h0);
+
+    // Threshold 30 brings the carrier and 100 takes it again
+    picker = new(32'h0030_0100);
+    for (int repeat_number = 0; repeat_number < THRESHOLD_REPEATS; repeat_number++) begin
+      write_register(channel_config_address(2), CONFIG_THRESHOLD_30);
+      if (repeat_number == 0)
+        expect_register("threshold_writes: CH_STATUS[2] at threshold 30", channel_status_address(2), 32'h7, 32'h3);
+      else
+        wait_clk_cycles(picker.next() % 3001);
+      write_register(channel_config_address(2), CONFIG_THRESHOLD_100);
+      if (repeat_number == 0)
+        expect_register("threshold_writes: CH_STATUS[2] at threshold 100", channel_status_address(2), 32'h7, 32'h0);
+      wait_clk_cycles(640 + picker.next() % 301);
+    end
+    expect_register("threshold_writes: CH_STATUS[2] at the end", channel_status_address(2), 32'h7, 32'h0);
+    expect_register("threshold_writes: IRQ_STATUS", ADDR_IRQ_STATUS, IRQ_ALL, 32'h0);
+    $display("threshold_writes: %0d carrier starts by threshold writes", THRESHOLD_REPEATS);
+
+    // Enable after a disable
+    // A disabled channel keeps its detector's average, and the restart at
+    // enable clears it. Every channel is disabled with carrier at threshold
+    // 4 and enabled again on a silent input, where a stale level would bring
+    // the carrier for about 40 samples and restart the datapath, which
+    // clears the frequency estimate.
+    write_register(ADDR_CONTROL, 32'h0000_000F | (32'hF << CONTROL_CHANNEL_RESET));
+    for (int ch = 0; ch < 4; ch++) begin
+      adc.amplitude[ch] = adc.amplitude[2];
+      adc.offset_hz[ch] = -DEVIATION_HZ;
+      for (int i = 0; i < 40; i++)
+        adc.send_bits(ch, 32'h0, 32);
+      write_register(channel_config_address(ch), CONFIG_THRESHOLD_4);
+    end
+    write_register(ADDR_CONTROL, 32'h0000_000F);
+    wait_clk_cycles(4000);
+    for (int ch = 0; ch < 4; ch++)
+      expect_register($sformatf("threshold_writes: CH_STATUS[%0d] at threshold 4", ch), channel_status_address(ch),
+                      32'h7, 32'h3);
+    write_register(ADDR_CONTROL, 32'h0000_0000);
+    for (int ch = 0; ch < 4; ch++) begin
+      read_register(channel_status_address(ch), disabled_status[ch]);
+      expect_equal($sformatf("threshold_writes: CH_STATUS[%0d] disabled", ch), disabled_status[ch] & 32'h7, 32'h0);
+      adc.amplitude[ch] = 0.0;
+    end
+    wait_clk_cycles(2000);
+    write_register(ADDR_CONTROL, 32'h0000_000F);
+    for (int ch = 0; ch < 4; ch++)
+      expect_register($sformatf("threshold_writes: CH_STATUS[%0d] enabled on silence", ch), channel_status_address(ch),
+                      32'hFFFF_FF07, disabled_status[ch]);
+    wait_clk_cycles(4000);
+    for (int ch = 0; ch < 4; ch++)
+      expect_register($sformatf("threshold_writes: CH_STATUS[%0d] later on silence", ch), channel_status_address(ch),
+                      32'hFFFF_FF07, disabled_status[ch]);
+  endtask
+
+  // ------------------------------------------------------------------
   // Watchdog, selection and verdict
   // Simulated time allowed per run: about one block period and its
-  // decoding, three for test=errors
+  // decoding, three for test=errors and four for test=queue_depth
   real watchdog_ms = 16.0;
 
   initial begin
@@ -1473,6 +1678,8 @@
       test_name = "workload";
     if (test_name == "errors")
       watchdog_ms = 45.0;
+    if (test_name == "queue_depth")
+      watchdog_ms = 50.0;
     #(watchdog_ms * 1.0e6);
     $display("ERROR at %0.1f ns: watchdog expired in test %s", $realtime, test_name);
     $display("BENCH FAIL");
@@ -1494,6 +1701,9 @@
       "errors": test_errors();
       "matched": test_matched();
       "scan_guard": test_scan_guard();
+      "carrier_loss": test_carrier_loss();
+      "queue_depth": test_queue_depth();
+      "threshold_writes": test_threshold_writes();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     expect_true(irq_watch.quiet_violations == 0, "irq rose while it had to stay low");
diff -ruN a/tb/run.sh b/tb/run.sh
--- a/tb/run.sh
+++ b/tb/run.sh
@@ -10,7 +10,8 @@
 kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
 mkdir -p "$build"
 
-all_tests=(workload virus idle mbist resets reset_timing errors matched scan_guard)
+all_tests=(workload virus idle mbist resets reset_timing errors matched scan_guard carrier_loss queue_depth
+  threshold_writes)
 tests=("$@")
 [ ${#tests[@]} -eq 0 ] && tests=("${all_tests[@]}")
 
@@ -35,7 +36,8 @@
 )
 
 cd "$root"
-verilator --binary --timing -j 4 --timescale 1ns/1ps \
+# RTL assertions are on (also the simulator's default), and a failing one stops the run before its verdict
+verilator --binary --timing --assert -j 4 --timescale 1ns/1ps \
   -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-UNOPTFLAT -Wno-MODDUP -Wno-ASSIGNIN \
   -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
   --top-module crowberry_rx_tb --Mdir "$build/obj" -o bench \
@@ -54,6 +56,9 @@
   [errors]="+test=errors"
   [matched]="+test=matched"
   [scan_guard]="+test=scan_guard +verilator+rand+reset+2"
+  [carrier_loss]="+test=carrier_loss"
+  [queue_depth]="+test=queue_depth"
+  [threshold_writes]="+test=threshold_writes"
 )
 
 failed=0
diff -ruN a/tb/spi_master.sv b/tb/spi_master.sv
--- a/tb/spi_master.sv
+++ b/tb/spi_master.sv
@@ -36,6 +36,30 @@
       words[i] = '0;
   end
 
+  // Host rules that the chip's constraints rely on (interface, SPI transactions): spi_cs_n
+  // changes only while SCK is low and falls at least 50 ns before the first rising edge, so
+  // the first falling edge after it, which clocks the MISO flop out of reset, comes at least
+  // a period (100 ns at 10 MHz) after it.
+  realtime last_cs_fall = -1.0e9;
+  always @(spi_cs_n) begin
+    host_cs_sck_low: assert (spi_sck == 1'b0)
+      else $error("spi host: spi_cs_n changed with SCK high at %0t", $realtime);
+    if (spi_cs_n == 1'b0)
+      last_cs_fall = $realtime;
+  end
+  always @(posedge spi_sck) begin
+    if (spi_cs_n == 1'b0) begin
+      host_cs_lead: assert ($realtime - last_cs_fall >= 50.0)
+        else $error("spi host: SCK rose %0.1f ns after spi_cs_n fell", $realtime - last_cs_fall);
+    end
+  end
+  always @(negedge spi_sck) begin
+    if (spi_cs_n == 1'b0) begin
+      host_first_fall: assert ($realtime - last_cs_fall >= 100.0)
+        else $error("spi host: SCK fell %0.1f ns after spi_cs_n fell", $realtime - last_cs_fall);
+    end
+  end
+
   // One bit: MOSI set while SCK is low, MISO taken at the rising edge
   task automatic shift_bit(input logic out_bit, output logic in_bit);
     spi_mosi = out_bit;
