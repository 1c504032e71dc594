// Channel buffer unit test: loader reads against demodulator writes
`timescale 1ns / 1ps

module channel_buffer_tb;

  localparam realtime CLK_HALF = 4.34;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #(CLK_HALF) clk = !clk;

  logic        rd_req = 1'b0;
  logic [8:0]  rd_addr = 9'd0;
  logic [63:0] rdata;
  logic        wr_valid = 1'b0;
  logic [8:0]  wr_addr = 9'd0;
  logic [63:0] wr_data = 64'd0;
  logic        wr_ready;
  logic        bist_done;
  logic        bist_fail;

  channel_buffer u_channel_buffer (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .rd_req      (rd_req),
    .rd_addr     (rd_addr),
    .rdata       (rdata),
    .wr_valid    (wr_valid),
    .wr_addr     (wr_addr),
    .wr_data     (wr_data),
    .wr_ready    (wr_ready),
    .bist_clk    (clk),
    .bist_rst_n  (rst_n),
    .bist_start  (1'b0),
    .bist_inject (1'b0),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail)
  );

  int checks = 0;
  int failures = 0;
  int writes = 0;
  int reads = 0;
  int held_writes = 0;

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      failures++;
      $display("MISS %s at %0t", message, $time);
    end
  endtask

  // Reference memory, written where the macro takes the write
  logic [63:0] memory[0:511];
  logic        written[0:511];

  initial begin
    for (int i = 0; i < 512; i++) begin
      written[i] = 1'b0;
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      check(wr_ready == !rd_req, "write ready does not yield to the loader");
      if (wr_valid && wr_ready) begin
        memory[wr_addr] = wr_data;
        written[wr_addr] = 1'b1;
        writes++;
      end
      if (wr_valid && !wr_ready) begin
        held_writes++;
      end
    end
  end

  // Read data is due two cycles after the request
  logic [1:0]  read_pipe;
  logic [63:0] read_expected_pipe[0:1];
  logic [1:0]  read_known_pipe;

  always @(posedge clk) begin
    if (read_pipe[1] && read_known_pipe[1]) begin
      check(rdata == read_expected_pipe[1], $sformatf("read data %h, expected %h", rdata, read_expected_pipe[1]));
      reads++;
    end
    read_pipe <= {read_pipe[0], rd_req};
    read_known_pipe <= {read_known_pipe[0], written[rd_addr]};
    read_expected_pipe[1] <= read_expected_pipe[0];
    read_expected_pipe[0] <= memory[rd_addr];
  end

  // Loader: random reads of written words
  initial begin
    read_pipe = 2'b00;
    read_known_pipe = 2'b00;
    wait (rst_n);
    repeat (20000) begin
      @(posedge clk);
      #1;
      rd_req = ($urandom_range(0, 2) == 0);
      rd_addr = 9'($urandom_range(0, 511));
    end
    rd_req = 1'b0;
  end

  // Demodulator: valid held until ready
  initial begin
    wait (rst_n);
    repeat (3000) begin
      @(posedge clk);
      #1;
      wr_valid = 1'b1;
      wr_addr = 9'($urandom_range(0, 511));
      wr_data = {$urandom(), $urandom()};
      @(posedge clk);
      while (!wr_ready) begin
        @(posedge clk);
      end
      #1;
      wr_valid = 1'b0;
      repeat ($urandom_range(0, 4)) @(posedge clk);
    end
  end

  initial begin
    #100;
    @(posedge clk);
    #1;
    rst_n = 1'b1;
    #(2.0 * CLK_HALF * 21000);
    $display("channel_buffer_tb: %0d writes, %0d held for the loader, %0d reads checked", writes, held_writes, reads);
    check(held_writes > 0, "no write met a loader read");
    check(reads > 1000, "too few reads checked");
    $display("channel_buffer_tb: %0d checks, %0d misses", checks, failures);
    $display("%0d passed, %0d failed", (failures == 0) ? 1 : 0, (failures == 0) ? 0 : 1);
    if (failures != 0) begin
      $error("channel_buffer_tb failed");
    end
    $finish;
  end

endmodule
