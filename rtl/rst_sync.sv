// Reset synchronizer: asynchronous assertion, two-flop release, raw reset in test mode. With more than one copy the
// release leaves through one more flop for each unit, so that no single net has to reach every flop of the clock
// domain within a cycle.
module rst_sync #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              rst_n_in,
  input  logic              test_mode,
  output logic [COPIES-1:0] rst_n_out
);

  logic              release_sync;
  logic [COPIES-1:0] release_unit;

  sync_2ff u_release (
    .clk   (clk),
    .rst_n (rst_n_in),
    .d     (1'b1),
    .q     (release_sync)
  );

  if (COPIES == 1) begin : g_single
    assign release_unit = release_sync;
  end else begin : g_copies
    always_ff @(posedge clk or negedge rst_n_in) begin
      if (!rst_n_in) begin
        release_unit <= '0;
      end else begin
        release_unit <= {COPIES{release_sync}};
      end
    end
  end

  assign rst_n_out = test_mode ? {COPIES{rst_n_in}} : release_unit;

endmodule
