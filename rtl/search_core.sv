// Search side: lane dispatcher, search lanes, bank crossbar and x-track merge
module search_core
  import flint_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  cfg_t              cfg,
  input  logic [5:0]        x_dead,
  output logic              search_idle,

  // case queues
  input  logic [1:0]        cand_valid,
  input  cand_t             cand_data [1:0],
  output logic [1:0]        cand_pop,

  // event facts
  input  event_info_t       event_info [1:0],
  input  count_t            counts [1:0][11:0],

  // port 1 of the x banks
  output logic [5:0]        xbank_rd1_en,
  output logic [5:0][7:0]   xbank_rd1_addr,
  input  logic [5:0][31:0]  xbank_rd1_data,

  // x-track stream
  output logic              xt_valid,
  output xtrack_t           xt_data,
  input  logic              xt_ready,
  output logic              search_release,
  output logic              search_release_half
);

  logic [N_LANES-1:0]       lane_empty;
  logic [N_LANES-1:0]       lane_take;
  logic [N_LANES-1:0]       lane_take_case;
  logic [1:0]               frame_phase;
  logic [N_LANES-1:0][5:0]  lane_req;
  logic [N_LANES-1:0][7:0]  lane_addr;
  coord_t                   lane_data [N_LANES];
  logic [N_LANES-1:0]       lane_out_valid;
  xtrack_t                  lane_out [N_LANES];
  logic [N_LANES-1:0]       lane_out_take;
  logic [N_LANES-1:0][1:0]  lane_busy_half;
  logic                     close_busy;
  logic                     close_valid;
  logic                     close_half;
  logic [3:0]               close_seq;
  logic [8:0]               close_candidates;
  logic                     end_pending;

  lane_dispatch u_dispatch (
    .clk              (clk),
    .rst_n            (rst_n),
    .cand_valid       (cand_valid),
    .cand_data        (cand_data),
    .cand_pop         (cand_pop),
    .lane_empty       (lane_empty),
    .lane_take        (lane_take),
    .lane_take_case   (lane_take_case),
    .frame_phase      (frame_phase),
    .close_busy       (close_busy),
    .close_valid      (close_valid),
    .close_half       (close_half),
    .close_seq        (close_seq),
    .close_candidates (close_candidates),
    .end_pending      (end_pending)
  );

  for (genvar l = 0; l < N_LANES; l++) begin : g_lane
    search_lane #(
      .PHASE (l % 3)
    ) u_lane (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .cfg         (cfg),
      .x_dead      (x_dead),
      .event_info  (event_info),
      .counts      (counts),
      .frame_phase (frame_phase),
      .empty       (lane_empty[l]),
      .take        (lane_take[l]),
      .cand        (cand_data[lane_take_case[l]]),
      .bank_req    (lane_req[l]),
      .bank_addr   (lane_addr[l]),
      .bank_data   (lane_data[l]),
      .out_valid   (lane_out_valid[l]),
      .out_data    (lane_out[l]),
      .out_take    (lane_out_take[l]),
      .busy_half   (lane_busy_half[l])
    );
  end

  bank_xbar u_xbar (
    .clk            (clk),
    .rst_n          (rst_n),
    .lane_req       (lane_req),
    .lane_addr      (lane_addr),
    .lane_data      (lane_data),
    .xbank_rd1_en   (xbank_rd1_en),
    .xbank_rd1_addr (xbank_rd1_addr),
    .xbank_rd1_data (xbank_rd1_data)
  );

  xtrack_merge u_merge (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .close_valid         (close_valid),
    .close_half          (close_half),
    .close_seq           (close_seq),
    .close_candidates    (close_candidates),
    .close_busy          (close_busy),
    .lane_valid          (lane_out_valid),
    .lane_track          (lane_out),
    .lane_take           (lane_out_take),
    .lane_busy_half      (lane_busy_half),
    .xt_valid            (xt_valid),
    .xt_data             (xt_data),
    .xt_ready            (xt_ready),
    .search_release      (search_release),
    .search_release_half (search_release_half)
  );

  assign search_idle = !(|lane_busy_half) && !close_busy && !end_pending && !xt_valid;

endmodule
