// SPI mode 0 host: single accesses, bursts and transactions cut short
module spi_master
  import crowberry_rx_tb_pkg::*;
(
  output logic spi_sck,
  output logic spi_cs_n,
  output logic spi_mosi,
  input  logic spi_miso,
  input  longint unsigned clk_cycle
);
  timeunit 1ns;
  timeprecision 1ps;

  // Bus timing, 10 MHz and the minimum chip-select times by default
  real half_period_ns = 50.0;
  real lead_ns = 50.0;
  real lag_ns = 50.0;
  real gap_ns = 50.0;

  // The first transaction may not start before this time (after rst_n)
  realtime earliest_start = 0.0;
  realtime last_cs_rise = -1000.0;

  // Burst data in both directions
  logic [31:0] words [1024];

  // Cycle of the last address bit, used to place register samples in time
  longint unsigned address_cycle = 0;
  bit busy = 1'b0;

  initial begin
    spi_sck = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    for (int i = 0; i < 1024; i++)
      words[i] = '0;
  end

  // One bit: MOSI set while SCK is low, MISO taken at the rising edge
  task automatic shift_bit(input logic out_bit, output logic in_bit);
    spi_mosi = out_bit;
    #(half_period_ns);
    spi_sck = 1'b1;
    in_bit = spi_miso;
    #(half_period_ns);
    spi_sck = 1'b0;
  endtask

  // A whole transaction. cut_after_bits >= 0 raises spi_cs_n after that many
  // bits; the words of a write come from words[], those of a read go there.
  task automatic transaction(input logic [7:0] command, input logic [15:0] address, input int count,
                             input int cut_after_bits = -1);
    int total_bits;
    int sent;
    logic in_bit;
    logic [31:0] shift_in;
    bit is_read;

    wait (!busy);
    busy = 1'b1;
    is_read = (command == SPI_READ);
    if ($realtime < earliest_start)
      #(earliest_start - $realtime);
    if ($realtime < last_cs_rise + gap_ns)
      #(last_cs_rise + gap_ns - $realtime);

    spi_mosi = command[7];
    spi_cs_n = 1'b0;
    if (lead_ns > half_period_ns)
      #(lead_ns - half_period_ns);
    total_bits = 24 + (is_read ? 8 : 0) + 32 * count;
    if (cut_after_bits >= 0 && cut_after_bits < total_bits)
      total_bits = cut_after_bits;

    sent = 0;
    shift_in = '0;
    for (int b = 0; b < total_bits; b++) begin
      logic out_bit;
      if (b < 8)
        out_bit = command[7 - b];
      else if (b < 24)
        out_bit = address[23 - b];
      else if (is_read)
        out_bit = 1'b0;
      else
        out_bit = words[(b - 24) / 32][31 - (b - 24) % 32];
      shift_bit(out_bit, in_bit);
      if (b == 23) begin
        address_cycle = clk_cycle;
      end
      if (is_read && b >= 32) begin
        shift_in = {shift_in[30:0], in_bit};
        if ((b - 32) % 32 == 31)
          words[(b - 32) / 32] = shift_in;
      end
    end

    #(lag_ns);
    spi_cs_n = 1'b1;
    last_cs_rise = $realtime;
    busy = 1'b0;
  endtask

  // One SCK period with spi_cs_n high, as the host gives another device on
  // the bus
  task automatic clock_deselected();
    wait (!busy);
    busy = 1'b1;
    spi_sck = 1'b1;
    #(half_period_ns);
    spi_sck = 1'b0;
    busy = 1'b0;
  endtask

  task automatic write_word(input logic [15:0] address, input logic [31:0] data);
    words[0] = data;
    transaction(SPI_WRITE, address, 1);
  endtask

  task automatic read_word(input logic [15:0] address, output logic [31:0] data);
    transaction(SPI_READ, address, 1);
    data = words[0];
  endtask

  task automatic read_burst(input logic [15:0] address, input int count);
    transaction(SPI_READ, address, count);
  endtask

  task automatic write_burst(input logic [15:0] address, input int count);
    transaction(SPI_WRITE, address, count);
  endtask

endmodule
