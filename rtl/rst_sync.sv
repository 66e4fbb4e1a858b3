// Reset synchronizer: asynchronous assertion, two-flop release, raw reset in test mode
module rst_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic release_sync;

  sync_2ff u_release (
    .clk   (clk),
    .rst_n (rst_n_in),
    .d     (1'b1),
    .q     (release_sync)
  );

  assign rst_n_out = test_mode ? rst_n_in : release_sync;

endmodule
