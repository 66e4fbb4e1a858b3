// Stops of the SRAM wrappers' port clocks after a read, a write and reset, each followed by an access
`timescale 1ns/1ps
module sram_wrapper_tb;

  localparam real CLK_PERIOD = 10.0;
  localparam int IDLE_CYCLES = 4;

  // Inputs move 3 ns after the rising edge, as register outputs behind the gate cell's delay would. Read data is
  // taken at the rising edge after the one that registers the read, as the block's readers take it.
  localparam real INPUT_DELAY = 3.0;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;

  always #(CLK_PERIOD / 2) clk = ~clk;

  // x bank
  logic        x_wr_en = 1'b0;
  logic [7:0]  x_wr_addr = '0;
  logic [31:0] x_wr_data = '0;
  logic        x_rd0_en = 1'b0;
  logic [7:0]  x_rd0_addr = '0;
  logic        x_rd0_grant;
  logic [31:0] x_rd0_data;
  logic        x_rd1_en = 1'b0;
  logic [7:0]  x_rd1_addr = '0;
  logic [31:0] x_rd1_data;

  xbank_ram u_xbank (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .wr_en     (x_wr_en),
    .wr_addr   (x_wr_addr),
    .wr_data   (x_wr_data),
    .rd0_en    (x_rd0_en),
    .rd0_addr  (x_rd0_addr),
    .rd0_grant (x_rd0_grant),
    .rd0_data  (x_rd0_data),
    .rd1_en    (x_rd1_en),
    .rd1_addr  (x_rd1_addr),
    .rd1_data  (x_rd1_data)
  );

  // stereo bank
  logic        s_wr_en = 1'b0;
  logic [8:0]  s_wr_addr = '0;
  logic [31:0] s_wr_data = '0;
  logic        s_rd1_en = 1'b0;
  logic [8:0]  s_rd1_addr = '0;
  logic [31:0] s_rd1_data;

  sbank_ram u_sbank (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .wr_en    (s_wr_en),
    .wr_addr  (s_wr_addr),
    .wr_data  (s_wr_data),
    .rd1_en   (s_rd1_en),
    .rd1_addr (s_rd1_addr),
    .rd1_data (s_rd1_data)
  );

  // edges at the macro clock pins
  int x_edges0 = 0;
  int x_edges1 = 0;
  int s_edges0 = 0;
  int s_edges1 = 0;

  always @(posedge u_xbank.u_macro.clk0) x_edges0++;
  always @(posedge u_xbank.u_macro.clk1) x_edges1++;
  always @(posedge u_sbank.u_macro.clk0) s_edges0++;
  always @(posedge u_sbank.u_macro.clk1) s_edges1++;

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $error("%s", message);
  endtask

  task automatic next_cycle();
    @(posedge clk);
    #(INPUT_DELAY);
  endtask

  // Idle cycles after the cycle that follows the last select. No edge may reach a macro clock pin there, and each
  // macro must hold a deselect in both ports' select registers, since the kit's macro drives its word line from that
  // register while the clock is low.
  task automatic idle(input string stop);
    int x0;
    int x1;
    int s0;
    int s1;

    next_cycle();
    x0 = x_edges0;
    x1 = x_edges1;
    s0 = s_edges0;
    s1 = s_edges1;
    repeat (IDLE_CYCLES) next_cycle();
    if (x_edges0 != x0 || x_edges1 != x1 || s_edges0 != s0 || s_edges1 != s1)
      fail($sformatf("%s: clock edges in %0d idle cycles (x %0d %0d, stereo %0d %0d)", stop, IDLE_CYCLES,
                     x_edges0 - x0, x_edges1 - x1, s_edges0 - s0, s_edges1 - s1));
    if (u_xbank.u_macro.csb0_reg !== 1'b1 || u_xbank.u_macro.csb1_reg !== 1'b1 ||
        u_sbank.u_macro.csb0_reg !== 1'b1 || u_sbank.u_macro.csb1_reg !== 1'b1)
      fail($sformatf("%s: registered chip selects while stopped are x %b %b, stereo %b %b", stop,
                     u_xbank.u_macro.csb0_reg, u_xbank.u_macro.csb1_reg,
                     u_sbank.u_macro.csb0_reg, u_sbank.u_macro.csb1_reg));
    $display("stop %s: %0d idle cycles", stop, IDLE_CYCLES);
  endtask

  // accesses
  typedef enum int {X_PORT0, X_PORT1, STEREO_PORT1} read_port_t;

  task automatic write(input bit stereo, input logic [8:0] addr, input logic [31:0] data);
    if (stereo) begin
      s_wr_en = 1'b1;
      s_wr_addr = addr;
      s_wr_data = data;
    end else begin
      x_wr_en = 1'b1;
      x_wr_addr = addr[7:0];
      x_wr_data = data;
    end
    next_cycle();
    x_wr_en = 1'b0;
    s_wr_en = 1'b0;
  endtask

  task automatic read(input read_port_t port, input logic [8:0] addr, input logic [31:0] expected);
    logic [31:0] data;

    case (port)
      X_PORT0: begin
        x_rd0_en = 1'b1;
        x_rd0_addr = addr[7:0];
      end
      X_PORT1: begin
        x_rd1_en = 1'b1;
        x_rd1_addr = addr[7:0];
      end
      default: begin
        s_rd1_en = 1'b1;
        s_rd1_addr = addr;
      end
    endcase
    next_cycle();
    x_rd0_en = 1'b0;
    x_rd1_en = 1'b0;
    s_rd1_en = 1'b0;
    @(posedge clk);
    case (port)
      X_PORT0: data = x_rd0_data;
      X_PORT1: data = x_rd1_data;
      default: data = s_rd1_data;
    endcase
    if (data !== expected)
      fail($sformatf("%s at %h read %h, expected %h", port.name(), addr, data, expected));
    #(INPUT_DELAY);
  endtask

  initial begin
    // start in reset
    repeat (3) next_cycle();
    rst_n = 1'b1;
    idle("after the first reset");

    // A write leaves port 0 with the write registered if its clock stops at once. A read of the same word on port 1
    // then meets that write in the models and returns no defined data.
    write(1'b0, 9'h021, 32'h5a5a_0021);
    write(1'b1, 9'h121, 32'ha5a5_0121);
    idle("after a write");
    read(X_PORT1, 9'h021, 32'h5a5a_0021);
    read(STEREO_PORT1, 9'h121, 32'ha5a5_0121);
    idle("after a read on port 1");
    read(X_PORT0, 9'h021, 32'h5a5a_0021);
    idle("after a read on port 0");

    // accesses after the reads' stops
    write(1'b0, 9'h034, 32'h0f0f_0034);
    write(1'b1, 9'h034, 32'hf0f0_0034);
    read(X_PORT1, 9'h034, 32'h0f0f_0034);
    read(X_PORT0, 9'h021, 32'h5a5a_0021);
    read(STEREO_PORT1, 9'h034, 32'hf0f0_0034);
    idle("after a write and reads");

    // Reset asserted in the cycle after a write and a read, which clears the gates' own record of the select
    x_wr_en = 1'b1;
    x_wr_addr = 8'h47;
    x_wr_data = 32'h1234_0047;
    x_rd1_en = 1'b1;
    x_rd1_addr = 8'h34;
    s_wr_en = 1'b1;
    s_wr_addr = 9'h147;
    s_wr_data = 32'h4321_0147;
    s_rd1_en = 1'b1;
    s_rd1_addr = 9'h034;
    next_cycle();
    x_wr_en = 1'b0;
    x_rd1_en = 1'b0;
    s_wr_en = 1'b0;
    s_rd1_en = 1'b0;
    rst_n = 1'b0;
    repeat (3) next_cycle();
    rst_n = 1'b1;
    idle("after reset in the cycle after an access");
    read(X_PORT1, 9'h047, 32'h1234_0047);
    read(STEREO_PORT1, 9'h147, 32'h4321_0147);
    read(X_PORT0, 9'h047, 32'h1234_0047);
    idle("after the reads that follow reset");

    if (errors == 0)
      $display("SRAM WRAPPER PASS");
    else
      $display("SRAM WRAPPER FAIL: %0d errors", errors);
    $finish;
  end

endmodule
