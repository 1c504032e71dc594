// ADC bus capture and frame handoff to clk.
//
// The ADC side captures each word at the pads, follows adc_frame with a word
// counter and assembles I0 Q0 I1 Q1 I2 Q2 I3 Q3 into one 80-bit frame. A
// complete frame is copied into held_frame and a request toggle flips. On the
// clk side the toggle passes sync_2ff, and its edge copies held_frame into
// frame_q and raises sample_valid for one cycle.

module adc_capture (
  // ADC side
  input  logic            adc_clk,
  input  logic            adc_rst_n,
  input  logic            adc_chip_rst_n,
  input  logic [9:0]      adc_data,
  input  logic            adc_frame,
  input  logic            scan_en,

  // clk side
  input  logic            clk,
  input  logic            core_rst_n,
  input  logic            adc_reset_active,
  output logic            sample_valid,
  output logic [3:0][9:0] sample_i,
  output logic [3:0][9:0] sample_q,
  output logic            frame_error,
  output logic            adc_in_reset
);

  // Pad capture
  logic [9:0] data_q;
  logic       frame_marker_q;

  always_ff @(posedge adc_clk or negedge adc_rst_n) begin
    if (!adc_rst_n) begin
      data_q <= '0;
      frame_marker_q <= 1'b0;
    end else begin
      data_q <= adc_data;
      frame_marker_q <= adc_frame;
    end
  end

  // Word counter and alignment
  logic       aligned;
  logic [2:0] word_count;
  logic       marker_misplaced;
  logic       marker_missing;
  logic       word_taken;
  logic       frame_complete;
  logic [2:0] word_position;

  assign marker_misplaced = frame_marker_q && aligned && (word_count != 3'd0);
  assign marker_missing = !frame_marker_q && aligned && (word_count == 3'd0);
  assign word_taken = frame_marker_q || (aligned && !marker_missing);
  assign word_position = frame_marker_q ? 3'd0 : word_count;
  assign frame_complete = word_taken && (word_position == 3'd7);

  // A misplaced marker starts a new frame at once. A missing one drops the
  // partial frame and waits for the next marker.
  always_ff @(posedge adc_clk or negedge adc_rst_n) begin
    if (!adc_rst_n) begin
      aligned <= 1'b0;
      word_count <= '0;
    end else if (word_taken) begin
      aligned <= 1'b1;
      word_count <= word_position + 3'd1;
    end else begin
      aligned <= 1'b0;
      word_count <= '0;
    end
  end

  // Frame assembly
  // Each of the seven assembled words has its own clock gate, because a word
  // is loaded in one cycle of eight.
  logic [69:0] assembly;

  for (genvar position = 0; position < 7; position++) begin : g_word
    logic       word_load;
    logic       word_clk;
    logic [9:0] word_q;

    assign word_load = word_taken && !frame_complete && (word_position == 3'(position));

    clock_gate u_word_gate (
      .clk(adc_clk),
      .enable(word_load || !adc_rst_n),
      .scan_en(scan_en),
      .gclk(word_clk)
    );

    always_ff @(posedge word_clk or negedge adc_rst_n) begin
      if (!adc_rst_n) begin
        word_q <= '0;
      end else if (word_load) begin
        word_q <= data_q;
      end
    end

    assign assembly[10*position +: 10] = word_q;
  end

  // Frame error, carried with the next complete frame
  logic error_pending;

  always_ff @(posedge adc_clk or negedge adc_rst_n) begin
    if (!adc_rst_n) begin
      error_pending <= 1'b0;
    end else if (marker_misplaced || marker_missing) begin
      error_pending <= 1'b1;
    end else if (frame_complete) begin
      error_pending <= 1'b0;
    end
  end

  // Held frame and request toggle
  // These are cleared by the chip reset alone, so that a soft reset of the
  // capture never flips the toggle and never shows up as a phantom frame.
  // The held frame runs on a gated clock, while the toggle stays on adc_clk
  // as the source of the crossing.
  logic [79:0] held_frame;
  logic        held_error;
  logic        request_toggle;
  logic        held_clk;

  clock_gate u_held_gate (
    .clk(adc_clk),
    .enable(frame_complete || !adc_chip_rst_n),
    .scan_en(scan_en),
    .gclk(held_clk)
  );

  always_ff @(posedge held_clk or negedge adc_chip_rst_n) begin
    if (!adc_chip_rst_n) begin
      held_frame <= '0;
      held_error <= 1'b0;
    end else if (frame_complete) begin
      held_frame <= {data_q, assembly};
      held_error <= error_pending;
    end
  end

  always_ff @(posedge adc_clk or negedge adc_chip_rst_n) begin
    if (!adc_chip_rst_n) begin
      request_toggle <= 1'b0;
    end else if (frame_complete) begin
      request_toggle <= !request_toggle;
    end
  end

  // Crossing into clk
  logic toggle_sync;
  logic reset_sync;

  sync_2ff u_toggle_sync (
    .clk(clk),
    .rst_n(core_rst_n),
    .d(request_toggle),
    .q(toggle_sync)
  );

  sync_2ff u_reset_sync (
    .clk(clk),
    .rst_n(core_rst_n),
    .d(adc_reset_active),
    .q(reset_sync)
  );

  // Receiver
  // The toggle is followed but not acted on while the ADC side is in reset.
  logic        toggle_seen;
  logic        toggle_edge;
  logic        frame_take;
  logic [79:0] frame_q;
  logic        frame_clk;

  assign toggle_edge = toggle_sync != toggle_seen;
  assign frame_take = toggle_edge && !reset_sync;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      toggle_seen <= 1'b0;
      sample_valid <= 1'b0;
      frame_error <= 1'b0;
      adc_in_reset <= 1'b0;
    end else begin
      toggle_seen <= toggle_sync;
      adc_in_reset <= reset_sync;
      sample_valid <= frame_take;
      frame_error <= frame_take && held_error;
    end
  end

  // Frame register, clocked once a frame
  clock_gate u_frame_gate (
    .clk(clk),
    .enable(frame_take || !core_rst_n),
    .scan_en(scan_en),
    .gclk(frame_clk)
  );

  always_ff @(posedge frame_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      frame_q <= '0;
    end else if (frame_take) begin
      frame_q <= held_frame;
    end
  end

  // Channel samples
  always_comb begin
    for (int channel = 0; channel < 4; channel++) begin
      sample_i[channel] = frame_q[20*channel +: 10];
      sample_q[channel] = frame_q[20*channel + 10 +: 10];
    end
  end

endmodule
