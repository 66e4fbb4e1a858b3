// Stereo projector of the track-seeding engine
//
// Accepted x tracks pass a 32-entry store and wait in a twelve-entry queue. The entry behind the searched one gets its
// six stereo predictions early, so the search of a track starts as soon as the previous one moves on. Each stereo
// bank runs four eight-probe bisections (start and end of its u and v windows) in a fixed four-slot rotation, which
// brings a probe's data back and compared before its chain's next slot. Meanwhile the previous track reads its
// windows one entry a cycle, the banks taking turns, and a conversion read takes the bank before the rotation does;
// after its last read a done marker follows the bins to the histogram.
module stereo_proj
  import flint_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  cfg_t cfg,
  input  logic xt_valid,
  input  xtrack_t xt_data,
  output logic xt_ready,
  input  count_t counts [1:0][11:0],
  output logic [2:0] sbank_rd1_en,
  output logic [2:0][8:0] sbank_rd1_addr,
  input  logic [2:0][31:0] sbank_rd1_data,
  output logic conv_valid,
  output logic [5:0] conv_bin,
  output logic track_done,
  output ytrack_t track_record,
  input  logic hist_free,
  output logic proj_release,
  output logic proj_release_half,
  output logic stereo_excess_inc,
  output logic idle
);

  localparam int QUEUE_DEPTH = 12;
  localparam int STORE_DEPTH = 32;
  localparam int QUEUE_SLOTS = 2 ** $clog2(QUEUE_DEPTH);
  localparam int POINTER_BITS = $clog2(QUEUE_DEPTH);
  localparam int COUNT_BITS = $clog2(QUEUE_DEPTH + 1);
  localparam int LAYER_COUNT = 6;
  localparam int SLOT_COUNT = 32;

  // x-track queue; an end record keeps its candidate count in place of a
  typedef struct packed {
    logic is_end;
    logic half;
    logic [3:0] seq;
    logic seed_case;
    logic [2:0] missing;
    logic near_cut;
    logic [5:0][6:0] idx;
    coord_t a;
    logic signed [16:0] b;
    logic signed [17:0] c;
  } queue_entry_t;

  queue_entry_t xt_entry;
  logic store_valid;
  queue_entry_t store_data;
  logic store_empty;
  logic queue_room;
  queue_entry_t queue_data [QUEUE_SLOTS];
  logic [POINTER_BITS-1:0] queue_wr;
  logic [POINTER_BITS-1:0] queue_rd;
  logic [COUNT_BITS-1:0] queue_count;
  logic queue_push;
  logic queue_pop;
  queue_entry_t head;

  // burst store in front of the queue
  assign xt_entry = '{
    is_end: xt_data.is_end,
    half: xt_data.half,
    seq: xt_data.seq,
    seed_case: xt_data.seed_case,
    missing: xt_data.missing,
    near_cut: xt_data.near_cut,
    idx: xt_data.idx,
    a: xt_data.is_end ? coord_t'(xt_data.candidates) : xt_data.a,
    b: xt_data.b,
    c: xt_data.c
  };

  xtrack_store #(
    .WIDTH($bits(queue_entry_t)),
    .DEPTH(STORE_DEPTH)
  ) u_store (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(xt_valid),
    .in_data(xt_entry),
    .in_ready(xt_ready),
    .out_valid(store_valid),
    .out_data(store_data),
    .out_ready(queue_room),
    .empty(store_empty)
  );

  assign queue_room = queue_count != COUNT_BITS'(QUEUE_DEPTH);
  assign queue_push = store_valid && queue_room;

  // one gate for the whole queue, as in the store
  logic queue_gclk;

  clk_gate u_queue_gate (
    .clk(clk),
    .enable(queue_push),
    .scan_en(scan_en),
    .gclk(queue_gclk)
  );

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue
    queue_entry_t entry;

    always_ff @(posedge queue_gclk) begin
      if (queue_wr == POINTER_BITS'(i)) begin
        entry <= store_data;
      end
    end

    assign queue_data[i] = entry;
  end

  // Slots past the queue repeat the entries below them, so a pointer past the queue reads defined data and
  // synthesis may ignore the bits that only such a pointer sets.
  for (genvar i = QUEUE_DEPTH; i < QUEUE_SLOTS; i++) begin : g_queue_alias
    assign queue_data[i] = queue_data[i - (QUEUE_SLOTS - QUEUE_DEPTH)];
  end

  assign head = queue_data[queue_rd];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_wr <= '0;
      queue_rd <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push) begin
        queue_wr <= queue_wr == POINTER_BITS'(QUEUE_DEPTH - 1) ? '0 : queue_wr + 1'b1;
      end
      if (queue_pop) begin
        queue_rd <= queue_rd == POINTER_BITS'(QUEUE_DEPTH - 1) ? '0 : queue_rd + 1'b1;
      end
      queue_count <= queue_count + COUNT_BITS'(queue_push) - COUNT_BITS'(queue_pop);
    end
  end

  // search stage owns the queue head
  logic search_busy;
  logic search_start;
  logic search_done;
  logic transfer;
  logic convert_busy;

  // the prediction runs one entry ahead of the search, on the entry that the search takes next
  logic [POINTER_BITS-1:0] predict_rd;
  queue_entry_t predict_entry;
  logic predict_exists;
  logic predict_done;
  logic predict_ready;

  assign predict_rd = !search_busy ? queue_rd : queue_rd == POINTER_BITS'(QUEUE_DEPTH - 1) ? '0 : queue_rd + 1'b1;
  assign predict_entry = queue_data[predict_rd];
  assign predict_exists = search_busy ? queue_count > COUNT_BITS'(1) : queue_count != '0;
  assign predict_ready = predict_done || (predict_exists && predict_entry.is_end);

  // the next entry starts in the cycle of the transfer, when it is predicted
  assign transfer = search_done && !convert_busy;
  assign search_start = (!search_busy || transfer) && predict_exists && predict_ready;
  assign queue_pop = transfer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_busy <= 1'b0;
    end else if (search_start) begin
      search_busy <= 1'b1;
    end else if (transfer) begin
      search_busy <= 1'b0;
    end
  end

  // prediction issue: B*b, then C*c, of each layer
  logic [3:0] predict_step;
  logic predict_issue;

  assign predict_issue = predict_exists && !predict_entry.is_end && predict_step != 4'(2 * LAYER_COUNT);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      predict_step <= '0;
    end else if (search_start) begin
      predict_step <= '0;
    end else if (predict_issue) begin
      predict_step <= predict_step + 4'd1;
    end
  end

  // prediction stage 0: operand and geometry constant of the term
  logic predict_valid0;
  logic [3:0] predict_step0;
  logic signed [17:0] operand0;
  logic [11:0] geom0;
  logic [7:0][11:0] stereo_b;
  logic [7:0][11:0] stereo_c;

  // stereo constants of the case; layers 6 and 7 never issue and repeat layers 2 and 3
  for (genvar l = 0; l < 8; l++) begin : g_stereo_geom
    assign stereo_b[l] = cfg.geom_b[predict_entry.seed_case][3 + (l < LAYER_COUNT ? l : l - 4)];
    assign stereo_c[l] = cfg.geom_c[predict_entry.seed_case][3 + (l < LAYER_COUNT ? l : l - 4)];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      predict_valid0 <= 1'b0;
    end else begin
      predict_valid0 <= predict_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (predict_issue) begin
      predict_step0 <= predict_step;
      operand0 <= predict_step[0] ? $signed(predict_entry.c) : 18'($signed(predict_entry.b));
      geom0 <= predict_step[0] ? stereo_c[predict_step[3:1]] : stereo_b[predict_step[3:1]];
    end
  end

  // prediction stage 1: partial products on six-bit slices of the constant
  logic predict_valid1;
  logic [3:0] predict_step1;
  logic signed [24:0] product_low;
  logic signed [23:0] product_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      predict_valid1 <= 1'b0;
    end else begin
      predict_valid1 <= predict_valid0;
    end
  end

  always_ff @(posedge clk) begin
    if (predict_valid0) begin
      predict_step1 <= predict_step0;
      product_low <= operand0 * $signed({1'b0, geom0[5:0]});
      product_high <= operand0 * $signed(geom0[11:6]);
    end
  end

  // prediction stage 2: sum the terms and scale
  logic predict_valid2;
  logic [2:0] predict_layer2;
  logic signed [30:0] predict_term;
  logic signed [30:0] predict_first;
  logic signed [31:0] predict_sum;
  logic signed [22:0] predict_offset;

  assign predict_term = 31'(product_low) + (31'(product_high) <<< 6);
  assign predict_sum = 32'(predict_first) + 32'(predict_term);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      predict_valid2 <= 1'b0;
    end else begin
      predict_valid2 <= predict_valid1 && predict_step1[0];
    end
  end

  always_ff @(posedge clk) begin
    if (predict_valid1 && !predict_step1[0]) begin
      predict_first <= predict_term;
    end
    if (predict_valid1 && predict_step1[0]) begin
      predict_layer2 <= predict_step1[3:1];
      predict_offset <= 23'(predict_sum >>> 9);
    end
  end

  // prediction stage 3: add a and saturate
  logic signed [23:0] predict_full;
  coord_t predict_x;
  coord_t predict_p [LAYER_COUNT];
  coord_t window_p [LAYER_COUNT];

  assign predict_full = 24'($signed(predict_entry.a)) + 24'(predict_offset);

  always_comb begin
    if (predict_full > 24'sd32767) begin
      predict_x = 16'sh7fff;
    end else if (predict_full < -24'sd32768) begin
      predict_x = 16'sh8000;
    end else begin
      predict_x = predict_full[15:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      predict_done <= 1'b0;
    end else if (search_start) begin
      predict_done <= 1'b0;
    end else if (predict_valid2 && predict_layer2 == 3'(LAYER_COUNT - 1)) begin
      predict_done <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (predict_valid2) begin
      predict_p[predict_layer2] <= predict_x;
    end
    if (search_start) begin
      window_p <= predict_p;
    end
  end

  // window targets; an end chain looks for p + ywin + 1, so it stops on the first entry past the window
  logic signed [17:0] ywin_low;
  logic signed [17:0] ywin_high;

  assign ywin_low = -$signed({6'd0, cfg.ywin});
  assign ywin_high = $signed({6'd0, cfg.ywin}) + 18'sd1;

  // conversion stage registers and walk state used by the bank ports
  ytrack_t convert_record;
  coord_t convert_p [LAYER_COUNT];
  logic [6:0] convert_start [LAYER_COUNT];
  logic [4:0] convert_length [LAYER_COUNT];
  logic [2:0] walk_busy;
  logic [2:0] walk_v;
  logic [2:0][6:0] walk_index;
  logic [2:0] convert_issue;

  // bank probes: rotation of u start, u end, v start and v end
  logic [7:0] window_start [LAYER_COUNT];
  logic [7:0] window_end [LAYER_COUNT];
  logic [2:0] search_issue;
  logic [2:0] search_active;
  logic [2:0] search_finished;
  logic [2:0][15:0] bank_data;

  for (genvar s = 0; s < 3; s++) begin : g_bank
    logic [5:0] slot;
    logic [7:0] pos [4];
    logic [1:0] chain;
    logic [2:0] step_index;
    logic [7:0] step;
    logic [6:0] probe;
    count_t layer_count;
    logic beyond;
    logic go;
    logic probe_read;
    logic slot_taken;

    assign chain = slot[1:0];
    assign step_index = slot[4:2];
    assign step = step_index == 3'd7 ? 8'd1 : 8'd64 >> step_index;
    assign probe = 7'(pos[chain] + step - 8'd1);
    assign layer_count = counts[head.half][4 * s + 1 + 32'(chain[1])];
    assign beyond = {1'b0, probe} >= layer_count;
    assign go = search_busy && !head.is_end && slot != 6'(SLOT_COUNT);
    // the eighth probe can only move a chain from 127 to 128, so it reads the bank only then
    assign probe_read = step_index != 3'd7 || pos[chain] == 8'd127;
    assign slot_taken = go && (!probe_read || !convert_issue[s]);
    assign search_issue[s] = go && probe_read && !convert_issue[s];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot <= '0;
      end else if (search_start) begin
        slot <= '0;
      end else if (slot_taken) begin
        slot <= slot + 6'd1;
      end
    end

    // probe tags, aligned with the address, the macro read and the data capture
    logic valid_a;
    logic valid_b;
    logic valid_c;
    logic [1:0] chain_a;
    logic [1:0] chain_b;
    logic [1:0] chain_c;
    logic [2:0] step_a;
    logic [2:0] step_b;
    logic [2:0] step_c;
    logic beyond_a;
    logic beyond_b;
    logic beyond_c;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_a <= 1'b0;
        valid_b <= 1'b0;
        valid_c <= 1'b0;
      end else begin
        valid_a <= search_issue[s];
        valid_b <= valid_a;
        valid_c <= valid_b;
      end
    end

    always_ff @(posedge clk) begin
      chain_a <= chain;
      chain_b <= chain_a;
      chain_c <= chain_b;
      step_a <= step_index;
      step_b <= step_a;
      step_c <= step_b;
      beyond_a <= beyond;
      beyond_b <= beyond_a;
      beyond_c <= beyond_b;
    end

    // target of the returning probe, one cycle ahead of its data
    logic signed [17:0] target;
    coord_t target_p;

    assign target_p = window_p[2 * s + 32'(chain_b[1])];

    always_ff @(posedge clk) begin
      if (valid_b) begin
        target <= $signed({{2{target_p[15]}}, target_p}) + (chain_b[0] ? ywin_high : ywin_low);
      end
    end

    // compare and move the bisection
    logic signed [15:0] value;
    logic below;
    logic [7:0] step_c_size;

    assign value = beyond_c ? 16'sh7fff : $signed(bank_data[s]);
    assign below = $signed({{2{value[15]}}, value}) < target;
    assign step_c_size = step_c == 3'd7 ? 8'd1 : 8'd64 >> step_c;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int k = 0; k < 4; k++) begin
          pos[k] <= '0;
        end
      end else if (search_start) begin
        for (int k = 0; k < 4; k++) begin
          pos[k] <= '0;
        end
      end else if (valid_c && below) begin
        pos[chain_c] <= pos[chain_c] + step_c_size;
      end
    end

    assign search_active[s] = valid_a || valid_b || valid_c;
    assign search_finished[s] = slot == 6'(SLOT_COUNT);
    assign window_start[2 * s] = pos[0];
    assign window_end[2 * s] = pos[1];
    assign window_start[2 * s + 1] = pos[2];
    assign window_end[2 * s + 1] = pos[3];

    // bank port, driven from flops
    logic read_en;
    logic read_b;
    logic [8:0] read_addr;
    logic [15:0] read_data;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_en <= 1'b0;
        read_b <= 1'b0;
      end else begin
        read_en <= convert_issue[s] || search_issue[s];
        read_b <= read_en;
      end
    end

    always_ff @(posedge clk) begin
      if (convert_issue[s]) begin
        read_addr <= {convert_record.half, walk_v[s], walk_index[s]};
      end else if (search_issue[s]) begin
        read_addr <= {head.half, chain[1], probe};
      end
    end

    // read data is valid only until just after the next rising edge
    always_ff @(posedge clk) begin
      if (read_b) begin
        read_data <= sbank_rd1_data[s][31:16];
      end
    end

    assign sbank_rd1_en[s] = read_en;
    assign sbank_rd1_addr[s] = read_addr;
    assign bank_data[s] = read_data;
  end

  assign search_done = search_busy && (head.is_end || (&search_finished && !(|search_active)));

  // window lengths from start, end and layer count
  logic [6:0] length_start [LAYER_COUNT];
  logic [4:0] length [LAYER_COUNT];
  logic [LAYER_COUNT-1:0] excess;

  for (genvar l = 0; l < LAYER_COUNT; l++) begin : g_window
    count_t layer_count;
    logic [7:0] limit;
    logic [7:0] holds;

    assign layer_count = counts[head.half][4 * (l / 2) + 1 + (l % 2)];
    assign limit = window_end[l] < layer_count ? window_end[l] : layer_count;
    assign holds = limit > window_start[l] ? limit - window_start[l] : 8'd0;
    assign length_start[l] = window_start[l][6:0];
    assign length[l] = holds > 8'd16 ? 5'd16 : holds[4:0];
    assign excess[l] = holds > 8'd16;
  end

  // conversion stage, loaded from the search stage
  logic convert_gclk;
  clk_gate u_convert_gate (
    .clk(clk),
    .enable(transfer),
    .scan_en(scan_en),
    .gclk(convert_gclk)
  );

  always_ff @(posedge convert_gclk) begin
    convert_record <= '{
      is_end: head.is_end,
      half: head.half,
      seq: head.seq,
      seed_case: head.seed_case,
      missing: head.missing,
      near_cut: head.near_cut,
      idx: head.idx,
      y_valid: 1'b0,
      y_bin: 6'd0,
      y_peak: 4'd0,
      candidates: head.a[8:0]
    };
    convert_p <= window_p;
    convert_start <= length_start;
    convert_length <= length;
  end

  // window walk: each bank takes its u window, then its v window
  logic [2:0] walk_want;

  for (genvar s = 0; s < 3; s++) begin : g_walk
    logic [4:0] left;
    logic [4:0] v_length;

    assign v_length = convert_length[2 * s + 1];
    assign walk_want[s] = walk_busy[s];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        walk_busy[s] <= 1'b0;
        walk_v[s] <= 1'b0;
        walk_index[s] <= '0;
        left <= '0;
      end else if (transfer) begin
        walk_busy[s] <= !head.is_end && (length[2 * s] != 5'd0 || length[2 * s + 1] != 5'd0);
        walk_v[s] <= length[2 * s] == 5'd0;
        walk_index[s] <= length[2 * s] == 5'd0 ? length_start[2 * s + 1] : length_start[2 * s];
        left <= length[2 * s] == 5'd0 ? length[2 * s + 1] : length[2 * s];
      end else if (convert_issue[s]) begin
        if (left != 5'd1) begin
          walk_index[s] <= walk_index[s] + 7'd1;
          left <= left - 5'd1;
        end else if (!walk_v[s] && v_length != 5'd0) begin
          walk_v[s] <= 1'b1;
          walk_index[s] <= convert_start[2 * s + 1];
          left <= v_length;
        end else begin
          walk_busy[s] <= 1'b0;
        end
      end
    end
  end

  // one conversion read a cycle, banks taken in turn from the one-hot walk_turn
  logic [2:0] walk_turn;
  logic walk_issue;
  logic [2:0] walk_layer;
  coord_t walk_p;

  for (genvar s = 0; s < 3; s++) begin : g_walk_grant
    localparam int NEXT = (s + 1) % 3;
    localparam int PREVIOUS = (s + 2) % 3;

    assign convert_issue[s] = walk_want[s] && (walk_turn[s]
      || (walk_turn[PREVIOUS] && !walk_want[PREVIOUS])
      || (walk_turn[NEXT] && !walk_want[NEXT] && !walk_want[PREVIOUS]));
  end

  assign walk_issue = |convert_issue;

  always_comb begin
    walk_layer = '0;
    walk_p = '0;
    for (int s = 0; s < 3; s++) begin
      if (convert_issue[s]) begin
        walk_layer = 3'(2 * s) + 3'(walk_v[s]);
        walk_p = walk_v[s] ? convert_p[2 * s + 1] : convert_p[2 * s];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_turn <= 3'b001;
    end else begin
      walk_turn <= {walk_turn[1:0], walk_turn[2]};
    end
  end

  // track in the conversion stage until its done marker leaves
  logic done_in_pipe;
  logic emit_done;

  assign emit_done = convert_busy && walk_busy == 3'd0 && hist_free && !done_in_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      convert_busy <= 1'b0;
    end else if (transfer) begin
      convert_busy <= 1'b1;
    end else if (emit_done) begin
      convert_busy <= 1'b0;
    end
  end

  // excess windows are counted one a cycle
  // The flags of a transfer are registered and summed a cycle later, which keeps the sum out of the path from the
  // queue head. The pending count and the increments still follow the transfer exactly as if summed at once.
  logic [LAYER_COUNT-1:0] excess_taken;
  logic [2:0] excess_windows;
  logic [3:0] excess_pending;
  logic [3:0] excess_total;
  logic excess_busy;

  always_comb begin
    excess_windows = '0;
    for (int l = 0; l < LAYER_COUNT; l++) begin
      excess_windows = excess_windows + 3'(excess_taken[l]);
    end
  end

  assign excess_total = excess_pending + 4'(excess_windows);
  assign excess_busy = excess_pending != 4'd0 || excess_taken != '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      excess_taken <= '0;
      excess_pending <= '0;
      stereo_excess_inc <= 1'b0;
    end else begin
      excess_taken <= transfer && !head.is_end ? excess : '0;
      excess_pending <= excess_total - 4'(excess_busy);
      stereo_excess_inc <= excess_busy;
    end
  end

  // record held for the histogram until it is free again
  logic drain_gclk;

  clk_gate u_drain_gate (
    .clk(clk),
    .enable(emit_done),
    .scan_en(scan_en),
    .gclk(drain_gclk)
  );

  always_ff @(posedge drain_gclk) begin
    track_record <= convert_record;
  end

  // conversion tags through address, macro read and data capture
  logic conv_a;
  logic conv_b;
  logic conv_c;
  logic done_a;
  logic done_b;
  logic done_c;
  logic [2:0] layer_a;
  logic [2:0] layer_b;
  logic [2:0] layer_c;
  coord_t p_a;
  coord_t p_b;
  coord_t p_c;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      conv_a <= 1'b0;
      conv_b <= 1'b0;
      conv_c <= 1'b0;
      done_a <= 1'b0;
      done_b <= 1'b0;
      done_c <= 1'b0;
    end else begin
      conv_a <= walk_issue;
      conv_b <= conv_a;
      conv_c <= conv_b;
      done_a <= emit_done;
      done_b <= done_a;
      done_c <= done_b;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_issue) begin
      layer_a <= walk_layer;
      p_a <= walk_p;
    end
    layer_b <= layer_a;
    p_b <= p_a;
    layer_c <= layer_b;
    p_c <= p_b;
  end

  // conversion 1: offset from the prediction
  logic x1_valid;
  logic x1_done;
  logic signed [16:0] x1_offset;
  logic [11:0] x1_slope;
  coord_t convert_u;
  logic [7:0][11:0] slope_layer;

  // slope constants; layers 6 and 7 never occur and repeat layers 2 and 3
  for (genvar l = 0; l < 8; l++) begin : g_slope
    assign slope_layer[l] = cfg.slope_k[l < LAYER_COUNT ? l : l - 4];
  end

  // the bank is the upper part of the layer number
  assign convert_u = layer_c[2] ? bank_data[2] : layer_c[1] ? bank_data[1] : bank_data[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x1_valid <= 1'b0;
      x1_done <= 1'b0;
    end else begin
      x1_valid <= conv_c;
      x1_done <= done_c;
    end
  end

  always_ff @(posedge clk) begin
    if (conv_c) begin
      x1_offset <= $signed({convert_u[15], convert_u}) - $signed({p_c[15], p_c});
      x1_slope <= slope_layer[layer_c];
    end
  end

  // conversion 2: partial products on six-bit slices of K
  logic x2_valid;
  logic x2_done;
  logic signed [23:0] x2_low;
  logic signed [22:0] x2_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x2_valid <= 1'b0;
      x2_done <= 1'b0;
    end else begin
      x2_valid <= x1_valid;
      x2_done <= x1_done;
    end
  end

  always_ff @(posedge clk) begin
    if (x1_valid) begin
      x2_low <= x1_offset * $signed({1'b0, x1_slope[5:0]});
      x2_high <= x1_offset * $signed(x1_slope[11:6]);
    end
  end

  // conversion 3: bin and range
  logic signed [29:0] x2_product;
  logic signed [17:0] x2_scaled;
  logic x2_in_range;

  assign x2_product = 30'(x2_low) + (30'(x2_high) <<< 6);
  assign x2_scaled = 18'(x2_product >>> 12);
  assign x2_in_range = x2_scaled >= -18'sd32 && x2_scaled <= 18'sd31;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      conv_valid <= 1'b0;
      conv_bin <= '0;
      track_done <= 1'b0;
      proj_release <= 1'b0;
      proj_release_half <= 1'b0;
    end else begin
      conv_valid <= x2_valid && x2_in_range;
      conv_bin <= {~x2_scaled[5], x2_scaled[4:0]};
      track_done <= x2_done;
      proj_release <= x2_done && track_record.is_end;
      proj_release_half <= track_record.half;
    end
  end

  assign done_in_pipe = done_a || done_b || done_c || x1_done || x2_done || track_done;
  assign idle = store_empty && queue_count == 0 && !convert_busy && !done_in_pipe && hist_free && !excess_busy;

endmodule
