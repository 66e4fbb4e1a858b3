// Proof of the SRAM port gates' rule on each wrapper kind, with the clock as an input

// Rule at one macro port. Every check is made in the high phase after a rising edge of clk, from the chip select and
// reset as they stood just before that edge and the one before it.
module sram_gate_rule (
  input logic clk,
  input logic rst_n,
  input logic csb,
  input logic enable_sampled,
  input logic port_clk
);

  // chip select and reset at the last two edges
  logic select_edge = 1'b0;
  logic select_edge_before = 1'b0;
  logic reset_edge = 1'b0;

  always_ff @(posedge clk) begin
    select_edge <= !csb;
    select_edge_before <= select_edge;
    reset_edge <= !rst_n;
  end

  // gate open in a selected cycle
  always_comb begin
    if (clk && select_edge) begin
      selected_enable : assert (enable_sampled);
      selected_clock : assert (port_clk);
    end
  end

  // gate open in the cycle after it
  always_comb begin
    if (clk && select_edge_before) begin
      after_enable : assert (enable_sampled);
      after_clock : assert (port_clk);
    end
  end

  // gate open under reset
  always_comb begin
    if (clk && reset_edge) begin
      reset_enable : assert (enable_sampled);
      reset_clock : assert (port_clk);
    end
  end

endmodule

// One wrapper of either kind, with its inputs free. The wrapper's reset comes from the block's synchronizer, so it is
// asserted at any time and released just after a rising edge. The units that drive the selects share that reset, so
// no port is selected while it is asserted (the gate's own assertion checks this in every simulation).
module sram_gate_proof #(
  parameter bit STEREO = 1'b0
) (
  input logic        clk,
  input logic        rst_n_in,
  input logic        scan_en,
  input logic        wr_en,
  input logic [8:0]  wr_addr,
  input logic [31:0] wr_data,
  input logic        rd0_en,
  input logic [8:0]  rd0_addr,
  input logic        rd1_en,
  input logic [8:0]  rd1_addr
);

  logic rst_n;

  rst_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n_in),
    .test_mode (1'b0),
    .rst_n_out (rst_n)
  );

  always_comb begin
    if (!rst_n) begin
      assume (!wr_en && !rd0_en && !rd1_en);
    end
  end

  // wrapper
  if (STEREO) begin : g_bank
    logic [31:0] rd1_data;

    sbank_ram dut (
      .clk      (clk),
      .rst_n    (rst_n),
      .scan_en  (scan_en),
      .wr_en    (wr_en),
      .wr_addr  (wr_addr),
      .wr_data  (wr_data),
      .rd1_en   (rd1_en),
      .rd1_addr (rd1_addr),
      .rd1_data (rd1_data)
    );
  end else begin : g_bank
    logic        rd0_grant;
    logic [31:0] rd0_data;
    logic [31:0] rd1_data;

    xbank_ram dut (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .wr_en     (wr_en),
      .wr_addr   (wr_addr[7:0]),
      .wr_data   (wr_data),
      .rd0_en    (rd0_en),
      .rd0_addr  (rd0_addr[7:0]),
      .rd0_grant (rd0_grant),
      .rd0_data  (rd0_data),
      .rd1_en    (rd1_en),
      .rd1_addr  (rd1_addr[7:0]),
      .rd1_data  (rd1_data)
    );
  end

  // rule at each port
  sram_gate_rule u_port0 (
    .clk            (clk),
    .rst_n          (rst_n),
    .csb            (g_bank.dut.u_macro.csb0),
    .enable_sampled (g_bank.dut.u_port0_gate.u_gate.u_cell.enable_latch),
    .port_clk       (g_bank.dut.u_macro.clk0)
  );

  sram_gate_rule u_port1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .csb            (g_bank.dut.u_macro.csb1),
    .enable_sampled (g_bank.dut.u_port1_gate.u_gate.u_cell.enable_latch),
    .port_clk       (g_bank.dut.u_macro.clk1)
  );

endmodule
