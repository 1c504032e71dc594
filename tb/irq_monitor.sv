// Interrupt line watcher: logs every rising edge with its core clock cycle
module irq_monitor (
  input logic            clk,
  input logic            irq,
  input longint unsigned clk_cycle
);
  timeunit 1ns;
  timeprecision 1ps;

  longint unsigned rise_cycle [$];
  realtime rise_time [$];
  bit quiet = 1'b0;
  int quiet_violations = 0;
  logic irq_previous = 1'b0;

  // Rises are taken on clk because irq is a registered output of that domain
  always @(posedge clk) begin
    if (irq && !irq_previous) begin
      rise_cycle.push_back(clk_cycle);
      rise_time.push_back($realtime);
      if (quiet) begin
        quiet_violations++;
        $display("ERROR at %0.1f ns: irq rose while no interrupt was expected", $realtime);
      end
    end
    irq_previous <= irq;
  end

  function automatic void forget();
    rise_cycle.delete();
    rise_time.delete();
  endfunction

endmodule
