// Track output of the track-seeding engine
//
// Each projected track passes the clone filter, which compares a near-cut track with the event's list of sent
// near-cut tracks, one entry a cycle, and drops it on four or more shared found x hits. Kept tracks and the event's
// trailer are formatted into a two-entry queue. The queue fills a two-entry skid buffer from registered state
// only, and trk_ready acts on nothing but the port flops and the skid buffer's pointers.
module trk_out
  import flint_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic in_valid,
  input  ytrack_t in_data,
  output logic in_ready,
  output logic trk_valid,
  input  logic trk_ready,
  output logic [63:0] trk_data,
  output logic tracks_inc,
  output logic clones_dropped_inc
);

  localparam int LIST_DEPTH = 16;
  localparam int QUEUE_DEPTH = 2;

  // flags of the other searched layers without a hit, which the lanes put into the missing layer's index field
  function automatic logic [2:0] miss_flags(input logic [5:0][6:0] idx, input logic [2:0] missing);
    logic [2:0] flags;
    flags = '0;
    for (int j = 0; j < 6; j++) begin
      if (missing == 3'(j)) begin
        flags = idx[j][2:0];
      end
    end
    return flags;
  endfunction

  // x layers without a hit: the missing layer, and the searched layers that its flags mark
  function automatic logic [5:0] layers_without_hit(input logic [5:0][6:0] idx, input logic [2:0] missing);
    logic [2:0] flags;
    logic [5:0] layers;
    flags = miss_flags(idx, missing);
    for (int j = 0; j < 6; j++) begin
      layers[j] = (missing == 3'(j)) || (missing[0] == 1'(j) && flags[j / 2]);
    end
    return layers;
  endfunction

  // shared found hits of two tracks
  function automatic logic shares_four(input logic [5:0][6:0] idx_a, input logic [2:0] missing_a,
                                       input logic [5:0][6:0] idx_b, input logic [2:0] missing_b);
    logic [5:0] no_hit_a;
    logic [5:0] no_hit_b;
    logic [2:0] shared;
    no_hit_a = layers_without_hit(idx_a, missing_a);
    no_hit_b = layers_without_hit(idx_b, missing_b);
    shared = '0;
    for (int j = 0; j < 6; j++) begin
      if (!no_hit_a[j] && !no_hit_b[j] && idx_a[j] == idx_b[j]) begin
        shared = shared + 3'd1;
      end
    end
    return shared >= 3'd4;
  endfunction

  // clone list of the current event
  logic [4:0] list_count;
  logic [3:0] scan_index;
  logic list_add;
  logic [5:0][6:0] list_idx [LIST_DEPTH];
  logic [2:0] list_missing [LIST_DEPTH];

  for (genvar i = 0; i < LIST_DEPTH; i++) begin : g_list
    logic entry_gclk;
    logic [5:0][6:0] idx;
    logic [2:0] missing;

    clk_gate u_entry_gate (
      .clk(clk),
      .enable(list_add && list_count[3:0] == 4'(i)),
      .scan_en(scan_en),
      .gclk(entry_gclk)
    );

    always_ff @(posedge entry_gclk) begin
      idx <= in_data.idx;
      missing <= in_data.missing;
    end

    assign list_idx[i] = idx;
    assign list_missing[i] = missing;
  end

  // words
  logic [5:0][6:0] found_idx;
  logic [2:0] missing_flags;
  logic [1:0] other_missing;
  logic [63:0] track_word;
  logic [63:0] trailer_word;
  logic [8:0] sent_count;

  always_comb begin
    found_idx = in_data.idx;
    for (int j = 0; j < 6; j++) begin
      if (in_data.missing == 3'(j)) begin
        found_idx[j] = 7'd0;
      end
    end
  end

  // the other searched layers without a hit, the lower in bit 42
  assign missing_flags = miss_flags(in_data.idx, in_data.missing);

  always_comb begin
    case (in_data.missing[2:1])
      2'd0: other_missing = {missing_flags[2], missing_flags[1]};
      2'd1: other_missing = {missing_flags[2], missing_flags[0]};
      2'd2: other_missing = {missing_flags[1], missing_flags[0]};
      default: other_missing = 2'b00;
    endcase
  end

  assign track_word = {1'b0, in_data.seq, in_data.seed_case, in_data.missing, in_data.y_valid, in_data.y_bin,
                       in_data.y_peak, other_missing, found_idx};
  assign trailer_word = {1'b1, in_data.seq, sent_count, in_data.candidates, 41'd0};

  // clone filter decision
  logic [1:0] queue_count;
  logic queue_room;
  logic checked;
  logic clone;
  logic last_entry;
  logic push;
  logic drop;
  logic [63:0] push_word;

  assign queue_room = queue_count != 2'(QUEUE_DEPTH);
  assign checked = in_data.near_cut && list_count != 5'd0 && list_count != 5'(LIST_DEPTH);
  assign clone = shares_four(in_data.idx, in_data.missing, list_idx[scan_index], list_missing[scan_index]);
  assign last_entry = 5'(scan_index) == list_count - 5'd1;

  always_comb begin
    push = 1'b0;
    drop = 1'b0;
    list_add = 1'b0;
    if (in_valid) begin
      if (in_data.is_end || !checked) begin
        push = queue_room;
        list_add = queue_room && !in_data.is_end && in_data.near_cut && list_count != 5'(LIST_DEPTH);
      end else if (clone) begin
        drop = 1'b1;
      end else if (last_entry) begin
        push = queue_room;
        list_add = queue_room;
      end
    end
  end

  assign push_word = in_data.is_end ? trailer_word : track_word;
  assign in_ready = push || drop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_count <= '0;
      scan_index <= '0;
      sent_count <= '0;
      clones_dropped_inc <= 1'b0;
    end else begin
      clones_dropped_inc <= drop;
      if (in_ready) begin
        scan_index <= '0;
      end else if (in_valid && checked && !last_entry) begin
        scan_index <= scan_index + 4'd1;
      end
      if (push && in_data.is_end) begin
        list_count <= '0;
        sent_count <= '0;
      end else begin
        if (list_add) begin
          list_count <= list_count + 5'd1;
        end
        if (push) begin
          sent_count <= sent_count + 9'd1;
        end
      end
    end
  end

  // output queue
  logic queue_wr;
  logic queue_rd;
  logic [63:0] queue_word [QUEUE_DEPTH];
  logic queue_pop;

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue
    logic entry_gclk;
    logic [63:0] word;

    clk_gate u_entry_gate (
      .clk(clk),
      .enable(push && queue_wr == 1'(i)),
      .scan_en(scan_en),
      .gclk(entry_gclk)
    );

    always_ff @(posedge entry_gclk) begin
      word <= push_word;
    end

    assign queue_word[i] = word;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_wr <= '0;
      queue_rd <= '0;
      queue_count <= '0;
    end else begin
      if (push) begin
        queue_wr <= !queue_wr;
      end
      if (queue_pop) begin
        queue_rd <= !queue_rd;
      end
      queue_count <= queue_count + 2'(push) - 2'(queue_pop);
    end
  end

  // skid buffer, filled from registered state only
  logic [1:0] skid_count;
  logic skid_wr;
  logic skid_rd;
  logic [63:0] skid_word [2];
  logic skid_pop;

  assign queue_pop = queue_count != 2'd0 && skid_count != 2'd2;

  for (genvar i = 0; i < 2; i++) begin : g_skid
    logic entry_gclk;
    logic [63:0] word;

    clk_gate u_entry_gate (
      .clk(clk),
      .enable(queue_pop && skid_wr == 1'(i)),
      .scan_en(scan_en),
      .gclk(entry_gclk)
    );

    always_ff @(posedge entry_gclk) begin
      word <= queue_word[queue_rd];
    end

    assign skid_word[i] = word;
  end

  // port flops; trk_ready reaches only these enables and the skid pointers
  logic port_load;

  assign port_load = trk_ready || !trk_valid;
  assign skid_pop = port_load && skid_count != 2'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_count <= '0;
      skid_wr <= 1'b0;
      skid_rd <= 1'b0;
      trk_valid <= 1'b0;
      trk_data <= '0;
      tracks_inc <= 1'b0;
    end else begin
      if (queue_pop) begin
        skid_wr <= !skid_wr;
      end
      if (skid_pop) begin
        skid_rd <= !skid_rd;
        trk_data <= skid_word[skid_rd];
      end
      if (port_load) begin
        trk_valid <= skid_count != 2'd0;
      end
      skid_count <= skid_count + 2'(queue_pop) - 2'(skid_pop);
      tracks_inc <= trk_valid && trk_ready && !trk_data[63];
    end
  end

endmodule
