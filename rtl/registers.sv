// Register file, slot manager and frame-buffer window behind the SPI port.
// Host requests arrive from spi_port as one-cycle pulses in the clk domain.
// Register reads answer in the next cycle; window reads are passed to the
// frame buffer and answered when its data returns, or at once with zero while
// BIST owns the macros. The slot manager tracks each payload slot as free,
// being written or ready, and only the host frees a ready slot.
module registers #(
  parameter int         DECODER_LANES = 1,
  parameter logic [3:0] SOFT_SHIFT_RESET = 4'd6
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Host bus
  input  logic             bus_req,
  input  logic             bus_we,
  input  logic [15:0]      bus_addr,
  input  logic [31:0]      bus_wdata,
  output logic [31:0]      bus_rdata,
  output logic             bus_rvalid,

  // Control
  output logic [3:0]       channel_enable,
  output logic [3:0]       channel_soft_reset,
  output logic             decoder_soft_reset,
  output logic             adc_soft_reset,
  input  logic             bist_hold_resets,

  // Channel settings
  output logic [3:0][31:0] sync_word,
  output logic [3:0][5:0]  sync_threshold,
  output logic [3:0][7:0]  energy_threshold,
  output logic [3:0][3:0]  soft_shift,

  // Unit reset state
  input  logic [3:0]       channel_rst_n,
  input  logic             decoder_rst_n,
  input  logic             adc_in_reset,

  // Channel status
  input  logic [3:0]       channel_carrier,
  input  logic [3:0]       channel_receiving,
  input  logic [3:0]       channel_in_block,
  input  logic [3:0][7:0]  channel_blocks,
  input  logic [3:0][15:0] channel_frequency,

  // Decoder status
  input  logic             decoder_busy,
  input  logic [3:0]       decoder_queue_depth,
  input  logic [31:0]      decoder_busy_cycles,

  // Payload slots
  output logic [3:0]       slot_free,
  input  logic             slot_start,
  input  logic             slot_done,
  input  logic [1:0]       slot_id,
  input  logic [1:0]       slot_channel,
  input  logic             bist_clear,

  // Frame-buffer window
  output logic             fb_rd_req,
  output logic [8:0]       fb_rd_addr,
  input  logic             fb_rd_valid,
  input  logic [31:0]      fb_rd_data,

  // Memory BIST
  output logic             bist_start,
  output logic             bist_inject,
  output logic [3:0]       bist_inject_index,
  input  logic             bist_running,
  input  logic             bist_done,
  input  logic             bist_refused,
  input  logic [10:0]      bist_fail,

  // Interrupt sources and registers
  input  logic [3:0]       channel_overflow,
  input  logic             fb_overflow,
  input  logic             frame_error,
  input  logic             decoder_stall,
  output logic [8:0]       irq_event,
  output logic             irq_clear_write,
  output logic [8:0]       irq_clear_data,
  output logic             irq_mask_write,
  output logic [8:0]       irq_mask_data,
  input  logic [8:0]       irq_status,
  input  logic [8:0]       irq_mask
);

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

  localparam logic [15:0] CHIP_ID = 16'hCB52;
  localparam logic [7:0]  CHIP_VERSION = 8'h01;

  localparam logic [31:0] SYNC_WORD_RESET = 32'h1ACF_FC1D;
  localparam logic [5:0]  SYNC_THRESHOLD_RESET = 6'd3;
  localparam logic [7:0]  ENERGY_THRESHOLD_RESET = 8'h20;

  // Address decode
  logic       host_write;
  logic       channel_page;
  logic [1:0] channel_index;
  logic       window_access;

  assign host_write = bus_req && bus_we;
  assign channel_page = (bus_addr[15:4] == 12'h001);
  assign channel_index = bus_addr[3:2];
  assign window_access = (bus_addr[15:9] == 7'b0001_000);

  // Settings clock, open for any host write
  // Every gate here is also open during the chip reset. A simulator applies an
  // asynchronous reset only on its edge, and rst_n may start low without one, so
  // flops with nonzero reset values would otherwise keep their start state.
  logic config_clk;

  clock_gate u_config_gate (
    .clk(clk),
    .enable(host_write || !rst_n),
    .scan_en(scan_en),
    .gclk(config_clk)
  );

  // Control
  logic [9:0] control;

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      control <= 10'd0;
    end else if (host_write && (bus_addr == ADDR_CONTROL)) begin
      control <= bus_wdata[9:0];
    end
  end

  // BIST holds every unit reset until it ends, whatever CONTROL says
  assign channel_enable = control[3:0];
  assign channel_soft_reset = control[7:4] | {4{bist_hold_resets}};
  assign decoder_soft_reset = control[8] || bist_hold_resets;

  // The ADC capture's request crosses into adc_clk, so it leaves a flop and
  // never a gate that could glitch while control and BIST change together.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      adc_soft_reset <= 1'b0;
    end else begin
      adc_soft_reset <= control[9] || bist_hold_resets;
    end
  end

  // Channel settings
  for (genvar channel = 0; channel < 4; channel++) begin : g_channel
    logic select;

    assign select = host_write && channel_page && (channel_index == channel);

    always_ff @(posedge config_clk or negedge rst_n) begin
      if (!rst_n) begin
        sync_word[channel] <= SYNC_WORD_RESET;
      end else if (select && (bus_addr[1:0] == 2'd0)) begin
        sync_word[channel] <= bus_wdata;
      end
    end

    always_ff @(posedge config_clk or negedge rst_n) begin
      if (!rst_n) begin
        sync_threshold[channel] <= SYNC_THRESHOLD_RESET;
        energy_threshold[channel] <= ENERGY_THRESHOLD_RESET;
        soft_shift[channel] <= SOFT_SHIFT_RESET;
      end else if (select && (bus_addr[1:0] == 2'd1)) begin
        sync_threshold[channel] <= bus_wdata[5:0];
        energy_threshold[channel] <= bus_wdata[15:8];
        soft_shift[channel] <= bus_wdata[19:16];
      end
    end
  end

  // Slot manager
  logic [3:0]      slot_ready;
  logic [3:0]      slot_writing;
  logic [3:0][1:0] slot_owner;
  logic [3:0]      slot_release;
  logic            slot_start_taken;
  logic            slot_done_taken;

  assign slot_free = ~(slot_ready | slot_writing);
  assign slot_release = (host_write && (bus_addr == ADDR_SLOT_RELEASE)) ? bus_wdata[3:0] : 4'd0;
  assign slot_start_taken = slot_start && decoder_rst_n;
  assign slot_done_taken = slot_done && decoder_rst_n;

  // Slot clock
  // The enable is the union of every condition that changes a slot flop, so the
  // one-cycle start, done and clear pulses always find the gate open.
  logic slot_update;
  logic slot_clk;

  assign slot_update = slot_start_taken || slot_done_taken || (|slot_release) || bist_clear || !decoder_rst_n || !rst_n;

  clock_gate u_slot_gate (
    .clk(clk),
    .enable(slot_update),
    .scan_en(scan_en),
    .gclk(slot_clk)
  );

  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    logic start_here;
    logic done_here;

    assign start_here = slot_start_taken && (slot_id == slot);
    assign done_here = slot_done_taken && (slot_id == slot);

    // A release only frees a slot that was already ready, so it never
    // meets the decoder's own write of that slot.
    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_ready[slot] <= 1'b0;
      end else if (bist_clear) begin
        slot_ready[slot] <= 1'b0;
      end else if (done_here) begin
        slot_ready[slot] <= 1'b1;
      end else if (slot_release[slot]) begin
        slot_ready[slot] <= 1'b0;
      end
    end

    // A decoder reset returns a slot being written to free
    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_writing[slot] <= 1'b0;
      end else if (bist_clear || !decoder_rst_n) begin
        slot_writing[slot] <= 1'b0;
      end else if (start_here) begin
        slot_writing[slot] <= 1'b1;
      end else if (done_here) begin
        slot_writing[slot] <= 1'b0;
      end
    end

    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_owner[slot] <= 2'd0;
      end else if (bist_clear) begin
        slot_owner[slot] <= 2'd0;
      end else if (done_here) begin
        slot_owner[slot] <= slot_channel;
      end
    end
  end

  // BIST control
  // The start bit clears itself in the next cycle, so it stays on clk.
  logic bist_done_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_start <= 1'b0;
    end else begin
      bist_start <= host_write && (bus_addr == ADDR_BIST_CONTROL) && bus_wdata[0];
    end
  end

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_inject <= 1'b0;
      bist_inject_index <= 4'd0;
    end else if (host_write && (bus_addr == ADDR_BIST_CONTROL)) begin
      bist_inject <= bus_wdata[4];
      bist_inject_index <= bus_wdata[11:8];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_done_q <= 1'b0;
    end else begin
      bist_done_q <= bist_done;
    end
  end

  // Interrupt sources
  assign irq_event = {decoder_stall,
                      bist_done && !bist_done_q,
                      frame_error,
                      fb_overflow,
                      channel_overflow,
                      slot_done_taken};

  assign irq_clear_write = host_write && (bus_addr == ADDR_IRQ_STATUS);
  assign irq_clear_data = bus_wdata[8:0];
  assign irq_mask_write = host_write && (bus_addr == ADDR_IRQ_MASK);
  assign irq_mask_data = bus_wdata[8:0];

  // Status of units in reset reads as zero
  logic [31:0] status_word;
  logic [31:0] slot_status_word;
  logic [31:0] bist_control_word;
  logic [31:0] bist_status_word;
  logic [31:0] channel_status_word;

  assign status_word = {17'd0,
                        adc_in_reset,
                        bist_running,
                        decoder_queue_depth & {4{decoder_rst_n}},
                        decoder_busy && decoder_rst_n,
                        channel_receiving & channel_rst_n,
                        channel_carrier & channel_rst_n};

  assign slot_status_word = {16'd0,
                             slot_owner[3],
                             slot_owner[2],
                             slot_owner[1],
                             slot_owner[0],
                             slot_writing,
                             slot_ready};

  assign bist_control_word = {20'd0, bist_inject_index, 3'd0, bist_inject, 4'd0};

  assign bist_status_word = {5'd0, bist_fail, 12'd0, |bist_fail, bist_refused, bist_done, bist_running};

  assign channel_status_word = channel_rst_n[channel_index]
                               ? {channel_frequency[channel_index],
                                  channel_blocks[channel_index],
                                  5'd0,
                                  channel_in_block[channel_index],
                                  channel_receiving[channel_index],
                                  channel_carrier[channel_index]}
                               : 32'd0;

  // Register read value
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    case (bus_addr)
      ADDR_ID: read_value = {CHIP_ID, CHIP_VERSION, 4'd0, 4'(DECODER_LANES)};
      ADDR_CONTROL: read_value = {22'd0, control};
      ADDR_STATUS: read_value = status_word;
      ADDR_IRQ_STATUS: read_value = {23'd0, irq_status};
      ADDR_IRQ_MASK: read_value = {23'd0, irq_mask};
      ADDR_SLOT_STATUS: read_value = slot_status_word;
      ADDR_BIST_CONTROL: read_value = bist_control_word;
      ADDR_BIST_STATUS: read_value = bist_status_word;
      ADDR_DEC_BUSY_CYCLES: read_value = decoder_rst_n ? decoder_busy_cycles : 32'd0;
      default: read_value = 32'd0;
    endcase
    if (channel_page) begin
      case (bus_addr[1:0])
        2'd0: read_value = sync_word[channel_index];
        2'd1: read_value = {12'd0, soft_shift[channel_index], energy_threshold[channel_index], 2'd0, sync_threshold[channel_index]};
        2'd2: read_value = channel_status_word;
        default: read_value = 32'd0;
      endcase
    end
  end

  // Read answer
  logic host_read;
  logic window_read;

  assign host_read = bus_req && !bus_we;
  assign window_read = host_read && window_access && !bist_running;

  // Read clock, open for a host read and for the frame buffer's answer
  logic read_clk;

  clock_gate u_read_gate (
    .clk(clk),
    .enable(host_read || fb_rd_valid || !rst_n),
    .scan_en(scan_en),
    .gclk(read_clk)
  );

  // The request and answer strobes stay on clk, because each must fall in the
  // cycle after it rises.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fb_rd_req <= 1'b0;
    end else begin
      fb_rd_req <= window_read;
    end
  end

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      fb_rd_addr <= 9'd0;
    end else if (window_read) begin
      fb_rd_addr <= bus_addr[8:0];
    end
  end

  // Window reads during BIST answer zero without touching the macro
  logic answer_now;

  assign answer_now = host_read && !window_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_rvalid <= 1'b0;
    end else begin
      bus_rvalid <= answer_now || fb_rd_valid;
    end
  end

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_rdata <= 32'd0;
    end else if (fb_rd_valid) begin
      bus_rdata <= fb_rd_data;
    end else if (answer_now) begin
      bus_rdata <= read_value;
    end
  end

endmodule
