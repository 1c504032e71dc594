// Four-state check of the chip's control outputs after reset, for the RTL or a netlist
module four_state_tb;
  timeunit 1ns;
  timeprecision 1ps;

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       adc_clk = 1'b0;
  logic [9:0] adc_data = 10'h000;
  logic       adc_frame = 1'b0;
  logic       spi_sck = 1'b0;
  logic       spi_cs_n = 1'b1;
  logic       spi_mosi = 1'b0;
  wire        spi_miso;
  wire        irq;
  logic [3:0] scan_in = 4'b0000;
  logic       scan_en = 1'b0;
  logic       test_mode = 1'b0;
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

  // Clocks at their own periods
  always #4.34 clk = ~clk;
  always #17.36 adc_clk = ~adc_clk;

  // ADC words, known from the start, frame mark on every eighth word
  int unsigned word_count = 0;

  always @(negedge adc_clk) begin
    adc_data <= 10'($urandom);
    adc_frame <= (word_count % 8) == 0;
    word_count <= word_count + 1;
  end

  // Outputs sampled on every core clock once the reset has acted
  bit checking = 1'b0;
  int unknowns = 0;
  int samples = 0;

  function automatic void report(string what, logic [3:0] value);
    unknowns++;
    if (unknowns <= 20)
      $error("%s is %b at %0.1f ns", what, value, $realtime);
  endfunction

  always @(negedge clk)
    if (checking) begin
      samples++;
      if ($isunknown(irq))
        report("irq", {3'b000, irq});
      if ($isunknown(scan_out))
        report("scan_out", scan_out);
      if (spi_cs_n && spi_miso !== 1'bz)
        report("spi_miso with spi_cs_n high", {3'b000, spi_miso});
    end

  always @(posedge spi_sck)
    if (checking && $isunknown(spi_miso))
      report("spi_miso at a rising SCK", {3'b000, spi_miso});

  // SPI mode 0 host at 10 MHz
  task automatic shift(input logic [31:0] out_bits, input int count, output logic [31:0] in_bits);
    in_bits = '0;
    for (int i = count - 1; i >= 0; i--) begin
      spi_mosi = out_bits[i];
      #50;
      spi_sck = 1'b1;
      in_bits = {in_bits[30:0], spi_miso};
      #50;
      spi_sck = 1'b0;
    end
  endtask

  task automatic access(input logic [7:0] command, input logic [15:0] address, input logic [31:0] write_data,
                        output logic [31:0] read_data);
    logic [31:0] ignored;
    spi_cs_n = 1'b0;
    #60;
    shift({24'h0, command}, 8, ignored);
    shift({16'h0, address}, 16, ignored);
    if (command == 8'h03)
      shift(32'h0, 8, ignored);
    shift(write_data, 32, read_data);
    #60;
    spi_cs_n = 1'b1;
    #100;
  endtask

  task automatic chip_reset();
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    checking = 1'b1;
    #200;
    rst_n = 1'b1;
    #300;
  endtask

  logic [31:0] value;

  initial begin
    void'($urandom(1));
    #1;
    chip_reset();

    // Register traffic that keeps clear of the SRAM window, whose words are unknown until written
    access(8'h03, 16'h0000, 32'h0, value);
    if (value[31:16] !== 16'hCB52)
      $error("ID reads %h, so the chip did not answer", value);
    access(8'h02, 16'h0004, 32'h0000_01FF, value);
    access(8'h03, 16'h0003, 32'h0, value);
    access(8'h03, 16'h0002, 32'h0, value);
    access(8'h03, 16'h0001, 32'h0, value);
    repeat (200) @(posedge clk);

    // A second reset in mid-run
    chip_reset();
    access(8'h03, 16'h0000, 32'h0, value);
    access(8'h03, 16'h0005, 32'h0, value);
    repeat (200) @(posedge clk);

    $display("four-state: %0d samples, %0d unknown", samples, unknowns);
    if (unknowns == 0 && samples > 0)
      $display("four-state: PASS");
    else
      $display("four-state: FAIL");
    $finish;
  end

  initial begin
    #1ms;
    $error("watchdog expired");
    $finish;
  end

endmodule
