// One search lane: predicts each candidate at its three searched x layers and bisects the three layers interleaved,
// one read a cycle, so a candidate takes 24 cycles of eight probe steps. The prediction stage works on the next
// candidate during the search of the current one. Because the last compares and the decision of a candidate overlap
// the first probes of the next, the search registers are loaded in three groups, each when the old candidate no
// longer needs it. The search starts only on cycles of the lane's PHASE (mod 3), which keeps lanes of one case off
// each other's banks.
module search_lane
  import flint_pkg::*;
#(
  parameter int PHASE = 0
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // the lane reads only its own fields of these records
  /* verilator lint_off UNUSEDSIGNAL */
  input  cfg_t              cfg,
  input  event_info_t       event_info [1:0],
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [5:0]        x_dead,
  input  count_t            counts [1:0][11:0],
  input  logic [1:0]        frame_phase,

  // dispatch
  output logic              empty,
  input  logic              take,
  /* verilator lint_off UNUSEDSIGNAL */
  input  cand_t             cand,
  /* verilator lint_on UNUSEDSIGNAL */

  // crossbar
  output logic [5:0]        bank_req,
  output logic [7:0]        bank_addr,
  input  coord_t            bank_data,

  // decision
  output logic              out_valid,
  output xtrack_t           out_data,
  input  logic              out_take,
  output logic [1:0]        busy_half
);

  localparam coord_t COORD_MAX = 16'sh7fff;
  localparam int ACC_WIDTH = 34;
  localparam logic [1:0] START_PHASE = 2'((PHASE + 1) % 3);

  typedef logic signed [ACC_WIDTH-1:0] acc_t;
  typedef logic signed [19:0] multiple_t;

  // x layer j of a searched layer i, its bank and its count
  function automatic logic [2:0] searched_layer(input logic seed_case, input logic [1:0] layer);
    return {layer, 1'b0} + {2'b00, !seed_case};
  endfunction

  function automatic logic [5:0] bank_onehot(input logic seed_case, input logic [1:0] layer);
    return 6'b000001 << searched_layer(seed_case, layer);
  endfunction

  function automatic count_t layer_count(input count_t row [11:0], input logic [2:0] j);
    count_t count;
    case (j)
      3'd0: count = row[0];
      3'd1: count = row[3];
      3'd2: count = row[4];
      3'd3: count = row[7];
      3'd4: count = row[8];
      default: count = row[11];
    endcase
    return count;
  endfunction

  // |x - y| <= limit is tested as x in [y - limit, y + limit], with the bounds registered ahead of the compare
  typedef logic signed [17:0] bound_t;

  function automatic bound_t reach_low(input coord_t y, input logic [12:0] limit);
    return bound_t'(y) - $signed({5'b0, limit});
  endfunction

  function automatic bound_t reach_high(input coord_t y, input logic [12:0] limit);
    return bound_t'(y) + $signed({5'b0, limit});
  endfunction

  function automatic logic in_window(input coord_t x, input bound_t low, input bound_t high);
    return (bound_t'(x) >= low) && (bound_t'(x) <= high);
  endfunction

  // radix-4 Booth multiple of x
  function automatic multiple_t booth_multiple(input logic [2:0] digit, input logic signed [18:0] x);
    multiple_t x_neg;
    x_neg = -multiple_t'(x);
    case (digit)
      3'b001, 3'b010: return multiple_t'(x);
      3'b011: return multiple_t'(x) <<< 1;
      3'b100: return x_neg <<< 1;
      3'b101, 3'b110: return x_neg;
      default: return '0;
    endcase
  endfunction

  function automatic logic [2:0] booth_digit(input logic [11:0] constant, input logic [2:0] position);
    logic [16:0] extended;
    extended = {{4{constant[11]}}, constant, 1'b0};
    return extended[{1'b0, position, 1'b0} +: 3];
  endfunction

  function automatic coord_t saturate(input acc_t value);
    acc_t shifted;
    shifted = value >>> 12;
    if (shifted > acc_t'(32767)) begin
      return COORD_MAX;
    end
    if (shifted < -acc_t'(32768)) begin
      return -16'sd32768;
    end
    return shifted[15:0];
  endfunction

  // ---------------------------------------------------------------------------------------------------------------
  // Prediction stage

  logic              pred_valid;
  logic              pred_done;
  logic [2:0]        pred_count;
  logic              release_pred;
  logic              pred_gclk;
  logic              acc_gclk;

  logic              pred_half;
  logic [3:0]        pred_seq;
  logic              pred_case;
  index_t            pred_idx_first;
  index_t            pred_idx_mid;
  index_t            pred_idx_last;
  coord_t            pred_first_x;
  coord_t            pred_a;
  logic signed [16:0] pred_b;
  logic signed [17:0] pred_c;
  logic [12:0]       pred_tol;
  coord_t            pred_cut;
  coord_t            pred_below_x;
  bound_t            pred_near_low;
  bound_t            pred_near_high;
  bound_t            pred_below_low;
  bound_t            pred_below_high;
  logic              pred_drop_armed;
  acc_t              pred_acc [3];

  /* verilator lint_off UNUSEDSIGNAL */
  event_info_t       pred_event;
  /* verilator lint_on UNUSEDSIGNAL */

  assign pred_event = event_info[pred_half];

  assign empty = !pred_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pred_valid <= 1'b0;
      pred_done <= 1'b0;
      pred_count <= '0;
    end else if (take) begin
      pred_valid <= 1'b1;
      pred_done <= 1'b0;
      pred_count <= '0;
    end else if (release_pred) begin
      pred_valid <= 1'b0;
      pred_done <= 1'b0;
    end else if (pred_valid && !pred_done) begin
      pred_count <= pred_count + 3'd1;
      pred_done <= pred_count == 3'd6;
    end
  end

  // candidate registers
  clk_gate u_pred_gate (.clk(clk), .enable(take), .scan_en(scan_en), .gclk(pred_gclk));

  always_ff @(posedge pred_gclk) begin
    pred_half <= cand.half;
    pred_seq <= cand.seq;
    pred_case <= cand.seed_case;
    pred_idx_first <= cand.idx_first;
    pred_idx_mid <= cand.idx_mid;
    pred_idx_last <= cand.idx_last;
    pred_first_x <= cand.first_x;
    pred_a <= cand.a;
    pred_b <= cand.b;
    pred_c <= cand.c;
  end

  // tolerance and event fields, one cycle after the candidate registers
  logic acc_enable;
  logic step_first;
  logic step_horner;

  assign step_first = pred_valid && !pred_done && pred_count == 3'd0;
  assign step_horner = pred_valid && !pred_done && pred_count != 3'd0;
  assign acc_enable = step_first || step_horner;

  logic wide_curve;

  assign wide_curve = (pred_c > 18'(WIDE_CURVATURE)) || (pred_c < -18'(WIDE_CURVATURE));

  clk_gate u_acc_gate (.clk(clk), .enable(acc_enable), .scan_en(scan_en), .gclk(acc_gclk));

  // The windows are written again at every Horner step, with the same value from the second step on, so that
  // their adders start at registers. They are first read after the prediction is done.
  always_ff @(posedge acc_gclk) begin
    if (step_first) begin
      pred_tol <= wide_curve ? {cfg.tol_search, 1'b0} : {1'b0, cfg.tol_search};
      pred_cut <= pred_event.cut;
      pred_below_x <= pred_event.below_x;
      pred_drop_armed <= pred_case && pred_event.below_valid;
    end else begin
      pred_near_low <= reach_low(pred_cut, {1'b0, cfg.margin});
      pred_near_high <= reach_high(pred_cut, {1'b0, cfg.margin});
      pred_below_low <= reach_low(pred_below_x, pred_tol);
      pred_below_high <= reach_high(pred_below_x, pred_tol);
    end
  end

  // Horner over the Booth digits of B and C, starting from a so that the sum carries a * 4096. The multiples are
  // registered a step ahead of the accumulate, the first of them in the cycle that loads a.
  logic [2:0] digit_position;

  assign digit_position = 3'd5 - pred_count;

  for (genvar i = 0; i < 3; i++) begin : g_predict
    logic [11:0] const_b;
    logic [11:0] const_c;
    multiple_t   term_b;
    multiple_t   term_c;
    acc_t        shifted;
    acc_t        addend_b;
    acc_t        addend_c;
    acc_t        sum_bits;
    acc_t        carry_bits;

    assign const_b = cfg.geom_b[pred_case][i];
    assign const_c = cfg.geom_c[pred_case][i];

    // three operands reduced to two ahead of the carry chain
    assign shifted = pred_acc[i] <<< 2;
    assign addend_b = ACC_WIDTH'(term_b) <<< 3;
    assign addend_c = ACC_WIDTH'(term_c) <<< 3;
    assign sum_bits = shifted ^ addend_b ^ addend_c;
    assign carry_bits = ((shifted & addend_b) | (shifted & addend_c) | (addend_b & addend_c)) <<< 1;

    always_ff @(posedge acc_gclk) begin
      term_b <= booth_multiple(booth_digit(const_b, digit_position), 19'(pred_b));
      term_c <= booth_multiple(booth_digit(const_c, digit_position), 19'(pred_c));
      if (step_first) begin
        pred_acc[i] <= ACC_WIDTH'(pred_a);
      end else begin
        pred_acc[i] <= sum_bits + carry_bits;
      end
    end
  end

  // ---------------------------------------------------------------------------------------------------------------
  // Search stage control

  logic              slot_active;
  logic [4:0]        slot_t;
  logic [3:0]        start_q;
  logic              start_go;
  logic              out_free;
  logic              finish;
  logic              tail;
  logic              decide;
  logic              last_compare;

  assign out_free = !out_valid || out_take;
  assign start_go = pred_done &&
                    ((!slot_active && start_q == 4'b0000 && !tail && frame_phase == START_PHASE) ||
                     (slot_active && slot_t == 5'd22 && out_free));
  assign release_pred = start_q[3];
  assign decide = finish && out_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_active <= 1'b0;
      slot_t <= '0;
      start_q <= '0;
      finish <= 1'b0;
      tail <= 1'b0;
    end else begin
      start_q <= {start_q[2:0], start_go};
      if (start_q[0]) begin
        slot_active <= 1'b1;
        slot_t <= '0;
      end else if (slot_active && slot_t == 5'd23) begin
        slot_active <= 1'b0;
      end else if (slot_active) begin
        slot_t <= slot_t + 5'd1;
      end
      if (last_compare) begin
        finish <= 1'b1;
      end else if (decide) begin
        finish <= 1'b0;
      end
      if (slot_active && slot_t == 5'd23) begin
        tail <= 1'b1;
      end else if (decide) begin
        tail <= 1'b0;
      end
    end
  end

  // issue group, from the first address of a candidate
  logic              issue_gclk;
  logic              issue_half;
  logic              issue_case;
  count_t            issue_count [3];
  coord_t            issue_p0;

  clk_gate u_issue_gate (.clk(clk), .enable(start_q[0]), .scan_en(scan_en), .gclk(issue_gclk));

  always_ff @(posedge issue_gclk) begin
    issue_half <= pred_half;
    issue_case <= pred_case;
    for (int i = 0; i < 3; i++) begin
      issue_count[i] <= layer_count(counts[pred_half], searched_layer(pred_case, 2'(i)));
    end
  end

  // Layer 0's prediction is loaded here rather than with the compare group, because the compare operands are
  // registered along with the read and layer 0's first read is in the cycle that loads the compare group.
  always_ff @(posedge issue_gclk) begin
    issue_p0 <= saturate(pred_acc[0]);
  end

  // compare group, from the first compare
  logic              check_gclk;
  logic [12:0]       check_tol;
  bound_t            check_near_low;
  bound_t            check_near_high;
  coord_t            check_p1;
  coord_t            check_p2;
  coord_t            check_p [3];

  clk_gate u_check_gate (.clk(clk), .enable(start_q[2]), .scan_en(scan_en), .gclk(check_gclk));

  always_ff @(posedge check_gclk) begin
    check_tol <= pred_tol;
    check_near_low <= pred_near_low;
    check_near_high <= pred_near_high;
    check_p1 <= saturate(pred_acc[1]);
    check_p2 <= saturate(pred_acc[2]);
  end

  assign check_p[0] = issue_p0;
  assign check_p[1] = check_p1;
  assign check_p[2] = check_p2;

  // decision group, after the decision on the previous candidate
  logic              track_gclk;
  logic              track_half;
  logic [3:0]        track_seq;
  logic              track_case;
  index_t            track_idx_first;
  index_t            track_idx_mid;
  index_t            track_idx_last;
  coord_t            track_a;
  logic signed [16:0] track_b;
  logic signed [17:0] track_c;
  logic              track_drop_below;
  logic              track_near_seed;
  logic              near_first;
  logic              near_predicted;

  assign near_first = in_window(pred_first_x, pred_near_low, pred_near_high);
  assign near_predicted = in_window(check_p[0], pred_near_low, pred_near_high);

  clk_gate u_track_gate (.clk(clk), .enable(release_pred), .scan_en(scan_en), .gclk(track_gclk));

  always_ff @(posedge track_gclk) begin
    track_half <= pred_half;
    track_seq <= pred_seq;
    track_case <= pred_case;
    track_idx_first <= pred_idx_first;
    track_idx_mid <= pred_idx_mid;
    track_idx_last <= pred_idx_last;
    track_a <= pred_a;
    track_b <= pred_b;
    track_c <= pred_c;
    track_drop_below <= pred_drop_armed && in_window(check_p[0], pred_below_low, pred_below_high);
    track_near_seed <= pred_case ? near_predicted : near_first;
  end

  // ---------------------------------------------------------------------------------------------------------------
  // Probe pipeline: address, read, compare

  logic              addr_valid;
  logic [1:0]        addr_layer;
  logic [2:0]        addr_probe;
  index_t            addr_index;
  logic              read_valid;
  logic [1:0]        read_layer;
  logic [2:0]        read_probe;
  index_t            read_index;
  logic              read_in_range;
  logic              cmp_valid;
  logic [1:0]        cmp_layer;
  logic [2:0]        cmp_probe;
  index_t            cmp_index;
  logic              cmp_in_range;
  coord_t            cmp_x;
  coord_t            cmp_p;
  logic [16:0]       cmp_best_residual;
  index_t            cmp_best_index;
  index_t            next_index;
  logic              below;

  assign bank_addr = {issue_half, addr_index};

  // bank request for the read of the next cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_req <= '0;
    end else if (start_go) begin
      bank_req <= bank_onehot(pred_case, 2'd0);
    end else if (start_q[0]) begin
      bank_req <= bank_onehot(pred_case, 2'd1);
    end else if (start_q[1]) begin
      bank_req <= bank_onehot(pred_case, 2'd2);
    end else if (read_valid && read_probe != 3'd7) begin
      bank_req <= bank_onehot(issue_case, read_layer);
    end else begin
      bank_req <= '0;
    end
  end

  // address flop, the first probe of every layer at entry 63 and the eighth at the insertion point
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      addr_valid <= 1'b0;
      addr_layer <= '0;
      addr_probe <= '0;
      addr_index <= '0;
    end else if (|start_q[2:0]) begin
      addr_valid <= 1'b1;
      addr_layer <= start_q[0] ? 2'd0 : start_q[1] ? 2'd1 : 2'd2;
      addr_probe <= '0;
      addr_index <= 7'd63;
    end else if (cmp_valid && cmp_probe != 3'd7) begin
      addr_valid <= 1'b1;
      addr_layer <= cmp_layer;
      addr_probe <= cmp_probe + 3'd1;
      addr_index <= next_index;
    end else begin
      addr_valid <= 1'b0;
    end
  end

  // An entry at or past the layer count is flagged here, a cycle ahead of the return data, so that the
  // substitution of the largest x never sits on the SRAM return path.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      cmp_valid <= 1'b0;
    end else begin
      read_valid <= addr_valid;
      cmp_valid <= read_valid;
    end
  end

  count_t            addr_count;
  coord_t            read_p;
  logic [16:0]       read_best_residual;
  index_t            read_best_index;
  logic [16:0]       best_residual [3];
  index_t            best_index [3];

  always_comb begin
    case (addr_layer)
      2'd0: addr_count = issue_count[0];
      2'd1: addr_count = issue_count[1];
      default: addr_count = issue_count[2];
    endcase
  end

  // Compare operands of the layer in the read stage. A layer has one probe in flight, so its best entry was
  // written at least a cycle before its next read.
  always_comb begin
    case (read_layer)
      2'd0: begin
        read_p = check_p[0];
        read_best_residual = best_residual[0];
        read_best_index = best_index[0];
      end
      2'd1: begin
        read_p = check_p[1];
        read_best_residual = best_residual[1];
        read_best_index = best_index[1];
      end
      default: begin
        read_p = check_p[2];
        read_best_residual = best_residual[2];
        read_best_index = best_index[2];
      end
    endcase
  end

  always_ff @(posedge clk) begin
    read_layer <= addr_layer;
    read_probe <= addr_probe;
    read_index <= addr_index;
    read_in_range <= {1'b0, addr_index} < addr_count;
    cmp_layer <= read_layer;
    cmp_probe <= read_probe;
    cmp_index <= read_index;
    cmp_in_range <= read_in_range;
    cmp_x <= bank_data;
    cmp_p <= read_p;
    cmp_best_residual <= read_probe == 3'd0 ? '1 : read_best_residual;
    cmp_best_index <= read_best_index;
  end

  // ---------------------------------------------------------------------------------------------------------------
  // Compare step

  coord_t            cmp_x_eff;
  logic signed [16:0] diff_up;
  logic signed [16:0] diff_down;
  logic [16:0]       residual;
  logic [6:0]        step;
  logic              update;
  logic              hit_found;
  logic              hit_near;
  logic              first_probe;
  logic              found [3];
  logic              near_tag0;

  assign first_probe = cmp_probe == 3'd0;
  assign last_compare = cmp_valid && cmp_layer == 2'd2 && cmp_probe == 3'd7;
  assign cmp_x_eff = cmp_in_range ? cmp_x : COORD_MAX;
  assign diff_up = 17'(cmp_x_eff) - 17'(cmp_p);
  assign diff_down = 17'(cmp_p) - 17'(cmp_x_eff);
  assign below = diff_up[16];
  assign residual = below ? 17'(diff_down) : 17'(diff_up);
  assign step = 7'd64 >> cmp_probe;
  assign next_index = (cmp_index & ~(step - 7'd1)) | (below ? step : 7'd0) | ((step - 7'd1) >> 1);

  assign update = cmp_in_range &&
                  (residual < cmp_best_residual ||
                   (residual == cmp_best_residual && cmp_index < cmp_best_index));
  assign hit_found = residual <= 17'(check_tol);
  assign hit_near = in_window(cmp_x, check_near_low, check_near_high);

  for (genvar i = 0; i < 3; i++) begin : g_layer
    logic        layer_gclk;
    logic        layer_enable;
    logic [16:0] layer_residual;
    index_t      layer_index;
    logic        layer_found;

    assign layer_enable = cmp_valid && cmp_layer == 2'(i);

    clk_gate u_layer_gate (.clk(clk), .enable(layer_enable), .scan_en(scan_en), .gclk(layer_gclk));

    always_ff @(posedge layer_gclk) begin
      if (update) begin
        layer_residual <= residual;
        layer_index <= cmp_index;
        layer_found <= hit_found;
      end else if (first_probe) begin
        layer_residual <= '1;
        layer_found <= 1'b0;
      end
    end

    assign best_residual[i] = layer_residual;
    assign best_index[i] = layer_index;
    assign found[i] = layer_found;
  end

  // found tag-0 hit of a case-1 candidate near the cut
  logic near_gclk;
  logic near_enable;

  assign near_enable = cmp_valid && cmp_layer == 2'd0;

  clk_gate u_near_gate (.clk(clk), .enable(near_enable), .scan_en(scan_en), .gclk(near_gclk));

  always_ff @(posedge near_gclk) begin
    if (update) begin
      near_tag0 <= hit_near;
    end else if (first_probe) begin
      near_tag0 <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------------------------------------------
  // Decision

  // Dead searched layers of the decided candidate, by position. The register loads every cycle. track_case holds from
  // the decision group's load, more than 20 cycles before the decision, and the applied set never changes while the
  // lane holds work, so the value has long settled when it is read. Registering keeps the long configuration wires
  // off the decision path.
  logic [2:0]        decision_dead;

  always_ff @(posedge clk) begin
    decision_dead <= track_case ? {x_dead[4], x_dead[2], x_dead[0]} : {x_dead[5], x_dead[3], x_dead[1]};
  end

  logic              accept;
  logic              drop_duplicate;
  logic              keep;
  logic              near_cut;
  logic [2:0]        missing;
  logic [5:0][6:0]   hit_idx;
  logic [1:0]        missing_layer;
  logic [2:0]        counted;
  logic [2:0]        live_miss;
  logic [2:0]        other_miss;
  logic              out_gclk;
  logic              out_write;

  // a dead layer counts as found, but a candidate needs one searched hit of its own
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      counted[k] = found[k] || decision_dead[k];
      live_miss[k] = !found[k] && !decision_dead[k];
    end
  end

  assign accept = ((counted[0] && counted[1]) || (counted[0] && counted[2]) || (counted[1] && counted[2])) &&
                  (found[0] || found[1] || found[2]);
  assign drop_duplicate = track_case &&
                          ((found[0] && best_index[0] < event_info[track_half].median) || track_drop_below);
  assign keep = accept && !drop_duplicate;
  assign near_cut = (track_case && found[0]) ? near_tag0 : track_near_seed;
  assign missing_layer = live_miss[0] ? 2'd0 : live_miss[1] ? 2'd1 : live_miss[2] ? 2'd2 :
                         !found[0] ? 2'd0 : !found[1] ? 2'd1 : 2'd2;
  assign missing = (found[0] && found[1] && found[2]) ? 3'd7 : searched_layer(track_case, missing_layer);

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      other_miss[k] = !found[k] && decision_dead[k] && missing_layer != 2'(k);
    end
  end

  // The missing layer's index field carries a flag for each other searched position without a hit (at most one is
  // set). The track output reads the flags for the clone filter and the word's mask bits, and clears the field.
  always_comb begin
    for (int j = 0; j < 6; j++) begin
      if ((j % 2) == int'(track_case)) begin
        hit_idx[j] = (j / 2 == 0) ? track_idx_first : (j / 2 == 1) ? track_idx_mid : track_idx_last;
      end else if (found[j / 2]) begin
        hit_idx[j] = best_index[j / 2];
      end else if (missing_layer == 2'(j / 2)) begin
        hit_idx[j] = {4'b0, other_miss};
      end else begin
        hit_idx[j] = 7'd0;
      end
    end
  end

  assign out_write = decide && keep;

  clk_gate u_out_gate (.clk(clk), .enable(out_write), .scan_en(scan_en), .gclk(out_gclk));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (out_write) begin
      out_valid <= 1'b1;
    end else if (out_take) begin
      out_valid <= 1'b0;
    end
  end

  // a lane never sends an end record, so these fields are tied rather than registered
  assign out_data.is_end = 1'b0;
  assign out_data.candidates = '0;

  always_ff @(posedge out_gclk) begin
    out_data.half <= track_half;
    out_data.seq <= track_seq;
    out_data.seed_case <= track_case;
    out_data.missing <= missing;
    out_data.near_cut <= near_cut;
    out_data.idx <= hit_idx;
    out_data.a <= track_a;
    out_data.b <= track_b;
    out_data.c <= track_c;
  end

  // work of each half held by this lane
  always_comb begin
    busy_half = '0;
    if (pred_valid) begin
      busy_half[pred_half] = 1'b1;
    end
    if (slot_active) begin
      busy_half[issue_half] = 1'b1;
    end
    if (tail) begin
      busy_half[track_half] = 1'b1;
    end
    if (out_valid) begin
      busy_half[out_data.half] = 1'b1;
    end
  end

endmodule
