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

  // gate rule
  // A port selected under reset would lose its cycle after the select, since reset clears select_last. The units that
  // select the ports share the block's reset, so we check that instead.
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) enable || !(select || $past(select) || !rst_n))
    else $error("sram_port_gate: clock stopped in a cycle that selects the port, after one, or under reset");
  assert property (@(posedge clk) rst_n || !select)
    else $error("sram_port_gate: port selected under reset");
  /* verilator lint_on SYNCASYNCNET */

endmodule
