// Block loader: channel-buffer half into the channel-value banks C0 and C1

module decoder_loader (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            start,
  input  logic [1:0]      channel,
  input  logic            half,
  input  logic            abort,

  output logic [3:0]      buf_rd_req,
  output logic [3:0][8:0] buf_rd_addr,
  input  logic [3:0][63:0] buf_rdata,

  output logic            c_wr_valid,
  output logic [7:0]      c_wr_addr,
  output logic [31:0]     c_wr_data_0,
  output logic [31:0]     c_wr_data_1,

  output logic            loaded
);

  logic       reading;
  logic [1:0] source;
  logic       source_half;
  logic [8:0] word;
  logic [1:0] returning;
  logic [7:0] return_word [2];
  logic [1:0] return_last;

  // Requests
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      source <= '0;
      source_half <= 1'b0;
      word <= '0;
    end else if (abort) begin
      reading <= 1'b0;
    end else if (start) begin
      reading <= 1'b1;
      source <= channel;
      source_half <= half;
      word <= '0;
    end else if (reading) begin
      word <= word + 9'd1;
      if (word == 9'd255) begin
        reading <= 1'b0;
      end
    end
  end

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      buf_rd_req[index] = reading && source == 2'(index);
      buf_rd_addr[index] = {source_half, word[7:0]};
    end
  end

  // Returns, two cycles after the request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      returning <= '0;
      return_word[0] <= '0;
      return_word[1] <= '0;
      return_last <= '0;
    end else if (abort) begin
      returning <= '0;
      return_last <= '0;
    end else begin
      returning <= {returning[0], reading};
      return_word[0] <= word[7:0];
      return_word[1] <= return_word[0];
      return_last <= {return_last[0], reading && word == 9'd255};
    end
  end

  // Buffer word a holds row a/4, groups 2(a%4) and 2(a%4)+1, so its low half
  // lies in bank (a/4)%2 and its high half in the other, both at address a.
  logic [63:0] source_data;

  assign source_data = buf_rdata[source];
  assign c_wr_valid = returning[1];
  assign c_wr_addr = return_word[1];
  assign c_wr_data_0 = return_word[1][2] ? source_data[63:32] : source_data[31:0];
  assign c_wr_data_1 = return_word[1][2] ? source_data[31:0] : source_data[63:32];
  assign loaded = return_last[1];

endmodule
