// The block loader as written against its changed copy, from a common reset

module loader_equal (
  input logic             clk,
  input logic             rst_n,
  input logic             start,
  input logic [1:0]       channel,
  input logic             half,
  input logic             abort,
  input logic [3:0][63:0] buf_rdata
);

  logic [1:0][3:0]      buf_rd_req;
  logic [1:0][3:0][8:0] buf_rd_addr;
  logic [1:0]           c_wr_valid;
  logic [1:0][7:0]      c_wr_addr;
  logic [1:0][31:0]     c_wr_data_0;
  logic [1:0][31:0]     c_wr_data_1;
  logic [1:0]           loaded;

  decoder_loader_rtl u_rtl (
    .clk, .rst_n, .start, .channel, .half, .abort, .buf_rdata,
    .buf_rd_req(buf_rd_req[0]), .buf_rd_addr(buf_rd_addr[0]), .c_wr_valid(c_wr_valid[0]),
    .c_wr_addr(c_wr_addr[0]), .c_wr_data_0(c_wr_data_0[0]), .c_wr_data_1(c_wr_data_1[0]), .loaded(loaded[0])
  );

  decoder_loader_changed u_changed (
    .clk, .rst_n, .start, .channel, .half, .abort, .buf_rdata,
    .buf_rd_req(buf_rd_req[1]), .buf_rd_addr(buf_rd_addr[1]), .c_wr_valid(c_wr_valid[1]),
    .c_wr_addr(c_wr_addr[1]), .c_wr_data_0(c_wr_data_0[1]), .c_wr_data_1(c_wr_data_1[1]), .loaded(loaded[1])
  );

  initial assume (!rst_n);

  // Every output, in every cycle
  always_comb begin
    assert (buf_rd_req[0] == buf_rd_req[1]);
    assert (buf_rd_addr[0] == buf_rd_addr[1]);
    assert (c_wr_valid[0] == c_wr_valid[1]);
    assert (c_wr_addr[0] == c_wr_addr[1]);
    assert (c_wr_data_0[0] == c_wr_data_0[1]);
    assert (c_wr_data_1[0] == c_wr_data_1[1]);
    assert (loaded[0] == loaded[1]);
  end

endmodule
