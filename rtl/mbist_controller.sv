// Memory BIST controller. A start is accepted only while every channel, the
// decoder and the ADC capture are held in soft reset, otherwise it is refused.
// It pulses all collars, waits for every done, collects the fail bits and
// pulses bist_clear. Its clock gate, which also clocks the collars, is open
// only from the start request to the end of that pulse.

module mbist_controller #(
  parameter int MACROS = 11
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              start,
  input  logic              inject,
  input  logic [3:0]        inject_index,
  input  logic [3:0]        channel_soft_reset,
  input  logic              decoder_soft_reset,
  input  logic              adc_soft_reset,
  output logic              bist_clk,
  output logic              bist_start,
  output logic [MACROS-1:0] bist_inject,
  input  logic [MACROS-1:0] bist_done,
  input  logic [MACROS-1:0] bist_fail,
  output logic              bist_clear,
  output logic              bist_hold_resets,
  output logic              status_running,
  output logic              status_done,
  output logic              status_refused,
  output logic              status_fail,
  output logic [MACROS-1:0] status_fail_map
);

  typedef enum logic [1:0] {
    IDLE,
    LAUNCH,
    WAIT,
    FINISH
  } state_t;

  state_t state;

  clock_gate u_bist_gate (
    .clk(clk),
    .enable(start || (state != IDLE) || !rst_n),
    .scan_en(scan_en),
    .gclk(bist_clk)
  );

  logic units_held;

  assign units_held = (&channel_soft_reset) && decoder_soft_reset && adc_soft_reset;

  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      bist_start <= 1'b0;
      bist_inject <= '0;
      bist_clear <= 1'b0;
      status_running <= 1'b0;
      status_done <= 1'b0;
      status_refused <= 1'b0;
      status_fail <= 1'b0;
      status_fail_map <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            status_done <= 1'b0;
            status_fail <= 1'b0;
            status_fail_map <= '0;
            status_refused <= !units_held;
            if (units_held) begin
              state <= LAUNCH;
              status_running <= 1'b1;
              bist_start <= 1'b1;
              for (int index = 0; index < MACROS; index++) begin
                bist_inject[index] <= inject && (inject_index == 4'(index));
              end
            end
          end
        end

        LAUNCH: begin
          state <= WAIT;
          bist_start <= 1'b0;
        end

        // Collars cleared their done flags on the start pulse
        WAIT: begin
          if (&bist_done) begin
            state <= FINISH;
            bist_clear <= 1'b1;
            status_done <= 1'b1;
            status_fail <= |bist_fail;
            status_fail_map <= bist_fail;
          end
        end

        FINISH: begin
          state <= IDLE;
          bist_clear <= 1'b0;
          bist_inject <= '0;
          status_running <= 1'b0;
        end
      endcase
    end
  end

  // Unit soft resets stay forced while BIST runs, whatever the host writes
  assign bist_hold_resets = status_running;

endmodule
