# crowberry_rx abstract, written by make views (flow/views.tcl) from the final layout
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO crowberry_rx
  FOREIGN crowberry_rx 0 0 ;
  CLASS BLOCK ;
  SIZE 2934 BY 2934 ;
  PIN adc_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 1357 140 1427 ;
    END
  END adc_clk
  PIN adc_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 662 140 732 ;
    END
  END adc_data[0]
  PIN adc_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 801 140 871 ;
    END
  END adc_data[1]
  PIN adc_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 940 140 1010 ;
    END
  END adc_data[2]
  PIN adc_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 1079 140 1149 ;
    END
  END adc_data[3]
  PIN adc_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 1218 140 1288 ;
    END
  END adc_data[4]
  PIN adc_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 1635 140 1705 ;
    END
  END adc_data[5]
  PIN adc_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 1774 140 1844 ;
    END
  END adc_data[6]
  PIN adc_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 1913 140 1983 ;
    END
  END adc_data[7]
  PIN adc_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 2052 140 2122 ;
    END
  END adc_data[8]
  PIN adc_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 2191 140 2261 ;
    END
  END adc_data[9]
  PIN adc_frame
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 1496 140 1566 ;
    END
  END adc_frame
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  2794 1496 2864 1566 ;
    END
  END clk
  PIN irq
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  2794 662 2864 732 ;
    END
  END irq
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  2794 1774 2864 1844 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  1496 2794 1566 2864 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  940 2794 1010 2864 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  1079 2794 1149 2864 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  1218 2794 1288 2864 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  1357 2794 1427 2864 ;
    END
  END scan_in[3]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  1218 70 1288 140 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  1357 70 1427 140 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  1496 70 1566 140 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  1635 70 1705 140 ;
    END
  END scan_out[3]
  PIN spi_cs_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  2794 1079 2864 1149 ;
    END
  END spi_cs_n
  PIN spi_miso
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  2794 801 2864 871 ;
    END
  END spi_miso
  PIN spi_mosi
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  2794 940 2864 1010 ;
    END
  END spi_mosi
  PIN spi_sck
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  2794 1218 2864 1288 ;
    END
  END spi_sck
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  1635 2794 1705 2864 ;
    END
  END test_mode
  PIN IOVDD
    DIRECTION INPUT ;
    USE POWER ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 384 140 454 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  2330 70 2400 140 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  1774 70 1844 140 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  940 70 1010 140 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  384 70 454 140 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  2330 2794 2400 2864 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  1774 2794 1844 2864 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  384 2794 454 2864 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  2794 2469 2864 2539 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  2794 2191 2864 2261 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  2794 1913 2864 1983 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  2794 384 2864 454 ;
    END
  END IOVDD
  PIN IOVSS
    DIRECTION INPUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 2469 140 2539 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  2469 70 2539 140 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  1913 70 1983 140 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  1079 70 1149 140 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  523 70 593 140 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  2469 2794 2539 2864 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  2191 2794 2261 2864 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  523 2794 593 2864 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  2794 2330 2864 2400 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  2794 2052 2864 2122 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  2794 523 2864 593 ;
    END
  END IOVSS
  PIN VDD
    DIRECTION INPUT ;
    USE POWER ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 2330 140 2400 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  2052 70 2122 140 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  662 70 732 140 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  1913 2794 1983 2864 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  662 2794 732 2864 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  2794 1635 2864 1705 ;
    END
  END VDD
  PIN VSS
    DIRECTION INPUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 523 140 593 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  2191 70 2261 140 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  801 70 871 140 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  2052 2794 2122 2864 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  801 2794 871 2864 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  2794 1357 2864 1427 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
     RECT  0 0 2934 2934 ;
    LAYER Metal2 ;
     RECT  0 0 2934 2934 ;
    LAYER Metal3 ;
     RECT  0 0 2934 2934 ;
    LAYER Metal4 ;
     RECT  0 0 2934 2934 ;
    LAYER Metal5 ;
     RECT  0 0 2934 2934 ;
    LAYER TopMetal1 ;
     RECT  0 0 2934 2934 ;
    LAYER TopMetal2 ;
     RECT  70 70 2864 2864 ;
  END
END crowberry_rx
END LIBRARY
