// Unit testbench of the decoder: behavioural channel buffers and frame buffer

`timescale 1ns/1ps

module decoder_tb;

  parameter int DECODER_LANES = 1;

  localparam int CASES = 12;
  localparam int PAYLOAD_WORDS = 102;

  // Clock and reset
  // The collars take the chip reset, as in the chip, so a decoder reset alone
  // leaves them running.
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic chip_rst_n = 1'b0;
  real  period_ns = 8.68;

  always #(period_ns / 2.0) clk = !clk;

  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Device under test
  logic [3:0]       chan_rst_n = 4'hF;
  logic [3:0]       block_done = '0;
  logic [3:0]       block_half = '0;
  logic [3:0][1:0]  half_full;
  logic [3:0]       buf_rd_req;
  logic [3:0][8:0]  buf_rd_addr;
  logic [3:0][63:0] buf_rdata;
  logic             fb_wr_valid;
  logic [8:0]       fb_wr_addr;
  logic [31:0]      fb_wr_data;
  logic             fb_wr_ready;
  logic [3:0]       slot_free = 4'hF;
  logic             slot_start;
  logic             slot_done;
  logic [1:0]       slot_id;
  logic [1:0]       slot_channel;
  logic             fb_overflow;
  logic             bist_clear = 1'b0;
  logic             busy;
  logic [3:0]       queue_depth;
  logic             stall;
  logic [31:0]      busy_cycles;
  logic [5:0]       bist_done;
  logic [5:0]       bist_fail;

  decoder #(
    .DECODER_LANES(DECODER_LANES)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .chan_rst_n(chan_rst_n),
    .block_done(block_done),
    .block_half(block_half),
    .half_full(half_full),
    .buf_rd_req(buf_rd_req),
    .buf_rd_addr(buf_rd_addr),
    .buf_rdata(buf_rdata),
    .fb_wr_valid(fb_wr_valid),
    .fb_wr_addr(fb_wr_addr),
    .fb_wr_data(fb_wr_data),
    .fb_wr_ready(fb_wr_ready),
    .slot_free(slot_free),
    .slot_start(slot_start),
    .slot_done(slot_done),
    .slot_id(slot_id),
    .slot_channel(slot_channel),
    .fb_overflow(fb_overflow),
    .bist_clear(bist_clear),
    .busy(busy),
    .queue_depth(queue_depth),
    .stall(stall),
    .busy_cycles(busy_cycles),
    .bist_clk(clk),
    .bist_rst_n(chip_rst_n),
    .bist_start(1'b0),
    .bist_inject(6'd0),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  // Vectors
  logic [63:0] decoder_input [CASES][256];
  logic [31:0] decoder_output [CASES][PAYLOAD_WORDS];

  initial begin
    string name;
    for (int index = 0; index < CASES; index++) begin
      name = $sformatf("tests/cases/decin_%02d.hex", index);
      $readmemh(name, decoder_input[index]);
      name = $sformatf("tests/cases/decout_%02d.hex", index);
      $readmemh(name, decoder_output[index]);
    end
  end

  // Channel buffers, read data two cycles after the request
  logic [63:0] buffer [4][512];
  logic [3:0][63:0] read_stage;

  always @(posedge clk) begin
    for (int channel = 0; channel < 4; channel++) begin
      if (buf_rd_req[channel]) begin
        read_stage[channel] <= buffer[channel][buf_rd_addr[channel]];
      end
      buf_rdata[channel] <= read_stage[channel];
    end
  end

  // Frame buffer port, sometimes busy as when the host reads
  logic [31:0] frame [512];
  int          ready_percent = 70;

  always @(posedge clk) begin
    fb_wr_ready <= ($urandom_range(99) < ready_percent);
    if (fb_wr_valid && fb_wr_ready) begin
      frame[fb_wr_addr] <= fb_wr_data;
    end
  end

  // Bookkeeping
  int     failures = 0;
  int     expected [4][$];
  int     completed = 0;
  longint load_begin [4];
  longint latency_worst = 0;
  longint latency_sum = 0;
  int     latency_count = 0;
  int     overflow_events = 0;
  bit     corrupt = 0;
  bit     hold_slots = 0;
  int     slot_owner [4] = '{-1, -1, -1, -1};

  function automatic void fail(input string message);
    $display("FAIL at cycle %0d: %s", cycle, message);
    failures++;
  endfunction

  always @(posedge clk) begin
    for (int channel = 0; channel < 4; channel++) begin
      if (buf_rd_req[channel] && buf_rd_addr[channel][7:0] == 8'd0) begin
        load_begin[channel] = cycle;
      end
    end
    if (fb_overflow) begin
      overflow_events++;
    end
    if (stall) begin
      fail("stall with blocks queued");
    end
  end

  // Refused blocks
  // A block_done taken while the decoder and its channel are out of reset
  // must find its half free and show it full one cycle later.
  logic [3:0] offered = '0;
  logic [3:0] offered_half = '0;
  int         refused = 0;

  always @(posedge clk) begin
    for (int channel = 0; channel < 4; channel++) begin
      if (block_done[channel] && rst_n && chan_rst_n[channel] && !bist_clear && half_full[channel][block_half[channel]]) begin
        fail($sformatf("block on channel %0d half %0d refused, half still full", channel, block_half[channel]));
        refused++;
      end
      if (offered[channel] && rst_n && chan_rst_n[channel] && !half_full[channel][offered_half[channel]]) begin
        fail($sformatf("block on channel %0d half %0d not taken", channel, offered_half[channel]));
        refused++;
      end
      offered[channel] <= block_done[channel] && rst_n && chan_rst_n[channel] && !bist_clear && !half_full[channel][block_half[channel]];
      offered_half[channel] <= block_half[channel];
    end
  end

  // Slots
  always @(posedge clk) begin
    if (slot_start) begin
      if (!slot_free[slot_id]) begin
        fail($sformatf("slot %0d taken while not free", slot_id));
      end
      slot_free[slot_id] <= 1'b0;
      slot_owner[slot_id] = slot_channel;
    end
    if (fb_wr_valid && fb_wr_ready && (fb_wr_addr[8:7] != slot_id || fb_wr_addr[6:0] >= PAYLOAD_WORDS)) begin
      fail($sformatf("frame-buffer write at 0x%03x outside slot %0d", fb_wr_addr, slot_id));
    end
    if (slot_done) begin
      check_payload(slot_id, slot_channel);
    end
  end

  task automatic check_payload(input int slot, input int channel);
    int     block;
    int     wrong;
    longint latency;
    @(negedge clk);
    if (expected[channel].size() == 0) begin
      fail($sformatf("payload from channel %0d that was never queued", channel));
      return;
    end
    block = expected[channel].pop_front();
    wrong = 0;
    for (int word = 0; word < PAYLOAD_WORDS; word++) begin
      logic [31:0] want;
      want = decoder_output[block][word];
      if (corrupt && word == 50) begin
        want = want ^ 32'h0000_0100;
      end
      if (frame[128 * slot + word] !== want) begin
        if (wrong < 3) begin
          fail($sformatf("case %02d word %0d: got %08x, model %08x", block, word, frame[128 * slot + word], want));
        end
        wrong++;
      end
    end
    latency = cycle - load_begin[channel];
    latency_sum += latency;
    latency_count++;
    if (latency > latency_worst) begin
      latency_worst = latency;
    end
    $display("case %02d from channel %0d in slot %0d: %0d wrong words, %0d cycles from load to last word", block, channel, slot, wrong, latency);
    completed++;
    if (!hold_slots) begin
      repeat (20) @(posedge clk);
      slot_free[slot] <= 1'b1;
    end
  endtask

  // Stimulus tasks
  task automatic deliver(input int channel, input int half, input int block);
    for (int word = 0; word < 256; word++) begin
      buffer[channel][256 * half + word] = decoder_input[block][word];
    end
    if (half_full[channel][half]) begin
      fail($sformatf("channel %0d half %0d still full", channel, half));
    end
    expected[channel].push_back(block);
    @(negedge clk);
    block_done[channel] <= 1'b1;
    block_half[channel] <= 1'(half);
    @(negedge clk);
    block_done[channel] <= 1'b0;
  endtask

  // Blocks ending on every channel in the same cycle
  // The pulse is driven from one falling edge to the next, so that exactly
  // one rising edge samples it whatever order the simulator runs processes in.
  task automatic deliver_all(input int half, input int blocks [4]);
    for (int channel = 0; channel < 4; channel++) begin
      for (int word = 0; word < 256; word++) begin
        buffer[channel][256 * half + word] = decoder_input[blocks[channel]][word];
      end
      expected[channel].push_back(blocks[channel]);
    end
    block_done <= 4'hF;
    block_half <= (half == 1) ? 4'hF : 4'h0;
    @(negedge clk);
    block_done <= 4'h0;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_completed(input int count, input int limit);
    int waited;
    waited = 0;
    while (completed < count && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (completed < count) begin
      fail($sformatf("only %0d of %0d payloads after %0d cycles", completed, count, limit));
    end
  endtask

  task automatic wait_idle(input int limit);
    int waited;
    waited = 0;
    while ((busy || queue_depth != 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (busy || queue_depth != 0) begin
      fail("decoder not idle");
    end
  endtask

  task automatic reset_channel(input int channel, input int length);
    @(negedge clk);
    chan_rst_n[channel] <= 1'b0;
    repeat (length) @(negedge clk);
    if (half_full[channel] != 2'b00) begin
      fail($sformatf("channel %0d reset left half_full %b", channel, half_full[channel]));
    end
    chan_rst_n[channel] <= 1'b1;
    expected[channel].delete();
  endtask

  task automatic wait_load_word(input int channel, input int word);
    int waited;
    waited = 0;
    while (!(buf_rd_req[channel] && buf_rd_addr[channel][7:0] == 8'(word)) && waited < 200000) begin
      @(posedge clk);
      waited++;
    end
  endtask

  // One block per case, on every channel and both halves
  task automatic test_decode();
    int per_block;
    per_block = 14000;
    for (int block = 0; block < CASES; block++) begin
      deliver(block % 4, (block / 4) % 2, block);
      wait_completed(block + 1, per_block);
    end
  endtask

  // Four blocks in the same cycle, served channel 0 first
  task automatic test_burst();
    for (int channel = 0; channel < 4; channel++) begin
      for (int word = 0; word < 256; word++) begin
        buffer[channel][word] = decoder_input[channel + 4][word];
      end
      expected[channel].push_back(channel + 4);
    end
    @(negedge clk);
    block_done <= 4'hF;
    block_half <= 4'h0;
    @(negedge clk);
    block_done <= 4'h0;
    @(posedge clk);
    @(posedge clk);
    if (queue_depth != 4'd3) begin
      fail($sformatf("queue depth %0d with three blocks waiting", queue_depth));
    end
    wait_completed(4, 4 * 14000);
  endtask

  // Channel reset while its block waits, then while it loads
  task automatic test_channel_reset();
    deliver(0, 0, 1);
    deliver(1, 0, 2);
    deliver(2, 0, 3);
    wait_cycles(400);
    if (!busy || queue_depth != 4'd2) begin
      fail("two blocks should wait behind channel 0");
    end
    reset_channel(1, 4);
    if (queue_depth != 4'd1) begin
      fail($sformatf("queue depth %0d after channel 1 reset", queue_depth));
    end
    wait_completed(2, 2 * 14000);

    // Reset in the first, a middle and the last cycle of a load
    foreach (expected[channel]) begin
      if (expected[channel].size() != 0) begin
        fail("payloads missing before the load resets");
      end
    end
    for (int trial = 0; trial < 3; trial++) begin
      int word;
      word = (trial == 0) ? 0 : (trial == 1) ? 120 : 255;
      deliver(3, trial % 2, 5);
      wait_load_word(3, word);
      reset_channel(3, 4);
      wait_idle(100);
    end
    deliver(1, 1, 6);
    deliver(3, 0, 7);
    wait_completed(4, 2 * 14000);
  endtask

  // Decoder reset with blocks queued, then a block right after it
  task automatic test_decoder_reset();
    deliver(0, 0, 8);
    deliver(1, 0, 9);
    deliver(2, 0, 10);
    wait_cycles(3000);
    rst_n <= 1'b0;
    slot_free <= 4'hF;
    wait_cycles(2);
    block_done[3] <= 1'b1;
    block_half[3] <= 1'b0;
    wait_cycles(2);
    block_done[3] <= 1'b0;
    if (half_full != '0 || busy || queue_depth != 0 || fb_wr_valid || slot_start) begin
      fail("decoder reset left state behind");
    end
    foreach (expected[channel]) begin
      expected[channel].delete();
    end
    @(posedge clk);
    rst_n <= 1'b1;
    deliver(2, 1, 11);
    wait_completed(1, 14000);
    deliver(0, 1, 0);
    wait_completed(2, 14000);
  endtask

  // Decoder reset at its minimum length with half 0 full on every channel,
  // first while channel 0 loads and then while it decodes. Each channel then
  // goes on alternating halves for three blocks, so half 0 is written again.
  task automatic test_decoder_reset_refill();
    for (int trial = 0; trial < 2; trial++) begin
      int start;
      start = completed;
      @(negedge clk);
      deliver_all(0, '{11, 10, 9, 8});
      if (trial == 0) begin
        wait_load_word(0, 128);
      end else begin
        wait_cycles(3000);
      end

      @(negedge clk);
      if (!busy || queue_depth != 4'd3 || half_full != ((trial == 0) ? 8'h55 : 8'h54) || buf_rd_req != ((trial == 0) ? 4'b0001 : 4'b0000)) begin
        fail($sformatf("trial %0d set-up: busy %b, queue %0d, half_full %b, reads %b", trial, busy, queue_depth, half_full, buf_rd_req));
      end

      // Reset for four cycles
      rst_n <= 1'b0;
      slot_free <= 4'hF;
      repeat (4) @(negedge clk);
      if (half_full != '0 || busy || queue_depth != 0 || buf_rd_req != '0 || fb_wr_valid) begin
        fail($sformatf("trial %0d in reset: half_full %b, busy %b, queue %0d", trial, half_full, busy, queue_depth));
      end
      $display("trial %0d: decoder reset released at cycle %0d, half_full %b", trial, cycle, half_full);
      rst_n <= 1'b1;
      foreach (expected[channel]) begin
        expected[channel].delete();
      end

      // Half 1 in the first cycle after the reset and half 0 in the next, so
      // the queue then holds all eight halves. Half 1 is written again once
      // the queue has drained, as the channels' block time allows.
      deliver_all(1, '{0, 1, 2, 3});
      if (half_full != 8'hAA) begin
        fail($sformatf("trial %0d: half_full %b after the first blocks", trial, half_full));
      end
      deliver_all(0, '{4, 5, 6, 7});
      if (half_full != 8'hFF || queue_depth != 4'd7) begin
        fail($sformatf("trial %0d: half_full %b, queue %0d with eight blocks in", trial, half_full, queue_depth));
      end
      wait_completed(start + 8, 8 * 14000);

      @(negedge clk);
      deliver_all(1, '{9, 10, 11, 8});
      wait_completed(start + 12, 4 * 14000);
    end
    if (refused != 0) begin
      fail($sformatf("%0d blocks refused", refused));
    end
  endtask

  // A half written again while halves that ended after its last block still
  // wait. The queue must take it as the youngest entry.
  task automatic test_requeue_order();
    @(negedge clk);
    deliver_all(1, '{0, 1, 2, 3});
    deliver_all(0, '{4, 5, 6, 7});
    wait_completed(4, 4 * 14000);
    @(negedge clk);
    deliver_all(1, '{9, 10, 11, 8});
    wait_completed(12, 8 * 14000);
  endtask

  // No free slot when the payload is ready
  task automatic test_slot_wait();
    int writes_before;
    hold_slots = 1;
    slot_free <= 4'b0000;
    deliver(1, 0, 4);
    wait_cycles(14000);
    if (overflow_events != 1) begin
      fail($sformatf("%0d overflow events while waiting for a slot", overflow_events));
    end
    if (!busy || completed != 0) begin
      fail("payload written without a free slot");
    end
    slot_free <= 4'b0100;
    wait_completed(1, 2000);
    if (slot_owner[2] != 1) begin
      fail("payload not in slot 2");
    end
    hold_slots = 0;
    slot_free <= 4'b1111;
    deliver(2, 0, 6);
    wait_completed(2, 14000);
    if (overflow_events != 1) begin
      fail("overflow raised with slots free");
    end
  endtask

  // Main
  initial begin
    string test;
    int    limit;
    if (!$value$plusargs("test=%s", test)) begin
      test = "decode";
    end
    corrupt = $test$plusargs("corrupt");
    if ($value$plusargs("ready=%d", ready_percent)) begin
      $display("frame-buffer port ready %0d%% of cycles", ready_percent);
    end
    $display("decoder test %s, %0d lane(s)", test, DECODER_LANES);

    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    chip_rst_n <= 1'b1;
    repeat (5) @(posedge clk);

    case (test)
      "decode": test_decode();
      "burst": test_burst();
      "channel_reset": test_channel_reset();
      "decoder_reset": test_decoder_reset();
      "decoder_reset_refill": test_decoder_reset_refill();
      "requeue_order": test_requeue_order();
      "slot_wait": test_slot_wait();
      default: fail($sformatf("unknown test %s", test));
    endcase
    wait_idle(20000);

    foreach (expected[channel]) begin
      if (expected[channel].size() != 0) begin
        fail($sformatf("%0d payloads of channel %0d never written", expected[channel].size(), channel));
      end
    end
    if (latency_count != 0) begin
      $display("FIGURE decode_cycles_worst %0d", latency_worst);
      $display("FIGURE decode_cycles_mean %0d", latency_sum / latency_count);
    end
    $display("busy cycles %0d", busy_cycles);
    if (failures == 0 && completed != 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d failures, %0d payloads)", failures, completed);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(period_ns * 1.0 * 400000);
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
