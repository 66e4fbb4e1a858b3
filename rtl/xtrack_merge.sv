// Collects the lanes' accepted tracks into the x-track stream and closes each event with its end record.
// Once the dispatcher has popped both end records of an event, tracks of the next event wait in their lanes until
// no lane holds work of the closing event and its end record has left. The end record releases the x half.
module xtrack_merge
  import flint_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // event close, from the dispatcher
  input  logic                          close_valid,
  input  logic                          close_half,
  input  logic [3:0]                    close_seq,
  input  logic [8:0]                    close_candidates,
  output logic                          close_busy,

  // lanes
  input  logic [N_LANES-1:0]            lane_valid,
  input  xtrack_t                       lane_track [N_LANES],
  output logic [N_LANES-1:0]            lane_take,
  input  logic [N_LANES-1:0][1:0]       lane_busy_half,

  // x-track stream
  output logic                          xt_valid,
  output xtrack_t                       xt_data,
  input  logic                          xt_ready,
  output logic                          search_release,
  output logic                          search_release_half
);

  logic               pending;
  logic               pending_half;
  logic [3:0]         pending_seq;
  logic [8:0]         pending_candidates;
  logic [N_LANES-1:0] eligible;
  logic [N_LANES-1:0] pick;
  logic               load;
  logic               close_now;
  logic               half_busy;
  xtrack_t            end_record;
  xtrack_t            picked;

  // tracks of the closing event go first
  always_comb begin
    half_busy = 1'b0;
    for (int l = 0; l < N_LANES; l++) begin
      eligible[l] = lane_valid[l] && (!pending || lane_track[l].half == pending_half);
      half_busy = half_busy || lane_busy_half[l][pending_half];
    end
  end

  always_comb begin
    pick = '0;
    for (int l = N_LANES - 1; l >= 0; l--) begin
      if (eligible[l]) begin
        pick = '0;
        pick[l] = 1'b1;
      end
    end
  end

  always_comb begin
    picked = '0;
    for (int l = 0; l < N_LANES; l++) begin
      picked = picked | (lane_track[l] & {$bits(xtrack_t){pick[l]}});
    end
  end

  assign load = !xt_valid || xt_ready;
  assign close_now = load && pending && !half_busy;
  assign lane_take = (load && !close_now) ? pick : '0;
  assign close_busy = pending;

  always_comb begin
    end_record = '0;
    end_record.is_end = 1'b1;
    end_record.half = pending_half;
    end_record.seq = pending_seq;
    end_record.candidates = pending_candidates;
  end

  // pending close
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      pending_half <= 1'b0;
      pending_seq <= '0;
      pending_candidates <= '0;
    end else if (close_valid) begin
      pending <= 1'b1;
      pending_half <= close_half;
      pending_seq <= close_seq;
      pending_candidates <= close_candidates;
    end else if (close_now) begin
      pending <= 1'b0;
    end
  end

  // output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      xt_valid <= 1'b0;
      search_release <= 1'b0;
      search_release_half <= 1'b0;
    end else begin
      search_release <= close_now;
      if (close_now) begin
        search_release_half <= pending_half;
      end
      if (load) begin
        xt_valid <= close_now || |pick;
      end
    end
  end

  logic data_clk;

  clk_gate u_data_gate (
    .clk     (clk),
    .enable  (close_now || (load && |pick)),
    .scan_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    xt_data <= close_now ? end_record : picked;
  end

endmodule
