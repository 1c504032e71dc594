// Unit test of sram_512x64 with its collar under the BIST controller

`timescale 1ns/1ps

module sram_mbist_tb;

  localparam real PERIOD_NS = 8.68;
  localparam int  DEPTH = 512;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        req_next = 1'b0;
  logic        we_next = 1'b0;
  logic [8:0]  addr_next = '0;
  logic [63:0] wdata_next = '0;
  logic        req;
  logic        we;
  logic [8:0]  addr;
  logic [63:0] wdata;
  logic [63:0] rdata;

  logic        start = 1'b0;
  logic        inject = 1'b0;
  logic [3:0]  inject_index = '0;
  logic [3:0]  channel_soft_reset = '0;
  logic        decoder_soft_reset = 1'b0;
  logic        adc_soft_reset = 1'b0;

  logic        bist_clk;
  logic        bist_start;
  logic [0:0]  bist_inject;
  logic [0:0]  bist_done;
  logic [0:0]  bist_fail;
  logic        bist_clear;
  logic        bist_hold_resets;
  logic        status_running;
  logic        status_done;
  logic        status_refused;
  logic        status_fail;
  logic [0:0]  status_fail_map;

  int errors = 0;

  always #(PERIOD_NS / 2.0) clk = !clk;

  // The functional port is driven from flops on clk, as a unit drives it,
  // so the macro's gated clock and these flops share one edge.
  always_ff @(posedge clk) begin
    req <= req_next;
    we <= we_next;
    addr <= addr_next;
    wdata <= wdata_next;
  end

  mbist_controller #(
    .MACROS(1)
  ) u_controller (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .start(start),
    .inject(inject),
    .inject_index(inject_index),
    .channel_soft_reset(channel_soft_reset),
    .decoder_soft_reset(decoder_soft_reset),
    .adc_soft_reset(adc_soft_reset),
    .bist_clk(bist_clk),
    .bist_start(bist_start),
    .bist_inject(bist_inject),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .bist_clear(bist_clear),
    .bist_hold_resets(bist_hold_resets),
    .status_running(status_running),
    .status_done(status_done),
    .status_refused(status_refused),
    .status_fail(status_fail),
    .status_fail_map(status_fail_map)
  );

  sram_512x64 dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .req(req),
    .we(we),
    .addr(addr),
    .wdata(wdata),
    .rdata(rdata),
    .bist_clk(bist_clk),
    .bist_rst_n(rst_n),
    .bist_start(bist_start),
    .bist_inject(bist_inject[0]),
    .bist_done(bist_done[0]),
    .bist_fail(bist_fail[0])
  );

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("CHECK FAILED at %0t: %s", $time, message);
    end
  endtask

  // Guard rule at the macro pins, sampled mid-cycle
  logic previous_bist_en = 1'b0;
  logic previous_men = 1'b0;
  logic previous_bist_men = 1'b0;
  int   guard_errors = 0;
  int   bist_en_changes = 0;
  int   functional_leaks = 0;

  always @(negedge clk) begin
    if (rst_n) begin
      if (dut.u_macro.A_BIST_EN != previous_bist_en) begin
        bist_en_changes++;
        if (previous_men || previous_bist_men || dut.u_macro.A_MEN || dut.u_macro.A_BIST_MEN) begin
          guard_errors++;
          $display("GUARD VIOLATION at %0t: A_BIST_EN %0b -> %0b with A_MEN %0b/%0b A_BIST_MEN %0b/%0b",
                   $time, previous_bist_en, dut.u_macro.A_BIST_EN, previous_men, dut.u_macro.A_MEN,
                   previous_bist_men, dut.u_macro.A_BIST_MEN);
        end
      end
      if (dut.bist_owns && dut.u_macro.A_MEN) begin
        functional_leaks++;
      end
    end
    previous_bist_en = dut.u_macro.A_BIST_EN;
    previous_men = dut.u_macro.A_MEN;
    previous_bist_men = dut.u_macro.A_BIST_MEN;
  end

  // Clock activity of the BIST domain
  int bist_clk_edges = 0;
  int clear_pulses = 0;

  always @(posedge bist_clk) begin
    bist_clk_edges++;
  end

  always @(posedge clk) begin
    if (bist_clear) begin
      clear_pulses++;
    end
  end

  // Stimulus changes 1 ns after the rising edge, so derived clocks never race it
  task automatic step();
    @(posedge clk);
    #1;
  endtask

  // Functional port, request in the cycle after the call
  task automatic functional_write(input logic [8:0] address, input logic [63:0] data);
    req_next = 1'b1;
    we_next = 1'b1;
    addr_next = address;
    wdata_next = data;
    step();
    req_next = 1'b0;
    we_next = 1'b0;
    step();
  endtask

  task automatic functional_read(input logic [8:0] address, output logic [63:0] data);
    logic [63:0] previous_data;
    req_next = 1'b1;
    we_next = 1'b0;
    addr_next = address;
    step();
    req_next = 1'b0;
    previous_data = rdata;
    step();
    check(rdata == previous_data, "read data changed one cycle after the request");
    step();
    data = rdata;
  endtask

  task automatic run_bist(input bit with_inject, input logic [3:0] index, input int max_cycles);
    int cycles;
    step();
    inject = with_inject;
    inject_index = index;
    start = 1'b1;
    step();
    start = 1'b0;
    cycles = 0;
    do begin
      step();
      cycles++;
    end while (!status_done && !status_refused && cycles < max_cycles);
    check(cycles < max_cycles, "BIST did not finish in time");
    inject = 1'b0;
    repeat (2) step();
    $display("BIST run: inject %0b index %0d, %0d cycles, done %0b fail %0b map %b refused %0b",
             with_inject, index, cycles, status_done, status_fail, status_fail_map, status_refused);
  endtask

  logic [63:0] value;
  int edges_before;
  int clears_before;

  initial begin
    $timeformat(-9, 1, " ns", 12);
    repeat (3) step();
    rst_n = 1'b1;
    repeat (3) step();

    // Write and read back, latency two
    for (int word = 0; word < 8; word++) begin
      functional_write(9'(word * 37), {32'hC0DE0000 + 32'(word), 32'(word) ^ 32'hA5A5A5A5});
    end
    for (int word = 0; word < 8; word++) begin
      functional_read(9'(word * 37), value);
      check(value == {32'hC0DE0000 + 32'(word), 32'(word) ^ 32'hA5A5A5A5}, "functional read-back");
    end

    // No clock in the BIST domain while idle
    edges_before = bist_clk_edges;
    repeat (50) step();
    check(bist_clk_edges == edges_before, "BIST clock runs while idle");

    // Refused while a unit is out of soft reset
    channel_soft_reset = 4'b1111;
    decoder_soft_reset = 1'b1;
    adc_soft_reset = 1'b0;
    run_bist(1'b0, 4'd0, 20);
    check(status_refused, "start with the ADC capture running was not refused");
    check(!status_running && !dut.bist_owns, "refused start touched the macro");
    functional_read(9'd37, value);
    check(value == {32'hC0DE0001, 32'h1 ^ 32'hA5A5A5A5}, "memory changed by a refused start");

    // Clean March C- on both backgrounds
    adc_soft_reset = 1'b1;
    clears_before = clear_pulses;
    fork
      run_bist(1'b0, 4'd0, 30 * DEPTH);
      begin
        // Functional requests during the run must not reach the macro
        repeat (200) begin
          step();
          req_next = ($urandom_range(0, 1) == 1);
          we_next = ($urandom_range(0, 1) == 1);
          addr_next = 9'($urandom_range(0, DEPTH - 1));
          wdata_next = {$urandom, $urandom};
        end
        step();
        req_next = 1'b0;
        we_next = 1'b0;
      end
    join
    check(status_done && !status_fail && status_fail_map == 1'b0 && !status_refused, "clean March reported a fail");
    check(clear_pulses == clears_before + 1, "bist_clear was not pulsed exactly once");
    check(bist_en_changes == 2, "expected one A_BIST_EN rise and one fall");
    check(functional_leaks == 0, "functional access reached the macro during BIST");

    // March ends writing the all-one background, and the port is ours again
    functional_read(9'd0, value);
    check(value == '1, "word 0 after March");
    functional_read(9'd511, value);
    check(value == '1, "word 511 after March");
    functional_write(9'd300, 64'h0123_4567_89AB_CDEF);
    functional_read(9'd300, value);
    check(value == 64'h0123_4567_89AB_CDEF, "functional access after BIST");

    // Injected fail on this macro, then on another index
    run_bist(1'b1, 4'd0, 30 * DEPTH);
    check(status_done && status_fail && status_fail_map == 1'b1, "injected fail not reported");
    run_bist(1'b1, 4'd5, 30 * DEPTH);
    check(status_done && !status_fail, "injection for another macro failed this one");

    // A corrupted cell must be found by the compare itself
    fork
      run_bist(1'b0, 4'd0, 30 * DEPTH);
      begin
        wait (dut.u_collar.element == 3'd2);
        @(negedge clk);
        dut.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[400][17] = 1'b0;
      end
    join
    check(status_done && status_fail, "corrupted cell not detected");

    // Nothing ticks after the end
    edges_before = bist_clk_edges;
    repeat (50) step();
    check(bist_clk_edges == edges_before, "BIST clock runs after the end");

    check(guard_errors == 0, "A_MEN or A_BIST_MEN high next to an A_BIST_EN change");

    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #(PERIOD_NS * 200000);
    $display("TEST FAIL (watchdog)");
    $finish;
  end

endmodule
