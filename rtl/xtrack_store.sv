// First-in first-out store of accepted x tracks in front of the projector's queue. It takes the burst of an event
// whose tracks are accepted close together, so that the lanes go on searching while the projector works through
// them. An output register hands the oldest entry on, and takes a new one straight from the input when the store
// is empty.
module xtrack_store #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready,
  output logic             empty
);

  localparam int SLOTS = 2 ** $clog2(DEPTH);
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [WIDTH-1:0] slot_data [SLOTS];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0] count;
  logic load;
  logic bypass;
  logic push;
  logic pop;

  assign in_ready = count != COUNT_BITS'(DEPTH);
  assign load = !out_valid || out_ready;
  assign bypass = load && count == '0;
  assign push = in_valid && in_ready && !bypass;
  assign pop = load && count != '0;
  assign empty = !out_valid && count == '0;

  // Entries. One clock gate, open in the cycles that write the store, clocks every entry, and the pointer picks the
  // entry that loads. A gate for each entry would put the copies of 32 gates, each spread over the store's area, on
  // the free-running tree.
  logic store_gclk;

  clk_gate u_store_gate (
    .clk(clk),
    .enable(push),
    .scan_en(scan_en),
    .gclk(store_gclk)
  );

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [WIDTH-1:0] entry;

    always_ff @(posedge store_gclk) begin
      if (write_pointer == POINTER_BITS'(i)) begin
        entry <= in_data;
      end
    end

    assign slot_data[i] = entry;
  end

  // Slots past the store repeat the entries below them, so that every pointer value reads defined data
  for (genvar i = DEPTH; i < SLOTS; i++) begin : g_slot_alias
    assign slot_data[i] = slot_data[i - (SLOTS - DEPTH)];
  end

  // pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer == POINTER_BITS'(DEPTH - 1) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer == POINTER_BITS'(DEPTH - 1) ? '0 : read_pointer + 1'b1;
      end
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  // output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (load) begin
      out_valid <= pop || in_valid;
    end
  end

  logic out_gclk;

  clk_gate u_out_gate (
    .clk(clk),
    .enable(pop || (bypass && in_valid)),
    .scan_en(scan_en),
    .gclk(out_gclk)
  );

  always_ff @(posedge out_gclk) begin
    out_data <= pop ? slot_data[read_pointer] : in_data;
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && !pop && count == COUNT_BITS'(DEPTH)))
        else $error("xtrack_store: written while full");
      assert (!(pop && count == '0))
        else $error("xtrack_store: read while empty");
    end
  end

endmodule
