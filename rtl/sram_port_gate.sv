// Clock gate of one SRAM port
module sram_port_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic select,
  input  logic scan_en,
  output logic gclk
);

  // The macro registers its chip select on the rising edge and drives the word line from it in the low phase, so the
  // clock runs for one more cycle after a select, and under reset, to let the macro register a deselect before the
  // clock stops.
  logic select_last;
  logic enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_last <= 1'b0;
    end else begin
      select_last <= select;
    end
  end

  assign enable = select | select_last | ~rst_n;

  clk_gate u_gate (
    .clk     (clk),
    .enable  (enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

endmodule
