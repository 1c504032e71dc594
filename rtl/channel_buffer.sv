// Channel buffer: two 256-word block halves in one 512x64 macro, loader reads first
module channel_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        rd_req,
  input  logic [8:0]  rd_addr,
  output logic [63:0] rdata,

  input  logic        wr_valid,
  input  logic [8:0]  wr_addr,
  input  logic [63:0] wr_data,
  output logic        wr_ready,

  input  logic        bist_clk,
  input  logic        bist_rst_n,
  input  logic        bist_start,
  input  logic        bist_inject,
  output logic        bist_done,
  output logic        bist_fail
);

  // A demodulator write waits while the loader reads
  assign wr_ready = !rd_req;

  logic       macro_req;
  logic       macro_we;
  logic [8:0] macro_addr;

  assign macro_req = rd_req || wr_valid;
  assign macro_we = !rd_req;
  assign macro_addr = rd_req ? rd_addr : wr_addr;

  sram_512x64 u_sram (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .req        (macro_req),
    .we         (macro_we),
    .addr       (macro_addr),
    .wdata      (wr_data),
    .rdata      (rdata),
    .bist_clk   (bist_clk),
    .bist_rst_n (bist_rst_n),
    .bist_start (bist_start),
    .bist_inject(bist_inject),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail)
  );

endmodule
