// Lane-to-bank crossbar on port 1 of the six x banks.
// Each lane announces a cycle ahead, from a flop, the bank it reads next. The bank selects and the lanes' return
// selects are flops decided from those requests, so the address path is a select between flops and the return path
// is a buffer tree and a six-way select into the lane's data flop. Lanes that ask for one bank in one cycle are
// served lowest lane first, which the dispatcher's phase rule never lets happen.
module bank_xbar
  import flint_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // lanes
  input  logic [N_LANES-1:0][5:0]       lane_req,
  input  logic [N_LANES-1:0][7:0]       lane_addr,
  output coord_t                        lane_data [N_LANES],

  // port 1 of the x banks
  output logic [5:0]                    xbank_rd1_en,
  output logic [5:0][7:0]               xbank_rd1_addr,
  input  logic [5:0][31:0]              xbank_rd1_data
);

  logic [5:0][N_LANES-1:0] grant;
  logic [5:0][N_LANES-1:0] bank_sel;
  logic [N_LANES-1:0][5:0] lane_bank;
  logic [N_LANES-1:0][5:0] lane_return;

  // fixed-order arbitration per bank
  always_comb begin
    for (int b = 0; b < 6; b++) begin
      logic taken;
      taken = 1'b0;
      for (int l = 0; l < N_LANES; l++) begin
        grant[b][l] = lane_req[l][b] && !taken;
        taken = taken || lane_req[l][b];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_sel <= '0;
      xbank_rd1_en <= '0;
      lane_bank <= '0;
      lane_return <= '0;
    end else begin
      for (int b = 0; b < 6; b++) begin
        bank_sel[b] <= grant[b];
        xbank_rd1_en[b] <= |grant[b];
        for (int l = 0; l < N_LANES; l++) begin
          lane_bank[l][b] <= grant[b][l];
        end
      end
      lane_return <= lane_bank;
    end
  end

  // address select
  always_comb begin
    for (int b = 0; b < 6; b++) begin
      xbank_rd1_addr[b] = '0;
      for (int l = 0; l < N_LANES; l++) begin
        xbank_rd1_addr[b] = xbank_rd1_addr[b] | (lane_addr[l] & {8{bank_sel[b][l]}});
      end
    end
  end

  // return select, coordinate bits only
  always_comb begin
    for (int l = 0; l < N_LANES; l++) begin
      lane_data[l] = '0;
      for (int b = 0; b < 6; b++) begin
        lane_data[l] = lane_data[l] | (xbank_rd1_data[b][31:16] & {16{lane_return[l][b]}});
      end
    end
  end

  // the reset only disables the check
  /* verilator lint_off SYNCASYNCNET */
  for (genvar b = 0; b < 6; b++) begin : g_bank_check
    for (genvar l = 0; l < N_LANES; l++) begin : g_lane
      assert property (@(posedge clk) disable iff (!rst_n) !lane_req[l][b] || grant[b][l])
        else $error("lane %0d lost bank %0d to a lower lane", l, b);
    end
  end
  /* verilator lint_on SYNCASYNCNET */

endmodule
