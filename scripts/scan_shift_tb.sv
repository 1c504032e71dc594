// Scan shift through the four chains of a stitched netlist at 25 MHz
module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 4;
  localparam real PERIOD_NS = 40.0;

  logic       clk = 1'b0;
  logic       rst_n = 1'b1;
  logic       adc_clk = 1'b0;
  logic [9:0] adc_data = 10'h000;
  logic       adc_frame = 1'b0;
  logic       spi_sck = 1'b0;
  logic       spi_cs_n = 1'b0;
  logic       spi_mosi = 1'b0;
  wire        spi_miso;
  wire        irq;
  logic [3:0] scan_in = 4'b0000;
  logic       scan_en = 1'b1;
  logic       test_mode = 1'b1;
  wire  [3:0] scan_out;

  crowberry_rx dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .adc_clk   (adc_clk),
    .adc_data  (adc_data),
    .adc_frame (adc_frame),
    .spi_sck   (spi_sck),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .irq       (irq),
    .scan_in   (scan_in),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_out  (scan_out)
  );

  // Shift mode: test_mode and scan_en high, the tester's clock on clk alone, the chip reset and
  // the SPI chip-select reset held inactive so that no flop is cleared while it shifts.
  always #(PERIOD_NS / 2.0) clk = ~clk;

  // Expected delay of each chain in shift cycles, from the chain order
  int length [CHAINS];
  int extra = 256;
  logic [CHAINS-1:0] sent [$];
  int mismatches [CHAINS];
  int compared [CHAINS];
  int unknown [CHAINS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_%0d=%%d", chain), length[chain]) || length[chain] <= 0)
        $fatal(1, "no length for chain %0d", chain);
      mismatches[chain] = 0;
      compared[chain] = 0;
      unknown[chain] = 0;
    end
  end

  // Inputs change 10 ns after the rising edge and outputs are taken 5 ns before the next one
  int cycle = 0;
  int longest = 0;

  initial begin
    void'($urandom(7));
    #1;
    foreach (length[chain])
      longest = (length[chain] > longest) ? length[chain] : longest;
    repeat (longest + extra) begin
      @(posedge clk);
      #10;
      scan_in = 4'($urandom);
      sent.push_back(scan_in);
      #(PERIOD_NS - 15.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain] && cycle < length[chain] + extra) begin
          compared[chain]++;
          if ($isunknown(scan_out[chain]))
            unknown[chain]++;
          else if (scan_out[chain] !== sent[cycle - length[chain]][chain])
            mismatches[chain]++;
        end
      end
      cycle++;
    end

    for (int chain = 0; chain < CHAINS; chain++)
      $display("scan_shift: chain %0d, %0d flops, %0d bits compared, %0d wrong, %0d unknown", chain, length[chain],
               compared[chain], mismatches[chain], unknown[chain]);
    if (mismatches.sum() == 0 && unknown.sum() == 0 && compared.sum() == CHAINS * extra)
      $display("scan_shift: PASS");
    else
      $display("scan_shift: FAIL");
    $finish;
  end

endmodule
