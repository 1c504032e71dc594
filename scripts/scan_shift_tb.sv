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

  // Macro guard
  // With +macro_guard, A_MEN and A_BIST_MEN of every macro must be low in shift, and A_BIST_EN may
  // change only between two samples at which both were low. The guard bound into each macro samples
  // its pins once a cycle, when they have settled.
  localparam int MACROS = 11;
  bit   guard_on;
  event settled;
  int   guarded = 0;
  int   high_samples = 0;
  int   unknown_samples = 0;
  int   bist_en_changes = 0;
  int   bist_en_changes_enabled = 0;

  initial guard_on = $test$plusargs("macro_guard");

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
      -> settled;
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
    if (guard_on)
      $display("scan_shift: macro guard, %0d of %0d macros, %0d samples with an enable high, %0d unknown, %0d A_BIST_EN changes (%0d under an enable)",
               guarded, MACROS, high_samples, unknown_samples, bist_en_changes, bist_en_changes_enabled);
    else
      $display("scan_shift: macro guard off");
    if (mismatches.sum() == 0 && unknown.sum() == 0 && compared.sum() == CHAINS * extra &&
        (!guard_on || (guarded == MACROS && high_samples == 0 && unknown_samples == 0 && bist_en_changes_enabled == 0)))
      $display("scan_shift: PASS");
    else
      $display("scan_shift: FAIL");
    $finish;
  end

endmodule

// Enables of one macro in shift, for the macro guard
module scan_shift_macro_guard (
  input logic A_MEN,
  input logic A_BIST_MEN,
  input logic A_BIST_EN
);
  int   samples = 0;
  logic high;
  logic enabled;
  logic was_enabled = 1'b0;
  logic last_bist_en;
  bit   reported = 1'b0;

  initial scan_shift_tb.guarded++;

  always @(scan_shift_tb.settled) begin
    if (scan_shift_tb.guard_on && scan_shift_tb.scan_en) begin
      high = (A_MEN === 1'b1) || (A_BIST_MEN === 1'b1);
      enabled = (A_MEN !== 1'b0) || (A_BIST_MEN !== 1'b0);
      if (high)
        scan_shift_tb.high_samples++;
      else if (enabled)
        scan_shift_tb.unknown_samples++;
      if (samples > 0 && A_BIST_EN !== last_bist_en) begin
        scan_shift_tb.bist_en_changes++;
        if (enabled || was_enabled)
          scan_shift_tb.bist_en_changes_enabled++;
      end
      if (high && !reported) begin
        $display("scan_shift: macro guard, %m: A_MEN %b, A_BIST_MEN %b, A_BIST_EN %b in shift cycle %0d (first high)",
                 A_MEN, A_BIST_MEN, A_BIST_EN, samples);
        reported = 1'b1;
      end
      was_enabled = enabled;
      last_bist_en = A_BIST_EN;
      samples++;
    end
  end
endmodule

bind RM_IHPSG13_1P_512x64_c2_bm_bist scan_shift_macro_guard u_scan_guard (.A_MEN, .A_BIST_MEN, .A_BIST_EN);
bind RM_IHPSG13_1P_512x32_c2_bm_bist scan_shift_macro_guard u_scan_guard (.A_MEN, .A_BIST_MEN, .A_BIST_EN);
bind RM_IHPSG13_1P_256x48_c2_bm_bist scan_shift_macro_guard u_scan_guard (.A_MEN, .A_BIST_MEN, .A_BIST_EN);
bind RM_IHPSG13_1P_256x32_c2_bm_bist scan_shift_macro_guard u_scan_guard (.A_MEN, .A_BIST_MEN, .A_BIST_EN);
