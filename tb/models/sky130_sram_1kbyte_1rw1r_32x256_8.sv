// Bench model of the 256x32 1rw1r SRAM macro
`timescale 1ns/1ps
module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [7:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [7:0]  addr1,
  output logic [31:0] dout1
);

  localparam real READ_DELAY = 3.0;
  localparam real HOLD_TIME = 1.0;

  logic [31:0] memory [0:255];

  logic        csb0_reg;
  logic        web0_reg;
  logic [3:0]  wmask0_reg;
  logic [7:0]  addr0_reg;
  logic [31:0] din0_reg;
  logic        csb1_reg;
  logic [7:0]  addr1_reg;

  initial begin
    csb0_reg = 1'b1;
    web0_reg = 1'b1;
    csb1_reg = 1'b1;
  end

  // Read data is undefined from just after the rising edge until the read returns. We drive a
  // random word there instead of X, so that a two-state simulator also fails a late capture.
  function automatic logic [31:0] undefined_word();
    return $urandom();
  endfunction

  // port 0, read and write
  always @(posedge clk0) begin
    csb0_reg <= csb0;
    web0_reg <= web0;
    wmask0_reg <= wmask0;
    addr0_reg <= addr0;
    din0_reg <= din0;
    dout0 <= #(HOLD_TIME) undefined_word();
  end

  always @(negedge clk0) begin
    if (!csb0_reg && !web0_reg) begin
      for (int b = 0; b < 4; b++) begin
        if (wmask0_reg[b])
          memory[addr0_reg][8*b +: 8] = din0_reg[8*b +: 8];
      end
    end
    if (!csb0_reg && web0_reg)
      dout0 <= #(READ_DELAY) memory[addr0_reg];
  end

  // port 1, read only
  always @(posedge clk1) begin
    csb1_reg <= csb1;
    addr1_reg <= addr1;
    dout1 <= #(HOLD_TIME) undefined_word();
  end

  // A read of the word that port 0 writes in the same cycle returns no defined data.
  always @(negedge clk1) begin
    if (!csb1_reg) begin
      if (!csb0_reg && !web0_reg && addr0_reg == addr1_reg)
        dout1 <= #(READ_DELAY) undefined_word();
      else
        dout1 <= #(READ_DELAY) memory[addr1_reg];
    end
  end

endmodule
