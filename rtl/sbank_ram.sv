// Stereo bank: one 512x32 macro, loader writes on port 0 and projector reads on port 1
module sbank_ram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        wr_en,
  input  logic [8:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        rd1_en,
  input  logic [8:0]  rd1_addr,
  output logic [31:0] rd1_data
);

  // port clock gates
  logic clk0;
  logic clk1;

  sram_port_gate u_port0_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .select  (wr_en),
    .scan_en (scan_en),
    .gclk    (clk0)
  );

  sram_port_gate u_port1_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .select  (rd1_en),
    .scan_en (scan_en),
    .gclk    (clk1)
  );

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk0),
    .csb0   (~wr_en),
    .web0   (1'b0),
    .wmask0 (4'hf),
    .addr0  (wr_addr),
    .din0   (wr_data),
    .dout0  (),
    .clk1   (clk1),
    .csb1   (~rd1_en),
    .addr1  (rd1_addr),
    .dout1  (rd1_data)
  );

  // reads never meet the half being written
  always_ff @(posedge clk) begin
    if (wr_en) begin
      assert (!(rd1_en && rd1_addr == wr_addr))
        else $error("sbank_ram: port 1 reads the address being written");
    end
  end

endmodule
