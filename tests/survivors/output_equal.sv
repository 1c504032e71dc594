// The output pass as written against its changed copy, from a common reset

module output_equal (
  input logic        clk,
  input logic        rst_n,
  input logic        start,
  input logic [1:0]  channel,
  input logic [3:0]  slot_free,
  input logic [47:0] rd_data_0,
  input logic [47:0] rd_data_1,
  input logic        fb_wr_ready
);

  logic [1:0]       finished;
  logic [1:0]       slot_start;
  logic [1:0]       slot_done;
  logic [1:0][1:0]  slot_id;
  logic [1:0][1:0]  slot_channel;
  logic [1:0]       fb_overflow;
  logic [1:0]       rd_valid;
  logic [1:0][7:0]  rd_addr;
  logic [1:0]       fb_wr_valid;
  logic [1:0][8:0]  fb_wr_addr;
  logic [1:0][31:0] fb_wr_data;

  decoder_output_rtl u_rtl (
    .clk, .rst_n, .start, .channel, .slot_free, .rd_data_0, .rd_data_1, .fb_wr_ready,
    .finished(finished[0]), .slot_start(slot_start[0]), .slot_done(slot_done[0]), .slot_id(slot_id[0]),
    .slot_channel(slot_channel[0]), .fb_overflow(fb_overflow[0]), .rd_valid(rd_valid[0]), .rd_addr(rd_addr[0]),
    .fb_wr_valid(fb_wr_valid[0]), .fb_wr_addr(fb_wr_addr[0]), .fb_wr_data(fb_wr_data[0])
  );

  decoder_output_changed u_changed (
    .clk, .rst_n, .start, .channel, .slot_free, .rd_data_0, .rd_data_1, .fb_wr_ready,
    .finished(finished[1]), .slot_start(slot_start[1]), .slot_done(slot_done[1]), .slot_id(slot_id[1]),
    .slot_channel(slot_channel[1]), .fb_overflow(fb_overflow[1]), .rd_valid(rd_valid[1]), .rd_addr(rd_addr[1]),
    .fb_wr_valid(fb_wr_valid[1]), .fb_wr_addr(fb_wr_addr[1]), .fb_wr_data(fb_wr_data[1])
  );

  initial assume (!rst_n);

  // The read address reaches bank set A, which ignores it while no read is
  // requested, so it is compared only with rd_valid. Every other output is
  // compared in every cycle.
  always_comb begin
    assert (finished[0] == finished[1]);
    assert (slot_start[0] == slot_start[1]);
    assert (slot_done[0] == slot_done[1]);
    assert (slot_id[0] == slot_id[1]);
    assert (slot_channel[0] == slot_channel[1]);
    assert (fb_overflow[0] == fb_overflow[1]);
    assert (rd_valid[0] == rd_valid[1]);
    if (rd_valid[0])
      assert (rd_addr[0] == rd_addr[1]);
    assert (fb_wr_valid[0] == fb_wr_valid[1]);
    assert (fb_wr_addr[0] == fb_wr_addr[1]);
    assert (fb_wr_data[0] == fb_wr_data[1]);
  end

endmodule
