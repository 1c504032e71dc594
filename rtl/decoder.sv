// Turbo product decoder of the (64,57) extended Hamming product code. Full
// channel-buffer halves are taken oldest first, copied into the channel-value
// banks, decoded in 16 half-iterations by one or two lanes with the scaled
// extrinsics ping-ponging between bank sets A and B, and the decisions of the
// last half-iteration are packed into a free frame-buffer slot.

module decoder #(
  parameter int DECODER_LANES = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [3:0]       chan_rst_n,
  input  logic [3:0]       block_done,
  input  logic [3:0]       block_half,
  output logic [3:0][1:0]  half_full,

  output logic [3:0]       buf_rd_req,
  output logic [3:0][8:0]  buf_rd_addr,
  input  logic [3:0][63:0] buf_rdata,

  output logic             fb_wr_valid,
  output logic [8:0]       fb_wr_addr,
  output logic [31:0]      fb_wr_data,
  input  logic             fb_wr_ready,

  input  logic [3:0]       slot_free,
  output logic             slot_start,
  output logic             slot_done,
  output logic [1:0]       slot_id,
  output logic [1:0]       slot_channel,
  output logic             fb_overflow,

  input  logic             bist_clear,
  output logic             busy,
  output logic [3:0]       queue_depth,
  output logic             stall,
  output logic [31:0]      busy_cycles,

  input  logic             bist_clk,
  input  logic             bist_rst_n,
  input  logic             bist_start,
  input  logic [5:0]       bist_inject,
  output logic [5:0]       bist_done,
  output logic [5:0]       bist_fail
);

  localparam int LANES = DECODER_LANES;

  // Root clock gate
  // The scheduler and the bank wrappers take clk and gate their own clocks.
  logic clock_enable;
  logic gclk;

  clock_gate u_clock_gate (
    .clk(clk),
    .enable(clock_enable || !rst_n),
    .scan_en(scan_en),
    .gclk(gclk)
  );

  // Scheduler
  logic       load_start;
  logic [1:0] load_channel;
  logic       load_half;
  logic       load_abort;
  logic       loaded;
  logic       decode_start;
  logic       decode_finished;
  logic       output_start;
  logic       output_finished;
  logic [1:0] block_channel;

  decoder_scheduler u_scheduler (
    .clk(clk),
    .gclk(gclk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .chan_rst_n(chan_rst_n),
    .block_done(block_done),
    .block_half(block_half),
    .bist_clear(bist_clear),
    .half_full(half_full),
    .load_start(load_start),
    .load_channel(load_channel),
    .load_half(load_half),
    .load_abort(load_abort),
    .loaded(loaded),
    .decode_start(decode_start),
    .decode_finished(decode_finished),
    .output_start(output_start),
    .output_finished(output_finished),
    .block_channel(block_channel),
    .busy(busy),
    .queue_depth(queue_depth),
    .stall(stall),
    .busy_cycles(busy_cycles),
    .clock_enable(clock_enable)
  );

  // Loader
  logic        c_wr_valid;
  logic [7:0]  c_wr_addr;
  logic [31:0] c_wr_data_0;
  logic [31:0] c_wr_data_1;

  decoder_loader u_loader (
    .clk(gclk),
    .rst_n(rst_n),
    .start(load_start),
    .channel(load_channel),
    .half(load_half),
    .abort(load_abort),
    .buf_rd_req(buf_rd_req),
    .buf_rd_addr(buf_rd_addr),
    .buf_rdata(buf_rdata),
    .c_wr_valid(c_wr_valid),
    .c_wr_addr(c_wr_addr),
    .c_wr_data_0(c_wr_data_0),
    .c_wr_data_1(c_wr_data_1),
    .loaded(loaded)
  );

  // Half-iterations
  logic             half_start;
  logic [3:0]       half;
  logic             seq_valid;
  logic [2:0]       seq_batch;
  logic [5:0]       seq_cycle;
  logic [LANES-1:0] lane_done;

  decoder_sequencer #(
    .LANES(LANES)
  ) u_sequencer (
    .clk(gclk),
    .rst_n(rst_n),
    .start(decode_start),
    .lanes_done(&lane_done),
    .half_start(half_start),
    .half(half),
    .rd_valid(seq_valid),
    .rd_batch(seq_batch),
    .rd_cycle(seq_cycle),
    .finished(decode_finished)
  );

  // Lanes
  logic [LANES-1:0]       lane_rd_valid;
  logic [LANES-1:0][31:0] lane_rd_channel;
  logic [LANES-1:0][47:0] lane_rd_extrinsic;
  logic [LANES-1:0]       lane_wr_valid;
  logic [LANES-1:0][5:0]  lane_wr_row;
  logic [LANES-1:0][2:0]  lane_wr_group;
  logic [LANES-1:0][47:0] lane_wr_data;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    decoder_lane #(
      .LANE(lane),
      .LANES(LANES)
    ) u_lane (
      .clk(gclk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .half_start(half_start),
      .half(half),
      .rd_valid(lane_rd_valid[lane]),
      .rd_channel(lane_rd_channel[lane]),
      .rd_extrinsic(lane_rd_extrinsic[lane]),
      .wr_valid(lane_wr_valid[lane]),
      .wr_row(lane_wr_row[lane]),
      .wr_group(lane_wr_group[lane]),
      .wr_data(lane_wr_data[lane]),
      .done(lane_done[lane])
    );
  end

  // Output pass
  logic        out_rd_valid;
  logic [7:0]  out_rd_addr;
  logic [47:0] out_rd_data_0;
  logic [47:0] out_rd_data_1;

  decoder_output u_output (
    .clk(gclk),
    .rst_n(rst_n),
    .start(output_start),
    .channel(block_channel),
    .finished(output_finished),
    .slot_free(slot_free),
    .slot_start(slot_start),
    .slot_done(slot_done),
    .slot_id(slot_id),
    .slot_channel(slot_channel),
    .fb_overflow(fb_overflow),
    .rd_valid(out_rd_valid),
    .rd_addr(out_rd_addr),
    .rd_data_0(out_rd_data_0),
    .rd_data_1(out_rd_data_1),
    .fb_wr_valid(fb_wr_valid),
    .fb_wr_addr(fb_wr_addr),
    .fb_wr_data(fb_wr_data),
    .fb_wr_ready(fb_wr_ready)
  );

  // Bank steering
  logic [1:0]       c_req;
  logic [1:0]       c_we;
  logic [1:0][7:0]  c_addr;
  logic [1:0][31:0] c_wdata;
  logic [1:0][31:0] c_rdata;
  logic [1:0]       a_req;
  logic [1:0]       a_we;
  logic [1:0][7:0]  a_addr;
  logic [1:0][47:0] a_wdata;
  logic [1:0][47:0] a_rdata;
  logic [1:0]       b_req;
  logic [1:0]       b_we;
  logic [1:0][7:0]  b_addr;
  logic [1:0][47:0] b_wdata;
  logic [1:0][47:0] b_rdata;

  decoder_steering #(
    .LANES(LANES)
  ) u_steering (
    .clk(gclk),
    .rst_n(rst_n),
    .c_wr_valid(c_wr_valid),
    .c_wr_addr(c_wr_addr),
    .c_wr_data_0(c_wr_data_0),
    .c_wr_data_1(c_wr_data_1),
    .half(half),
    .seq_valid(seq_valid),
    .seq_batch(seq_batch),
    .seq_cycle(seq_cycle),
    .lane_rd_valid(lane_rd_valid),
    .lane_rd_channel(lane_rd_channel),
    .lane_rd_extrinsic(lane_rd_extrinsic),
    .lane_wr_valid(lane_wr_valid),
    .lane_wr_row(lane_wr_row),
    .lane_wr_group(lane_wr_group),
    .lane_wr_data(lane_wr_data),
    .out_rd_valid(out_rd_valid),
    .out_rd_addr(out_rd_addr),
    .out_rd_data_0(out_rd_data_0),
    .out_rd_data_1(out_rd_data_1),
    .c_req(c_req),
    .c_we(c_we),
    .c_addr(c_addr),
    .c_wdata(c_wdata),
    .c_rdata(c_rdata),
    .a_req(a_req),
    .a_we(a_we),
    .a_addr(a_addr),
    .a_wdata(a_wdata),
    .a_rdata(a_rdata),
    .b_req(b_req),
    .b_we(b_we),
    .b_addr(b_addr),
    .b_wdata(b_wdata),
    .b_rdata(b_rdata)
  );

  // Nothing may be left asserted towards the banks or the frame buffer when
  // the root gate closes, because those flops then hold their value.
  assert property (@(posedge clk) disable iff (!rst_n)
    !clock_enable |-> c_req == '0 && a_req == '0 && b_req == '0 && !fb_wr_valid);

  // Banks, BIST bundle order C0 C1 A0 A1 B0 B1
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    sram_256x32 u_c (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .req(c_req[bank]),
      .we(c_we[bank]),
      .addr(c_addr[bank]),
      .wdata(c_wdata[bank]),
      .rdata(c_rdata[bank]),
      .bist_clk(bist_clk),
      .bist_rst_n(bist_rst_n),
      .bist_start(bist_start),
      .bist_inject(bist_inject[bank]),
      .bist_done(bist_done[bank]),
      .bist_fail(bist_fail[bank])
    );

    sram_256x48 u_a (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .req(a_req[bank]),
      .we(a_we[bank]),
      .addr(a_addr[bank]),
      .wdata(a_wdata[bank]),
      .rdata(a_rdata[bank]),
      .bist_clk(bist_clk),
      .bist_rst_n(bist_rst_n),
      .bist_start(bist_start),
      .bist_inject(bist_inject[2 + bank]),
      .bist_done(bist_done[2 + bank]),
      .bist_fail(bist_fail[2 + bank])
    );

    sram_256x48 u_b (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .req(b_req[bank]),
      .we(b_we[bank]),
      .addr(b_addr[bank]),
      .wdata(b_wdata[bank]),
      .rdata(b_rdata[bank]),
      .bist_clk(bist_clk),
      .bist_rst_n(bist_rst_n),
      .bist_start(bist_start),
      .bist_inject(bist_inject[4 + bank]),
      .bist_done(bist_done[4 + bank]),
      .bist_fail(bist_fail[4 + bank])
    );
  end

endmodule
