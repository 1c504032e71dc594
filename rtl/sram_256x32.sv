// 256 x 32 single-port SRAM with its clock gates, read register and BIST collar

module sram_256x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        req,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata,
  input  logic        bist_clk,
  input  logic        bist_rst_n,
  input  logic        bist_start,
  input  logic        bist_inject,
  output logic        bist_done,
  output logic        bist_fail
);

  logic        bist_owns;
  logic        bist_read_pending;
  logic        bist_en;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [7:0]  bist_addr;
  logic [31:0] bist_din;

  // Functional access
  logic access;
  logic macro_clk;

  assign access = req && !bist_owns;

  clock_gate u_macro_gate (
    .clk(clk),
    .enable(access),
    .scan_en(scan_en),
    .gclk(macro_clk)
  );

  // Read register
  logic        func_read_pending;
  logic        read_clk;
  logic [31:0] macro_dout;
  logic [31:0] sram_rdata_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      func_read_pending <= 1'b0;
    end else begin
      func_read_pending <= access && !we;
    end
  end

  clock_gate u_read_gate (
    .clk(clk),
    .enable(func_read_pending || bist_read_pending || !bist_rst_n),
    .scan_en(scan_en),
    .gclk(read_clk)
  );

  // The collar compares this register during BIST while the owning unit is
  // held in reset, so it is cleared by the chip reset instead of rst_n.
  always_ff @(posedge read_clk or negedge bist_rst_n) begin
    if (!bist_rst_n) begin
      sram_rdata_q <= '0;
    end else begin
      sram_rdata_q <= macro_dout;
    end
  end

  assign rdata = sram_rdata_q;

  // Macro
  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK(macro_clk),
    .A_MEN(access),
    .A_WEN(we),
    .A_REN(!we),
    .A_ADDR(addr),
    .A_DIN(wdata),
    .A_DLY(1'b1),
    .A_DOUT(macro_dout),
    .A_BM({32{1'b1}}),
    .A_BIST_CLK(bist_clk),
    .A_BIST_EN(bist_en),
    .A_BIST_MEN(bist_men),
    .A_BIST_WEN(bist_wen),
    .A_BIST_REN(bist_ren),
    .A_BIST_ADDR(bist_addr),
    .A_BIST_DIN(bist_din),
    .A_BIST_BM({32{1'b1}})
  );

  // BIST collar
  mbist_collar #(
    .ADDR_WIDTH(8),
    .DATA_WIDTH(32)
  ) u_collar (
    .clk(bist_clk),
    .rst_n(bist_rst_n),
    .start(bist_start),
    .inject(bist_inject),
    .done(bist_done),
    .fail(bist_fail),
    .owns(bist_owns),
    .read_pending(bist_read_pending),
    .rdata(sram_rdata_q),
    .macro_bist_en(bist_en),
    .macro_bist_men(bist_men),
    .macro_bist_wen(bist_wen),
    .macro_bist_ren(bist_ren),
    .macro_bist_addr(bist_addr),
    .macro_bist_din(bist_din)
  );

endmodule
