// Self-checking chip testbench; +test=NAME selects the run
module crowberry_rx_tb;
  import crowberry_rx_tb_pkg::*;
  timeunit 1ns;
  timeprecision 1ps;

  // Ports of the chip
  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  wire        adc_clk;
  wire  [9:0] adc_data;
  wire        adc_frame;
  wire        spi_sck;
  wire        spi_cs_n;
  wire        spi_mosi;
  wire        spi_miso;
  wire        irq;
  logic [3:0] scan_in = 4'b0000;
  logic       scan_en = 1'b0;
  logic       test_mode = 1'b0;
  wire  [3:0] scan_out;

  longint unsigned clk_cycle = 0;
  real period_ns = 8.68;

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

  adc_bus_driver adc (
    .adc_clk   (adc_clk),
    .adc_data  (adc_data),
    .adc_frame (adc_frame),
    .clk_cycle (clk_cycle)
  );

  spi_master spi (
    .spi_sck   (spi_sck),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .clk_cycle (clk_cycle)
  );

  irq_monitor irq_watch (
    .clk       (clk),
    .irq       (irq),
    .clk_cycle (clk_cycle)
  );

  // Core clock from +period_ns
  real clk_half_ns = 4.34;

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns))
      clk_half_ns = period_ns / 2.0;
    forever begin
      #(clk_half_ns);
      clk = ~clk;
    end
  end

  always @(posedge clk)
    clk_cycle <= clk_cycle + 1;

  // Checks
  int errors = 0;
  string test_name = "workload";

  function automatic void fail(string message);
    errors++;
    $display("ERROR at %0.1f ns: %s", $realtime, message);
  endfunction

  function automatic void expect_equal(string what, logic [31:0] got, logic [31:0] expected);
    if (got !== expected)
      fail($sformatf("%s is 0x%08h, expected 0x%08h", what, got, expected));
  endfunction

  function automatic void expect_true(bit condition, string message);
    if (!condition)
      fail(message);
  endfunction

  // Case files
  block_case cases [CASE_COUNT];
  logic [63:0] file_rows [64];
  logic [31:0] file_payload [PAYLOAD_WORDS];

  task automatic load_cases();
    for (int n = 0; n < CASE_COUNT; n++) begin
      string codeword_file;
      string payload_file;
      int problems;
      cases[n] = new();
      for (int r = 0; r < 64; r++)
        file_rows[r] = '0;
      for (int w = 0; w < PAYLOAD_WORDS; w++)
        file_payload[w] = 32'hDEAD_BEEF;
      codeword_file = $sformatf("tests/cases/codeword_%02d.hex", n);
      payload_file = $sformatf("tests/cases/payload_%02d.hex", n);
      $readmemh(codeword_file, file_rows);
      $readmemh(payload_file, file_payload);
      cases[n].rows = file_rows;
      cases[n].payload = file_payload;
      problems = cases[n].consistency_errors();
      if (problems != 0)
        fail($sformatf("%s and %s disagree in %0d places (missing or damaged)", codeword_file, payload_file, problems));
    end
  endtask

  // Random blocks from the model and the decoder's exact payload for each,
  // sent without bit errors at full scale. Their payload depends on every
  // step of the decoder's arithmetic, unlike a codeword's.
  localparam int NOISE_CASE_COUNT = 2;
  block_case noise_cases [NOISE_CASE_COUNT];

  task automatic load_noise_cases();
    for (int n = 0; n < NOISE_CASE_COUNT; n++) begin
      string block_file;
      string payload_file;
      int problems;
      noise_cases[n] = new();
      for (int r = 0; r < 64; r++)
        file_rows[r] = 64'hDEAD_BEEF_DEAD_BEEF;
      for (int w = 0; w < PAYLOAD_WORDS; w++)
        file_payload[w] = 32'hDEAD_BEEF;
      block_file = $sformatf("tests/cases/noise_%02d.hex", n);
      payload_file = $sformatf("tests/cases/noise_payload_%02d.hex", n);
      $readmemh(block_file, file_rows);
      $readmemh(payload_file, file_payload);
      noise_cases[n].rows = file_rows;
      noise_cases[n].payload = file_payload;

      // A short file leaves the fill pattern, which also sets the payload's
      // unused top bits
      problems = 0;
      for (int r = 0; r < 64; r++)
        problems += int'($isunknown(file_rows[r]) || file_rows[r] == 64'hDEAD_BEEF_DEAD_BEEF);
      for (int w = 0; w < PAYLOAD_WORDS; w++)
        problems += int'($isunknown(file_payload[w]) || file_payload[w] == 32'hDEAD_BEEF);
      problems += int'((file_payload[PAYLOAD_WORDS - 1] >> (PAYLOAD_BITS % 32)) != 0);
      if (problems != 0)
        fail($sformatf("%s or %s is missing or damaged in %0d places", block_file, payload_file, problems));
    end
  endtask

  // Register access
  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    spi.read_word(address, data);
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    spi.write_word(address, data);
  endtask

  task automatic expect_register(input string what, input logic [15:0] address, input logic [31:0] mask,
                                 input logic [31:0] expected);
    logic [31:0] value;
    read_register(address, value);
    expect_equal(what, value & mask, expected & mask);
  endtask

  task automatic wait_clk_cycles(input longint unsigned count);
    #(real'(count) * period_ns);
  endtask

  // Chip reset at a given length; spi_cs_n stays high throughout and for
  // 200 ns after, which the SPI task enforces through earliest_start.
  task automatic chip_reset(input real low_ns);
    wait (!spi.busy);
    rst_n = 1'b0;
    #(low_ns);
    rst_n = 1'b1;
    spi.earliest_start = $realtime + CS_AFTER_RESET_NS;
    slot_held = '{0, 0, 0, 0};
    slot_noted = '{0, 0, 0, 0};
    ready_slots.delete();
    next_word = 0;
  endtask

  // Reset at power-up: rst_n is low from time zero. A simulator applies an
  // asynchronous reset only on an edge, and the SPI side's crossing registers
  // see none while SCK is idle, so SCK runs one period with spi_cs_n high
  // inside the reset. A chip in silicon needs no edge.
  task automatic power_on_reset(input real low_ns);
    rst_n = 1'b0;
    #(10.0);
    spi.clock_deselected();
    #(low_ns - 10.0 - spi.half_period_ns);
    rst_n = 1'b1;
    spi.earliest_start = $realtime + CS_AFTER_RESET_NS;
  endtask

  int decoder_lanes = 0;

  task automatic read_id();
    logic [31:0] value;
    read_register(ADDR_ID, value);
    expect_equal("ID[31:8]", {8'h00, value[31:8]}, {8'h00, ID_MARK, ID_VERSION});
    decoder_lanes = int'(value[3:0]);
    expect_true(decoder_lanes == 1 || decoder_lanes == 2, $sformatf("ID reports %0d decoder lanes", decoder_lanes));
  endtask

  // Reset values of the register page, read in two bursts
  task automatic expect_register_defaults(input string when);
    spi.read_burst(ADDR_ID, 10);
    expect_equal({when, ": ID[31:8]"}, {8'h00, spi.words[0][31:8]}, {8'h00, ID_MARK, ID_VERSION});
    expect_equal({when, ": CONTROL"}, spi.words[1], 32'h0);
    expect_equal({when, ": STATUS"}, spi.words[2] & 32'hFFFF_BF00, 32'h0);
    expect_equal({when, ": IRQ_STATUS"}, spi.words[3] & ~(32'h1 << IRQ_FRAME_ERROR), 32'h0);
    expect_equal({when, ": IRQ_MASK"}, spi.words[4], 32'h0);
    expect_equal({when, ": SLOT_STATUS"}, spi.words[5], 32'h0);
    expect_equal({when, ": SLOT_RELEASE"}, spi.words[6], 32'h0);
    expect_equal({when, ": BIST_CONTROL"}, spi.words[7], 32'h0);
    expect_equal({when, ": BIST_STATUS"}, spi.words[8], 32'h0);
    expect_equal({when, ": DEC_BUSY_CYCLES"}, spi.words[9], 32'h0);
    spi.read_burst(channel_sync_word_address(0), 16);
    for (int ch = 0; ch < 4; ch++) begin
      expect_equal($sformatf("%s: CH_SYNC_WORD[%0d]", when, ch), spi.words[4 * ch], SYNC_WORD_RESET);
      expect_equal($sformatf("%s: CH_CONFIG[%0d]", when, ch), spi.words[4 * ch + 1],
                   {12'h000, SOFT_SHIFT_RESET, ENERGY_THRESHOLD_RESET, 2'b00, SYNC_THRESHOLD_RESET});
      expect_equal($sformatf("%s: CH_STATUS[%0d] blocks", when, ch), spi.words[4 * ch + 2] & 32'h0000_FF04, 32'h0);
      expect_equal($sformatf("%s: reserved 0x%02h", when, 19 + 4 * ch), spi.words[4 * ch + 3], 32'h0);
    end
  endtask

  // Channel settings
  task automatic configure_channel(input int ch, input int sync_threshold, input int energy_threshold);
    write_register(channel_config_address(ch), {16'h0000, 8'(energy_threshold), 2'b00, 6'(sync_threshold)});
  endtask

  // With soft_shift 0 the soft bit is the filter output clamped to 7, so at
  // good SNR every soft value is exactly +7 or -7, as the model assumes for
  // the noise cases.
  task automatic set_full_scale(input int ch);
    write_register(channel_config_address(ch), {12'h000, 4'd0, ENERGY_THRESHOLD_RESET, 2'b00, SYNC_THRESHOLD_RESET});
  endtask

  // Blocks on air and what must come back
  typedef struct {
    int channel;
    int case_number;
    int noise_number;
    bit must_deliver;
    int mark_number;
    bit delivered;
    bit timed;
    longint unsigned ready_cycle;
    realtime ready_time;
  } sent_block_t;

  sent_block_t blocks [$];
  int marks_queued [4] = '{0, 0, 0, 0};
  logic [31:0] sync_words [4] = '{SYNC_WORD_RESET, SYNC_WORD_RESET, SYNC_WORD_RESET, SYNC_WORD_RESET};

  // Code bits sent inverted. At this SNR the demodulator gives confident
  // wrong soft values for them, so the decoder has to correct every block.
  // Each case gets 12 single errors, 4 pairs in a row and 4 pairs in a
  // column (28 bits). The model decodes this pattern of every case to its
  // payload at full scale and with the other soft values drawn from 5 to 7
  // at random, but not always once they go down to 3.
  localparam int SINGLE_ERRORS = 12;
  localparam int PAIRED_ERRORS = 4;
  localparam logic [31:0] ERROR_SEED = 32'h00C0_EA00;

  function automatic block_case with_errors(int case_number);
    block_case sent;
    xorshift picker;
    bit flipped [CODE_BITS];
    sent = new();
    sent.rows = cases[case_number].rows;
    sent.payload = cases[case_number].payload;
    picker = new(ERROR_SEED + 32'(case_number));
    for (int n = 0; n < CODE_BITS; n++)
      flipped[n] = 1'b0;
    for (int k = 0; k < SINGLE_ERRORS + 2 * PAIRED_ERRORS; k++) begin
      int position;
      int partner;
      bit placed;
      placed = 1'b0;
      while (!placed) begin
        position = int'(picker.next() % CODE_BITS);
        if (k < SINGLE_ERRORS)
          partner = -1;
        else if (k < SINGLE_ERRORS + PAIRED_ERRORS)
          partner = (position % 64 == 63) ? position - 1 : position + 1;
        else
          partner = (position / 64 == 63) ? position - 64 : position + 64;
        if (!flipped[position] && (partner < 0 || !flipped[partner])) begin
          flipped[position] = 1'b1;
          if (partner >= 0)
            flipped[partner] = 1'b1;
          placed = 1'b1;
        end
      end
    end
    for (int n = 0; n < CODE_BITS; n++) begin
      if (flipped[n])
        sent.rows[n / 64][n % 64] = ~sent.rows[n / 64][n % 64];
    end
    return sent;
  endfunction

  function automatic void note_block(int ch, int case_number, int noise_number, bit must_deliver);
    sent_block_t entry;
    marks_queued[ch]++;
    entry.channel = ch;
    entry.case_number = case_number;
    entry.noise_number = noise_number;
    entry.must_deliver = must_deliver;
    entry.mark_number = marks_queued[ch];
    entry.delivered = 1'b0;
    entry.timed = 1'b0;
    entry.ready_cycle = 0;
    entry.ready_time = 0.0;
    blocks.push_back(entry);
  endfunction

  // Case -1 sends random bits whose payload is not checked
  task automatic send_block(input int ch, input int case_number, input int lead_symbols, input bit must_deliver);
    adc.send_silence(ch, lead_symbols);
    if (case_number >= 0)
      adc.send_block(ch, with_errors(case_number), sync_words[ch], 8);
    else
      adc.send_noise_block(ch, sync_words[ch], 8);
    note_block(ch, case_number, -1, must_deliver);
  endtask

  // A noise case goes out without bit errors, as the model decoded it
  task automatic send_noise_case(input int ch, input int noise_number, input int lead_symbols, input bit must_deliver);
    adc.send_silence(ch, lead_symbols);
    adc.send_block(ch, noise_cases[noise_number], sync_words[ch], 8);
    note_block(ch, -1, noise_number, must_deliver);
  endtask

  function automatic string block_name(sent_block_t block);
    if (block.noise_number >= 0)
      return $sformatf("noise case %0d", block.noise_number);
    return $sformatf("case %0d", block.case_number);
  endfunction

  // Latest end of the blocks sent so far on the given channels
  task automatic wait_block_ends(input logic [3:0] channels);
    for (int ch = 0; ch < 4; ch++) begin
      if (channels[ch])
        wait (adc.mark_count[ch] >= marks_queued[ch]);
    end
  endtask

  function automatic longint unsigned block_end_cycle(int index);
    return adc.mark_cycle[blocks[index].channel][blocks[index].mark_number - 1];
  endfunction

  // Payload collection. Only payload_ready is unmasked while this runs, and
  // slots are read in short bursts with irq served in between, so each
  // payload gets its own irq rise and its own ready cycle.
  localparam int CHUNK_WORDS = 8;

  typedef struct {
    int slot;
    int channel;
    bit timed;
    longint unsigned ready_cycle;
    realtime ready_time;
  } ready_slot_t;

  bit slot_held [4] = '{0, 0, 0, 0};
  bit slot_noted [4] = '{0, 0, 0, 0};
  ready_slot_t ready_slots [$];
  int payloads_taken = 0;
  longint unsigned worst_latency = 0;
  int check_words = PAYLOAD_WORDS;

  // Words of the slot being read, and which of them are read at all
  logic [31:0] slot_words [PAYLOAD_WORDS];
  bit word_wanted [PAYLOAD_WORDS];
  int next_word = 0;

  function automatic void choose_words();
    for (int w = 0; w < PAYLOAD_WORDS; w++)
      word_wanted[w] = (check_words >= PAYLOAD_WORDS) || (w < check_words / 2) ||
                       (w >= PAYLOAD_WORDS - (check_words - check_words / 2));
  endfunction

  // Matches the words read to the oldest outstanding block of the channel.
  // A block that need not be delivered may be skipped.
  task automatic finish_slot(input ready_slot_t entry, input bit release_slot);
    int chosen;
    int read_count;
    chosen = -1;
    read_count = 0;
    for (int w = 0; w < PAYLOAD_WORDS; w++)
      read_count += word_wanted[w];
    for (int b = 0; b < blocks.size() && chosen < 0; b++) begin
      int wrong;
      if (blocks[b].channel != entry.channel || blocks[b].delivered)
        continue;
      wrong = 0;
      for (int w = 0; w < PAYLOAD_WORDS; w++) begin
        if (!word_wanted[w])
          continue;
        if (blocks[b].noise_number >= 0)
          wrong += $countones(slot_words[w] ^ noise_cases[blocks[b].noise_number].payload[w]);
        else if (blocks[b].case_number >= 0)
          wrong += $countones(slot_words[w] ^ cases[blocks[b].case_number].payload[w]);
      end
      if (wrong == 0 || blocks[b].must_deliver) begin
        chosen = b;
        if (wrong != 0)
          fail($sformatf("slot %0d, channel %0d: payload of %s has %0d wrong bits in %0d words read",
                         entry.slot, entry.channel, block_name(blocks[b]), wrong, read_count));
      end
    end

    if (chosen < 0) begin
      fail($sformatf("slot %0d holds a payload of channel %0d that matches no block sent", entry.slot, entry.channel));
    end else begin
      blocks[chosen].delivered = 1'b1;
      blocks[chosen].timed = entry.timed;
      blocks[chosen].ready_cycle = entry.ready_cycle;
      blocks[chosen].ready_time = entry.ready_time;
      if (entry.timed && entry.ready_cycle > block_end_cycle(chosen)) begin
        longint unsigned latency;
        latency = entry.ready_cycle - block_end_cycle(chosen);
        if (latency > worst_latency)
          worst_latency = latency;
        $display("payload: channel %0d %s in slot %0d, %0d cycles after its last symbol", entry.channel,
                 block_name(blocks[chosen]), entry.slot, latency);
      end else begin
        $display("payload: channel %0d %s in slot %0d, not timed", entry.channel, block_name(blocks[chosen]),
                 entry.slot);
      end
    end
    payloads_taken++;

    slot_noted[entry.slot] = 1'b0;
    if (release_slot)
      write_register(ADDR_SLOT_RELEASE, 32'h1 << entry.slot);
    else
      slot_held[entry.slot] = 1'b1;
  endtask

  // One pass over an irq: clear payload_ready first, so a payload finished
  // later raises irq again, then note the slots that turned ready.
  task automatic serve_irq();
    logic [31:0] slots;
    write_register(ADDR_IRQ_STATUS, 32'h1 << IRQ_PAYLOAD_READY);
    read_register(ADDR_SLOT_STATUS, slots);
    for (int s = 0; s < 4; s++) begin
      if (slots[s] && !slot_held[s] && !slot_noted[s]) begin
        ready_slot_t entry;
        entry.slot = s;
        entry.channel = int'(slots[8 + 2 * s +: 2]);
        if (irq_watch.rise_cycle.size() > 0) begin
          entry.ready_cycle = irq_watch.rise_cycle.pop_front();
          entry.ready_time = irq_watch.rise_time.pop_front();
          entry.timed = 1'b1;
        end else begin
          entry.ready_cycle = clk_cycle;
          entry.ready_time = $realtime;
          entry.timed = 1'b0;
        end
        slot_noted[s] = 1'b1;
        ready_slots.push_back(entry);
      end
    end
  endtask

  // One step of collection: serve irq, else read the next burst of the
  // oldest ready slot. Returns 1 when a slot was finished.
  task automatic collect_step(input bit release_slot, input bit keep_reading, output bit finished);
    finished = 1'b0;
    if (irq) begin
      serve_irq();
    end else if (ready_slots.size() > 0) begin
      int count;
      if (next_word == 0)
        choose_words();
      while (next_word < PAYLOAD_WORDS && !word_wanted[next_word])
        next_word++;
      count = 0;
      while (next_word + count < PAYLOAD_WORDS && count < CHUNK_WORDS && word_wanted[next_word + count])
        count++;
      if (count > 0) begin
        spi.read_burst(slot_address(ready_slots[0].slot) + 16'(next_word), count);
        for (int i = 0; i < count; i++)
          slot_words[next_word + i] = spi.words[i];
        next_word += count;
      end
      while (next_word < PAYLOAD_WORDS && !word_wanted[next_word])
        next_word++;
      if (next_word >= PAYLOAD_WORDS) begin
        finish_slot(ready_slots.pop_front(), release_slot);
        next_word = 0;
        finished = 1'b1;
      end
    end else if (keep_reading) begin
      spi.read_burst(slot_address(0), 4);
    end else begin
      #(500.0);
    end
  endtask

  // Collects payloads until count have arrived or the time is up. With
  // keep_reading, the frame buffer is read between interrupts as well.
  task automatic collect_payloads(input int count, input real timeout_us, input bit release_slot,
                                  input bit keep_reading, output int got);
    realtime deadline;
    bit finished;
    deadline = $realtime + timeout_us * 1000.0;
    got = 0;
    while (got < count && $realtime < deadline) begin
      collect_step(release_slot, keep_reading, finished);
      got += int'(finished);
    end
  endtask

  // Collects payloads until the decoder is idle with an empty queue
  task automatic collect_until_idle(input real timeout_us);
    realtime deadline;
    logic [31:0] status;
    bit finished;
    deadline = $realtime + timeout_us * 1000.0;
    while ($realtime < deadline) begin
      if (irq || ready_slots.size() > 0) begin
        collect_step(1'b1, 1'b0, finished);
      end else begin
        read_register(ADDR_STATUS, status);
        if (!status[STATUS_DECODER_BUSY] && status[12:9] == 0 && !irq)
          break;
        #(20000.0);
      end
    end
    expect_true($realtime < deadline, "decoder still busy at the end of collection");
  endtask

  // Blocks that had to come back and did not
  task automatic expect_all_delivered(input string phase);
    for (int b = 0; b < blocks.size(); b++) begin
      if (blocks[b].must_deliver && !blocks[b].delivered)
        fail($sformatf("%s: block of channel %0d (%s) was never delivered", phase, blocks[b].channel,
                       block_name(blocks[b])));
    end
  endtask

  task automatic forget_blocks();
    blocks.delete();
  endtask

  // Common start: adc bus running, chip reset at its minimum, ID read
  task automatic power_up();
    adc.running = 1'b1;
    power_on_reset(RESET_LOW_MIN_NS + 20.0);
    read_id();
    write_register(ADDR_IRQ_STATUS, IRQ_ALL);
  endtask

  // Four channels with light noise and the given offsets
  task automatic set_channels(input real level, input real sigma, input real offset_0, input real offset_1,
                              input real offset_2, input real offset_3);
    real offsets [4];
    offsets = '{offset_0, offset_1, offset_2, offset_3};
    for (int ch = 0; ch < 4; ch++) begin
      adc.amplitude[ch] = level;
      adc.noise_sigma[ch] = sigma;
      adc.offset_hz[ch] = offsets[ch];
      adc.offset_step_hz[ch] = 0.0;
    end
  endtask

  // The host's view of every channel after traffic
  task automatic expect_no_overflow(input string phase);
    logic [31:0] value;
    read_register(ADDR_IRQ_STATUS, value);
    expect_equal({phase, ": IRQ_STATUS overflow and stall bits"}, value & 32'h0000_013E, 32'h0);
  endtask

  task automatic expect_blocks_received(input string phase, input int ch, input int count);
    logic [31:0] value;
    read_register(channel_status_address(ch), value);
    expect_equal($sformatf("%s: CH_STATUS[%0d].blocks", phase, ch), {24'h0, value[15:8]}, 32'(count));
  endtask

  // Frequency loop state at the end of a block against the offset on air.
  // CH_STATUS[31:16] counts NCO units of 65536 per turn and sample.
  localparam real FREQUENCY_TOLERANCE_UNITS = 100.0;

  task automatic expect_frequency_estimates(input string phase);
    logic [31:0] value;
    real expected;
    real estimate;
    for (int ch = 0; ch < 4; ch++) begin
      read_register(channel_status_address(ch), value);
      expected = adc.offset_hz[ch] * 65536.0 / SAMPLE_RATE_HZ;
      estimate = real'($signed(value[31:16]));
      $display("%s: channel %0d frequency estimate %0.0f units, offset %0.1f units", phase, ch, estimate, expected);
      expect_true(estimate > expected - FREQUENCY_TOLERANCE_UNITS && estimate < expected + FREQUENCY_TOLERANCE_UNITS,
                  $sformatf("%s: channel %0d frequency estimate %0.0f units, offset %0.1f", phase, ch, estimate,
                            expected));
    end
  endtask

  // Four blocks ending in one symbol, collected, checked and released. The
  // channel given as noise_channel sends noise case 0 in place of its codeword.
  task automatic four_blocks(input string phase, input int first_case, input int noise_channel, input bit check_latency);
    int got;
    longint unsigned bound;
    forget_blocks();
    irq_watch.forget();
    worst_latency = 0;
    for (int ch = 0; ch < 4; ch++) begin
      if (ch == noise_channel)
        send_noise_case(ch, 0, 4, 1'b1);
      else
        send_block(ch, (first_case + ch) % CASE_COUNT, 4, 1'b1);
    end
    wait_block_ends(4'hF);
    expect_frequency_estimates(phase);
    collect_payloads(4, 2000.0, 1'b1, 1'b0, got);
    expect_true(got == 4, $sformatf("%s: %0d of 4 payloads arrived", phase, got));
    expect_all_delivered(phase);
    if (check_latency && decoder_lanes > 0) begin
      bound = 80000 / longint'(decoder_lanes);
      $display("%s: worst latency %0d cycles at %0d lane(s), bound %0d", phase, worst_latency, decoder_lanes, bound);
      expect_true(worst_latency <= bound, $sformatf("%s: latency %0d cycles over %0d", phase, worst_latency, bound));
    end
  endtask

  // ------------------------------------------------------------------
  // test=workload: four channels at 450 kbaud, all clocks at their real
  // periods, one block each ending in the same symbol. Channel 0 sends a
  // noise case at full scale.
  task automatic test_workload();
    power_up();
    set_channels(450.0, 8.0, -30.0e3, -10.0e3, 10.0e3, 30.0e3);
    set_full_scale(0);
    write_register(ADDR_IRQ_MASK, 32'h1 << IRQ_PAYLOAD_READY);
    write_register(ADDR_CONTROL, 32'h0000_000F);
    four_blocks("workload", 0, 0, 1'b1);
    expect_register("SLOT_STATUS after release", ADDR_SLOT_STATUS, 32'h0000_00FF, 32'h0);
    expect_no_overflow("workload");
    for (int ch = 0; ch < 4; ch++)
      expect_blocks_received("workload", ch, 1);
  endtask

  // ------------------------------------------------------------------
  // test=virus: full-scale noisy signals with ramping offsets, noise blocks
  // 2 symbols apart, the frame buffer read without pause
  task automatic test_virus();
    logic [31:0] value;
    logic [31:0] busy_start;
    logic [31:0] busy_end;
    longint unsigned sample_start;
    longint unsigned window_start_cycle;
    longint unsigned window_end_cycle;
    realtime window_start;
    realtime window_end;
    longint unsigned expected_busy;
    longint unsigned counted_busy;
    longint unsigned difference;
    int got;
    int taken;
    real ramps [4];

    power_up();
    ramps = '{1.5, -1.2, 1.0, -1.7};
    set_channels(470.0, 60.0, -20.0e3, -6.0e3, 6.0e3, 20.0e3);
    for (int ch = 0; ch < 4; ch++) begin
      adc.offset_step_hz[ch] = ramps[ch];
      adc.offset_low_hz[ch] = -30.0e3;
      adc.offset_high_hz[ch] = 30.0e3;
      configure_channel(ch, 5, int'(ENERGY_THRESHOLD_RESET));
    end
    write_register(ADDR_IRQ_MASK, 32'h1 << IRQ_PAYLOAD_READY);
    write_register(ADDR_CONTROL, 32'h0000_000F);

    forget_blocks();
    irq_watch.forget();
    worst_latency = 0;
    for (int ch = 0; ch < 4; ch++) begin
      send_block(ch, -1, 4 + 2 * ch, 1'b1);
      adc.send_random(ch, 600 - 2 * ch);
    end

    // Read the frame buffer from the first block's end on
    wait (adc.mark_count[0] >= marks_queued[0]);
    while (adc.mark_count[3] < marks_queued[3])
      spi.read_burst(slot_address(0), 4);
    window_start = adc.mark_time[3][marks_queued[3] - 1];
    window_start_cycle = adc.mark_cycle[3][marks_queued[3] - 1];

    // The counter is sampled a few cycles after the address; see the tolerance
    read_register(ADDR_DEC_BUSY_CYCLES, busy_start);
    sample_start = spi.address_cycle + 4;

    collect_payloads(4, 2000.0, 1'b1, 1'b1, got);
    expect_true(got == 4, $sformatf("virus: %0d of 4 payloads arrived", got));
    expect_all_delivered("virus");

    window_end = 0.0;
    window_end_cycle = 0;
    for (int b = 0; b < blocks.size(); b++) begin
      if (blocks[b].delivered && blocks[b].ready_time > window_end) begin
        window_end = blocks[b].ready_time;
        window_end_cycle = blocks[b].ready_cycle;
      end
      expect_true(blocks[b].timed, $sformatf("virus: payload of channel %0d was not timed", blocks[b].channel));
    end

    read_register(ADDR_DEC_BUSY_CYCLES, busy_end);
    read_register(ADDR_IRQ_STATUS, value);
    expect_equal("virus: IRQ_STATUS.decoder_stall", value & (32'h1 << IRQ_DECODER_STALL), 32'h0);

    // The decoder stops counting when the last payload word is written, one
    // cycle before irq; 16 cycles cover that, the sampling point and the
    // hand-over between blocks.
    if (window_end_cycle <= sample_start) begin
      fail("virus: no payload after the window opened");
      window_end_cycle = sample_start;
    end
    expected_busy = window_end_cycle - sample_start;
    counted_busy = longint'(32'(busy_end - busy_start));
    difference = (counted_busy > expected_busy) ? counted_busy - expected_busy : expected_busy - counted_busy;
    $display("virus: window %0d cycles, decoder busy %0d of %0d cycles after the first sample", window_end_cycle -
             window_start_cycle, counted_busy, expected_busy);
    expect_true(sample_start < window_start_cycle + 4000, "virus: first counter sample came late");
    expect_true(difference <= 16, $sformatf("virus: DEC_BUSY_CYCLES advanced %0d, the window %0d", counted_busy,
                                            expected_busy));

    $display("FIGURE decode_latency_cycles %0d", worst_latency);
    $display("FIGURE decoder_lanes %0d", decoder_lanes);
    $display("FIGURE virus_start_ns %0d", longint'(window_start));
    $display("FIGURE virus_end_ns %0d", longint'(window_end));
    expect_true(decoder_lanes > 0 && worst_latency * longint'(decoder_lanes) <= 80000,
                $sformatf("virus: latency %0d x %0d lanes is over 80,000", worst_latency, decoder_lanes));
  endtask

  // ------------------------------------------------------------------
  // test=idle: channels enabled on weak noise stay in carrier sense
  task automatic test_idle();
    logic [31:0] value;
    power_up();
    set_channels(0.0, 4.0, 0.0, 0.0, 0.0, 0.0);
    write_register(ADDR_IRQ_MASK, IRQ_ALL & ~(32'h1 << IRQ_BIST_DONE));
    write_register(ADDR_CONTROL, 32'h0000_000F);
    irq_watch.quiet = 1'b1;
    wait_clk_cycles(120000);
    read_register(ADDR_STATUS, value);
    expect_equal("idle: STATUS", value & 32'h0000_7FFF, 32'h0);
    for (int ch = 0; ch < 4; ch++)
      expect_register($sformatf("idle: CH_STATUS[%0d] state and blocks", ch), channel_status_address(ch),
                      32'h0000_FF07, 32'h0);
    expect_register("idle: IRQ_STATUS", ADDR_IRQ_STATUS, IRQ_ALL, 32'h0);
    expect_register("idle: SLOT_STATUS", ADDR_SLOT_STATUS, 32'h0000_00FF, 32'h0);
    expect_register("idle: DEC_BUSY_CYCLES", ADDR_DEC_BUSY_CYCLES, 32'hFFFF_FFFF, 32'h0);
    irq_watch.quiet = 1'b0;

    // A carrier on channel 2 must be seen, or the checks above prove nothing.
    // Bit 0 sent at an offset of minus the deviation gives a tone that stands
    // still. Once the Gaussian ramp is over its phase is set to 0, so I stays
    // at +200 and Q near 0, and the energy level of about 50 rests on the
    // positive branch of the I magnitude alone.
    adc.amplitude[2] = 200.0;
    adc.offset_hz[2] = -DEVIATION_HZ;
    for (int i = 0; i < 8; i++)
      adc.send_bits(2, 32'h0, 32);
    wait_clk_cycles(2000);
    adc.phase[2] = 0.0;
    wait_clk_cycles(20000);
    expect_register("idle: CH_STATUS[2].carrier with a carrier", channel_status_address(2), 32'h1, 32'h1);
    expect_register("idle: CH_STATUS[1].carrier without one", channel_status_address(1), 32'h1, 32'h0);
  endtask

  // ------------------------------------------------------------------
  // test=mbist: refused in use, clean run, injected fails
  task automatic wait_bist_done(input string what, output logic [31:0] status);
    realtime deadline;
    deadline = $realtime + 400.0e3;
    read_register(ADDR_BIST_STATUS, status);
    while (!status[BIST_DONE] && $realtime < deadline) begin
      #(5000.0);
      read_register(ADDR_BIST_STATUS, status);
    end
    expect_true(status[BIST_DONE], $sformatf("%s: BIST did not finish", what));
  endtask

  task automatic test_mbist();
    logic [31:0] value;
    int injected [2];
    power_up();
    write_register(ADDR_IRQ_MASK, 32'h1 << IRQ_BIST_DONE);

    // Units out of reset: refused
    write_register(ADDR_BIST_CONTROL, 32'h1 << BIST_START);
    read_register(ADDR_BIST_STATUS, value);
    expect_equal("mbist: refused start BIST_STATUS", value & 32'h07FF_000F, 32'h1 << BIST_REFUSED);
    expect_register("mbist: STATUS.bist_running after a refused start", ADDR_STATUS, 32'h1 << STATUS_BIST_RUNNING, 32'h0);
    expect_true(!irq, "mbist: irq after a refused start");

    // Clean run
    write_register(ADDR_CONTROL, CONTROL_ALL_RESETS);
    write_register(ADDR_BIST_CONTROL, 32'h1 << BIST_START);
    read_register(ADDR_BIST_STATUS, value);
    expect_equal("mbist: BIST_STATUS while running", value & 32'h0000_0007, 32'h1 << BIST_RUNNING);
    expect_register("mbist: STATUS.bist_running", ADDR_STATUS, 32'h1 << STATUS_BIST_RUNNING, 32'h1 << STATUS_BIST_RUNNING);
    spi.read_burst(slot_address(0), 4);
    for (int i = 0; i < 4; i++)
      expect_equal($sformatf("mbist: frame buffer word %0d during BIST", i), spi.words[i], 32'h0);
    wait_bist_done("mbist clean run", value);
    expect_equal("mbist: clean BIST_STATUS", value & 32'h07FF_000F, 32'h1 << BIST_DONE);
    expect_true(irq, "mbist: irq after BIST done");
    expect_register("mbist: IRQ_STATUS.bist_done", ADDR_IRQ_STATUS, 32'h1 << IRQ_BIST_DONE, 32'h1 << IRQ_BIST_DONE);
    write_register(ADDR_IRQ_STATUS, 32'h1 << IRQ_BIST_DONE);
    expect_true(!irq, "mbist: irq after clearing bist_done");

    // Injected fails, one macro at a time
    injected = '{6, 10};
    foreach (injected[i]) begin
      write_register(ADDR_BIST_CONTROL, (32'h1 << BIST_START) | (32'h1 << BIST_INJECT) | (32'(injected[i]) << 8));
      wait_bist_done($sformatf("mbist inject %0d", injected[i]), value);
      expect_equal($sformatf("mbist: BIST_STATUS with macro %0d injected", injected[i]), value & 32'h07FF_000F,
                   (32'h1 << BIST_DONE) | (32'h1 << BIST_FAIL) | (32'h1 << (16 + injected[i])));
    end
    write_register(ADDR_BIST_CONTROL, 32'h0);
    write_register(ADDR_IRQ_STATUS, IRQ_ALL);

    // Traffic after BIST is part of test=errors
    expect_register("mbist: SLOT_STATUS after BIST", ADDR_SLOT_STATUS, 32'h0000_00FF, 32'h0);
    write_register(ADDR_CONTROL, 32'h0000_000F);
    expect_register("mbist: CONTROL after BIST", ADDR_CONTROL, 32'hFFFF_FFFF, 32'h0000_000F);
  endtask

  // ------------------------------------------------------------------
  // test=reset_timing: resets at their minimum length from a random start,
  // and across each cycle of a crossing
  task automatic test_reset_timing();
    logic [31:0] value;
    adc.running = 1'b1;

    // From the random start state: shortest legal chip reset
    #(37.0);
    power_on_reset(RESET_LOW_MIN_NS);
    expect_true(!irq, "reset_timing: irq high after reset");
    expect_register_defaults("after the first reset");
    read_id();

    // Chip reset in each cycle of a write's crossing into clk that the
    // chip-select rules allow: spi_cs_n must already be high, so the earliest
    // start is half an SCK period after the word's last rising edge.
    for (int offset = 0; offset < 12; offset++) begin
      spi.lag_ns = 1.0;
      write_register(ADDR_IRQ_MASK, IRQ_ALL);
      spi.lag_ns = 50.0;
      #(real'(offset) * period_ns);
      chip_reset(RESET_LOW_MIN_NS);
      spi.read_burst(ADDR_CONTROL, 4);
      expect_equal($sformatf("reset_timing: CONTROL after a reset at crossing cycle %0d", offset), spi.words[0], 32'h0);
      expect_equal($sformatf("reset_timing: IRQ_MASK after a reset at crossing cycle %0d", offset), spi.words[3], 32'h0);
      expect_true(!irq, "reset_timing: irq after reset");
    end

    // The write right after a reset is taken
    write_register(ADDR_IRQ_MASK, 32'h0000_0155);
    expect_register("reset_timing: IRQ_MASK written first after reset", ADDR_IRQ_MASK, IRQ_ALL, 32'h0000_0155);
    write_register(ADDR_IRQ_MASK, 32'h0);

    // Soft resets alone and together, each followed at once by an access
    write_register(ADDR_CONTROL, 32'h0000_000F);
    for (int unit = 0; unit < 7; unit++) begin
      logic [31:0] bits;
      bits = (unit < 6) ? (32'h1 << (CONTROL_CHANNEL_RESET + unit)) : CONTROL_ALL_RESETS;
      write_register(ADDR_CONTROL, 32'h0000_000F | bits);
      if (unit == 5 || unit == 6)
        expect_register("reset_timing: STATUS.adc_in_reset", ADDR_STATUS, 32'h1 << STATUS_ADC_IN_RESET,
                        32'h1 << STATUS_ADC_IN_RESET);
      if (unit < 4)
        expect_register($sformatf("reset_timing: CH_STATUS[%0d] in reset", unit), channel_status_address(unit),
                        32'hFFFF_FFFF, 32'h0);
      write_register(ADDR_CONTROL, 32'h0000_000F);
      read_register(ADDR_STATUS, value);
      expect_equal($sformatf("reset_timing: STATUS after soft reset %0d", unit), value & (32'h1 << STATUS_ADC_IN_RESET), 32'h0);
      expect_register($sformatf("reset_timing: CONTROL after soft reset %0d", unit), ADDR_CONTROL, 32'hFFFF_FFFF, 32'h0000_000F);
    end

    // ADC capture reset set and released at each clk cycle of a frame
    for (int offset = 0; offset < 32; offset++) begin
      @(posedge adc_frame);
      #(real'(offset) * period_ns);
      write_register(ADDR_CONTROL, 32'h0000_000F | (32'h1 << CONTROL_ADC_RESET));
      write_register(ADDR_CONTROL, 32'h0000_000F);
    end
    write_register(ADDR_IRQ_STATUS, IRQ_ALL);
    expect_register("reset_timing: STATUS.adc_in_reset after the sweep", ADDR_STATUS, 32'h1 << STATUS_ADC_IN_RESET, 32'h0);
    wait_clk_cycles(200);
    expect_register("reset_timing: frame_error with a clean bus", ADDR_IRQ_STATUS, 32'h1 << IRQ_FRAME_ERROR, 32'h0);

    // SPI cut by chip select after every bit of a write, then a clean access
    write_register(channel_sync_word_address(1), 32'h0F0F_3C3C);
    for (int cut = 1; cut < 56; cut++) begin
      spi.words[0] = 32'hA5A5_5A5A;
      spi.transaction(SPI_WRITE, channel_sync_word_address(1), 1, cut);
      expect_register($sformatf("reset_timing: sync word after a write cut at bit %0d", cut),
                      channel_sync_word_address(1), 32'hFFFF_FFFF, 32'h0F0F_3C3C);
    end

    // Chip reset at each clk cycle of a frame crossing from the ADC side
    for (int offset = 0; offset < 32; offset++) begin
      @(posedge adc_frame);
      #(real'(offset) * period_ns);
      chip_reset(RESET_LOW_MIN_NS);
      read_register(ADDR_ID, value);
      expect_equal($sformatf("reset_timing: ID after a reset at frame cycle %0d", offset), {8'h00, value[31:8]},
                   {8'h00, ID_MARK, ID_VERSION});
      expect_true(!irq, "reset_timing: irq after a reset in a frame crossing");
    end

    // Both resets together: chip reset while every soft reset is set
    write_register(ADDR_CONTROL, CONTROL_ALL_RESETS | 32'hF);
    chip_reset(RESET_LOW_MIN_NS);
    expect_register_defaults("after a chip reset over soft resets");

    // Scan shift mode and back. The resets follow the pin there, the clock
    // gates are open and every domain runs on clk; a chip reset after leaving
    // it must give the reset state again. The ADC bus is stopped first, as a
    // tester would, because on clk its frames come four times too fast for
    // the demodulators' schedule.
    write_register(ADDR_CONTROL, 32'h0000_000F);
    wait (!spi.busy);
    adc.running = 1'b0;
    wait_clk_cycles(40);
    test_mode = 1'b1;
    scan_en = 1'b1;
    wait_clk_cycles(100);
    rst_n = 1'b0;
    wait_clk_cycles(20);
    rst_n = 1'b1;
    wait_clk_cycles(100);
    scan_en = 1'b0;
    test_mode = 1'b0;
    adc.running = 1'b1;
    chip_reset(RESET_LOW_MIN_NS);
    expect_register_defaults("after scan shift mode");
  endtask

  // ------------------------------------------------------------------
  // test=resets: every reset alone in the middle of traffic, in about one
  // block period. Channels 0 and 1 end first and are pending at the decoder
  // reset; channel 3 ends 100 symbols later and channel 2 sends a block cut
  // by its own reset before a whole one, so both must come out afterwards.
  // Channel 3 sends noise case 1 at full scale, so the first block decoded
  // after the decoder reset is checked bit for bit.
  task automatic test_resets();
    logic [31:0] value;
    int got;
    int partial_end;
    power_up();
    set_channels(450.0, 8.0, -30.0e3, -10.0e3, 10.0e3, 30.0e3);
    set_full_scale(3);
    write_register(ADDR_IRQ_MASK, 32'h1 << IRQ_PAYLOAD_READY);
    write_register(ADDR_CONTROL, 32'h0000_000F);

    forget_blocks();
    irq_watch.forget();
    send_block(0, 8, 4, 1'b0);
    send_block(1, 9, 4, 1'b0);
    send_noise_case(3, 1, 104, 1'b1);
    adc.send_silence(2, 4);
    adc.send_block_start(2, sync_words[2], 600);
    partial_end = adc.symbols_queued[2];
    send_block(2, 10, 24, 1'b1);
    adc.send_random(0, 1500);

    // Channel 2 reset inside its first block
    wait (adc.symbols_sent[2] >= partial_end - 300);
    read_register(channel_status_address(2), value);
    expect_true(value[2], "resets: channel 2 not in a block before its reset");
    write_register(ADDR_CONTROL, 32'h0000_000F | (32'h1 << (CONTROL_CHANNEL_RESET + 2)));
    expect_register("resets: CH_STATUS[2] in reset", channel_status_address(2), 32'hFFFF_FFFF, 32'h0);
    write_register(ADDR_CONTROL, 32'h0000_000F);
    expect_register("resets: CH_STATUS[2].in_block after reset", channel_status_address(2), 32'h4, 32'h0);

    // SPI cut by chip select in mid-word, then served at once
    spi.words[0] = 32'h0000_01FF;
    spi.transaction(SPI_WRITE, ADDR_IRQ_MASK, 1, 40);
    expect_register("resets: IRQ_MASK after a cut write", ADDR_IRQ_MASK, IRQ_ALL, 32'h1 << IRQ_PAYLOAD_READY);

    // Decoder reset with channel 1 queued behind channel 0: the queue and
    // the half-full flags must read empty and channel 1's block must never
    // come out. Channel 0's payload may be finished already, and ready slots
    // are kept.
    wait_block_ends(4'h3);
    wait_clk_cycles(1000);
    read_register(ADDR_STATUS, value);
    expect_true(value[STATUS_DECODER_BUSY] && value[12:9] != 0, $sformatf("resets: STATUS 0x%08h, expected a block queued", value));
    write_register(ADDR_CONTROL, 32'h0000_000F | (32'h1 << CONTROL_DECODER_RESET));
    read_register(ADDR_STATUS, value);
    expect_equal("resets: STATUS decoder bits in reset", value & 32'h0000_1F00, 32'h0);
    expect_register("resets: DEC_BUSY_CYCLES in reset", ADDR_DEC_BUSY_CYCLES, 32'hFFFF_FFFF, 32'h0);
    write_register(ADDR_CONTROL, 32'h0000_000F);
    read_register(ADDR_STATUS, value);
    expect_equal("resets: STATUS decoder bits after reset", value & 32'h0000_1F00, 32'h0);
    read_register(ADDR_SLOT_STATUS, value);
    expect_equal("resets: slots being written after the decoder reset", value & 32'h0000_00F0, 32'h0);
    if (value[3:0] != 0)
      collect_payloads($countones(value[3:0]), 100.0, 1'b1, 1'b0, got);

    // Channel 3 after the decoder reset
    wait_block_ends(4'h8);
    collect_payloads(1, 1000.0, 1'b1, 1'b0, got);
    expect_true(got == 1, "resets: no payload for channel 3 after the decoder reset");

    // Channel 2 after its own reset, with the ADC capture reset while it decodes
    wait_block_ends(4'h4);
    wait_clk_cycles(4000);
    write_register(ADDR_CONTROL, 32'h0000_000F | (32'h1 << CONTROL_ADC_RESET));
    expect_register("resets: STATUS.adc_in_reset", ADDR_STATUS, 32'h1 << STATUS_ADC_IN_RESET, 32'h1 << STATUS_ADC_IN_RESET);
    write_register(ADDR_CONTROL, 32'h0000_000F);
    expect_register("resets: STATUS.adc_in_reset after release", ADDR_STATUS, 32'h1 << STATUS_ADC_IN_RESET, 32'h0);
    collect_payloads(1, 1000.0, 1'b1, 1'b0, got);
    expect_true(got == 1, "resets: no payload for channel 2 after its reset");
    expect_all_delivered("resets");
    for (int b = 0; b < blocks.size(); b++) begin
      if (blocks[b].channel == 1)
        expect_true(!blocks[b].delivered, "resets: channel 1's block came out after the decoder reset");
    end
    wait_clk_cycles(2000);
    expect_register("resets: carrier on channel 0 after the ADC capture reset", channel_status_address(0), 32'h1, 32'h1);
    expect_register("resets: SLOT_STATUS with every payload taken", ADDR_SLOT_STATUS, 32'h0000_00FF, 32'h0);

    // Chip reset with channel 0 receiving and the host reading
    spi.read_burst(slot_address(0), 2);
    chip_reset(RESET_LOW_MIN_NS);
    expect_register_defaults("after a chip reset in traffic");
  endtask

  // ------------------------------------------------------------------
  // test=errors: SPI misuse, frame errors, BIST in traffic, channel resets
  // at the loader and in the queue, full slots and full buffers, with
  // adc_clk 100 ppm fast and then slow
  task automatic test_errors();
    logic [31:0] value;
    int got;
    int depth_before;
    logic [31:0] overflow_status;
    bit channel_1_taken;
    power_up();
    set_channels(450.0, 8.0, -30.0e3, -10.0e3, 10.0e3, 30.0e3);

    // Odd burst lengths, back to back, across registers
    for (int ch = 0; ch < 4; ch++)
      spi.words[ch] = 32'h1111_0000 * (ch + 1) + 32'h1ACF;
    spi.gap_ns = 50.0;
    spi.write_burst(channel_sync_word_address(0), 3);
    spi.read_burst(channel_sync_word_address(0), 3);
    expect_equal("errors: burst word 0", spi.words[0], 32'h1111_1ACF);
    expect_equal("errors: burst word 1 (CH_CONFIG)", spi.words[1], 32'h0002_1A0F);
    expect_equal("errors: burst word 2 (CH_STATUS)", spi.words[2] & 32'h0000_FF07, 32'h0);
    write_register(channel_sync_word_address(0), SYNC_WORD_RESET);
    write_register(channel_config_address(0), {16'h0000, ENERGY_THRESHOLD_RESET, 2'b00, SYNC_THRESHOLD_RESET});

    // Partial last word dropped, unknown command ignored, chip select right
    // after the last edge
    spi.words[0] = 32'h0BAD_F00D;
    spi.words[1] = 32'h0000_0A05;
    spi.transaction(SPI_WRITE, channel_sync_word_address(2), 2, 24 + 32 + 17);
    expect_register("errors: CH_SYNC_WORD[2] before the cut", channel_sync_word_address(2), 32'hFFFF_FFFF, 32'h0BAD_F00D);
    expect_register("errors: CH_CONFIG[2] after its word was cut", channel_config_address(2), 32'h0000_FF3F,
                    {16'h0000, ENERGY_THRESHOLD_RESET, 2'b00, SYNC_THRESHOLD_RESET});
    write_register(channel_sync_word_address(2), SYNC_WORD_RESET);
    write_register(ADDR_IRQ_MASK, 32'h3);
    spi.words[0] = 32'h0000_00FF;
    spi.transaction(8'h0A, ADDR_IRQ_MASK, 1);
    expect_register("errors: IRQ_MASK after an unknown command", ADDR_IRQ_MASK, IRQ_ALL, 32'h3);
    spi.lag_ns = 5.0;
    spi.gap_ns = 50.0;
    for (int i = 0; i < 5; i++)
      write_register(ADDR_IRQ_MASK, 32'h0000_0040 + 32'(i));
    spi.lag_ns = 50.0;
    expect_register("errors: IRQ_MASK after short-lag writes", ADDR_IRQ_MASK, IRQ_ALL, 32'h0000_0044);
    spi.read_burst(ADDR_ID, 1);
    expect_equal("errors: ID read right after", {8'h00, spi.words[0][31:8]}, {8'h00, ID_MARK, ID_VERSION});
    spi.transaction(SPI_READ, ADDR_ID, 3, 24 + 8 + 45);
    expect_register("errors: IRQ_MASK after a cut read", ADDR_IRQ_MASK, IRQ_ALL, 32'h0000_0044);

    // Frame errors on the ADC bus
    write_register(ADDR_IRQ_MASK, 32'h1 << IRQ_FRAME_ERROR);
    write_register(ADDR_IRQ_STATUS, IRQ_ALL);
    expect_true(!irq, "errors: irq before any frame error");
    adc.pending_fault = FAULT_EXTRA_MARK;
    wait_clk_cycles(400);
    expect_true(irq, "errors: irq after an extra adc_frame");
    write_register(ADDR_IRQ_STATUS, 32'h1 << IRQ_FRAME_ERROR);
    expect_true(!irq, "errors: irq after clearing frame_error");
    adc.pending_fault = FAULT_MISSING_MARK;
    wait_clk_cycles(400);
    expect_register("errors: frame_error after a missing adc_frame", ADDR_IRQ_STATUS, 32'h1 << IRQ_FRAME_ERROR,
                    32'h1 << IRQ_FRAME_ERROR);
    write_register(ADDR_IRQ_STATUS, 32'h1 << IRQ_FRAME_ERROR);
    adc.pending_fault = FAULT_SHORT_FRAME;
    wait_clk_cycles(400);
    expect_register("errors: frame_error after a short frame", ADDR_IRQ_STATUS, 32'h1 << IRQ_FRAME_ERROR,
                    32'h1 << IRQ_FRAME_ERROR);
    write_register(ADDR_IRQ_STATUS, 32'h1 << IRQ_FRAME_ERROR);
    wait_clk_cycles(400);
    expect_register("errors: frame_error stays clear on a clean bus", ADDR_IRQ_STATUS, 32'h1 << IRQ_FRAME_ERROR, 32'h0);

    // BIST with every unit held, then traffic
    write_register(ADDR_CONTROL, CONTROL_ALL_RESETS);
    write_register(ADDR_BIST_CONTROL, 32'h1 << BIST_START);
    wait_bist_done("errors", value);
    expect_equal("errors: BIST_STATUS before traffic", value & 32'h07FF_000F, 32'h1 << BIST_DONE);
    write_register(ADDR_IRQ_STATUS, IRQ_ALL);

    // Round 1 at adc_clk 100 ppm fast fills all four slots, which are kept.
    // Each transmitter's symbol clock is off the sample clock by up to
    // 200 ppm, so the symbol timing must follow a drift of about 7 samples
    // over the block. BIST is tried twice inside it, and both tries must
    // leave the traffic alone.
    adc.period_ns = 4.0 * period_ns * (1.0 - 100.0e-6);
    adc.random_launch = 1'b1;
    adc.symbol_rate_ppm = '{200.0, -200.0, 120.0, -120.0};
    write_register(ADDR_IRQ_MASK, 32'h1 << IRQ_PAYLOAD_READY);
    write_register(ADDR_CONTROL, 32'h0000_000F);
    check_words = 16;
    forget_blocks();
    irq_watch.forget();
    for (int ch = 0; ch < 4; ch++)
      send_block(ch, ch + 4, 4, 1'b1);
    wait_clk_cycles(500000);
    for (int attempt = 0; attempt < 2; attempt++) begin
      write_register(ADDR_BIST_CONTROL, 32'h1 << BIST_START);
      read_register(ADDR_BIST_STATUS, value);
      expect_equal($sformatf("errors: BIST start %0d in traffic", attempt), value & 32'h0000_0007,
                   32'h1 << BIST_REFUSED);
    end
    wait_block_ends(4'hF);
    adc.symbol_rate_ppm = '{0.0, 0.0, 0.0, 0.0};
    collect_payloads(4, 2000.0, 1'b0, 1'b0, got);
    expect_true(got == 4, $sformatf("errors round 1: %0d of 4 payloads", got));
    expect_all_delivered("errors round 1");
    expect_register("errors: four slots ready", ADDR_SLOT_STATUS, 32'h0000_00FF, 32'h0000_000F);

    // Round 2 at 100 ppm slow: channel 1 ends first, channel 2 eight symbols
    // later, channel 0 four more and channel 3 four more, so the decoder takes
    // channel 1's block and finds no slot while the others queue in that
    // order. Channel 1 is reset about three symbols after its block ends,
    // which lands in its load or just after; either outcome is allowed, but a
    // delivered payload must be right. Channel 3 is reset while queued.
    adc.period_ns = 4.0 * period_ns * (1.0 + 100.0e-6);
    forget_blocks();
    for (int ch = 0; ch < 4; ch++)
      send_block(ch, ch + 8, (ch == 1) ? 4 : (ch == 2) ? 12 : (ch == 0) ? 16 : 20, ch == 0 || ch == 2);
    wait (adc.symbols_sent[1] >= adc.symbols_queued[1] - 7);
    write_register(ADDR_CONTROL, 32'h0000_000F | (32'h1 << (CONTROL_CHANNEL_RESET + 1)));
    write_register(ADDR_CONTROL, 32'h0000_000F);
    wait_block_ends(4'hF);
    wait_clk_cycles(40000);
    read_register(ADDR_IRQ_STATUS, value);
    expect_true(value[IRQ_FB_OVERFLOW], "errors: fb_overflow not set with all slots ready");
    read_register(ADDR_STATUS, value);
    depth_before = int'(value[12:9]);
    write_register(ADDR_CONTROL, 32'h0000_000F | (32'h1 << (CONTROL_CHANNEL_RESET + 3)));
    write_register(ADDR_CONTROL, 32'h0000_000F);
    read_register(ADDR_STATUS, value);
    expect_true(int'(value[12:9]) == depth_before - 1, $sformatf("errors: queue depth %0d after removing channel 3, was %0d",
                                                                 value[12:9], depth_before));

    // Round 3 on channels 0 and 2 fills their other halves, and the sync
    // word right after it finds both halves full
    for (int ch = 0; ch < 3; ch += 2) begin
      send_block(ch, ch + 12, 4, 1'b1);
      adc.send_block_start(ch, sync_words[ch], 40);
    end
    wait_block_ends(4'h5);
    wait_clk_cycles(20000);
    read_register(ADDR_IRQ_STATUS, overflow_status);

    // Each overflow bit must clear on its own write of 1
    for (int bit_number = 1; bit_number <= IRQ_FB_OVERFLOW; bit_number++) begin
      if (overflow_status[bit_number]) begin
        write_register(ADDR_IRQ_STATUS, 32'h1 << bit_number);
        expect_register($sformatf("errors: IRQ_STATUS[%0d] after its clearing write", bit_number), ADDR_IRQ_STATUS,
                        32'h1 << bit_number, 32'h0);
      end
    end

    // Free three slots and keep slot 3 over the BIST run below; every kept
    // block must now come out right, the dropped ones never
    write_register(ADDR_SLOT_RELEASE, 32'h0000_0007);
    slot_held = '{0, 0, 0, 1};
    write_register(ADDR_IRQ_STATUS, 32'h1 << IRQ_PAYLOAD_READY);
    irq_watch.forget();
    collect_until_idle(3000.0);
    expect_all_delivered("errors after release");
    channel_1_taken = 1'b0;
    for (int b = 0; b < blocks.size(); b++) begin
      if (blocks[b].channel == 1)
        channel_1_taken = blocks[b].delivered;
      if (blocks[b].channel == 3)
        expect_true(!blocks[b].delivered, "errors: channel 3's block came out after its reset in the queue");
    end
    if (channel_1_taken)
      $display("errors: channel 1's block was delivered despite its reset");
    else
      $display("errors: channel 1's block was dropped by its reset");

    // Both channels overflow if channel 1's block held the decoder. Else the
    // decoder took channel 2's block, which was queued first, and only
    // channel 0 overflows.
    expect_equal("errors: channel_overflow bits", overflow_status & 32'h0000_001E,
                 channel_1_taken ? 32'h0000_000A : 32'h0000_0002);
    expect_register("errors: SLOT_STATUS at the end", ADDR_SLOT_STATUS, 32'h0000_00FF, 32'h0000_0008);
    check_words = PAYLOAD_WORDS;

    // The end of BIST frees the slot that was kept ready
    write_register(ADDR_CONTROL, CONTROL_ALL_RESETS);
    write_register(ADDR_BIST_CONTROL, 32'h1 << BIST_START);
    wait_bist_done("errors after traffic", value);
    expect_equal("errors: BIST_STATUS after traffic", value & 32'h07FF_000F, 32'h1 << BIST_DONE);
    expect_register("errors: SLOT_STATUS after BIST", ADDR_SLOT_STATUS, 32'h0000_FFFF, 32'h0);
    expect_register("errors: queue depth after BIST", ADDR_STATUS, 32'h0000_1E00, 32'h0);
    slot_held = '{0, 0, 0, 0};
  endtask

  // ------------------------------------------------------------------
  // test=matched: the four channels get one and the same signal at soft
  // shift 0, so they must give the same payload and the same loop state. The
  // block is random bits, clean up to its sync word and then weak and noisy,
  // so that soft values near zero, phase steps beyond 45 degrees and a
  // wandering symbol timing all reach the payload.
  localparam real MATCHED_LEVEL = 40.0;
  localparam real MATCHED_SIGMA = 30.0;

  task automatic test_matched();
    logic [31:0] value;
    logic [31:0] payload [4][PAYLOAD_WORDS];
    logic [31:0] channel_status [4];
    logic [31:0] kept [24];
    int slot_of [4];
    int weight;
    int first_symbol;
    realtime deadline;

    power_up();
    adc.mirror = 1'b1;
    set_channels(450.0, 8.0, 12.0e3, 0.0, 0.0, 0.0);
    for (int ch = 0; ch < 4; ch++)
      set_full_scale(ch);
    write_register(ADDR_CONTROL, 32'h0000_000F);

    first_symbol = adc.symbols_queued[0];
    adc.send_silence(0, 4);
    adc.send_noise_block(0, sync_words[0], 8);
    wait (adc.symbols_sent[0] >= first_symbol + 4 + PREAMBLE_SYMBOLS + SYNC_SYMBOLS + 6);
    adc.amplitude[0] = MATCHED_LEVEL;
    adc.noise_sigma[0] = MATCHED_SIGMA;
    wait (adc.mark_count[0] >= 1);
    adc.amplitude[0] = 450.0;
    adc.noise_sigma[0] = 8.0;

    // Four payloads, one a channel
    deadline = $realtime + 1000.0e3;
    read_register(ADDR_SLOT_STATUS, value);
    while (value[3:0] != 4'hF && $realtime < deadline) begin
      #(20000.0);
      read_register(ADDR_SLOT_STATUS, value);
    end
    expect_equal("matched: slots ready", value & 32'h0000_00FF, 32'h0000_000F);
    slot_of = '{-1, -1, -1, -1};
    for (int s = 0; s < 4; s++) begin
      if (value[s])
        slot_of[int'(value[8 + 2 * s +: 2])] = s;
    end
    for (int ch = 0; ch < 4; ch++) begin
      expect_true(slot_of[ch] >= 0, $sformatf("matched: no payload of channel %0d", ch));
      if (slot_of[ch] < 0)
        continue;
      spi.read_burst(slot_address(slot_of[ch]), PAYLOAD_WORDS);
      for (int w = 0; w < PAYLOAD_WORDS; w++)
        payload[ch][w] = spi.words[w];
      payloads_taken++;
      read_register(channel_status_address(ch), channel_status[ch]);
    end

    // Channel 0 against the others
    weight = 0;
    for (int w = 0; w < PAYLOAD_WORDS; w++)
      weight += $countones(payload[0][w]);
    $display("matched: payload weight %0d of %0d bits, CH_STATUS[0] 0x%08h", weight, PAYLOAD_BITS, channel_status[0]);
    expect_true(weight > 0 && weight < PAYLOAD_BITS, "matched: channel 0's payload is constant");
    for (int ch = 1; ch < 4; ch++) begin
      int wrong;
      if (slot_of[ch] < 0 || slot_of[0] < 0)
        continue;
      wrong = 0;
      for (int w = 0; w < PAYLOAD_WORDS; w++)
        wrong += $countones(payload[ch][w] ^ payload[0][w]);
      expect_true(wrong == 0, $sformatf("matched: channel %0d's payload differs from channel 0's in %0d bits", ch, wrong));
      expect_equal($sformatf("matched: CH_STATUS[%0d] against channel 0", ch), channel_status[ch] & 32'hFFFF_FF07,
                   channel_status[0] & 32'hFFFF_FF07);
    end

    // Test mode with rst_n high holds no unit in reset, so the decoder's busy
    // count, the channels' block counts and the ready slots come through it.
    // The ADC bus is stopped first because on clk its frames come too fast.
    spi.read_burst(ADDR_STATUS, 8);
    for (int i = 0; i < 8; i++)
      kept[i] = spi.words[i];
    spi.read_burst(channel_sync_word_address(0), 16);
    for (int i = 0; i < 16; i++)
      kept[8 + i] = spi.words[i];
    expect_true(kept[7] != 0, "matched: DEC_BUSY_CYCLES is 0 after four decodes");
    wait (!spi.busy);
    adc.running = 1'b0;
    wait_clk_cycles(40);
    test_mode = 1'b1;
    wait_clk_cycles(200);
    test_mode = 1'b0;
    wait_clk_cycles(40);
    adc.running = 1'b1;
    spi.read_burst(ADDR_STATUS, 8);
    expect_equal("matched: STATUS after test mode", spi.words[0] & 32'h0000_3F00, kept[0] & 32'h0000_3F00);
    expect_equal("matched: SLOT_STATUS after test mode", spi.words[3], kept[3]);
    expect_equal("matched: DEC_BUSY_CYCLES after test mode", spi.words[7], kept[7]);
    spi.read_burst(channel_sync_word_address(0), 16);
    for (int ch = 0; ch < 4; ch++) begin
      expect_equal($sformatf("matched: CH_SYNC_WORD[%0d] after test mode", ch), spi.words[4 * ch], kept[8 + 4 * ch]);
      expect_equal($sformatf("matched: CH_CONFIG[%0d] after test mode", ch), spi.words[4 * ch + 1], kept[9 + 4 * ch]);
      expect_equal($sformatf("matched: CH_STATUS[%0d] blocks after test mode", ch), spi.words[4 * ch + 2] & 32'h0000_FF00,
                   kept[10 + 4 * ch] & 32'h0000_FF00);
    end
  endtask

  // ------------------------------------------------------------------
  // Watchdog, selection and verdict
  // Simulated time allowed per run: about one block period and its
  // decoding, three for test=errors
  real watchdog_ms = 16.0;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (test_name == "errors")
      watchdog_ms = 45.0;
    #(watchdog_ms * 1.0e6);
    $display("ERROR at %0.1f ns: watchdog expired in test %s", $realtime, test_name);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #1;
    void'($value$plusargs("test=%s", test_name));
    load_cases();
    load_noise_cases();
    case (test_name)
      "workload": test_workload();
      "virus": test_virus();
      "idle": test_idle();
      "mbist": test_mbist();
      "reset_timing": test_reset_timing();
      "resets": test_resets();
      "errors": test_errors();
      "matched": test_matched();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    expect_true(irq_watch.quiet_violations == 0, "irq rose while it had to stay low");
    $display("test %s: %0d error(s), %0d payload(s), %0d clk cycles", test_name, errors, payloads_taken, clk_cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
