// Flint-HSE track-seeding engine
module flint_hse
  import flint_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,

  // hit input, west edge
  input  logic        hit_valid,
  output logic        hit_ready,
  input  logic [31:0] hit_data,
  input  logic [3:0]  hit_layer,
  input  logic        hit_last,

  // track output, east edge
  output logic        trk_valid,
  input  logic        trk_ready,
  output logic [63:0] trk_data,

  // APB slave, south edge
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // test
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // register file defaults, also the core's configuration after its reset
  function automatic cfg_t default_cfg();
    cfg_t value;
    value.window = 16'd256;
    value.tol_mid = 12'd32;
    value.tol_search = 12'd16;
    value.margin = 12'd64;
    value.ywin = 12'd2048;
    value.y_min = 4'd3;
    value.geom_b[0][0] = -12'sd218;
    value.geom_c[0][0] = 12'sd185;
    value.geom_b[0][1] = 12'sd38;
    value.geom_c[0][1] = 12'sd6;
    value.geom_b[0][2] = 12'sd294;
    value.geom_c[0][2] = 12'sd339;
    value.geom_b[0][3] = -12'sd243;
    value.geom_c[0][3] = 12'sd231;
    value.geom_b[0][4] = -12'sd230;
    value.geom_c[0][4] = 12'sd207;
    value.geom_b[0][5] = 12'sd13;
    value.geom_c[0][5] = 12'sd1;
    value.geom_b[0][6] = 12'sd26;
    value.geom_c[0][6] = 12'sd3;
    value.geom_b[0][7] = 12'sd269;
    value.geom_c[0][7] = 12'sd282;
    value.geom_b[0][8] = 12'sd282;
    value.geom_c[0][8] = 12'sd310;
    value.geom_b[1][0] = -12'sd294;
    value.geom_c[1][0] = 12'sd339;
    value.geom_b[1][1] = -12'sd38;
    value.geom_c[1][1] = 12'sd6;
    value.geom_b[1][2] = 12'sd218;
    value.geom_c[1][2] = 12'sd185;
    value.geom_b[1][3] = -12'sd282;
    value.geom_c[1][3] = 12'sd310;
    value.geom_b[1][4] = -12'sd269;
    value.geom_c[1][4] = 12'sd282;
    value.geom_b[1][5] = -12'sd26;
    value.geom_c[1][5] = 12'sd3;
    value.geom_b[1][6] = -12'sd13;
    value.geom_c[1][6] = 12'sd1;
    value.geom_b[1][7] = 12'sd230;
    value.geom_c[1][7] = 12'sd207;
    value.geom_b[1][8] = 12'sd243;
    value.geom_c[1][8] = 12'sd231;
    value.slope_k[0] = 12'sd38;
    value.slope_k[1] = -12'sd38;
    value.slope_k[2] = 12'sd35;
    value.slope_k[3] = -12'sd35;
    value.slope_k[4] = 12'sd32;
    value.slope_k[5] = -12'sd32;
    return value;
  endfunction

  localparam cfg_t DEFAULTS = default_cfg();

  // core reset of each unit
  localparam int RST_HIT_IN = 0;
  localparam int RST_LOADER = 1;
  localparam int RST_EVENTS = 2;
  localparam int RST_FORMER = 3;
  localparam int RST_SEARCH = 4;
  localparam int RST_PROJECTOR = 5;
  localparam int RST_HISTOGRAM = 6;
  localparam int RST_TRACKS = 7;
  localparam int RST_CONTROL = 8;
  localparam int RST_UNITS = 9;

  logic [RST_UNITS-1:0]        core_rst_n;
  logic                        apb_rst_n;

  logic                        in_valid;
  logic                        in_ready;
  logic [31:0]                 in_data;
  logic [3:0]                  in_layer;
  logic                        in_last;

  logic [1:0]                  x_free;
  logic [1:0]                  s_free;
  logic                        load_last;
  logic                        load_half;
  count_t [11:0]               load_counts;
  logic                        load_done;
  logic                        load_done_half;
  logic [1:0]                  x_loaded;
  logic [1:0]                  s_loaded;
  count_t                      counts [1:0][11:0];
  logic [1:0][3:0]             half_seq;
  logic                        search_release;
  logic                        search_release_half;
  logic                        proj_release;
  logic                        proj_release_half;

  logic [5:0]                  xbank_wr_en;
  logic [7:0]                  xbank_wr_addr;
  logic [31:0]                 xbank_wr_data;
  logic [2:0]                  sbank_wr_en;
  logic [8:0]                  sbank_wr_addr;
  logic [31:0]                 sbank_wr_data;
  logic [5:0]                  xbank_rd0_en;
  logic [5:0][7:0]             xbank_rd0_addr;
  logic [5:0]                  xbank_rd0_grant;
  logic [5:0][31:0]            xbank_rd0_data;
  logic [5:0]                  xbank_rd1_en;
  logic [5:0][7:0]             xbank_rd1_addr;
  logic [5:0][31:0]            xbank_rd1_data;
  logic [2:0]                  sbank_rd1_en;
  logic [2:0][8:0]             sbank_rd1_addr;
  logic [2:0][31:0]            sbank_rd1_data;

  cfg_t                        cfg;
  logic [5:0]                  cfg_x_dead;
  logic                        cfg_hold;
  logic                        core_ready;
  logic                        former_idle;
  logic                        search_idle;
  logic                        proj_idle;
  event_info_t                 event_info [1:0];
  logic [1:0]                  cand_valid;
  cand_t                       cand_data [1:0];
  logic [1:0]                  cand_pop;
  logic                        xt_valid;
  xtrack_t                     xt_data;
  logic                        xt_ready;

  logic                        cnt_events;
  logic                        cnt_hits_loaded;
  logic                        cnt_hits_overflow;
  logic                        cnt_hits_invalid;
  logic [1:0]                  cnt_candidates;
  logic [1:0]                  cnt_candidates_dropped;
  logic                        tracks_inc;
  logic                        clones_dropped_inc;
  logic                        stereo_excess_inc;
  logic [N_COUNTERS-1:0][1:0]  count_inc;

  logic                        cfg_req;
  cfg_t                        xfer_cfg;
  logic [5:0]                  xfer_x_dead;
  logic                        cfg_ack;
  logic                        snap_req;
  logic                        snap_ack;
  logic [N_COUNTERS-1:0][23:0] snapshot;
  logic                        cmd_req;
  logic [1:0]                  command;
  logic                        cmd_ack;
  logic                        hits_dropped;
  logic                        core_live;

  // reset synchronizers
  rst_sync #(
    .COPIES (RST_UNITS)
  ) u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  rst_sync u_apb_reset_sync (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst_n_out (apb_rst_n)
  );

  // hit input and loading
  hit_in u_hit_in (
    .clk        (clk),
    .rst_n      (core_rst_n[RST_HIT_IN]),
    .core_ready (core_ready),
    .hit_valid  (hit_valid),
    .hit_ready  (hit_ready),
    .hit_data   (hit_data),
    .hit_layer  (hit_layer),
    .hit_last   (hit_last),
    .out_valid  (in_valid),
    .out_ready  (in_ready),
    .out_data   (in_data),
    .out_layer  (in_layer),
    .out_last   (in_last)
  );

  hit_loader u_hit_loader (
    .clk               (clk),
    .rst_n             (core_rst_n[RST_LOADER]),
    .in_valid          (in_valid),
    .in_ready          (in_ready),
    .in_data           (in_data),
    .in_layer          (in_layer),
    .in_last           (in_last),
    .x_free            (x_free),
    .s_free            (s_free),
    .load_last         (load_last),
    .load_half         (load_half),
    .load_counts       (load_counts),
    .load_done         (load_done),
    .load_done_half    (load_done_half),
    .xbank_wr_en       (xbank_wr_en),
    .xbank_wr_addr     (xbank_wr_addr),
    .xbank_wr_data     (xbank_wr_data),
    .sbank_wr_en       (sbank_wr_en),
    .sbank_wr_addr     (sbank_wr_addr),
    .sbank_wr_data     (sbank_wr_data),
    .cnt_events        (cnt_events),
    .cnt_hits_loaded   (cnt_hits_loaded),
    .cnt_hits_overflow (cnt_hits_overflow),
    .cnt_hits_invalid  (cnt_hits_invalid)
  );

  event_ctrl u_event_ctrl (
    .clk                 (clk),
    .rst_n               (core_rst_n[RST_EVENTS]),
    .scan_en             (scan_en),
    .load_last           (load_last),
    .load_half           (load_half),
    .load_counts         (load_counts),
    .load_done           (load_done),
    .load_done_half      (load_done_half),
    .x_free              (x_free),
    .s_free              (s_free),
    .x_loaded            (x_loaded),
    .s_loaded            (s_loaded),
    .counts              (counts),
    .half_seq            (half_seq),
    .search_release      (search_release),
    .search_release_half (search_release_half),
    .proj_release        (proj_release),
    .proj_release_half   (proj_release_half)
  );

  // seeding, search and projection
  triplet_former u_triplet_former (
    .clk                    (clk),
    .rst_n                  (core_rst_n[RST_FORMER]),
    .scan_en                (scan_en),
    .cfg                    (cfg),
    .x_dead                 (cfg_x_dead),
    .cfg_hold               (cfg_hold),
    .former_idle            (former_idle),
    .x_loaded               (x_loaded),
    .counts                 (counts),
    .half_seq               (half_seq),
    .xbank_rd_en            (xbank_rd0_en),
    .xbank_rd_addr          (xbank_rd0_addr),
    .xbank_rd_grant         (xbank_rd0_grant),
    .xbank_rd_data          (xbank_rd0_data),
    .event_info             (event_info),
    .cand_valid             (cand_valid),
    .cand_data              (cand_data),
    .cand_pop               (cand_pop),
    .cnt_candidates         (cnt_candidates),
    .cnt_candidates_dropped (cnt_candidates_dropped)
  );

  search_core u_search_core (
    .clk                 (clk),
    .rst_n               (core_rst_n[RST_SEARCH]),
    .scan_en             (scan_en),
    .cfg                 (cfg),
    .x_dead              (cfg_x_dead),
    .search_idle         (search_idle),
    .cand_valid          (cand_valid),
    .cand_data           (cand_data),
    .cand_pop            (cand_pop),
    .event_info          (event_info),
    .counts              (counts),
    .xbank_rd1_en        (xbank_rd1_en),
    .xbank_rd1_addr      (xbank_rd1_addr),
    .xbank_rd1_data      (xbank_rd1_data),
    .xt_valid            (xt_valid),
    .xt_data             (xt_data),
    .xt_ready            (xt_ready),
    .search_release      (search_release),
    .search_release_half (search_release_half)
  );

  back_core u_back_core (
    .clk                (clk),
    .rst_n              (core_rst_n[RST_TRACKS:RST_PROJECTOR]),
    .scan_en            (scan_en),
    .cfg                (cfg),
    .proj_idle          (proj_idle),
    .xt_valid           (xt_valid),
    .xt_data            (xt_data),
    .xt_ready           (xt_ready),
    .counts             (counts),
    .sbank_rd1_en       (sbank_rd1_en),
    .sbank_rd1_addr     (sbank_rd1_addr),
    .sbank_rd1_data     (sbank_rd1_data),
    .proj_release       (proj_release),
    .proj_release_half  (proj_release_half),
    .trk_valid          (trk_valid),
    .trk_ready          (trk_ready),
    .trk_data           (trk_data),
    .tracks_inc         (tracks_inc),
    .clones_dropped_inc (clones_dropped_inc),
    .stereo_excess_inc  (stereo_excess_inc)
  );

  xbank_ram u_xbank0 (
    .clk       (clk),
    .rst_n     (core_rst_n[RST_LOADER]),
    .scan_en   (scan_en),
    .wr_en     (xbank_wr_en[0]),
    .wr_addr   (xbank_wr_addr),
    .wr_data   (xbank_wr_data),
    .rd0_en    (xbank_rd0_en[0]),
    .rd0_addr  (xbank_rd0_addr[0]),
    .rd0_grant (xbank_rd0_grant[0]),
    .rd0_data  (xbank_rd0_data[0]),
    .rd1_en    (xbank_rd1_en[0]),
    .rd1_addr  (xbank_rd1_addr[0]),
    .rd1_data  (xbank_rd1_data[0])
  );

  xbank_ram u_xbank1 (
    .clk       (clk),
    .rst_n     (core_rst_n[RST_LOADER]),
    .scan_en   (scan_en),
    .wr_en     (xbank_wr_en[1]),
    .wr_addr   (xbank_wr_addr),
    .wr_data   (xbank_wr_data),
    .rd0_en    (xbank_rd0_en[1]),
    .rd0_addr  (xbank_rd0_addr[1]),
    .rd0_grant (xbank_rd0_grant[1]),
    .rd0_data  (xbank_rd0_data[1]),
    .rd1_en    (xbank_rd1_en[1]),
    .rd1_addr  (xbank_rd1_addr[1]),
    .rd1_data  (xbank_rd1_data[1])
  );

  xbank_ram u_xbank2 (
    .clk       (clk),
    .rst_n     (core_rst_n[RST_LOADER]),
    .scan_en   (scan_en),
    .wr_en     (xbank_wr_en[2]),
    .wr_addr   (xbank_wr_addr),
    .wr_data   (xbank_wr_data),
    .rd0_en    (xbank_rd0_en[2]),
    .rd0_addr  (xbank_rd0_addr[2]),
    .rd0_grant (xbank_rd0_grant[2]),
    .rd0_data  (xbank_rd0_data[2]),
    .rd1_en    (xbank_rd1_en[2]),
    .rd1_addr  (xbank_rd1_addr[2]),
    .rd1_data  (xbank_rd1_data[2])
  );

  xbank_ram u_xbank3 (
    .clk       (clk),
    .rst_n     (core_rst_n[RST_LOADER]),
    .scan_en   (scan_en),
    .wr_en     (xbank_wr_en[3]),
    .wr_addr   (xbank_wr_addr),
    .wr_data   (xbank_wr_data),
    .rd0_en    (xbank_rd0_en[3]),
    .rd0_addr  (xbank_rd0_addr[3]),
    .rd0_grant (xbank_rd0_grant[3]),
    .rd0_data  (xbank_rd0_data[3]),
    .rd1_en    (xbank_rd1_en[3]),
    .rd1_addr  (xbank_rd1_addr[3]),
    .rd1_data  (xbank_rd1_data[3])
  );

  xbank_ram u_xbank4 (
    .clk       (clk),
    .rst_n     (core_rst_n[RST_LOADER]),
    .scan_en   (scan_en),
    .wr_en     (xbank_wr_en[4]),
    .wr_addr   (xbank_wr_addr),
    .wr_data   (xbank_wr_data),
    .rd0_en    (xbank_rd0_en[4]),
    .rd0_addr  (xbank_rd0_addr[4]),
    .rd0_grant (xbank_rd0_grant[4]),
    .rd0_data  (xbank_rd0_data[4]),
    .rd1_en    (xbank_rd1_en[4]),
    .rd1_addr  (xbank_rd1_addr[4]),
    .rd1_data  (xbank_rd1_data[4])
  );

  xbank_ram u_xbank5 (
    .clk       (clk),
    .rst_n     (core_rst_n[RST_LOADER]),
    .scan_en   (scan_en),
    .wr_en     (xbank_wr_en[5]),
    .wr_addr   (xbank_wr_addr),
    .wr_data   (xbank_wr_data),
    .rd0_en    (xbank_rd0_en[5]),
    .rd0_addr  (xbank_rd0_addr[5]),
    .rd0_grant (xbank_rd0_grant[5]),
    .rd0_data  (xbank_rd0_data[5]),
    .rd1_en    (xbank_rd1_en[5]),
    .rd1_addr  (xbank_rd1_addr[5]),
    .rd1_data  (xbank_rd1_data[5])
  );

  sbank_ram u_sbank0 (
    .clk      (clk),
    .rst_n    (core_rst_n[RST_LOADER]),
    .scan_en  (scan_en),
    .wr_en    (sbank_wr_en[0]),
    .wr_addr  (sbank_wr_addr),
    .wr_data  (sbank_wr_data),
    .rd1_en   (sbank_rd1_en[0]),
    .rd1_addr (sbank_rd1_addr[0]),
    .rd1_data (sbank_rd1_data[0])
  );

  sbank_ram u_sbank1 (
    .clk      (clk),
    .rst_n    (core_rst_n[RST_LOADER]),
    .scan_en  (scan_en),
    .wr_en    (sbank_wr_en[1]),
    .wr_addr  (sbank_wr_addr),
    .wr_data  (sbank_wr_data),
    .rd1_en   (sbank_rd1_en[1]),
    .rd1_addr (sbank_rd1_addr[1]),
    .rd1_data (sbank_rd1_data[1])
  );

  sbank_ram u_sbank2 (
    .clk      (clk),
    .rst_n    (core_rst_n[RST_LOADER]),
    .scan_en  (scan_en),
    .wr_en    (sbank_wr_en[2]),
    .wr_addr  (sbank_wr_addr),
    .wr_data  (sbank_wr_data),
    .rd1_en   (sbank_rd1_en[2]),
    .rd1_addr (sbank_rd1_addr[2]),
    .rd1_data (sbank_rd1_data[2])
  );

  // counter strobes in register order
  assign count_inc[CNT_EVENTS] = {1'b0, cnt_events};
  assign count_inc[CNT_HITS_LOADED] = {1'b0, cnt_hits_loaded};
  assign count_inc[CNT_HITS_OVERFLOW] = {1'b0, cnt_hits_overflow};
  assign count_inc[CNT_HITS_INVALID] = {1'b0, cnt_hits_invalid};
  assign count_inc[CNT_CANDIDATES] = cnt_candidates;
  assign count_inc[CNT_CANDIDATES_DROPPED] = cnt_candidates_dropped;
  assign count_inc[CNT_TRACKS] = {1'b0, tracks_inc};
  assign count_inc[CNT_CLONES_DROPPED] = {1'b0, clones_dropped_inc};
  assign count_inc[CNT_STEREO_EXCESS] = {1'b0, stereo_excess_inc};

  // register file and its crossings
  apb_regs #(
    .DEFAULTS (DEFAULTS)
  ) u_apb_regs (
    .pclk        (pclk),
    .presetn     (apb_rst_n),
    .scan_en     (scan_en),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .cfg_req     (cfg_req),
    .xfer_cfg    (xfer_cfg),
    .xfer_x_dead (xfer_x_dead),
    .cfg_ack     (cfg_ack),
    .snap_req    (snap_req),
    .snap_ack    (snap_ack),
    .snapshot    (snapshot),
    .cmd_req     (cmd_req),
    .command     (command),
    .cmd_ack     (cmd_ack),
    .hits_dropped (hits_dropped),
    .core_live   (core_live),
    .core_ready  (core_ready)
  );

  core_ctrl #(
    .DEFAULTS (DEFAULTS)
  ) u_core_ctrl (
    .clk         (clk),
    .rst_n       (core_rst_n[RST_CONTROL]),
    .scan_en     (scan_en),
    .cfg_req     (cfg_req),
    .xfer_cfg    (xfer_cfg),
    .xfer_x_dead (xfer_x_dead),
    .cfg_ack     (cfg_ack),
    .snap_req    (snap_req),
    .snap_ack    (snap_ack),
    .snapshot    (snapshot),
    .cmd_req     (cmd_req),
    .command     (command),
    .cmd_ack     (cmd_ack),
    .hits_dropped (hits_dropped),
    .core_live   (core_live),
    .cfg         (cfg),
    .cfg_x_dead  (cfg_x_dead),
    .cfg_hold    (cfg_hold),
    .core_ready  (core_ready),
    .former_idle (former_idle),
    .search_idle (search_idle),
    .proj_idle   (proj_idle),
    .count_inc   (count_inc)
  );

  // The chains are stitched in layout, which replaces this tie.
  assign scan_out = '0;

endmodule
