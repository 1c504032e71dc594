[
 {
  "leaves": {
   "u_core.u_demod_2.u_packer.blocks_received[3]$_DFFE_PN0P_/Q": 0,
   "u_core.u_demod_3.u_packer.blocks_received[3]$_DFFE_PN0P_/Q": 1,
   "u_core.u_frame_buffer.rd_valid$_DFF_PN0_/Q": 0,
   "u_core.u_frame_buffer.u_sram.sram_rdata_q[11]$_DFF_PN0_/Q": 0,
   "u_core.u_registers.bist_inject_index[3]$_DFFE_PN0P_/Q": 0,
   "u_core.u_registers.bus_rdata[11]$_DFFE_PN0P_/Q": 0,
   "u_core.u_spi.bus_addr[0]$_DFFE_PN0P_/Q": 0,
   "u_core.u_spi.bus_addr[10]$_DFFE_PN0P_/Q": 0,
   "u_core.u_spi.bus_addr[11]$_DFFE_PN0P_/Q": 0,
   "u_core.u_spi.bus_addr[12]$_DFFE_PN0P_/Q": 0,
   "u_core.u_spi.bus_addr[13]$_DFFE_PN0P_/Q": 0,
   "u_core.u_spi.bus_addr[14]$_DFFE_PN0P_/Q": 0,
   "u_core.u_spi.bus_addr[15]$_DFFE_PN0P_/Q": 0,
   "u_core.u_spi.bus_addr[1]$_DFFE_PN0P_/Q": 1,
   "u_core.u_spi.bus_addr[2]$_DFFE_PN0P_/Q": 1,
   "u_core.u_spi.bus_addr[3]$_DFFE_PN0P_/Q": 1,
   "u_core.u_spi.bus_addr[4]$_DFFE_PN0P_/Q": 1,
   "u_core.u_spi.bus_addr[5]$_DFFE_PN0P_/Q": 0,
   "u_core.u_spi.bus_addr[6]$_DFFE_PN0P_/Q": 0,
   "u_core.u_spi.bus_addr[7]$_DFFE_PN0P_/Q": 0,
   "u_core.u_spi.bus_addr[8]$_DFFE_PN0P_/Q": 0,
   "u_core.u_spi.bus_addr[9]$_DFFE_PN0P_/Q": 0,
   "u_core.u_spi.bus_req$_DFF_PN0_/Q": 1,
   "u_core.u_spi.bus_we$_DFFE_PN0P_/Q": 0,
   "u_pad_rst_n.u_cell/p2c": 1,
   "u_pad_test_mode.u_cell/p2c": 1
  },
  "point": "u_core.u_registers.bus_rdata[11]$_DFFE_PN0P_:data"
 }
]