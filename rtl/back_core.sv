// Back side of the engine: stereo projector, y histogram and track output
module back_core
  import flint_pkg::*;
(
  input  logic clk,
  input  logic [2:0] rst_n,  // projector, histogram, track output
  input  logic scan_en,
  input  cfg_t cfg,
  output logic proj_idle,
  input  logic xt_valid,
  input  xtrack_t xt_data,
  output logic xt_ready,
  input  count_t counts [1:0][11:0],
  output logic [2:0] sbank_rd1_en,
  output logic [2:0][8:0] sbank_rd1_addr,
  input  logic [2:0][31:0] sbank_rd1_data,
  output logic proj_release,
  output logic proj_release_half,
  output logic trk_valid,
  input  logic trk_ready,
  output logic [63:0] trk_data,
  output logic tracks_inc,
  output logic clones_dropped_inc,
  output logic stereo_excess_inc
);

  logic conv_valid;
  logic [5:0] conv_bin;
  logic track_done;
  ytrack_t track_record;
  logic hist_free;
  logic hist_valid;
  ytrack_t hist_data;
  logic hist_ready;

  stereo_proj u_stereo_proj (
    .clk(clk),
    .rst_n(rst_n[0]),
    .scan_en(scan_en),
    .cfg(cfg),
    .xt_valid(xt_valid),
    .xt_data(xt_data),
    .xt_ready(xt_ready),
    .counts(counts),
    .sbank_rd1_en(sbank_rd1_en),
    .sbank_rd1_addr(sbank_rd1_addr),
    .sbank_rd1_data(sbank_rd1_data),
    .conv_valid(conv_valid),
    .conv_bin(conv_bin),
    .track_done(track_done),
    .track_record(track_record),
    .hist_free(hist_free),
    .proj_release(proj_release),
    .proj_release_half(proj_release_half),
    .stereo_excess_inc(stereo_excess_inc),
    .idle(proj_idle)
  );

  y_hist u_y_hist (
    .clk(clk),
    .rst_n(rst_n[1]),
    .scan_en(scan_en),
    .y_min(cfg.y_min),
    .conv_valid(conv_valid),
    .conv_bin(conv_bin),
    .track_done(track_done),
    .track_record(track_record),
    .free(hist_free),
    .out_valid(hist_valid),
    .out_data(hist_data),
    .out_ready(hist_ready)
  );

  trk_out u_trk_out (
    .clk(clk),
    .rst_n(rst_n[2]),
    .scan_en(scan_en),
    .in_valid(hist_valid),
    .in_data(hist_data),
    .in_ready(hist_ready),
    .trk_valid(trk_valid),
    .trk_ready(trk_ready),
    .trk_data(trk_data),
    .tracks_inc(tracks_inc),
    .clones_dropped_inc(clones_dropped_inc)
  );

endmodule
