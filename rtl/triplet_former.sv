// Triplet former. An event starts with a read of the median tag-0 entry, which gives the cut, and then two case
// engines run side by side, each streaming its first, middle and last x layers from port 0 of its three banks in
// address order. Eight-entry windows on the last and middle layers slide with the first hit, one partner a cycle
// enters a pipeline that finds the middle hits on either side of the midpoint, keeps the nearer and forms the
// coefficients, and candidates go into the case's queue, which ends each event with an end record.
module triplet_former
  import flint_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  cfg_t             cfg,
  input  logic [5:0]       x_dead,
  input  logic             cfg_hold,
  output logic             former_idle,
  input  logic [1:0]       x_loaded,
  input  count_t           counts [1:0][11:0],
  input  logic [1:0][3:0]  half_seq,
  output logic [5:0]       xbank_rd_en,
  output logic [5:0][7:0]  xbank_rd_addr,
  input  logic [5:0]       xbank_rd_grant,
  input  logic [5:0][31:0] xbank_rd_data,
  output event_info_t      event_info [1:0],
  output logic [1:0]       cand_valid,
  output cand_t            cand_data [1:0],
  input  logic [1:0]       cand_pop,
  output logic [1:0]       cnt_candidates,
  output logic [1:0]       cnt_candidates_dropped
);

  localparam int WINDOW_DEPTH = 8;
  localparam int FIRST_DEPTH = 4;
  localparam int QUEUE_DEPTH = 8;

  // streams of a case: 0 first, 1 middle, 2 last; stream r of case c reads x bank 2*r + c
  localparam int FIRST = 0;
  localparam int MIDDLE = 1;
  localparam int LAST = 2;

  typedef logic signed [17:0] bound_t;
  typedef logic signed [16:0] diff_t;

  // queue entry; an end record keeps the formed count in the index fields, and the half and sequence of the
  // head follow the end records popped
  typedef struct packed {
    logic               is_end;
    index_t             idx_first;
    index_t             idx_mid;
    index_t             idx_last;
    coord_t             first_x;
    coord_t             a;
    diff_t              b;
    logic signed [13:0] c;
  } entry_t;

  typedef enum logic [1:0] {
    START_IDLE,
    START_MEDIAN,
    START_LAUNCH,
    START_RUN
  } start_state_t;

  function automatic bound_t widen(coord_t x);
    return bound_t'(x);
  endfunction

  // A sum split at bit 9, with both upper halves formed at once, so that no carry runs through more than nine bits.
  // The bounds and the distances take their sums from it.
  function automatic logic [17:0] split_sum(logic [17:0] x, logic [17:0] y, logic carry);
    logic [9:0] low;
    logic [8:0] high;
    logic [8:0] high_carry;
    low = {1'b0, x[8:0]} + {1'b0, y[8:0]} + 10'(carry);
    high = x[17:9] + y[17:9];
    high_carry = x[17:9] - ~y[17:9];
    return {low[9] ? high_carry : high, low[8:0]};
  endfunction

  function automatic bound_t bound_add(coord_t x, logic [15:0] offset);
    return bound_t'(split_sum(widen(x), 18'(offset), 1'b0));
  endfunction

  function automatic bound_t bound_sub(coord_t x, logic [15:0] offset);
    return bound_t'(split_sum(widen(x), ~18'(offset), 1'b1));
  endfunction

  function automatic diff_t distance(coord_t x, coord_t y);
    return diff_t'(split_sum(widen(x), ~widen(y), 1'b1));
  endfunction

  function automatic logic [3:0] bank_tag(int bank);
    return 4'(4 * (bank / 2) + 3 * (bank % 2));
  endfunction

  // event start
  start_state_t     state;
  logic             event_half;
  logic [6:0]       median;
  logic             below_valid;
  coord_t           below_x;
  coord_t           cut;
  logic             median_second;
  coord_t           first_floor;
  logic [8:0]       reach_low;
  logic [15:0]      reach;
  logic             launch;
  logic [1:0]       running;
  logic [1:0]       half_formed;
  logic             start;
  count_t           tag0_count;
  logic             dead_even;
  logic             dead_odd;
  logic             case0_off;
  logic             case1_off;

  // bank readers
  logic [1:0][2:0][7:0] rd_ptr;
  logic [1:0][2:0][7:0] rd_limit;
  logic [1:0][2:0]      rd_req;
  logic [1:0][2:0][6:0] rd_index;
  logic [1:0][2:0]      rd_fly;
  logic [1:0][2:0]      rd_ret;
  coord_t [1:0][2:0]    rd_ret_x;
  logic [1:0][2:0]      rd_grant;
  logic [1:0][2:0]      rd_want;
  logic [1:0][2:0]      rd_issue;
  logic [1:0][2:0][1:0] rd_pending;
  logic [1:0][2:0]      rd_done;

  // first hits
  coord_t [1:0][FIRST_DEPTH-1:0] first_x;
  logic [1:0][2:0]      first_count;
  logic [1:0][1:0]      first_rd;
  logic [1:0][1:0]      first_wr;
  logic [1:0][6:0]      first_head;
  logic [1:0]           first_pop;
  logic [1:0]           first_skip;
  logic [1:0]           next_valid;
  coord_t [1:0]         next_x;
  index_t [1:0]         next_idx;
  logic [1:0]           swap;

  // current first hit and its bounds, window 0 middle and window 1 last
  logic [1:0]           cur_valid;
  coord_t [1:0]         cur_x;
  index_t [1:0]         cur_idx;
  bound_t [1:0][1:0]    bound_lo;
  bound_t [1:0][1:0]    bound_hi;
  logic [1:0][3:0]      issue_ptr;

  // windows, circular: slot win_hptr holds entry win_head
  coord_t [1:0][1:0][WINDOW_DEPTH-1:0] win_x;
  logic [1:0][1:0][WINDOW_DEPTH-1:0] win_same;
  logic [1:0][1:0][WINDOW_DEPTH-1:0] win_in;
  coord_t [1:0][1:0]    win_last;
  logic [1:0][1:0][2:0] win_hptr;
  logic [1:0][1:0][2:0] win_tptr;
  logic [1:0][1:0][2:0] win_scan;
  logic [1:0][1:0][3:0] win_count;
  logic [1:0][1:0][3:0] win_inside;
  logic [1:0][1:0][6:0] win_head;
  logic [1:0][1:0]      win_drop;
  logic [1:0][1:0]      win_advance;
  logic [1:0][1:0]      win_ready;
  logic [1:0][1:0]      head_below;
  logic [1:0][1:0]      scan_inside;
  logic [1:0][1:0]      flag_valid;
  logic [1:0][1:0]      flag_below;
  logic [1:0][1:0]      flag_inside;

  // partner issue and event end
  logic [1:0]           issue;
  logic [1:0]           first_finish;
  logic [1:0]           firsts_done;
  logic [1:0]           credit;
  logic [1:0][2:0]      in_flight;
  logic [1:0]           end_push;

  // pipeline: issue, neighbours of the midpoint, distances, choice
  logic [1:0]           p0_valid;
  coord_t [1:0]         p0_mid;
  diff_t [1:0]          p0_b;
  index_t [1:0]         p0_idx_first;
  index_t [1:0]         p0_idx_last;

  logic [1:0]           p1_valid;
  coord_t [1:0]         p1_mid;
  diff_t [1:0]          p1_b;
  index_t [1:0]         p1_idx_first;
  index_t [1:0]         p1_idx_last;
  index_t [1:0]         p1_mid_head;
  logic [1:0][2:0]      p1_mid_hptr;
  logic [1:0][7:0]      p1_run;
  logic [1:0]           p1_below_ok;
  logic [1:0]           p1_above_ok;
  logic [1:0][2:0]      p1_below_slot;
  logic [1:0][2:0]      p1_above_slot;
  coord_t [1:0]         p1_below_x;
  coord_t [1:0]         p1_above_x;

  logic [1:0]           p2_valid;
  coord_t [1:0]         p2_mid;
  diff_t [1:0]          p2_b;
  index_t [1:0]         p2_idx_first;
  index_t [1:0]         p2_idx_last;
  index_t [1:0]         p2_mid_head;
  logic [1:0]           p2_below_ok;
  logic [1:0]           p2_above_ok;
  logic [1:0][2:0]      p2_below_rank;
  logic [1:0][2:0]      p2_above_rank;
  diff_t [1:0]          p2_below_dist;
  diff_t [1:0]          p2_above_dist;

  logic [1:0]           p3_valid;
  logic [1:0]           p3_pass;
  coord_t [1:0]         p3_mid;
  diff_t [1:0]          p3_b;
  index_t [1:0]         p3_idx_first;
  index_t [1:0]         p3_idx_last;
  index_t [1:0]         p3_mid_head;
  logic [1:0]           p3_above;
  logic [1:0][11:0]     p3_dist;
  logic [1:0][2:0]      p3_rank;

  // candidate forming and queues
  logic [1:0]           formed_full;
  logic [1:0][7:0]      formed;
  logic [1:0]           cand_push;
  logic [1:0]           cand_drop;
  logic [1:0]           push;
  entry_t [1:0]         push_entry;
  entry_t [1:0][QUEUE_DEPTH-1:0] queue_row;
  logic [1:0][2:0]      queue_wr;
  logic [1:0][2:0]      queue_rd;
  logic [1:0][3:0]      queue_count;
  entry_t [1:0]         head_entry;
  logic [1:0]           head_half;

  // ---------------------------------------------------------------------------------------------------------------
  // event start

  assign tag0_count = counts[event_half][0];

  // A dead triplet layer of one case hands all seeding to the other case. With dead layers in both sets the split
  // stays as it is.
  assign dead_even = x_dead[0] | x_dead[2] | x_dead[4];
  assign dead_odd = x_dead[1] | x_dead[3] | x_dead[5];
  assign case0_off = dead_even & !dead_odd;
  assign case1_off = dead_odd & !dead_even;

  // A half stays loaded until the lanes finish it, so we mark the halves already formed.
  assign start = (state == START_IDLE) && x_loaded[event_half] && !half_formed[event_half] && !cfg_hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_formed <= '0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (!x_loaded[h]) begin
          half_formed[h] <= 1'b0;
        end else if (state == START_RUN && running == 2'b00 && event_half == h[0]) begin
          half_formed[h] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= START_IDLE;
      event_half <= 1'b0;
      median <= '0;
      below_valid <= 1'b0;
      median_second <= 1'b0;
    end else begin
      case (state)
        START_IDLE: begin
          if (start) begin
            median <= case0_off ? '0 : tag0_count[7:1];
            below_valid <= !case0_off && tag0_count[7:1] != 7'd0;
            median_second <= 1'b0;
            state <= (tag0_count == 8'd0 || case0_off) ? START_LAUNCH : START_MEDIAN;
          end
        end
        START_MEDIAN: begin
          if (rd_ret[0][FIRST]) begin
            median_second <= 1'b1;
            if (median_second || !below_valid) begin
              state <= START_LAUNCH;
            end
          end
        end
        START_LAUNCH: begin
          state <= START_RUN;
        end
        START_RUN: begin
          if (running == 2'b00) begin
            event_half <= ~event_half;
            state <= START_IDLE;
          end
        end
        default: state <= START_IDLE;
      endcase
    end
  end

  // The middle reach is summed in two steps of eight bits and so trails a commit by two cycles. The first swap of
  // an event comes much later than that, since an event starts no earlier than the cycle after the commit.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reach_low <= '0;
      reach <= '0;
    end else begin
      reach_low <= {1'b0, cfg.window[8:1]} + {1'b0, cfg.tol_mid[7:0]};
      reach <= {8'(cfg.window[15:9]) + 8'(cfg.tol_mid[11:8]) + 8'(reach_low[8]), reach_low[7:0]};
    end
  end

  // median reads return in order: entry m-1 (when m >= 1), then entry m
  always_ff @(posedge clk) begin
    if (state == START_IDLE) begin
      cut <= coord_t'(-32768);
      below_x <= '0;
    end else if (state == START_MEDIAN && rd_ret[0][FIRST]) begin
      if (below_valid && !median_second) begin
        below_x <= rd_ret_x[0][FIRST];
      end else begin
        cut <= rd_ret_x[0][FIRST];
      end
    end
  end

  // case 1 takes first hits at or above the cut less the margin, saturated
  always_ff @(posedge clk) begin
    if (state == START_LAUNCH) begin
      if (widen(cut) - bound_t'(cfg.margin) < bound_t'(-32768)) begin
        first_floor <= coord_t'(-32768);
      end else begin
        first_floor <= cut - coord_t'(cfg.margin);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int h = 0; h < 2; h++) begin
        event_info[h] <= '0;
      end
    end else if (state == START_LAUNCH) begin
      event_info[event_half].cut <= cut;
      event_info[event_half].median <= median;
      event_info[event_half].below_valid <= below_valid;
      event_info[event_half].below_x <= below_x;
    end
  end

  assign launch = state == START_LAUNCH;

  // ---------------------------------------------------------------------------------------------------------------
  // bank readers

  // A request stays on its port until a loader write stops taking port 0, and the data are caught at the first
  // rising edge after the read.
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      for (int r = 0; r < 3; r++) begin
        rd_grant[c][r] = xbank_rd_grant[2*r+c];
        rd_pending[c][r] = 2'(rd_req[c][r]) + 2'(rd_fly[c][r]) + 2'(rd_ret[c][r]);
        rd_done[c][r] = (rd_ptr[c][r] == rd_limit[c][r]) && (rd_pending[c][r] == 2'd0);
      end
    end
  end

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      rd_want[c][FIRST] = running[c]
        && (4'(first_count[c]) + 4'(rd_pending[c][FIRST]) < 4'(FIRST_DEPTH));
      for (int w = 0; w < 2; w++) begin
        rd_want[c][w+1] = running[c] && !firsts_done[c]
          && (win_count[c][w] + 4'(rd_pending[c][w+1]) < 4'(WINDOW_DEPTH));
      end
    end
    rd_want[0][FIRST] = rd_want[0][FIRST] || state == START_MEDIAN;
  end

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      for (int r = 0; r < 3; r++) begin
        rd_issue[c][r] = rd_want[c][r] && (rd_ptr[c][r] != rd_limit[c][r]) && (!rd_req[c][r] || rd_grant[c][r]);
      end
    end
  end

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      for (int r = 0; r < 3; r++) begin
        xbank_rd_en[2*r+c] = rd_req[c][r];
        xbank_rd_addr[2*r+c] = {event_half, rd_index[c][r]};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_ptr <= '0;
      rd_limit <= '0;
      rd_req <= '0;
      rd_fly <= '0;
      rd_ret <= '0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        for (int r = 0; r < 3; r++) begin
          if (launch) begin
            rd_ptr[c][r] <= '0;
            rd_limit[c][r] <= counts[event_half][bank_tag(2*r+c)];
          end else if (rd_issue[c][r]) begin
            rd_ptr[c][r] <= rd_ptr[c][r] + 8'd1;
          end
          if (!rd_req[c][r] || rd_grant[c][r]) begin
            rd_req[c][r] <= rd_issue[c][r];
          end
          rd_fly[c][r] <= rd_req[c][r] && rd_grant[c][r];
          rd_ret[c][r] <= rd_fly[c][r];
        end
      end

      // The median reads come first on bank 0, and case 0 takes only the entries below the median. With case 1 off,
      // case 0 takes every tag-0 entry and case 1's first stream is empty.
      if (start) begin
        rd_ptr[0][FIRST] <= (tag0_count[7:1] == 7'd0) ? 8'd0 : 8'(tag0_count[7:1]) - 8'd1;
        rd_limit[0][FIRST] <= 8'(tag0_count[7:1]) + 8'd1;
      end
      if (launch) begin
        rd_limit[0][FIRST] <= case1_off ? tag0_count : 8'(median);
        rd_limit[1][FIRST] <= case1_off ? 8'd0 : counts[event_half][bank_tag(1)];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      for (int r = 0; r < 3; r++) begin
        if (rd_issue[c][r]) begin
          rd_index[c][r] <= rd_ptr[c][r][6:0];
        end
        rd_ret_x[c][r] <= xbank_rd_data[2*r+c][31:16];
      end
    end
  end

  // ---------------------------------------------------------------------------------------------------------------
  // first hits

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      swap[c] = next_valid[c] && (!cur_valid[c] || first_finish[c]);
      first_pop[c] = (first_count[c] != 3'd0) && (!next_valid[c] || swap[c]);
      first_skip[c] = (c == 1) && (first_x[c][first_rd[c]] < first_floor);
      firsts_done[c] = rd_done[c][FIRST] && (first_count[c] == 3'd0) && !next_valid[c] && !cur_valid[c];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_count <= '0;
      first_rd <= '0;
      first_wr <= '0;
      first_head <= '0;
      next_valid <= '0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (launch) begin
          first_count[c] <= '0;
          first_rd[c] <= '0;
          first_wr[c] <= '0;
          first_head[c] <= '0;
          next_valid[c] <= 1'b0;
        end else begin
          first_count[c] <= first_count[c] - 3'(first_pop[c]) + 3'(rd_ret[c][FIRST] && running[c]);
          first_rd[c] <= first_rd[c] + 2'(first_pop[c]);
          first_wr[c] <= first_wr[c] + 2'(rd_ret[c][FIRST] && running[c]);
          first_head[c] <= first_head[c] + 7'(first_pop[c]);
          if (first_pop[c] && !first_skip[c]) begin
            next_valid[c] <= 1'b1;
          end else if (swap[c]) begin
            next_valid[c] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      for (int i = 0; i < FIRST_DEPTH; i++) begin
        if (rd_ret[c][FIRST] && first_wr[c] == 2'(i)) begin
          first_x[c][i] <= rd_ret_x[c][FIRST];
        end
      end
      if (first_pop[c]) begin
        next_x[c] <= first_x[c][first_rd[c]];
        next_idx[c] <= first_head[c];
      end
    end
  end

  // ---------------------------------------------------------------------------------------------------------------
  // current first hit

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cur_valid <= '0;
      issue_ptr <= '0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (launch) begin
          cur_valid[c] <= 1'b0;
        end else if (swap[c]) begin
          cur_valid[c] <= 1'b1;
        end else if (first_finish[c]) begin
          cur_valid[c] <= 1'b0;
        end
        if (swap[c]) begin
          issue_ptr[c] <= '0;
        end else if (issue[c]) begin
          issue_ptr[c] <= issue_ptr[c] + 4'd1;
        end
      end
    end
  end

  // bounds: last layer within the window, middle layer within half the window plus tol_mid
  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      if (swap[c]) begin
        cur_x[c] <= next_x[c];
        cur_idx[c] <= next_idx[c];
        bound_lo[c][1] <= bound_sub(next_x[c], cfg.window);
        bound_hi[c][1] <= bound_add(next_x[c], cfg.window);
        bound_lo[c][0] <= bound_sub(next_x[c], reach);
        bound_hi[c][0] <= bound_add(next_x[c], reach);
      end
    end
  end

  // ---------------------------------------------------------------------------------------------------------------
  // windows

  // A window holds the first eight entries at or above its lower bound, and win_inside counts those at or below
  // its upper bound (win_in marks their slots). win_scan is the slot after them, win_hptr + win_inside kept in a
  // register of its own. Both bounds only rise within an event, so each entry is read once.
  // The bound compares are registered and acted on in the next cycle, when no change in between made them stale.
  // This keeps the slot select and compare out of the issue and first-hit path, at one cycle per window step.
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      for (int w = 0; w < 2; w++) begin
        head_below[c][w] = (win_count[c][w] != 4'd0) && (widen(win_x[c][w][win_hptr[c][w]]) < bound_lo[c][w]);
        scan_inside[c][w] = (win_inside[c][w] < win_count[c][w])
          && (widen(win_x[c][w][win_scan[c][w]]) <= bound_hi[c][w]);
        win_drop[c][w] = cur_valid[c] && flag_valid[c][w] && flag_below[c][w];
        win_advance[c][w] = cur_valid[c] && flag_valid[c][w] && flag_inside[c][w]
          && !(flag_below[c][w] && win_inside[c][w] == 4'd0);
        win_ready[c][w] = cur_valid[c] && flag_valid[c][w] && !flag_below[c][w] && !flag_inside[c][w]
          && (win_inside[c][w] < win_count[c][w] || win_inside[c][w] == 4'(WINDOW_DEPTH) || rd_done[c][w+1]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flag_valid <= '0;
      flag_below <= '0;
      flag_inside <= '0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        for (int w = 0; w < 2; w++) begin
          flag_below[c][w] <= head_below[c][w];
          flag_inside[c][w] <= scan_inside[c][w];
          flag_valid[c][w] <= !(launch || swap[c] || win_drop[c][w] || win_advance[c][w]
            || (rd_ret[c][w+1] && (win_count[c][w] == 4'd0 || win_inside[c][w] == win_count[c][w])));
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_count <= '0;
      win_inside <= '0;
      win_head <= '0;
      win_hptr <= '0;
      win_tptr <= '0;
      win_scan <= '0;
      win_in <= '0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        for (int w = 0; w < 2; w++) begin
          if (launch) begin
            win_count[c][w] <= '0;
            win_inside[c][w] <= '0;
            win_head[c][w] <= '0;
            win_hptr[c][w] <= '0;
            win_tptr[c][w] <= '0;
            win_scan[c][w] <= '0;
            win_in[c][w] <= '0;
          end else begin
            win_count[c][w] <= win_count[c][w] - 4'(win_drop[c][w]) + 4'(rd_ret[c][w+1]);
            win_inside[c][w] <= win_inside[c][w] - 4'(win_drop[c][w] && win_inside[c][w] != 4'd0)
              + 4'(win_advance[c][w]);
            win_head[c][w] <= win_head[c][w] + 7'(win_drop[c][w]);
            win_hptr[c][w] <= win_hptr[c][w] + 3'(win_drop[c][w]);
            win_tptr[c][w] <= win_tptr[c][w] + 3'(rd_ret[c][w+1]);
            win_scan[c][w] <= win_scan[c][w] + 3'(win_advance[c][w])
              + 3'(win_drop[c][w] && win_inside[c][w] == 4'd0);
            for (int i = 0; i < WINDOW_DEPTH; i++) begin
              if (win_drop[c][w] && win_hptr[c][w] == 3'(i)) begin
                win_in[c][w][i] <= 1'b0;
              end else if (win_advance[c][w] && win_scan[c][w] == 3'(i)) begin
                win_in[c][w][i] <= 1'b1;
              end
            end
          end
        end
      end
    end
  end

  // win_same marks an entry equal to the one before it, so a tie between equal hits can go to the first
  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      for (int w = 0; w < 2; w++) begin
        if (rd_ret[c][w+1]) begin
          win_last[c][w] <= rd_ret_x[c][w+1];
        end
      end
    end
  end

  // each window slot behind a gate that opens when a hit enters it
  for (genvar c = 0; c < 2; c++) begin : g_window
    for (genvar w = 0; w < 2; w++) begin : g_side
      for (genvar i = 0; i < WINDOW_DEPTH; i++) begin : g_slot
        logic slot_clk;

        clk_gate u_slot_gate (
          .clk     (clk),
          .enable  (rd_ret[c][w+1] && win_tptr[c][w] == 3'(i)),
          .scan_en (scan_en),
          .gclk    (slot_clk)
        );

        always_ff @(posedge slot_clk) begin
          win_x[c][w][i] <= rd_ret_x[c][w+1];
          win_same[c][w][i] <= (win_count[c][w] != 4'(win_drop[c][w])) && rd_ret_x[c][w+1] == win_last[c][w];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------------------------------------------
  // partner issue

  // A partner is issued only when its candidate is sure of a queue slot. The first hit moves on in the cycle of
  // its last partner, which leaves the middle window unchanged for the one cycle in which that partner reads it.
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      in_flight[c] = 3'(p0_valid[c]) + 3'(p1_valid[c]) + 3'(p2_valid[c]) + 3'(p3_valid[c]);
      credit[c] = formed_full[c] || (queue_count[c] + 4'(in_flight[c]) < 4'(QUEUE_DEPTH));
      issue[c] = win_ready[c][1] && win_ready[c][0] && (issue_ptr[c] != win_inside[c][1]) && credit[c];
      first_finish[c] = win_ready[c][1]
        && (issue_ptr[c] == win_inside[c][1] || (issue[c] && issue_ptr[c] + 4'd1 == win_inside[c][1]));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p0_valid <= '0;
      p1_valid <= '0;
      p2_valid <= '0;
      p3_valid <= '0;
    end else begin
      p0_valid <= issue;
      p1_valid <= p0_valid;
      p2_valid <= p1_valid;
      p3_valid <= p2_valid;
    end
  end

  // midpoint and b
  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      if (issue[c]) begin
        coord_t last_x;
        last_x = win_x[c][1][win_hptr[c][1] + issue_ptr[c][2:0]];
        p0_mid[c] <= coord_t'((diff_t'(cur_x[c]) + diff_t'(last_x)) >>> 1);
        p0_b[c] <= diff_t'(last_x) - diff_t'(cur_x[c]);
        p0_idx_first[c] <= cur_idx[c];
        p0_idx_last[c] <= win_head[c][1] + 7'(issue_ptr[c]);
      end
    end
  end

  // The middle window is sorted, so the nearest hit is the last one below the midpoint or the first one at or
  // above it. We find both from one compare per slot.
  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      logic [7:0] below;
      logic [7:0] below_hit;
      logic [7:0] above_hit;
      coord_t below_value;
      coord_t above_value;
      logic [2:0] below_slot;
      logic [2:0] above_slot;
      for (int i = 0; i < 8; i++) begin
        below[i] = win_in[c][0][i] && (win_x[c][0][i] < p0_mid[c]);
      end
      below_value = '0;
      above_value = '0;
      below_slot = '0;
      above_slot = '0;
      for (int i = 0; i < 8; i++) begin
        below_hit[i] = below[i] && (!below[(i+1)%8] || win_hptr[c][0] == 3'((i+1)%8));
        above_hit[i] = win_in[c][0][i] && !below[i] && (win_hptr[c][0] == 3'(i) || below[(i+7)%8]);
        below_value = below_value | (below_hit[i] ? win_x[c][0][i] : '0);
        above_value = above_value | (above_hit[i] ? win_x[c][0][i] : '0);
        below_slot = below_slot | (below_hit[i] ? 3'(i) : 3'd0);
        above_slot = above_slot | (above_hit[i] ? 3'(i) : 3'd0);
      end
      p1_below_ok[c] <= |below_hit;
      p1_above_ok[c] <= |above_hit;
      p1_below_x[c] <= below_value;
      p1_above_x[c] <= above_value;
      p1_below_slot[c] <= below_slot;
      p1_above_slot[c] <= above_slot;
      for (int i = 0; i < 8; i++) begin
        p1_run[c][i] <= win_same[c][0][i] && win_hptr[c][0] != 3'(i);
      end
      p1_mid_hptr[c] <= win_hptr[c][0];
      p1_mid_head[c] <= win_head[c][0];
      p1_mid[c] <= p0_mid[c];
      p1_b[c] <= p0_b[c];
      p1_idx_first[c] <= p0_idx_first[c];
      p1_idx_last[c] <= p0_idx_last[c];
    end
  end

  // distances, and the first of a run of equal hits below the midpoint
  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      logic [7:0] run_back;
      logic [2:0] run_length;
      logic       running_back;
      for (int j = 0; j < 8; j++) begin
        run_back[j] = p1_run[c][p1_below_slot[c] - 3'(j)];
      end
      run_length = '0;
      running_back = 1'b1;
      for (int j = 0; j < 7; j++) begin
        running_back = running_back && run_back[j];
        run_length = run_length + 3'(running_back);
      end
      p2_below_ok[c] <= p1_below_ok[c];
      p2_above_ok[c] <= p1_above_ok[c];
      p2_below_rank[c] <= p1_below_slot[c] - run_length - p1_mid_hptr[c];
      p2_above_rank[c] <= p1_above_slot[c] - p1_mid_hptr[c];
      p2_below_dist[c] <= distance(p1_mid[c], p1_below_x[c]);
      p2_above_dist[c] <= distance(p1_above_x[c], p1_mid[c]);
      p2_mid[c] <= p1_mid[c];
      p2_b[c] <= p1_b[c];
      p2_idx_first[c] <= p1_idx_first[c];
      p2_idx_last[c] <= p1_idx_last[c];
      p2_mid_head[c] <= p1_mid_head[c];
    end
  end

  // the hit below wins a tie, being the lower index
  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      logic take_above;
      logic below_pass;
      logic above_pass;
      take_above = p2_above_ok[c] && (!p2_below_ok[c] || p2_above_dist[c] < p2_below_dist[c]);
      below_pass = p2_below_dist[c] <= diff_t'(cfg.tol_mid);
      above_pass = p2_above_dist[c] <= diff_t'(cfg.tol_mid);
      p3_pass[c] <= take_above ? above_pass : (p2_below_ok[c] && below_pass);
      p3_above[c] <= take_above;
      p3_dist[c] <= take_above ? p2_above_dist[c][11:0] : p2_below_dist[c][11:0];
      p3_rank[c] <= take_above ? p2_above_rank[c] : p2_below_rank[c];
      p3_mid[c] <= p2_mid[c];
      p3_b[c] <= p2_b[c];
      p3_idx_first[c] <= p2_idx_first[c];
      p3_idx_last[c] <= p2_idx_last[c];
      p3_mid_head[c] <= p2_mid_head[c];
    end
  end

  // ---------------------------------------------------------------------------------------------------------------
  // candidates

  // With d = xm - mid and mid = (xf + xl) >>> 1, we get a = mid + d, c = b[0] - 2d and xf = mid - (b >>> 1).
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      logic signed [13:0] d;
      d = p3_above[c] ? 14'(p3_dist[c]) : -14'(p3_dist[c]);
      formed_full[c] = formed[c][7];
      cand_push[c] = p3_valid[c] && p3_pass[c] && !formed_full[c];
      cand_drop[c] = p3_valid[c] && p3_pass[c] && formed_full[c];
      end_push[c] = running[c] && firsts_done[c] && (in_flight[c] == 3'd0)
        && (rd_pending[c][MIDDLE] == 2'd0) && (rd_pending[c][LAST] == 2'd0)
        && (queue_count[c] != 4'(QUEUE_DEPTH));
      push[c] = cand_push[c] || end_push[c];

      push_entry[c].is_end = end_push[c];
      if (end_push[c]) begin
        push_entry[c].idx_first = formed[c][6:0];
        push_entry[c].idx_mid = {6'd0, formed[c][7]};
        push_entry[c].idx_last = '0;
        push_entry[c].first_x = '0;
        push_entry[c].a = '0;
        push_entry[c].b = '0;
        push_entry[c].c = '0;
      end else begin
        push_entry[c].idx_first = p3_idx_first[c];
        push_entry[c].idx_mid = p3_mid_head[c] + 7'(p3_rank[c]);
        push_entry[c].idx_last = p3_idx_last[c];
        push_entry[c].first_x = p3_mid[c] - coord_t'(p3_b[c] >>> 1);
        push_entry[c].a = p3_mid[c] + coord_t'(d);
        push_entry[c].b = p3_b[c];
        push_entry[c].c = {13'd0, p3_b[c][0]} - (d <<< 1);
      end
    end
  end

  assign cnt_candidates = 2'(cand_push[0]) + 2'(cand_push[1]);
  assign cnt_candidates_dropped = 2'(cand_drop[0]) + 2'(cand_drop[1]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      formed <= '0;
      running <= '0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (launch) begin
          formed[c] <= '0;
          running[c] <= 1'b1;
        end else begin
          formed[c] <= formed[c] + 8'(cand_push[c]);
          if (end_push[c]) begin
            running[c] <= 1'b0;
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------------------------------------------
  // case queues

  for (genvar c = 0; c < 2; c++) begin : g_queue
    for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_row
      logic row_clk;

      clk_gate u_row_gate (
        .clk     (clk),
        .enable  (push[c] && queue_wr[c] == 3'(i)),
        .scan_en (scan_en),
        .gclk    (row_clk)
      );

      entry_t row;

      always_ff @(posedge row_clk) begin
        row <= push_entry[c];
      end

      assign queue_row[c][i] = row;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_wr <= '0;
      queue_rd <= '0;
      queue_count <= '0;
      head_half <= '0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        head_half[c] <= head_half[c] ^ (cand_pop[c] && head_entry[c].is_end);
        queue_wr[c] <= queue_wr[c] + 3'(push[c]);
        queue_rd[c] <= queue_rd[c] + 3'(cand_pop[c]);
        queue_count[c] <= queue_count[c] + 4'(push[c]) - 4'(cand_pop[c]);
      end
    end
  end

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      head_entry[c] = queue_row[c][queue_rd[c]];
      cand_valid[c] = queue_count[c] != 4'd0;
      cand_data[c].is_end = head_entry[c].is_end;
      cand_data[c].formed = head_entry[c].is_end ? {head_entry[c].idx_mid[0], head_entry[c].idx_first} : 8'd0;
      cand_data[c].half = head_half[c];
      cand_data[c].seq = half_seq[head_half[c]];
      cand_data[c].seed_case = c[0];
      cand_data[c].idx_first = head_entry[c].is_end ? 7'd0 : head_entry[c].idx_first;
      cand_data[c].idx_mid = head_entry[c].is_end ? 7'd0 : head_entry[c].idx_mid;
      cand_data[c].idx_last = head_entry[c].idx_last;
      cand_data[c].first_x = head_entry[c].first_x;
      cand_data[c].a = head_entry[c].a;
      cand_data[c].b = head_entry[c].b;
      cand_data[c].c = 18'(head_entry[c].c);
    end
  end

  assign former_idle = (state == START_IDLE) && (queue_count == '0);

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      assert (!(cand_pop[c] && queue_count[c] == 4'd0))
        else $error("triplet_former: pop of an empty case queue");
      assert (!(push[c] && !cand_pop[c] && queue_count[c] == 4'(QUEUE_DEPTH)))
        else $error("triplet_former: case queue overrun");
      assert (!(swap[c] && reach != 16'(cfg.window[15:1]) + 16'(cfg.tol_mid)))
        else $error("triplet_former: middle reach not settled at a swap");
      for (int w = 0; w < 2; w++) begin
        assert (win_scan[c][w] == win_hptr[c][w] + win_inside[c][w][2:0])
          else $error("triplet_former: window scan slot out of step");
      end
    end
  end

endmodule
