// Chip testbench inside an activity window: the simulator records the chip's switching from
// its own start time, and this top ends a window that must close before the bench does.
module activity_top;
  timeunit 1ns;
  timeprecision 1ps;

  crowberry_rx_tb bench ();

  real from_ns = 0.0;
  real to_ns = 0.0;
  logic quiet_window = 1'b0;

  initial begin
    void'($value$plusargs("activity_from_ns=%f", from_ns));
    void'($value$plusargs("activity_to_ns=%f", to_ns));
    #(from_ns);
    $display("ACTIVITY from_ns %0.3f", $realtime);
    quiet_window = $test$plusargs("activity_quiet");
    if (to_ns > from_ns) begin
      #(to_ns - from_ns);
      $display("ACTIVITY to_ns %0.3f", $realtime);
      $finish;
    end
  end

  // A quiet window must see no host transaction
  always @(negedge bench.spi_cs_n)
    if (quiet_window)
      $error("host transaction at %0.1f ns inside a quiet activity window", $realtime);

  final
    $display("ACTIVITY end_ns %0.3f", $realtime);

endmodule
