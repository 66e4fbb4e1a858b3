// Hit port registers and skid buffer at the west edge
module hit_in
  import flint_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_ready,
  input  logic        hit_valid,
  output logic        hit_ready,
  input  logic [31:0] hit_data,
  input  logic [3:0]  hit_layer,
  input  logic        hit_last,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [31:0] out_data,
  output logic [3:0]  out_layer,
  output logic        out_last
);

  // port registers
  logic        port_valid;
  logic        ready_before;
  logic [31:0] port_data;
  logic [3:0]  port_layer;
  logic        port_last;
  logic        port_word;

  // skid buffer
  logic [1:0][31:0] skid_data;
  logic [1:0][3:0]  skid_layer;
  logic [1:0]       skid_last;
  logic             skid_head;
  logic [1:0]       skid_count;
  logic             pop;
  logic             push;
  logic             skid_pop;
  logic             skid_slot;
  logic [2:0]       held_after;

  // The port flops take the pins with no gate in front, because only 1.9 ns of the cycle is left inside.
  // A word is real when hit_valid was high in a cycle in which hit_ready was high.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_before <= 1'b0;
    end else begin
      ready_before <= hit_ready;
    end
  end

  // port_valid has no reset, since a reset flop needs 0.2 ns more setup at the slow corner than one without. Its
  // value before the first edge is never used, because ready_before is reset and only follows hit_ready from then on.
  always_ff @(posedge clk) begin
    port_valid <= hit_valid;
    port_data <= hit_data;
    port_layer <= hit_layer;
    port_last <= hit_last;
  end

  assign port_word = port_valid & ready_before;

  // output, the oldest held word first
  assign out_valid = (skid_count != 2'd0) | port_word;
  assign out_data = (skid_count != 2'd0) ? skid_data[skid_head] : port_data;
  assign out_layer = (skid_count != 2'd0) ? skid_layer[skid_head] : port_layer;
  assign out_last = (skid_count != 2'd0) ? skid_last[skid_head] : port_last;

  assign pop = out_valid & out_ready;
  assign skid_pop = pop & (skid_count != 2'd0);
  assign push = port_word & ((skid_count != 2'd0) | ~out_ready);
  assign skid_slot = skid_head ^ skid_count[0];

  always_ff @(posedge clk) begin
    if (push) begin
      skid_data[skid_slot] <= port_data;
      skid_layer[skid_slot] <= port_layer;
      skid_last[skid_slot] <= port_last;
    end
  end

  // The ready flop assumes a word arrives whenever it is high and that nothing leaves next cycle, so it drops
  // while two words are held and a word sent in its last high cycle still finds a slot.
  assign held_after = 3'(skid_count) + 3'(port_word) - 3'(pop) + 3'(hit_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_head <= 1'b0;
      skid_count <= 2'd0;
      hit_ready <= 1'b0;
    end else begin
      skid_head <= skid_head ^ skid_pop;
      skid_count <= skid_count + 2'(push) - 2'(skid_pop);
      hit_ready <= core_ready & (held_after <= 3'd1);
    end
  end

  always_ff @(posedge clk) begin
    assert (!(push && skid_count == 2'd2 && !skid_pop))
      else $error("hit_in: skid buffer overrun");
  end

endmodule
