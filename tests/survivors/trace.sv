// Write and read traces of the decoder and the frame buffer, bound into the RTL

module lane_trace (
  input logic        clk,
  input logic        wr_valid,
  input logic [5:0]  wr_row,
  input logic [2:0]  wr_group,
  input logic [47:0] wr_data
);
  always @(posedge clk)
    if (wr_valid === 1'b1)
      $display("TRACE lane %m %0t %0d %0d %h", $time, wr_row, wr_group, wr_data);
endmodule

module loader_trace (
  input logic        clk,
  input logic        c_wr_valid,
  input logic [7:0]  c_wr_addr,
  input logic [31:0] c_wr_data_0,
  input logic [31:0] c_wr_data_1
);
  always @(posedge clk)
    if (c_wr_valid === 1'b1)
      $display("TRACE load %0t %0d %h %h", $time, c_wr_addr, c_wr_data_0, c_wr_data_1);
endmodule

module output_trace (
  input logic        clk,
  input logic        fb_wr_valid,
  input logic        fb_wr_ready,
  input logic [8:0]  fb_wr_addr,
  input logic [31:0] fb_wr_data
);
  always @(posedge clk)
    if (fb_wr_valid === 1'b1 && fb_wr_ready === 1'b1)
      $display("TRACE payload %0t %0d %h", $time, fb_wr_addr, fb_wr_data);
endmodule

module frame_read_trace (
  input logic        clk,
  input logic        rd_valid,
  input logic [31:0] rd_data
);
  always @(posedge clk)
    if (rd_valid === 1'b1)
      $display("TRACE frame read %0t %h", $time, rd_data);
endmodule

bind decoder_lane lane_trace u_lane_trace (.*);
bind decoder_loader loader_trace u_loader_trace (.*);
bind decoder_output output_trace u_output_trace (.*);
bind frame_buffer frame_read_trace u_frame_read_trace (.*);
