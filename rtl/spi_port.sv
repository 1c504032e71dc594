// SPI mode 0 slave and its crossing to the core clock.
// The shift side runs on SCK and is held in reset while spi_cs_n is high, so
// every transaction is framed from its first rising edge. Each complete write
// word, and each read word to fetch, goes to clk as a request toggle with held
// address, data and command, which only the chip reset clears, so a chip-select
// rise cannot make a phantom or torn request. Read data returns in read_hold
// and is loaded for shifting at the last dummy bit or the last bit of a word,
// where the next word of the burst is requested.
module spi_port (
  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        spi_miso_oe,

  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        scan_en,

  output logic        bus_req,
  output logic        bus_we,
  output logic [15:0] bus_addr,
  output logic [31:0] bus_wdata,
  input  logic [31:0] bus_rdata,
  input  logic        bus_rvalid
);

  localparam logic [7:0] COMMAND_WRITE = 8'h02;
  localparam logic [7:0] COMMAND_READ = 8'h03;

  localparam logic [2:0] PHASE_COMMAND = 3'd0;
  localparam logic [2:0] PHASE_ADDRESS = 3'd1;
  localparam logic [2:0] PHASE_DUMMY = 3'd2;
  localparam logic [2:0] PHASE_DATA = 3'd3;
  localparam logic [2:0] PHASE_IGNORE = 3'd4;

  // Shift side. The chip reset clears it as well, because chip select can sit
  // high from power-on without an edge for a simulator to act on.
  logic shift_reset;

  assign shift_reset = spi_cs_n || !core_rst_n;

  logic [2:0]  phase;
  logic [4:0]  bit_count;
  logic [30:0] mosi_shift;
  logic [31:0] mosi_word;
  logic        write_command;
  logic [15:0] word_address;
  logic [31:0] miso_shift;

  assign mosi_word = {mosi_shift, spi_mosi};

  logic command_end;
  logic address_end;
  logic dummy_end;
  logic word_end;

  assign command_end = (phase == PHASE_COMMAND) && (bit_count == 5'd7);
  assign address_end = (phase == PHASE_ADDRESS) && (bit_count == 5'd15);
  assign dummy_end = (phase == PHASE_DUMMY) && (bit_count == 5'd7);
  assign word_end = (phase == PHASE_DATA) && (bit_count == 5'd31);

  always_ff @(posedge spi_sck or posedge shift_reset) begin
    if (shift_reset) begin
      phase <= PHASE_COMMAND;
      bit_count <= 5'd0;
      mosi_shift <= 31'd0;
      write_command <= 1'b0;
    end else begin
      mosi_shift <= mosi_word[30:0];
      bit_count <= bit_count + 5'd1;
      if (command_end) begin
        bit_count <= 5'd0;
        write_command <= (mosi_word[7:0] == COMMAND_WRITE);
        if ((mosi_word[7:0] == COMMAND_WRITE) || (mosi_word[7:0] == COMMAND_READ)) begin
          phase <= PHASE_ADDRESS;
        end else begin
          phase <= PHASE_IGNORE;
        end
      end
      if (address_end) begin
        bit_count <= 5'd0;
        if (write_command) begin
          phase <= PHASE_DATA;
        end else begin
          phase <= PHASE_DUMMY;
        end
      end
      if (dummy_end) begin
        bit_count <= 5'd0;
        phase <= PHASE_DATA;
      end
      if (phase == PHASE_IGNORE) begin
        bit_count <= 5'd0;
      end
    end
  end

  // Request points
  logic read_fetch;
  logic write_request;
  logic read_request;
  logic request;

  assign read_fetch = !write_command && (dummy_end || word_end);
  assign write_request = write_command && word_end;
  assign read_request = (!write_command && address_end) || read_fetch;
  assign request = write_request || read_request;

  // word_address is the address of the next request
  always_ff @(posedge spi_sck or posedge shift_reset) begin
    if (shift_reset) begin
      word_address <= 16'd0;
    end else if (address_end) begin
      if (write_command) begin
        word_address <= mosi_word[15:0];
      end else begin
        word_address <= mosi_word[15:0] + 16'd1;
      end
    end else if (request) begin
      word_address <= word_address + 16'd1;
    end
  end

  // Read shift register, loaded from read_hold
  logic [31:0] read_hold;

  always_ff @(posedge spi_sck or posedge shift_reset) begin
    if (shift_reset) begin
      miso_shift <= 32'd0;
    end else if (read_fetch) begin
      miso_shift <= read_hold;
    end else begin
      miso_shift <= {miso_shift[30:0], 1'b0};
    end
  end

  // MISO launched on the falling edge
  logic miso_q;

  always_ff @(negedge spi_sck or posedge shift_reset) begin
    if (shift_reset) begin
      miso_q <= 1'b0;
    end else begin
      miso_q <= miso_shift[31];
    end
  end

  assign spi_miso = miso_q;
  assign spi_miso_oe = !spi_cs_n;

  // Crossing registers, SPI side
  logic [15:0] held_addr;
  logic [31:0] held_wdata;
  logic        held_command;
  logic        req_toggle;

  always_ff @(posedge spi_sck or negedge core_rst_n) begin
    if (!core_rst_n) begin
      held_addr <= 16'd0;
      held_command <= 1'b0;
      req_toggle <= 1'b0;
    end else if (request) begin
      if (!write_command && address_end) begin
        held_addr <= mosi_word[15:0];
      end else begin
        held_addr <= word_address;
      end
      held_command <= write_command;
      req_toggle <= !req_toggle;
    end
  end

  always_ff @(posedge spi_sck or negedge core_rst_n) begin
    if (!core_rst_n) begin
      held_wdata <= 32'd0;
    end else if (write_request) begin
      held_wdata <= mosi_word;
    end
  end

  // Crossing receiver, clk side
  logic request_sync;
  logic request_seen;
  logic request_edge;

  sync_2ff u_request_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (req_toggle),
    .q     (request_sync)
  );

  assign request_edge = request_sync ^ request_seen;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      request_seen <= 1'b0;
      bus_req <= 1'b0;
    end else begin
      request_seen <= request_sync;
      bus_req <= request_edge;
    end
  end

  // Receive clock, open in the cycle a request is taken or answered. The
  // synchronizer and the edge detector above must see every edge, so they stay
  // on clk. The gate is also open during the chip reset, because a simulator
  // that starts with core_rst_n low sees no reset edge and needs a clock edge.
  logic receive_clk;

  clock_gate u_receive_gate (
    .clk(clk),
    .enable(request_edge || bus_rvalid || !core_rst_n),
    .scan_en(scan_en),
    .gclk(receive_clk)
  );

  // Held values are stable for microseconds around the toggle, so they are
  // copied here without synchronizers.
  always_ff @(posedge receive_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bus_we <= 1'b0;
      bus_addr <= 16'd0;
      bus_wdata <= 32'd0;
    end else if (request_edge) begin
      bus_we <= held_command;
      bus_addr <= held_addr;
      bus_wdata <= held_wdata;
    end
  end

  always_ff @(posedge receive_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_hold <= 32'd0;
    end else if (bus_rvalid) begin
      read_hold <= bus_rdata;
    end
  end

endmodule
