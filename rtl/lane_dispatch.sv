// Lane dispatcher: starts candidates from the two case queues on lanes whose prediction stage is free.
// Lane l searches on cycles of phase l mod 3. Where two lanes share a phase, the lower one only takes case 0 and
// the upper one only case 1, so lanes of one case never meet on a bank. End records are popped here. No candidate
// of the next event leaves before both end records of the current one, and the merge is then asked to close it.
module lane_dispatch
  import flint_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // case queues
  input  logic [1:0]               cand_valid,
  input  cand_t                    cand_data [1:0],
  output logic [1:0]               cand_pop,

  // lanes
  input  logic [N_LANES-1:0]       lane_empty,
  output logic [N_LANES-1:0]       lane_take,
  output logic [N_LANES-1:0]       lane_take_case,
  output logic [1:0]               frame_phase,

  // event close, to the merge
  input  logic                     close_busy,
  output logic                     close_valid,
  output logic                     close_half,
  output logic [3:0]               close_seq,
  output logic [8:0]               close_candidates,
  output logic                     end_pending
);

  // lanes allowed for each case
  function automatic logic [N_LANES-1:0] case_lanes(input int seed_case, input logic dedicated_only);
    logic [N_LANES-1:0] lanes;
    lanes = '0;
    for (int l = 0; l < N_LANES; l++) begin
      if (l >= 3) begin
        lanes[l] = seed_case == 1;
      end else if (l + 3 < N_LANES) begin
        lanes[l] = seed_case == 0;
      end else begin
        lanes[l] = !dedicated_only;
      end
    end
    return lanes;
  endfunction

  function automatic logic [N_LANES-1:0] lowest(input logic [N_LANES-1:0] lanes);
    logic [N_LANES-1:0] one;
    one = '0;
    for (int l = N_LANES - 1; l >= 0; l--) begin
      if (lanes[l]) begin
        one = '0;
        one[l] = 1'b1;
      end
    end
    return one;
  endfunction

  localparam logic [N_LANES-1:0] ALLOWED_0 = case_lanes(0, 1'b0);
  localparam logic [N_LANES-1:0] ALLOWED_1 = case_lanes(1, 1'b0);
  localparam logic [N_LANES-1:0] DEDICATED_0 = case_lanes(0, 1'b1);
  localparam logic [N_LANES-1:0] DEDICATED_1 = case_lanes(1, 1'b1);

  logic [1:0]         end_seen;
  logic [7:0]         formed [2];
  logic               prefer_case;
  logic [1:0]         head_end;
  logic [1:0]         head_cand;
  logic [1:0]         end_pop;
  logic [N_LANES-1:0] pick [2];
  logic [N_LANES-1:0] free_after_first;
  logic               first_case;

  // frame phase
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_phase <= '0;
    end else begin
      frame_phase <= (frame_phase == 2'd2) ? 2'd0 : frame_phase + 2'd1;
    end
  end

  // queue heads
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      head_end[k] = cand_valid[k] && cand_data[k].is_end;
      head_cand[k] = cand_valid[k] && !cand_data[k].is_end && !end_seen[k];
      end_pop[k] = head_end[k] && !end_seen[k] && !close_busy;
    end
  end

  // lane choice, dedicated lanes first, the preferred case first on a shared lane
  assign first_case = prefer_case;

  logic [N_LANES-1:0] dedicated [2];
  logic [N_LANES-1:0] allowed [2];

  assign dedicated[0] = DEDICATED_0;
  assign dedicated[1] = DEDICATED_1;
  assign allowed[0] = ALLOWED_0;
  assign allowed[1] = ALLOWED_1;

  always_comb begin
    pick[0] = '0;
    pick[1] = '0;

    if (head_cand[first_case]) begin
      if (|(lane_empty & dedicated[first_case])) begin
        pick[first_case] = lowest(lane_empty & dedicated[first_case]);
      end else begin
        pick[first_case] = lowest(lane_empty & allowed[first_case]);
      end
    end
    free_after_first = lane_empty & ~pick[first_case];
    if (head_cand[!first_case]) begin
      if (|(free_after_first & dedicated[!first_case])) begin
        pick[!first_case] = lowest(free_after_first & dedicated[!first_case]);
      end else begin
        pick[!first_case] = lowest(free_after_first & allowed[!first_case]);
      end
    end
  end

  assign lane_take = pick[0] | pick[1];
  assign lane_take_case = pick[1];

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      cand_pop[k] = |pick[k] || end_pop[k];
    end
  end

  // event close
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_seen <= '0;
      prefer_case <= 1'b0;
      formed[0] <= '0;
      formed[1] <= '0;
      close_half <= 1'b0;
      close_seq <= '0;
    end else begin
      if (|(pick[first_case] & ~dedicated[first_case])) begin
        prefer_case <= !prefer_case;
      end
      if (&end_seen) begin
        end_seen <= '0;
      end else begin
        for (int k = 0; k < 2; k++) begin
          if (end_pop[k]) begin
            end_seen[k] <= 1'b1;
            formed[k] <= cand_data[k].formed;
            close_half <= cand_data[k].half;
            close_seq <= cand_data[k].seq;
          end
        end
      end
    end
  end

  assign close_valid = &end_seen;
  assign close_candidates = {1'b0, formed[0]} + {1'b0, formed[1]};
  assign end_pending = |end_seen;

  // DR-1: a free lane never waits while a queue it may take offers a candidate of the open event, except where
  // the other case took that lane in the same cycle.
  /* verilator lint_off SYNCASYNCNET */
  for (genvar l = 0; l < N_LANES; l++) begin : g_lane_busy
    for (genvar k = 0; k < 2; k++) begin : g_case
      assert property (@(posedge clk) disable iff (!rst_n)
                       !(lane_empty[l] && head_cand[k] && allowed[k][l]) || cand_pop[k] || lane_take[l])
        else $error("lane %0d idle while case %0d offers a candidate", l, k);
    end
  end
  /* verilator lint_on SYNCASYNCNET */

endmodule
