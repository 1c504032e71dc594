// Chip top: the 64-pad ring around the core

module crowberry_rx (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       adc_clk,
  input  wire [9:0] adc_data,
  input  wire       adc_frame,
  input  wire       spi_sck,
  input  wire       spi_cs_n,
  input  wire       spi_mosi,
  output wire       spi_miso,
  output wire       irq,
  input  wire [3:0] scan_in,
  input  wire       scan_en,
  input  wire       test_mode,
  output wire [3:0] scan_out
);

  logic       clk_core;
  logic       rst_n_core;
  logic       adc_clk_core;
  logic [9:0] adc_data_core;
  logic       adc_frame_core;
  logic       spi_sck_core;
  logic       spi_cs_n_core;
  logic       spi_mosi_core;
  logic       spi_miso_core;
  logic       spi_miso_enable;
  logic       irq_core;
  logic [3:0] scan_in_core;
  logic       scan_en_core;
  logic       test_mode_core;

  // West side, ADC bus
  pad_input u_pad_adc_data_0 (
    .pad(adc_data[0]),
    .to_core(adc_data_core[0])
  );

  pad_input u_pad_adc_data_1 (
    .pad(adc_data[1]),
    .to_core(adc_data_core[1])
  );

  pad_input u_pad_adc_data_2 (
    .pad(adc_data[2]),
    .to_core(adc_data_core[2])
  );

  pad_input u_pad_adc_data_3 (
    .pad(adc_data[3]),
    .to_core(adc_data_core[3])
  );

  pad_input u_pad_adc_data_4 (
    .pad(adc_data[4]),
    .to_core(adc_data_core[4])
  );

  pad_input u_pad_adc_data_5 (
    .pad(adc_data[5]),
    .to_core(adc_data_core[5])
  );

  pad_input u_pad_adc_data_6 (
    .pad(adc_data[6]),
    .to_core(adc_data_core[6])
  );

  pad_input u_pad_adc_data_7 (
    .pad(adc_data[7]),
    .to_core(adc_data_core[7])
  );

  pad_input u_pad_adc_data_8 (
    .pad(adc_data[8]),
    .to_core(adc_data_core[8])
  );

  pad_input u_pad_adc_data_9 (
    .pad(adc_data[9]),
    .to_core(adc_data_core[9])
  );

  pad_input u_pad_adc_frame (
    .pad(adc_frame),
    .to_core(adc_frame_core)
  );

  pad_input u_pad_adc_clk (
    .pad(adc_clk),
    .to_core(adc_clk_core)
  );

  (* keep *)
  pad_core_vdd u_pad_vdd_west ();

  (* keep *)
  pad_core_vss u_pad_vss_west ();

  (* keep *)
  pad_io_vdd u_pad_iovdd_west ();

  (* keep *)
  pad_io_vss u_pad_iovss_west ();

  // East side, clock, reset and host
  pad_input u_pad_clk (
    .pad(clk),
    .to_core(clk_core)
  );

  pad_input u_pad_rst_n (
    .pad(rst_n),
    .to_core(rst_n_core)
  );

  pad_input u_pad_spi_sck (
    .pad(spi_sck),
    .to_core(spi_sck_core)
  );

  pad_input u_pad_spi_cs_n (
    .pad(spi_cs_n),
    .to_core(spi_cs_n_core)
  );

  pad_input u_pad_spi_mosi (
    .pad(spi_mosi),
    .to_core(spi_mosi_core)
  );

  pad_tristate u_pad_spi_miso (
    .pad(spi_miso),
    .from_core(spi_miso_core),
    .enable(spi_miso_enable)
  );

  pad_output_strong u_pad_irq (
    .pad(irq),
    .from_core(irq_core)
  );

  (* keep *)
  pad_core_vdd u_pad_vdd_east ();

  (* keep *)
  pad_core_vss u_pad_vss_east ();

  (* keep *)
  pad_io_vdd u_pad_iovdd_east_0 ();

  (* keep *)
  pad_io_vdd u_pad_iovdd_east_1 ();

  (* keep *)
  pad_io_vdd u_pad_iovdd_east_2 ();

  (* keep *)
  pad_io_vdd u_pad_iovdd_east_3 ();

  (* keep *)
  pad_io_vss u_pad_iovss_east_0 ();

  (* keep *)
  pad_io_vss u_pad_iovss_east_1 ();

  (* keep *)
  pad_io_vss u_pad_iovss_east_2 ();

  // North side, scan inputs
  pad_input u_pad_scan_in_0 (
    .pad(scan_in[0]),
    .to_core(scan_in_core[0])
  );

  pad_input u_pad_scan_in_1 (
    .pad(scan_in[1]),
    .to_core(scan_in_core[1])
  );

  pad_input u_pad_scan_in_2 (
    .pad(scan_in[2]),
    .to_core(scan_in_core[2])
  );

  pad_input u_pad_scan_in_3 (
    .pad(scan_in[3]),
    .to_core(scan_in_core[3])
  );

  pad_input u_pad_scan_en (
    .pad(scan_en),
    .to_core(scan_en_core)
  );

  pad_input u_pad_test_mode (
    .pad(test_mode),
    .to_core(test_mode_core)
  );

  (* keep *)
  pad_core_vdd u_pad_vdd_north_0 ();

  (* keep *)
  pad_core_vdd u_pad_vdd_north_1 ();

  (* keep *)
  pad_core_vss u_pad_vss_north_0 ();

  (* keep *)
  pad_core_vss u_pad_vss_north_1 ();

  (* keep *)
  pad_io_vdd u_pad_iovdd_north_0 ();

  (* keep *)
  pad_io_vdd u_pad_iovdd_north_1 ();

  (* keep *)
  pad_io_vdd u_pad_iovdd_north_2 ();

  (* keep *)
  pad_io_vss u_pad_iovss_north_0 ();

  (* keep *)
  pad_io_vss u_pad_iovss_north_1 ();

  (* keep *)
  pad_io_vss u_pad_iovss_north_2 ();

  // South side, scan outputs
  // The chains are stitched in the layout, which replaces these ties and
  // connects scan_in_core to the first flop of each chain. The 16 mA pads keep
  // the last flop of a chain inside the clk period into the 10 pF board load.
  pad_output_strong u_pad_scan_out_0 (
    .pad(scan_out[0]),
    .from_core(1'b0)
  );

  pad_output_strong u_pad_scan_out_1 (
    .pad(scan_out[1]),
    .from_core(1'b0)
  );

  pad_output_strong u_pad_scan_out_2 (
    .pad(scan_out[2]),
    .from_core(1'b0)
  );

  pad_output_strong u_pad_scan_out_3 (
    .pad(scan_out[3]),
    .from_core(1'b0)
  );

  (* keep *)
  pad_core_vdd u_pad_vdd_south_0 ();

  (* keep *)
  pad_core_vdd u_pad_vdd_south_1 ();

  (* keep *)
  pad_core_vss u_pad_vss_south_0 ();

  (* keep *)
  pad_core_vss u_pad_vss_south_1 ();

  (* keep *)
  pad_io_vdd u_pad_iovdd_south_0 ();

  (* keep *)
  pad_io_vdd u_pad_iovdd_south_1 ();

  (* keep *)
  pad_io_vdd u_pad_iovdd_south_2 ();

  (* keep *)
  pad_io_vdd u_pad_iovdd_south_3 ();

  (* keep *)
  pad_io_vss u_pad_iovss_south_0 ();

  (* keep *)
  pad_io_vss u_pad_iovss_south_1 ();

  (* keep *)
  pad_io_vss u_pad_iovss_south_2 ();

  (* keep *)
  pad_io_vss u_pad_iovss_south_3 ();

  // Core
  rx_core u_core (
    .clk(clk_core),
    .rst_n(rst_n_core),
    .adc_clk(adc_clk_core),
    .adc_data(adc_data_core),
    .adc_frame(adc_frame_core),
    .spi_sck(spi_sck_core),
    .spi_cs_n(spi_cs_n_core),
    .spi_mosi(spi_mosi_core),
    .spi_miso(spi_miso_core),
    .spi_miso_enable(spi_miso_enable),
    .irq(irq_core),
    .scan_en(scan_en_core),
    .test_mode(test_mode_core)
  );

endmodule
