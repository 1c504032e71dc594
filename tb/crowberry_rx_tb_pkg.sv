// Register map, air format and case files shared by the testbench modules
package crowberry_rx_tb_pkg;

  // Register page
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL = 16'h0001;
  localparam logic [15:0] ADDR_STATUS = 16'h0002;
  localparam logic [15:0] ADDR_IRQ_STATUS = 16'h0003;
  localparam logic [15:0] ADDR_IRQ_MASK = 16'h0004;
  localparam logic [15:0] ADDR_SLOT_STATUS = 16'h0005;
  localparam logic [15:0] ADDR_SLOT_RELEASE = 16'h0006;
  localparam logic [15:0] ADDR_BIST_CONTROL = 16'h0007;
  localparam logic [15:0] ADDR_BIST_STATUS = 16'h0008;
  localparam logic [15:0] ADDR_DEC_BUSY_CYCLES = 16'h0009;
  localparam logic [15:0] ADDR_FRAME_BUFFER = 16'h1000;

  function automatic logic [15:0] channel_sync_word_address(int channel);
    return 16'h0010 + 16'(4 * channel);
  endfunction

  function automatic logic [15:0] channel_config_address(int channel);
    return 16'h0011 + 16'(4 * channel);
  endfunction

  function automatic logic [15:0] channel_status_address(int channel);
    return 16'h0012 + 16'(4 * channel);
  endfunction

  function automatic logic [15:0] slot_address(int slot);
    return ADDR_FRAME_BUFFER + 16'(128 * slot);
  endfunction

  // CONTROL fields
  localparam int CONTROL_CHANNEL_RESET = 4;
  localparam int CONTROL_DECODER_RESET = 8;
  localparam int CONTROL_ADC_RESET = 9;
  localparam logic [31:0] CONTROL_ALL_RESETS = 32'h0000_03F0;

  // STATUS fields
  localparam int STATUS_DECODER_BUSY = 8;
  localparam int STATUS_BIST_RUNNING = 13;
  localparam int STATUS_ADC_IN_RESET = 14;

  // IRQ_STATUS and IRQ_MASK bits
  localparam int IRQ_PAYLOAD_READY = 0;
  localparam int IRQ_FB_OVERFLOW = 5;
  localparam int IRQ_FRAME_ERROR = 6;
  localparam int IRQ_BIST_DONE = 7;
  localparam int IRQ_DECODER_STALL = 8;
  localparam logic [31:0] IRQ_ALL = 32'h0000_01FF;

  // BIST_CONTROL and BIST_STATUS
  localparam int BIST_START = 0;
  localparam int BIST_INJECT = 4;
  localparam int BIST_RUNNING = 0;
  localparam int BIST_DONE = 1;
  localparam int BIST_REFUSED = 2;
  localparam int BIST_FAIL = 3;

  // Reset values
  localparam logic [15:0] ID_MARK = 16'hCB52;
  localparam logic [7:0] ID_VERSION = 8'h01;
  localparam logic [31:0] SYNC_WORD_RESET = 32'h1ACF_FC1D;
  localparam logic [5:0] SYNC_THRESHOLD_RESET = 6'd3;
  localparam logic [7:0] ENERGY_THRESHOLD_RESET = 8'h20;
  localparam logic [3:0] SOFT_SHIFT_RESET = 4'd6;

  // SPI commands
  localparam logic [7:0] SPI_WRITE = 8'h02;
  localparam logic [7:0] SPI_READ = 8'h03;

  // Air format
  localparam int PREAMBLE_SYMBOLS = 32;
  localparam int SYNC_SYMBOLS = 32;
  localparam int CODE_BITS = 4096;
  localparam int SAMPLES_PER_SYMBOL = 8;
  localparam real SAMPLE_RATE_HZ = 3.6e6;
  localparam real DEVIATION_HZ = 112.5e3;
  localparam real GAUSSIAN_BT = 0.5;

  // Faults the ADC bus driver can put into one frame
  typedef enum int {FAULT_NONE, FAULT_EXTRA_MARK, FAULT_MISSING_MARK, FAULT_SHORT_FRAME} frame_fault_t;

  // Payload layout
  localparam int PAYLOAD_WORDS = 102;
  localparam int PAYLOAD_BITS = 57 * 57;
  localparam int CASE_COUNT = 16;

  // Reset rules at the ports
  localparam real RESET_LOW_MIN_NS = 100.0;
  localparam real CS_AFTER_RESET_NS = 200.0;

  // One codeword and its payload, as the model wrote them
  class block_case;
    logic [63:0] rows [64];
    logic [31:0] payload [PAYLOAD_WORDS];

    function automatic bit code_bit(int n);
      return rows[n / 64][n % 64];
    endfunction

    // The payload must be the information part of the codeword, and every row
    // an even-weight word, so a file that is missing or garbled fails here.
    function automatic int consistency_errors();
      int errors = 0;
      for (int r = 0; r < 64; r++) begin
        if ($isunknown(rows[r]) || ^rows[r] !== 1'b0)
          errors++;
      end
      for (int n = 0; n < PAYLOAD_WORDS * 32; n++) begin
        logic expected;
        expected = (n < PAYLOAD_BITS) ? rows[n / 57][n % 57] : 1'b0;
        if (payload[n / 32][n % 32] !== expected)
          errors++;
      end
      return errors;
    endfunction
  endclass

  // Small generator for noise and random data, kept apart from $urandom so a
  // run's stimulus stays the same whatever seed the simulator starts with.
  class xorshift;
    logic [31:0] state;

    function new(logic [31:0] seed);
      state = (seed == 0) ? 32'h1234_5678 : seed;
    endfunction

    function automatic logic [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    function automatic real uniform();
      return (real'(next()) + 0.5) / 4294967296.0;
    endfunction

    function automatic real gaussian();
      return $sqrt(-2.0 * $ln(uniform())) * $cos(6.283185307179586 * uniform());
    endfunction
  endclass

endpackage
