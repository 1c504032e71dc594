// Block scheduler. Every full half of a channel buffer is an entry, eight at
// most (four channels, two halves), and an age matrix keeps them in order of
// their block_done pulses, lower channel first for pulses in the same cycle.
// The oldest entry is loaded, decoded and written out, one block at a time.
// A channel reset drops that channel's entries and any load from its buffer.
// The scheduler opens the decoder's root clock gate while a block waits or is
// in progress. Its own flops run on a gate of their own, which is open in those
// cycles too and in every cycle where an entry arrives or leaves.

module decoder_scheduler (
  input  logic            clk,
  input  logic            gclk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic [3:0]      chan_rst_n,
  input  logic [3:0]      block_done,
  input  logic [3:0]      block_half,
  input  logic            bist_clear,
  output logic [3:0][1:0] half_full,

  output logic            load_start,
  output logic [1:0]      load_channel,
  output logic            load_half,
  output logic            load_abort,
  input  logic            loaded,

  output logic            decode_start,
  input  logic            decode_finished,
  output logic            output_start,
  input  logic            output_finished,
  output logic [1:0]      block_channel,

  output logic            busy,
  output logic [3:0]      queue_depth,
  output logic            stall,
  output logic [31:0]     busy_cycles,

  output logic            clock_enable
);

  typedef enum logic [1:0] {
    IDLE,
    LOAD,
    DECODE,
    WRITE
  } state_t;

  state_t state;

  // Entries, index = 2 * channel + half
  logic [7:0]      full;
  logic [7:0][7:0] older;
  logic [7:0]      arriving;
  logic [7:0]      leaving;
  logic [7:0]      waiting;
  logic [7:0]      oldest;
  logic [2:0]      current;

  always_comb begin
    for (int entry = 0; entry < 8; entry++) begin
      arriving[entry] = block_done[entry / 2] && chan_rst_n[entry / 2] && block_half[entry / 2] == 1'(entry % 2) && !full[entry] && !bist_clear;
      leaving[entry] = !chan_rst_n[entry / 2] || bist_clear || (loaded && state == LOAD && current == 3'(entry));
      waiting[entry] = full[entry] && chan_rst_n[entry / 2] && !(state != IDLE && current == 3'(entry));
    end
    for (int entry = 0; entry < 8; entry++) begin
      oldest[entry] = waiting[entry];
      for (int other = 0; other < 8; other++) begin
        if (other != entry && waiting[other] && older[other][entry]) begin
          oldest[entry] = 1'b0;
        end
      end
    end
  end

  // Scheduler clock
  // A leaving entry that is already empty changes nothing, so only a full one
  // opens the gate. That keeps it closed while a channel is held in reset.
  logic queue_update;
  logic schedule_clk;

  assign queue_update = |(leaving & full) || |arriving;

  clock_gate u_schedule_gate (
    .clk(clk),
    .enable(queue_update || clock_enable || !rst_n),
    .scan_en(scan_en),
    .gclk(schedule_clk)
  );

  always_ff @(posedge schedule_clk or negedge rst_n) begin
    if (!rst_n) begin
      full <= '0;
      older <= '0;
    end else begin
      for (int entry = 0; entry < 8; entry++) begin
        if (leaving[entry]) begin
          full[entry] <= 1'b0;
        end else if (arriving[entry]) begin
          full[entry] <= 1'b1;
          // The entry's own row is rewritten too, so that bits left from its previous
          // block never make two waiting entries each older than the other.
          for (int other = 0; other < 8; other++) begin
            older[other][entry] <= full[other] || (arriving[other] && other < entry);
            older[entry][other] <= arriving[other] && entry < other;
          end
        end
      end
    end
  end

  always_comb begin
    for (int channel = 0; channel < 4; channel++) begin
      half_full[channel] = full[2 * channel +: 2];
    end
  end

  // Block in progress
  logic       pick;
  logic [2:0] picked;

  always_comb begin
    picked = '0;
    for (int entry = 7; entry >= 0; entry--) begin
      if (oldest[entry]) begin
        picked = 3'(entry);
      end
    end
  end

  assign pick = state == IDLE && |waiting && !bist_clear;
  assign load_start = pick;
  assign load_channel = pick ? picked[2:1] : current[2:1];
  assign load_half = pick ? picked[0] : current[0];
  assign load_abort = state == LOAD && !chan_rst_n[current[2:1]];
  assign block_channel = current[2:1];

  always_ff @(posedge schedule_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      current <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (pick) begin
            state <= LOAD;
            current <= picked;
          end
        end
        LOAD: begin
          if (load_abort) begin
            state <= IDLE;
          end else if (loaded) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          if (decode_finished) begin
            state <= WRITE;
          end
        end
        WRITE: begin
          if (output_finished) begin
            state <= IDLE;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  assign decode_start = state == LOAD && loaded && !load_abort;
  assign output_start = state == DECODE && decode_finished;

  // Status
  always_comb begin
    queue_depth = '0;
    for (int entry = 0; entry < 8; entry++) begin
      queue_depth = queue_depth + 4'(waiting[entry]);
    end
  end

  assign busy = state != IDLE;
  assign stall = state == IDLE && |waiting && !pick;

  // Root clock gate
  // The gate stays open for four cycles after the block ends, so that the
  // bank requests and read pipelines behind it return to idle. An aborted
  // load can leave a write request in flight for two cycles.
  logic [3:0] busy_tail;

  always_ff @(posedge schedule_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_tail <= '0;
    end else begin
      busy_tail <= {busy_tail[2:0], busy};
    end
  end

  assign clock_enable = busy || |waiting || |busy_tail;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      busy_cycles <= '0;
    end else if (busy) begin
      busy_cycles <= busy_cycles + 32'd1;
    end
  end

endmodule
