diff -ru a/rtl/channel_demod.sv b/rtl/channel_demod.sv
--- a/rtl/channel_demod.sv
+++ b/rtl/channel_demod.sv
@@ -5,7 +5,8 @@
 // datapath register is cleared in the first cycle, and the folded front end,
 // symbol timing, frequency loop, sync search and packer run once per sample.
 // It goes back to listening when the energy drops outside a block, once the
-// last write has been taken.
+// sync search and the packer have nothing in flight: no block found or in
+// progress, no bit strobe on its way and no write waiting.
 
 module channel_demod (
   input  logic        clk,
@@ -52,6 +53,7 @@
   logic [7:0] energy_level;
   logic [7:0] release_level;
   logic       datapath_in_block;
+  logic       datapath_framing;
   logic       datapath_wr_valid;
 
   assign release_level = energy_threshold - {2'b00, energy_threshold[7:2]};
@@ -80,12 +82,13 @@
         carrier <= energy_level >= energy_threshold;
       end
 
-      // Receiving ends only outside a block and with no write pending
+      // Receiving ends only outside a block, with no bit on its way to the
+      // packer and no write pending
       if (!enable_q) begin
         receiving <= 1'b0;
       end else if (!receiving) begin
         receiving <= carrier;
-      end else if (!carrier && !datapath_in_block && !datapath_wr_valid) begin
+      end else if (!carrier && !datapath_framing && !datapath_wr_valid) begin
         receiving <= 1'b0;
       end
     end
@@ -189,6 +192,7 @@
     .sync_threshold(sync_threshold),
     .half_full(half_full),
     .in_block(datapath_in_block),
+    .framing(datapath_framing),
     .bit_valid(bit_valid),
     .bit_index(bit_index),
     .bit_last(bit_last),
diff -ru a/rtl/decoder_scheduler.sv b/rtl/decoder_scheduler.sv
--- a/rtl/decoder_scheduler.sv
+++ b/rtl/decoder_scheduler.sv
@@ -61,7 +61,9 @@
     for (int entry = 0; entry < 8; entry++) begin
       arriving[entry] = block_done[entry / 2] && chan_rst_n[entry / 2] && block_half[entry / 2] == 1'(entry % 2) && !full[entry] && !bist_clear;
       leaving[entry] = !chan_rst_n[entry / 2] || bist_clear || (loaded && state == LOAD && current == 3'(entry));
-      waiting[entry] = full[entry] && chan_rst_n[entry / 2] && !(state != IDLE && current == 3'(entry));
+      // The entry being loaded is not waiting; once loaded it has left, and a
+      // new block in the same half waits while the decoder works.
+      waiting[entry] = full[entry] && chan_rst_n[entry / 2] && !(state == LOAD && current == 3'(entry));
     end
     for (int entry = 0; entry < 8; entry++) begin
       oldest[entry] = waiting[entry];
diff -ru a/rtl/demod_datapath.sv b/rtl/demod_datapath.sv
--- a/rtl/demod_datapath.sv
+++ b/rtl/demod_datapath.sv
@@ -364,7 +364,9 @@
 
   // Overrun check
   // A frame gap is never below 31 cycles, so a strobe inside the schedule
-  // means a broken crossing or a longer schedule.
-  schedule_overrun: assert property (@(posedge clk) disable iff (!rst_n) !(sample_valid && busy));
+  // means a broken crossing or a longer schedule. A restart clears the
+  // schedule on its edge, and its cycle can hold a strobe with busy left from
+  // before the clock gate closed, so that cycle is not checked.
+  schedule_overrun: assert property (@(posedge clk) disable iff (!rst_n) !(sample_valid && busy && !restart));
 
 endmodule
diff -ru a/rtl/demod_sync.sv b/rtl/demod_sync.sv
--- a/rtl/demod_sync.sv
+++ b/rtl/demod_sync.sv
@@ -5,6 +5,8 @@
 // is counted in two registered halves and compared a cycle later, well before
 // the next decision. The 4,096 decisions after the sync word are the block;
 // a block that finds its half still full is counted through but not written.
+// framing is high while a block is found or in progress and while its last bit
+// strobe is on its way to the packer.
 
 module demod_sync (
   input  logic               clk,
@@ -16,6 +18,7 @@
   input  logic [5:0]         sync_threshold,
   input  logic [1:0]         half_full,
   output logic               in_block,
+  output logic               framing,
   output logic               bit_valid,
   output logic [11:0]        bit_index,
   output logic               bit_last,
@@ -122,6 +125,8 @@
     end
   end
 
+  assign framing = found || in_block || bit_valid;
+
   // Bit strobe, one cycle after the decision, with the soft value
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
