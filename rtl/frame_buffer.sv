// Frame buffer: four payload slots in one 512x32 macro, host reads first
module frame_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        rd_req,
  input  logic [8:0]  rd_addr,
  output logic        rd_valid,
  output logic [31:0] rd_data,

  input  logic        fb_wr_valid,
  input  logic [8:0]  fb_wr_addr,
  input  logic [31:0] fb_wr_data,
  output logic        fb_wr_ready,

  input  logic        bist_clk,
  input  logic        bist_rst_n,
  input  logic        bist_start,
  input  logic        bist_inject,
  output logic        bist_done,
  output logic        bist_fail
);

  // A decoder write waits while the host reads
  assign fb_wr_ready = !rd_req;

  logic       macro_req;
  logic       macro_we;
  logic [8:0] macro_addr;

  assign macro_req = rd_req || fb_wr_valid;
  assign macro_we = !rd_req;
  assign macro_addr = rd_req ? rd_addr : fb_wr_addr;

  sram_512x32 u_sram (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .req        (macro_req),
    .we         (macro_we),
    .addr       (macro_addr),
    .wdata      (fb_wr_data),
    .rdata      (rd_data),
    .bist_clk   (bist_clk),
    .bist_rst_n (bist_rst_n),
    .bist_start (bist_start),
    .bist_inject(bist_inject),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail)
  );

  // Read data sits in the wrapper's register two cycles after the request
  logic read_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      rd_valid <= 1'b0;
    end else begin
      read_pending <= rd_req;
      rd_valid <= read_pending;
    end
  end

endmodule
