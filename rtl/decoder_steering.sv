// Bank steering between the loader, the lanes, the output pass and the six
// decoder banks. Word (r, g) lies in bank (r + g) mod 2 at address 4r + g/2
// in every role. Half-iteration k reads set A (k even) or B (k odd) with the
// channel values and writes the other set; k = 0 reads no extrinsic. With two
// lanes in lockstep the lanes always use different banks of a role.

module decoder_steering #(
  parameter int LANES = 1
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   c_wr_valid,
  input  logic [7:0]             c_wr_addr,
  input  logic [31:0]            c_wr_data_0,
  input  logic [31:0]            c_wr_data_1,

  input  logic [3:0]             half,
  input  logic                   seq_valid,
  input  logic [2:0]             seq_batch,
  input  logic [5:0]             seq_cycle,
  output logic [LANES-1:0]       lane_rd_valid,
  output logic [LANES-1:0][31:0] lane_rd_channel,
  output logic [LANES-1:0][47:0] lane_rd_extrinsic,

  input  logic [LANES-1:0]       lane_wr_valid,
  input  logic [LANES-1:0][5:0]  lane_wr_row,
  input  logic [LANES-1:0][2:0]  lane_wr_group,
  input  logic [LANES-1:0][47:0] lane_wr_data,

  input  logic                   out_rd_valid,
  input  logic [7:0]             out_rd_addr,
  output logic [47:0]            out_rd_data_0,
  output logic [47:0]            out_rd_data_1,

  output logic [1:0]             c_req,
  output logic [1:0]             c_we,
  output logic [1:0][7:0]        c_addr,
  output logic [1:0][31:0]       c_wdata,
  input  logic [1:0][31:0]       c_rdata,
  output logic [1:0]             a_req,
  output logic [1:0]             a_we,
  output logic [1:0][7:0]        a_addr,
  output logic [1:0][47:0]       a_wdata,
  input  logic [1:0][47:0]       a_rdata,
  output logic [1:0]             b_req,
  output logic [1:0]             b_we,
  output logic [1:0][7:0]        b_addr,
  output logic [1:0][47:0]       b_wdata,
  input  logic [1:0][47:0]       b_rdata
);

  logic read_a;
  logic read_extrinsic;

  assign read_a = !half[0];
  assign read_extrinsic = half != 4'd0;

  // Lane read addresses
  logic [LANES-1:0]      read_bank;
  logic [LANES-1:0][7:0] read_addr;
  logic [LANES-1:0]      write_bank;
  logic [LANES-1:0][7:0] write_addr;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [5:0] row;
      logic [2:0] group;
      if (read_a) begin
        row = 6'(8 * LANES * seq_batch + LANES * seq_cycle[2:0] + lane);
        group = seq_cycle[5:3];
      end else begin
        row = seq_cycle;
        group = 3'(LANES * seq_batch + lane);
      end
      read_bank[lane] = row[0] ^ group[0];
      read_addr[lane] = {row, group[2:1]};
      write_bank[lane] = lane_wr_row[lane][0] ^ lane_wr_group[lane][0];
      write_addr[lane] = {lane_wr_row[lane], lane_wr_group[lane][2:1]};
    end
  end

  // Bank requests
  logic [1:0]       c_req_next;
  logic [1:0]       c_we_next;
  logic [1:0][7:0]  c_addr_next;
  logic [1:0][31:0] c_wdata_next;
  logic [1:0]       a_req_next;
  logic [1:0]       a_we_next;
  logic [1:0][7:0]  a_addr_next;
  logic [1:0][47:0] a_wdata_next;
  logic [1:0]       b_req_next;
  logic [1:0]       b_we_next;
  logic [1:0][7:0]  b_addr_next;
  logic [1:0][47:0] b_wdata_next;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      c_req_next[bank] = c_wr_valid;
      c_we_next[bank] = c_wr_valid;
      c_addr_next[bank] = c_wr_addr;
      c_wdata_next[bank] = (bank == 0) ? c_wr_data_0 : c_wr_data_1;

      a_req_next[bank] = out_rd_valid;
      a_we_next[bank] = 1'b0;
      a_addr_next[bank] = out_rd_addr;
      a_wdata_next[bank] = '0;

      b_req_next[bank] = 1'b0;
      b_we_next[bank] = 1'b0;
      b_addr_next[bank] = '0;
      b_wdata_next[bank] = '0;

      for (int lane = 0; lane < LANES; lane++) begin
        if (seq_valid && read_bank[lane] == 1'(bank)) begin
          c_req_next[bank] = 1'b1;
          c_addr_next[bank] = read_addr[lane];
          if (read_extrinsic && read_a) begin
            a_req_next[bank] = 1'b1;
            a_addr_next[bank] = read_addr[lane];
          end
          if (!read_a) begin
            b_req_next[bank] = 1'b1;
            b_addr_next[bank] = read_addr[lane];
          end
        end
        if (lane_wr_valid[lane] && write_bank[lane] == 1'(bank)) begin
          if (read_a) begin
            b_req_next[bank] = 1'b1;
            b_we_next[bank] = 1'b1;
            b_addr_next[bank] = write_addr[lane];
            b_wdata_next[bank] = lane_wr_data[lane];
          end else begin
            a_req_next[bank] = 1'b1;
            a_we_next[bank] = 1'b1;
            a_addr_next[bank] = write_addr[lane];
            a_wdata_next[bank] = lane_wr_data[lane];
          end
        end
      end
    end
  end

  // Registered at the banks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c_req <= '0;
      c_we <= '0;
      c_addr <= '0;
      c_wdata <= '0;
      a_req <= '0;
      a_we <= '0;
      a_addr <= '0;
      a_wdata <= '0;
      b_req <= '0;
      b_we <= '0;
      b_addr <= '0;
      b_wdata <= '0;
    end else begin
      c_req <= c_req_next;
      c_we <= c_we_next;
      c_addr <= c_addr_next;
      c_wdata <= c_wdata_next;
      a_req <= a_req_next;
      a_we <= a_we_next;
      a_addr <= a_addr_next;
      a_wdata <= a_wdata_next;
      b_req <= b_req_next;
      b_we <= b_we_next;
      b_addr <= b_addr_next;
      b_wdata <= b_wdata_next;
    end
  end

  // Read data back to the lanes, three cycles after the request
  logic [2:0][LANES-1:0] return_valid;
  logic [2:0][LANES-1:0] return_bank;
  logic [2:0]            return_a;
  logic [2:0]            return_extrinsic;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_valid <= '0;
      return_bank <= '0;
      return_a <= '0;
      return_extrinsic <= '0;
    end else begin
      return_valid <= {return_valid[1:0], {LANES{seq_valid}}};
      return_bank <= {return_bank[1:0], read_bank};
      return_a <= {return_a[1:0], read_a};
      return_extrinsic <= {return_extrinsic[1:0], read_extrinsic};
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic bank;
      bank = return_bank[2][lane];
      lane_rd_valid[lane] = return_valid[2][lane];
      lane_rd_channel[lane] = c_rdata[bank];
      if (!return_extrinsic[2]) begin
        lane_rd_extrinsic[lane] = '0;
      end else if (return_a[2]) begin
        lane_rd_extrinsic[lane] = a_rdata[bank];
      end else begin
        lane_rd_extrinsic[lane] = b_rdata[bank];
      end
    end
  end

  assign out_rd_data_0 = a_rdata[0];
  assign out_rd_data_1 = a_rdata[1];

  // Each bank takes one access a cycle
  if (LANES == 2) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n)
      seq_valid |-> read_bank[0] != read_bank[1]);
    assert property (@(posedge clk) disable iff (!rst_n)
      lane_wr_valid[0] && lane_wr_valid[1] |-> write_bank[0] != write_bank[1]);
  end

endmodule
