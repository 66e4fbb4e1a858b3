// x-layer bank: one 256x32 macro, port 0 shared by loader writes and former reads
module xbank_ram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        rd0_en,
  input  logic [7:0]  rd0_addr,
  output logic        rd0_grant,
  output logic [31:0] rd0_data,
  input  logic        rd1_en,
  input  logic [7:0]  rd1_addr,
  output logic [31:0] rd1_data
);

  // A write takes port 0 and a read that meets it waits. Read data of either port is valid from the falling edge
  // to just after the next rising edge, which must capture it.
  assign rd0_grant = rd0_en & ~wr_en;

  // port clock gates
  logic select0;
  logic select1;
  logic clk0;
  logic clk1;

  assign select0 = wr_en | rd0_en;
  assign select1 = rd1_en;

  sram_port_gate u_port0_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .select  (select0),
    .scan_en (scan_en),
    .gclk    (clk0)
  );

  sram_port_gate u_port1_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .select  (select1),
    .scan_en (scan_en),
    .gclk    (clk1)
  );

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk0),
    .csb0   (~select0),
    .web0   (~wr_en),
    .wmask0 (4'hf),
    .addr0  (wr_en ? wr_addr : rd0_addr),
    .din0   (wr_data),
    .dout0  (rd0_data),
    .clk1   (clk1),
    .csb1   (~select1),
    .addr1  (rd1_addr),
    .dout1  (rd1_data)
  );

  // reads never meet the half being written
  always_ff @(posedge clk) begin
    if (wr_en) begin
      assert (!(rd1_en && rd1_addr == wr_addr))
        else $error("xbank_ram: port 1 reads the address being written");
      assert (!(rd0_en && rd0_addr == wr_addr))
        else $error("xbank_ram: port 0 read waits on the address being written");
    end
  end

endmodule
