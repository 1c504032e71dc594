// Host path unit test: SPI port, register file, interrupt and frame buffer
`timescale 1ns / 1ps

module host_tb;

  localparam realtime CLK_HALF = 4.34;
  localparam realtime SCK_HALF = 50.0;
  localparam realtime CS_GAP_MIN = 50.0;
  localparam realtime CS_TO_SCK_MIN = 50.0;
  localparam realtime RESET_LOW_MIN = 100.0;
  localparam realtime RESET_CS_HOLD = 200.0;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL = 16'h0001;
  localparam logic [15:0] ADDR_STATUS = 16'h0002;
  localparam logic [15:0] ADDR_IRQ_STATUS = 16'h0003;
  localparam logic [15:0] ADDR_IRQ_MASK = 16'h0004;
  localparam logic [15:0] ADDR_SLOT_STATUS = 16'h0005;
  localparam logic [15:0] ADDR_SLOT_RELEASE = 16'h0006;
  localparam logic [15:0] ADDR_BIST_CONTROL = 16'h0007;
  localparam logic [15:0] ADDR_BIST_STATUS = 16'h0008;
  localparam logic [15:0] ADDR_DEC_BUSY_CYCLES = 16'h0009;
  localparam logic [15:0] ADDR_WINDOW = 16'h1000;
  localparam logic [31:0] SYNC_WORD_RESET = 32'h1ACF_FC1D;

  // Clock and chip reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic core_rst_n;

  always #(CLK_HALF) clk = !clk;

  // Chip reset as the core synchronizer gives it
  logic [1:0] core_reset_stages;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_reset_stages <= 2'b00;
    end else begin
      core_reset_stages <= {core_reset_stages[0], 1'b1};
    end
  end

  assign core_rst_n = core_reset_stages[1];

  // SPI pins
  logic spi_sck = 1'b0;
  logic spi_cs_n;
  logic spi_mosi = 1'b0;
  logic spi_miso;
  logic spi_miso_oe;

  // Bus between port and register file
  logic        bus_req;
  logic        bus_we;
  logic [15:0] bus_addr;
  logic [31:0] bus_wdata;
  logic [31:0] bus_rdata;
  logic        bus_rvalid;

  spi_port u_spi (
    .spi_sck     (spi_sck),
    .spi_cs_n    (spi_cs_n),
    .spi_mosi    (spi_mosi),
    .spi_miso    (spi_miso),
    .spi_miso_oe (spi_miso_oe),
    .clk         (clk),
    .core_rst_n  (core_rst_n),
    .scan_en     (1'b0),
    .bus_req     (bus_req),
    .bus_we      (bus_we),
    .bus_addr    (bus_addr),
    .bus_wdata   (bus_wdata),
    .bus_rdata   (bus_rdata),
    .bus_rvalid  (bus_rvalid)
  );

  // Unit side, driven by the test
  logic [3:0]       channel_enable;
  logic [3:0]       channel_soft_reset;
  logic             decoder_soft_reset;
  logic             adc_soft_reset;
  logic             bist_hold_resets = 1'b0;
  logic [3:0][31:0] sync_word;
  logic [3:0][5:0]  sync_threshold;
  logic [3:0][7:0]  energy_threshold;
  logic [3:0][3:0]  soft_shift;
  logic [3:0]       channel_rst_n = 4'hF;
  logic             decoder_rst_n = 1'b1;
  logic             adc_in_reset = 1'b0;
  logic [3:0]       channel_carrier = 4'd0;
  logic [3:0]       channel_receiving = 4'd0;
  logic [3:0]       channel_in_block = 4'd0;
  logic [3:0][7:0]  channel_blocks = '0;
  logic [3:0][15:0] channel_frequency = '0;
  logic             decoder_busy = 1'b0;
  logic [3:0]       decoder_queue_depth = 4'd0;
  logic [31:0]      decoder_busy_cycles = 32'd0;
  logic [3:0]       slot_free;
  logic             slot_start = 1'b0;
  logic             slot_done = 1'b0;
  logic [1:0]       slot_id = 2'd0;
  logic [1:0]       slot_channel = 2'd0;
  logic             bist_clear = 1'b0;
  logic             fb_rd_req;
  logic [8:0]       fb_rd_addr;
  logic             fb_rd_valid;
  logic [31:0]      fb_rd_data;
  logic             bist_start;
  logic             bist_inject;
  logic [3:0]       bist_inject_index;
  logic             bist_running = 1'b0;
  logic             bist_done = 1'b0;
  logic             bist_refused = 1'b0;
  logic [10:0]      bist_fail = 11'd0;
  logic [3:0]       channel_overflow = 4'd0;
  logic             fb_overflow = 1'b0;
  logic             frame_error = 1'b0;
  logic             decoder_stall = 1'b0;
  logic [8:0]       irq_event;
  logic             irq_clear_write;
  logic [8:0]       irq_clear_data;
  logic             irq_mask_write;
  logic [8:0]       irq_mask_data;
  logic [8:0]       irq_status;
  logic [8:0]       irq_mask;
  logic             irq;

  registers #(
    .DECODER_LANES (1)
  ) u_registers (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (1'b0),
    .bus_req             (bus_req),
    .bus_we              (bus_we),
    .bus_addr            (bus_addr),
    .bus_wdata           (bus_wdata),
    .bus_rdata           (bus_rdata),
    .bus_rvalid          (bus_rvalid),
    .channel_enable      (channel_enable),
    .channel_soft_reset  (channel_soft_reset),
    .decoder_soft_reset  (decoder_soft_reset),
    .adc_soft_reset      (adc_soft_reset),
    .bist_hold_resets    (bist_hold_resets),
    .sync_word           (sync_word),
    .sync_threshold      (sync_threshold),
    .energy_threshold    (energy_threshold),
    .soft_shift          (soft_shift),
    .channel_rst_n       (channel_rst_n),
    .decoder_rst_n       (decoder_rst_n),
    .adc_in_reset        (adc_in_reset),
    .channel_carrier     (channel_carrier),
    .channel_receiving   (channel_receiving),
    .channel_in_block    (channel_in_block),
    .channel_blocks      (channel_blocks),
    .channel_frequency   (channel_frequency),
    .decoder_busy        (decoder_busy),
    .decoder_queue_depth (decoder_queue_depth),
    .decoder_busy_cycles (decoder_busy_cycles),
    .slot_free           (slot_free),
    .slot_start          (slot_start),
    .slot_done           (slot_done),
    .slot_id             (slot_id),
    .slot_channel        (slot_channel),
    .bist_clear          (bist_clear),
    .fb_rd_req           (fb_rd_req),
    .fb_rd_addr          (fb_rd_addr),
    .fb_rd_valid         (fb_rd_valid),
    .fb_rd_data          (fb_rd_data),
    .bist_start          (bist_start),
    .bist_inject         (bist_inject),
    .bist_inject_index   (bist_inject_index),
    .bist_running        (bist_running),
    .bist_done           (bist_done),
    .bist_refused        (bist_refused),
    .bist_fail           (bist_fail),
    .channel_overflow    (channel_overflow),
    .fb_overflow         (fb_overflow),
    .frame_error         (frame_error),
    .decoder_stall       (decoder_stall),
    .irq_event           (irq_event),
    .irq_clear_write     (irq_clear_write),
    .irq_clear_data      (irq_clear_data),
    .irq_mask_write      (irq_mask_write),
    .irq_mask_data       (irq_mask_data),
    .irq_status          (irq_status),
    .irq_mask            (irq_mask)
  );

  interrupt #(
    .WIDTH (9)
  ) u_interrupt (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (1'b0),
    .event_pulse (irq_event),
    .clear_write (irq_clear_write),
    .clear_data  (irq_clear_data),
    .mask_write  (irq_mask_write),
    .mask_data   (irq_mask_data),
    .status      (irq_status),
    .mask        (irq_mask),
    .irq         (irq)
  );

  // Frame buffer with the test as its decoder
  logic        fb_wr_valid = 1'b0;
  logic [8:0]  fb_wr_addr = 9'd0;
  logic [31:0] fb_wr_data = 32'd0;
  logic        fb_wr_ready;
  logic        fb_bist_start = 1'b0;
  logic        fb_bist_done;
  logic        fb_bist_fail;

  frame_buffer u_frame_buffer (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (1'b0),
    .rd_req      (fb_rd_req),
    .rd_addr     (fb_rd_addr),
    .rd_valid    (fb_rd_valid),
    .rd_data     (fb_rd_data),
    .fb_wr_valid (fb_wr_valid),
    .fb_wr_addr  (fb_wr_addr),
    .fb_wr_data  (fb_wr_data),
    .fb_wr_ready (fb_wr_ready),
    .bist_clk    (clk),
    .bist_rst_n  (core_rst_n),
    .bist_start  (fb_bist_start),
    .bist_inject (1'b0),
    .bist_done   (fb_bist_done),
    .bist_fail   (fb_bist_fail)
  );

  // Results
  int checks = 0;
  int failures = 0;
  int tests_passed = 0;
  int tests_failed = 0;
  int failures_at_start = 0;
  int unexpected_writes = 0;
  string test_name = "";

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      failures++;
      $display("MISS [%s] %s at %0t", test_name, message, $time);
    end
  endtask

  task automatic test_begin(input string name);
    test_name = name;
    failures_at_start = failures;
    unexpected_writes = 0;
  endtask

  task automatic test_end();
    if (failures == failures_at_start) begin
      tests_passed++;
      $display("pass %s", test_name);
    end else begin
      tests_failed++;
      $display("FAIL %s", test_name);
    end
  endtask

  // Host writes seen on the bus must match the complete words sent, in order
  typedef struct packed {
    logic [15:0] addr;
    logic [31:0] data;
  } bus_write_t;

  bus_write_t expected_writes[$];
  logic       reads_allowed = 1'b0;

  logic monitors_on = 1'b0;

  always @(posedge clk) begin
    if (monitors_on && bus_req && bus_we) begin
      if (expected_writes.size() == 0) begin
        unexpected_writes++;
        check(1'b0, $sformatf("phantom write %h <= %h", bus_addr, bus_wdata));
      end else begin
        bus_write_t expected;
        expected = expected_writes.pop_front();
        check((bus_addr == expected.addr) && (bus_wdata == expected.data),
              $sformatf("write %h <= %h, expected %h <= %h", bus_addr, bus_wdata, expected.addr, expected.data));
      end
    end
    if (monitors_on && bus_req && !bus_we) begin
      check(reads_allowed, $sformatf("phantom read of %h", bus_addr));
    end
  end

  // MISO is driven only inside a transaction and changes only on falling SCK
  realtime last_sck_fall = 0.0;
  realtime last_cs_rise = 0.0;

  always @(negedge spi_sck) last_sck_fall = $realtime;
  always @(posedge spi_cs_n) last_cs_rise = $realtime;

  always @(spi_miso) begin
    if (monitors_on) check(($realtime == last_sck_fall) || ($realtime == last_cs_rise), "MISO changed away from a falling SCK edge");
  end

  always @(spi_cs_n or spi_miso_oe) begin
    #0.001;
    if (monitors_on) check(spi_miso_oe == !spi_cs_n, "MISO enable does not follow chip select");
  end

  // Read-data margins: read_hold must settle well before the SPI side loads it
  realtime hold_change_time = 0.0;
  realtime last_load_time = -1.0;
  realtime min_setup_margin = 1.0e9;
  realtime min_hold_margin = 1.0e9;
  int loads = 0;

  always @(u_spi.read_hold) begin
    hold_change_time = $realtime;
    if (last_load_time >= 0.0) begin
      if ($realtime - last_load_time < min_hold_margin) begin
        min_hold_margin = $realtime - last_load_time;
      end
    end
  end

  always @(posedge spi_sck) begin
    if (!spi_cs_n && u_spi.read_fetch) begin
      loads++;
      if ($realtime - hold_change_time < min_setup_margin) begin
        min_setup_margin = $realtime - hold_change_time;
      end
      last_load_time = $realtime;
    end
  end

  // SPI master, mode 0
  realtime cs_to_sck = CS_TO_SCK_MIN;
  realtime cs_gap = CS_GAP_MIN;
  realtime cs_tail = SCK_HALF;

  task automatic spi_select();
    spi_cs_n = 1'b0;
    #(cs_to_sck - SCK_HALF);
  endtask

  task automatic spi_bit(input logic out_bit, output logic in_bit);
    spi_mosi = out_bit;
    #(SCK_HALF);
    spi_sck = 1'b1;
    in_bit = spi_miso;
    #(SCK_HALF);
    spi_sck = 1'b0;
  endtask

  task automatic spi_send(input logic [31:0] value, input int bits);
    logic ignored;
    for (int i = bits - 1; i >= 0; i--) begin
      spi_bit(value[i], ignored);
    end
  endtask

  task automatic spi_receive(output logic [31:0] value);
    logic in_bit;
    value = 32'd0;
    for (int i = 31; i >= 0; i--) begin
      spi_bit(1'b0, in_bit);
      value[i] = in_bit;
    end
  endtask

  task automatic spi_deselect();
    #(cs_tail);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(cs_gap);
  endtask

  task automatic host_write(input logic [15:0] addr, input logic [31:0] data[$], input int cut_bits = 0);
    spi_select();
    spi_send(32'h02, 8);
    spi_send({16'd0, addr}, 16);
    foreach (data[i]) begin
      expected_writes.push_back({addr + 16'(i), data[i]});
      spi_send(data[i], 32);
    end
    if (cut_bits > 0) begin
      spi_send(32'hFFFF_FFFF >> cut_bits, cut_bits);
    end
    spi_deselect();
  endtask

  task automatic host_write_one(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] words[$];
    words.push_back(data);
    host_write(addr, words);
  endtask

  task automatic host_read(input logic [15:0] addr, input int count, output logic [31:0] data[$]);
    logic [31:0] word;
    data.delete();
    reads_allowed = 1'b1;
    spi_select();
    spi_send(32'h03, 8);
    spi_send({16'd0, addr}, 16);
    spi_send(32'h00, 8);
    for (int i = 0; i < count; i++) begin
      spi_receive(word);
      data.push_back(word);
    end
    spi_deselect();
    reads_allowed = 1'b0;
  endtask

  task automatic host_read_one(input logic [15:0] addr, output logic [31:0] data);
    logic [31:0] words[$];
    host_read(addr, 1, words);
    data = words[0];
  endtask

  task automatic expect_register(input logic [15:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] value;
    host_read_one(addr, value);
    check(value == expected, $sformatf("%s: read %h, expected %h", what, value, expected));
  endtask

  // Clock-domain tasks
  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
    #1;
  endtask

  task automatic pulse(ref logic signal_to_pulse);
    @(posedge clk);
    #1;
    signal_to_pulse = 1'b1;
    @(posedge clk);
    #1;
    signal_to_pulse = 1'b0;
  endtask

  // Waits for the bus cycle of a host write to addr, then returns inside it
  task automatic wait_host_write(input logic [15:0] addr);
    do begin
      @(posedge clk);
      #0.5;
    end while (!(bus_req && bus_we && (bus_addr == addr)));
  endtask

  task automatic decoder_write(input logic [8:0] addr, input logic [31:0] data, inout int waits);
    @(posedge clk);
    #1;
    fb_wr_valid = 1'b1;
    fb_wr_addr = addr;
    fb_wr_data = data;
    @(posedge clk);
    while (!fb_wr_ready) begin
      waits++;
      @(posedge clk);
    end
    #1;
    fb_wr_valid = 1'b0;
  endtask

  // Tests
  logic [31:0] words[$];
  logic [31:0] reply[$];
  logic [31:0] value;
  logic [31:0] payload[0:511];
  int          waits;
  int          macro_requests;
  int          pulses;
  logic        host_done;

  task automatic test_first_access_after_reset();
    test_begin("first_access_after_reset");
    #(RESET_LOW_MIN);
    rst_n = 1'b1;
    monitors_on = 1'b1;
    #(RESET_CS_HOLD);
    expect_register(ADDR_ID, 32'hCB52_0101, "ID");
    check(expected_writes.size() == 0, "writes lost");
    test_end();
  endtask

  task automatic test_register_write_read();
    test_begin("register_write_read");
    for (int channel = 0; channel < 4; channel++) begin
      expect_register(16'h0010 + 16'(4 * channel), SYNC_WORD_RESET, "sync word reset");
      expect_register(16'h0011 + 16'(4 * channel), 32'h0006_2003, "channel config reset");
    end
    for (int channel = 0; channel < 4; channel++) begin
      host_write_one(16'h0010 + 16'(4 * channel), 32'hA5A5_0000 + 32'(channel * 32'h1111));
      host_write_one(16'h0011 + 16'(4 * channel), 32'h0007_4005 + 32'(channel));
    end
    for (int channel = 0; channel < 4; channel++) begin
      expect_register(16'h0010 + 16'(4 * channel), 32'hA5A5_0000 + 32'(channel * 32'h1111), "sync word");
      expect_register(16'h0011 + 16'(4 * channel), 32'h0007_4005 + 32'(channel), "channel config");
      check(sync_word[channel] == 32'hA5A5_0000 + 32'(channel * 32'h1111), "sync word output");
      check(sync_threshold[channel] == 6'(5 + channel), "sync threshold output");
      check(energy_threshold[channel] == 8'h40, "energy threshold output");
      check(soft_shift[channel] == 4'd7, "soft shift output");
      expect_register(16'h0013 + 16'(4 * channel), 32'd0, "reserved");
    end
    host_write_one(16'h0013, 32'hFFFF_FFFF);
    expect_register(16'h0013, 32'd0, "reserved after write");
    host_write_one(ADDR_ID, 32'hFFFF_FFFF);
    expect_register(ADDR_ID, 32'hCB52_0101, "ID after write");
    expect_register(16'h0100, 32'd0, "unmapped");
    host_write_one(ADDR_CONTROL, 32'hFFFF_FFFF);
    expect_register(ADDR_CONTROL, 32'h0000_03FF, "control");
    check(channel_enable == 4'hF && channel_soft_reset == 4'hF && decoder_soft_reset && adc_soft_reset, "control outputs set");
    host_write_one(ADDR_CONTROL, 32'h0000_0105);
    check(channel_enable == 4'h5 && channel_soft_reset == 4'h0 && decoder_soft_reset && !adc_soft_reset, "control outputs");
    bist_hold_resets = 1'b1;
    // the ADC capture request leaves a flop, one clk later
    repeat (2) @(posedge clk);
    #1;
    check(channel_soft_reset == 4'hF && decoder_soft_reset && adc_soft_reset, "BIST holds unit resets");
    host_write_one(ADDR_CONTROL, 32'h0000_000F);
    check(channel_soft_reset == 4'hF && decoder_soft_reset && adc_soft_reset, "control write cannot release resets during BIST");
    bist_hold_resets = 1'b0;
    // the ADC capture request leaves a flop, one clk later
    repeat (2) @(posedge clk);
    #1;
    check(channel_soft_reset == 4'h0 && !decoder_soft_reset && !adc_soft_reset, "written control applies after BIST");
    host_write_one(ADDR_CONTROL, 32'h0000_0000);
    test_end();
  endtask

  task automatic test_status_and_units_in_reset();
    test_begin("status_and_units_in_reset");
    channel_carrier = 4'b1011;
    channel_receiving = 4'b0110;
    channel_in_block = 4'b0100;
    decoder_busy = 1'b1;
    decoder_queue_depth = 4'd5;
    decoder_busy_cycles = 32'h0012_3456;
    adc_in_reset = 1'b1;
    bist_running = 1'b1;
    for (int channel = 0; channel < 4; channel++) begin
      channel_blocks[channel] = 8'(8'h10 + channel);
      channel_frequency[channel] = 16'(16'hF000 + channel);
    end
    expect_register(ADDR_STATUS, {17'd0, 1'b1, 1'b1, 4'd5, 1'b1, 4'b0110, 4'b1011}, "status");
    expect_register(16'h0012, 32'hF000_1001, "channel 0 status");
    expect_register(16'h001A, 32'hF002_1206, "channel 2 status");
    expect_register(ADDR_DEC_BUSY_CYCLES, 32'h0012_3456, "busy cycles");
    channel_rst_n = 4'b1101;
    decoder_rst_n = 1'b0;
    expect_register(16'h0016, 32'd0, "channel 1 status in reset");
    expect_register(16'h0012, 32'hF000_1001, "channel 0 status beside a reset");
    expect_register(ADDR_DEC_BUSY_CYCLES, 32'd0, "busy cycles in reset");
    expect_register(ADDR_STATUS, {17'd0, 1'b1, 1'b1, 4'd0, 1'b0, 4'b0100, 4'b1001}, "status with units in reset");
    channel_rst_n = 4'hF;
    decoder_rst_n = 1'b1;
    bist_running = 1'b0;
    adc_in_reset = 1'b0;
    test_end();
  endtask

  task automatic test_back_to_back_minimum_gap();
    test_begin("back_to_back_minimum_gap");
    for (int i = 0; i < 12; i++) begin
      value = $urandom();
      host_write_one(16'h0010 + 16'(4 * (i % 4)), value);
      expect_register(16'h0010 + 16'(4 * (i % 4)), value, "back-to-back");
    end
    check(expected_writes.size() == 0, "writes lost");
    test_end();
  endtask

  task automatic test_burst_write_and_read();
    test_begin("burst_write_and_read");
    words.delete();
    for (int i = 0; i < 2; i++) begin
      words.push_back($urandom());
    end
    words[1] = words[1] & 32'h000F_FF3F;
    host_write(16'h0014, words);
    host_read(16'h0010, 16, reply);
    check(reply[4] == words[0] && reply[5] == words[1], "burst write landed");
    for (int i = 0; i < 4; i++) begin
      check(reply[4 * i + 3] == 32'd0, "reserved word in burst");
    end
    host_read(ADDR_ID, 10, reply);
    check(reply[0] == 32'hCB52_0101, "burst ID");
    check(reply[1] == 32'd0, "burst control");
    check(reply[9] == 32'h0012_3456, "burst busy cycles");
    check(expected_writes.size() == 0, "writes lost");
    test_end();
  endtask

  task automatic test_cut_short_transactions();
    test_begin("cut_short_transactions");
    for (int count = 1; count <= 5; count += 2) begin
      for (int cut = 0; cut < 32; cut += 7) begin
        words.delete();
        for (int i = 0; i < count; i++) begin
          words.push_back($urandom());
        end
        host_write(16'h0010, words, cut);
      end
    end
    cs_tail = 3.0;
    for (int i = 0; i < 6; i++) begin
      host_write_one(16'h0018, 32'h5A00_0000 + 32'(i));
    end
    cs_tail = SCK_HALF;
    expect_register(16'h0018, 32'h5A00_0005, "write with chip select right after the last edge");

    // Chip select rising while SCK is still high after the last word
    spi_select();
    spi_send(32'h02, 8);
    spi_send(32'h0010, 16);
    spi_send(32'hC0DE_0001 >> 1, 31);
    spi_mosi = 1'b1;
    #(SCK_HALF);
    spi_sck = 1'b1;
    expected_writes.push_back({16'h0010, 32'hC0DE_0001});
    #5.0;
    spi_cs_n = 1'b1;
    #(SCK_HALF);
    spi_sck = 1'b0;
    #(cs_gap);
    expect_register(16'h0010, 32'hC0DE_0001, "write with chip select rising while SCK high");

    // Cut inside the command and the address
    spi_select();
    spi_send(32'h02, 5);
    spi_deselect();
    spi_select();
    spi_send(32'h02, 8);
    spi_send(32'h0010, 11);
    spi_deselect();

    // Read cut mid-word, then a write at the minimum gap
    reads_allowed = 1'b1;
    spi_select();
    spi_send(32'h03, 8);
    spi_send(32'h0000, 16);
    spi_send(32'h00, 8);
    spi_send(32'h0, 32);
    spi_send(32'h0, 13);
    spi_deselect();
    reads_allowed = 1'b0;
    host_write_one(16'h001C, 32'h0BAD_F00D);
    expect_register(16'h001C, 32'h0BAD_F00D, "write after a cut read");

    // Unknown command is ignored until chip select rises
    spi_select();
    spi_send(32'h0B, 8);
    spi_send(32'h0010, 16);
    spi_send(32'hFFFF_FFFF, 32);
    spi_send(32'hFFFF_FFFF, 32);
    spi_deselect();
    expect_register(16'h0010, 32'hC0DE_0001, "ignored command wrote nothing");
    cycles(20);
    check(expected_writes.size() == 0, "writes lost");
    check(unexpected_writes == 0, "phantom writes");
    test_end();
  endtask

  task automatic test_frame_buffer_window();
    test_begin("frame_buffer_window");
    begin
      waits = 0;
      for (int i = 0; i < 512; i++) begin
        payload[i] = $urandom();
      end
      for (int i = 0; i < 102; i++) begin
        decoder_write(9'(128 + i), payload[128 + i], waits);
      end
      host_read(ADDR_WINDOW + 16'd128, 102, reply);
      for (int i = 0; i < 102; i++) begin
        check(reply[i] == payload[128 + i], $sformatf("slot 1 word %0d", i));
      end

      // Host reads slot 1 while the decoder keeps writing slot 2
      host_done = 1'b0;
      fork
        begin
          host_read(ADDR_WINDOW + 16'd128, 40, reply);
          host_done = 1'b1;
        end
        begin
          while (!host_done) begin
            for (int i = 0; i < 102; i++) begin
              decoder_write(9'(256 + i), payload[256 + i], waits);
            end
          end
        end
      join
      for (int i = 0; i < 40; i++) begin
        check(reply[i] == payload[128 + i], $sformatf("slot 1 word %0d during decoder writes", i));
      end
      host_read(ADDR_WINDOW + 16'd256, 102, reply);
      for (int i = 0; i < 102; i++) begin
        check(reply[i] == payload[256 + i], $sformatf("slot 2 word %0d", i));
      end
      check(waits > 0, "no decoder write met a host read");
      $display("  decoder writes held for a host read: %0d cycles", waits);
    end
    test_end();
  endtask

  task automatic test_window_reads_zero_during_bist();
    test_begin("window_reads_zero_during_bist");
    begin
      macro_requests = 0;
      pulse(fb_bist_start);
      bist_running = 1'b1;
      fork
        host_read(ADDR_WINDOW + 16'd128, 4, reply);
        forever begin
          @(posedge clk);
          if (u_frame_buffer.macro_req) begin
            macro_requests++;
          end
        end
      join_any
      disable fork;
      check(!fb_bist_done, "BIST ended before the window read finished");
      check(reply.size() == 4, "window read during BIST");
      foreach (reply[i]) begin
        check(reply[i] == 32'd0, "window word during BIST");
      end
      wait (fb_bist_done);
      #1;
      bist_running = 1'b0;
      check(!fb_bist_fail, "frame buffer BIST failed");
      check(macro_requests == 0, "window read reached the macro during BIST");
    end
    test_end();
  endtask

  task automatic test_interrupt_w1c();
    test_begin("interrupt_w1c");
    host_write_one(ADDR_IRQ_MASK, 32'h0000_01FF);
    expect_register(ADDR_IRQ_MASK, 32'h0000_01FF, "mask");
    check(irq == 1'b0, "irq with no status");
    channel_overflow = 4'b0100;
    pulse(fb_overflow);
    channel_overflow = 4'b0000;
    pulse(frame_error);
    pulse(decoder_stall);
    cycles(2);
    check(irq == 1'b1, "irq after events");
    expect_register(ADDR_IRQ_STATUS, 32'h0000_0168, "status after events");
    host_write_one(ADDR_IRQ_STATUS, 32'h0000_0020);
    expect_register(ADDR_IRQ_STATUS, 32'h0000_0148, "write 1 clears one bit");
    host_write_one(ADDR_IRQ_STATUS, 32'h0000_0000);
    expect_register(ADDR_IRQ_STATUS, 32'h0000_0148, "write 0 clears nothing");

    // An event in the cycle of its clearing write keeps the bit
    fork
      host_write_one(ADDR_IRQ_STATUS, 32'h0000_0040);
      begin
        wait_host_write(ADDR_IRQ_STATUS);
        frame_error = 1'b1;
        @(posedge clk);
        #0.5;
        frame_error = 1'b0;
      end
    join
    expect_register(ADDR_IRQ_STATUS, 32'h0000_0148, "event wins over its clearing write");
    host_write_one(ADDR_IRQ_MASK, 32'h0000_0000);
    cycles(2);
    check(irq == 1'b0, "irq masked");
    host_write_one(ADDR_IRQ_MASK, 32'h0000_0100);
    cycles(2);
    check(irq == 1'b1, "irq unmasked");
    host_write_one(ADDR_IRQ_STATUS, 32'h0000_01FF);
    cycles(2);
    check(irq == 1'b0, "irq after clearing");
    expect_register(ADDR_IRQ_STATUS, 32'h0000_0000, "all cleared");

    // BIST done sets its bit on the rising edge only
    host_write_one(ADDR_IRQ_MASK, 32'h0000_0080);
    @(posedge clk);
    #1;
    bist_done = 1'b1;
    cycles(2);
    check(irq == 1'b1, "irq on BIST done");
    host_write_one(ADDR_IRQ_STATUS, 32'h0000_0080);
    cycles(2);
    check(irq == 1'b0, "BIST done cleared while done stays high");
    bist_done = 1'b0;
    host_write_one(ADDR_IRQ_MASK, 32'h0000_0000);
    test_end();
  endtask

  task automatic test_bist_control();
    test_begin("bist_control");
    fork
      host_write_one(ADDR_BIST_CONTROL, 32'h0000_0311);
      begin
        pulses = 0;
        repeat (1000) begin
          @(posedge clk);
          if (bist_start) begin
            pulses++;
          end
        end
        check(pulses == 1, $sformatf("BIST start pulses %0d", pulses));
      end
    join
    check(bist_inject && bist_inject_index == 4'd3, "inject and index");
    expect_register(ADDR_BIST_CONTROL, 32'h0000_0310, "BIST control reads back without start");
    bist_running = 1'b1;
    bist_refused = 1'b1;
    bist_fail = 11'b000_0000_1000;
    expect_register(ADDR_BIST_STATUS, 32'h0008_000D, "BIST status");
    bist_running = 1'b0;
    bist_refused = 1'b0;
    bist_fail = 11'd0;
    host_write_one(ADDR_BIST_CONTROL, 32'h0000_0000);
    expect_register(ADDR_BIST_STATUS, 32'h0000_0000, "BIST status idle");
    test_end();
  endtask

  task automatic test_slot_release_against_decoder();
    test_begin("slot_release_against_decoder");
    host_write_one(ADDR_IRQ_STATUS, 32'h0000_01FF);
    check(slot_free == 4'hF, "all slots free");
    slot_id = 2'd1;
    pulse(slot_start);
    check(slot_free == 4'b1101, "slot 1 taken");
    expect_register(ADDR_SLOT_STATUS, 32'h0000_0020, "slot 1 being written");
    host_write_one(ADDR_SLOT_RELEASE, 32'h0000_0002);
    expect_register(ADDR_SLOT_STATUS, 32'h0000_0020, "release ignored while written");

    // Release in the cycle in which the decoder finishes the slot
    fork
      host_write_one(ADDR_SLOT_RELEASE, 32'h0000_0002);
      begin
        wait_host_write(ADDR_SLOT_RELEASE);
        slot_done = 1'b1;
        slot_channel = 2'd2;
        @(posedge clk);
        #0.5;
        slot_done = 1'b0;
      end
    join
    expect_register(ADDR_SLOT_STATUS, 32'h0000_0802, "slot ready after a release met its last write");
    expect_register(ADDR_IRQ_STATUS, 32'h0000_0001, "payload ready");
    check(slot_free == 4'b1101, "ready slot not free");

    host_write_one(ADDR_SLOT_RELEASE, 32'h0000_0002);
    expect_register(ADDR_SLOT_STATUS, 32'h0000_0800, "slot 1 released");
    check(slot_free == 4'hF, "slot 1 free again");

    // Fill two slots, then a decoder reset frees only the one being written
    slot_id = 2'd0;
    slot_channel = 2'd3;
    pulse(slot_start);
    pulse(slot_done);
    slot_id = 2'd3;
    slot_channel = 2'd1;
    pulse(slot_start);
    expect_register(ADDR_SLOT_STATUS, 32'h0000_0B81, "slot 0 ready, slot 3 written");
    @(posedge clk);
    #1;
    decoder_rst_n = 1'b0;
    pulse(slot_done);
    pulse(slot_start);
    decoder_rst_n = 1'b1;
    expect_register(ADDR_SLOT_STATUS, 32'h0000_0B01, "decoder reset freed slot 3");
    check(slot_free == 4'b1110, "free after decoder reset");

    // BIST end clears every slot
    slot_id = 2'd2;
    pulse(slot_start);
    pulse(bist_clear);
    expect_register(ADDR_SLOT_STATUS, 32'h0000_0000, "slots cleared after BIST");
    host_write_one(ADDR_IRQ_STATUS, 32'h0000_01FF);
    test_end();
  endtask

  task automatic test_chip_reset_in_crossing();
    test_begin("chip_reset_in_crossing");
    for (int offset = 0; offset < 8; offset++) begin
      spi_select();
      spi_send(32'h02, 8);
      spi_send(32'h0010, 16);
      spi_send(32'h3BBB_8000 + 32'(offset), 31);
      spi_mosi = offset[0];
      expected_writes.push_back({16'h0010, 31'(32'h3BBB_8000 + 32'(offset)), offset[0]});
      #(SCK_HALF);
      spi_sck = 1'b1;
      #(CLK_HALF * 2.0 * offset + 1.3);
      spi_cs_n = 1'b1;
      rst_n = 1'b0;
      #1;
      expected_writes.delete();
      #(SCK_HALF);
      spi_sck = 1'b0;
      #(RESET_LOW_MIN - SCK_HALF - 1.0);
      rst_n = 1'b1;
      #(RESET_CS_HOLD);
      expect_register(16'h0010, SYNC_WORD_RESET, $sformatf("no write after a reset %0d cycles into the crossing", offset));
      check(unexpected_writes == 0, "phantom write after reset");
    end
    host_write_one(16'h0010, 32'h1234_5678);
    expect_register(16'h0010, 32'h1234_5678, "write after reset");
    test_end();
  endtask

  task automatic test_chip_reset_mid_traffic();
    test_begin("chip_reset_mid_traffic");
    fork
      begin
        for (int i = 0; i < 4; i++) begin
          host_write_one(16'h0014, 32'h4444_0000 + 32'(i));
        end
      end
      begin
        #(3.0e3 + 2.0e3 * $urandom_range(0, 3));
        wait (spi_cs_n);
        rst_n = 1'b0;
      end
    join_any
    disable fork;
    spi_cs_n = 1'b1;
    spi_sck = 1'b0;
    #(RESET_LOW_MIN);
    expected_writes.delete();
    rst_n = 1'b1;
    #(RESET_CS_HOLD);
    expect_register(16'h0014, SYNC_WORD_RESET, "register reset");
    host_write_one(16'h0014, 32'h0000_0042);
    expect_register(16'h0014, 32'h0000_0042, "first write after reset");
    check(unexpected_writes == 0, "phantom write after reset");
    test_end();
  endtask

  // Read data is requested eight SCK periods ahead of its load, and the next
  // word's request leaves at that load, so both margins are far from an edge.
  task automatic test_read_data_margins();
    test_begin("read_data_margins");
    $display("  %0d loads, least settle time before a load %0.1f ns, least hold after a load %0.1f ns",
             loads, min_setup_margin, min_hold_margin);
    check(loads > 0, "no read-data loads measured");
    check(min_setup_margin > 600.0, "read data settles too close to its load");
    check(min_hold_margin > 4.0 * CLK_HALF, "read data changes too soon after its load");
    test_end();
  endtask

  // Chip select gets an edge at power-on. The simulator clears the shift
  // logic on that edge, where the flops in silicon clear on the level.
  initial begin
    spi_cs_n = 1'b0;
    #1;
    spi_cs_n = 1'b1;
  end

  initial begin
    $display("host_tb: clk 115.2 MHz, SPI 10 MHz");
    test_first_access_after_reset();
    test_register_write_read();
    test_status_and_units_in_reset();
    test_back_to_back_minimum_gap();
    test_burst_write_and_read();
    test_cut_short_transactions();
    test_frame_buffer_window();
    test_window_reads_zero_during_bist();
    test_interrupt_w1c();
    test_bist_control();
    test_slot_release_against_decoder();
    test_chip_reset_in_crossing();
    test_chip_reset_mid_traffic();
    test_read_data_margins();
    $display("host_tb: %0d checks, %0d misses", checks, failures);
    $display("%0d passed, %0d failed", tests_passed, tests_failed);
    if (failures != 0) begin
      $error("host_tb failed");
    end
    $finish;
  end

  initial begin
    #(20.0e6);
    $error("host_tb watchdog");
    $finish;
  end

endmodule
