// Y-slope histogram of the track-seeding engine
//
// Sixty-four saturating 4-bit bins count the conversions of one track, in eight groups that each have their own
// clock gate. The done marker starts the max tree on the final counts and clears every bin at the same edge, so the
// next track's first conversion can follow at once. The tree takes two cycles (group winners, then the overall
// winner) and the result waits in its register until the track output takes it.
module y_hist
  import flint_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [3:0] y_min,
  input  logic conv_valid,
  input  logic [5:0] conv_bin,
  input  logic track_done,
  input  ytrack_t track_record,
  output logic free,
  output logic out_valid,
  output ytrack_t out_data,
  input  logic out_ready
);

  // bins, gated by group
  logic [7:0][7:0][3:0] bin_count;

  for (genvar g = 0; g < 8; g++) begin : g_group
    logic group_gclk;
    logic group_hit;

    assign group_hit = conv_valid && conv_bin[5:3] == 3'(g);

    clk_gate u_group_gate (
      .clk(clk),
      .enable(track_done || group_hit),
      .scan_en(scan_en),
      .gclk(group_gclk)
    );

    logic [7:0][3:0] count;

    always_ff @(posedge group_gclk or negedge rst_n) begin
      if (!rst_n) begin
        count <= '0;
      end else begin
        for (int i = 0; i < 8; i++) begin
          if (track_done) begin
            count[i] <= 4'd0;
          end else if (group_hit && conv_bin[2:0] == 3'(i) && count[i] != 4'd15) begin
            count[i] <= count[i] + 4'd1;
          end
        end
      end
    end

    assign bin_count[g] = count;
  end

  // tree stage 1: winner of each group, the lower bin on a tie
  logic [7:0][3:0] group_peak;
  logic [7:0][2:0] group_bin;
  logic [7:0][3:0] group_peak_next;
  logic [7:0][2:0] group_bin_next;
  logic tree_valid;

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      logic [3:0][3:0] peak_a;
      logic [3:0][2:0] bin_a;
      logic [1:0][3:0] peak_b;
      logic [1:0][2:0] bin_b;

      for (int k = 0; k < 4; k++) begin
        if (bin_count[g][2 * k] >= bin_count[g][2 * k + 1]) begin
          peak_a[k] = bin_count[g][2 * k];
          bin_a[k] = 3'(2 * k);
        end else begin
          peak_a[k] = bin_count[g][2 * k + 1];
          bin_a[k] = 3'(2 * k + 1);
        end
      end

      for (int k = 0; k < 2; k++) begin
        if (peak_a[2 * k] >= peak_a[2 * k + 1]) begin
          peak_b[k] = peak_a[2 * k];
          bin_b[k] = bin_a[2 * k];
        end else begin
          peak_b[k] = peak_a[2 * k + 1];
          bin_b[k] = bin_a[2 * k + 1];
        end
      end

      if (peak_b[0] >= peak_b[1]) begin
        group_peak_next[g] = peak_b[0];
        group_bin_next[g] = bin_b[0];
      end else begin
        group_peak_next[g] = peak_b[1];
        group_bin_next[g] = bin_b[1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tree_valid <= 1'b0;
    end else begin
      tree_valid <= track_done;
    end
  end

  always_ff @(posedge clk) begin
    if (track_done) begin
      group_peak <= group_peak_next;
      group_bin <= group_bin_next;
    end
  end

  // tree stage 2: winner of the groups
  logic [3:0] peak_next;
  logic [5:0] bin_next;

  always_comb begin
    logic [3:0][3:0] peak_a;
    logic [3:0][5:0] bin_a;
    logic [1:0][3:0] peak_b;
    logic [1:0][5:0] bin_b;

    for (int k = 0; k < 4; k++) begin
      if (group_peak[2 * k] >= group_peak[2 * k + 1]) begin
        peak_a[k] = group_peak[2 * k];
        bin_a[k] = {3'(2 * k), group_bin[2 * k]};
      end else begin
        peak_a[k] = group_peak[2 * k + 1];
        bin_a[k] = {3'(2 * k + 1), group_bin[2 * k + 1]};
      end
    end

    for (int k = 0; k < 2; k++) begin
      if (peak_a[2 * k] >= peak_a[2 * k + 1]) begin
        peak_b[k] = peak_a[2 * k];
        bin_b[k] = bin_a[2 * k];
      end else begin
        peak_b[k] = peak_a[2 * k + 1];
        bin_b[k] = bin_a[2 * k + 1];
      end
    end

    if (peak_b[0] >= peak_b[1]) begin
      peak_next = peak_b[0];
      bin_next = bin_b[0];
    end else begin
      peak_next = peak_b[1];
      bin_next = bin_b[1];
    end
  end

  // result, held until taken
  logic y_valid;
  logic [5:0] y_bin;
  logic [3:0] y_peak;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (tree_valid) begin
      out_valid <= 1'b1;
    end else if (out_ready) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (tree_valid) begin
      y_valid <= peak_next >= y_min;
      y_bin <= bin_next;
      y_peak <= peak_next;
    end
  end

  // the projector holds track_record stable until free rises again
  always_comb begin
    out_data = track_record;
    out_data.y_valid = y_valid;
    out_data.y_bin = y_bin;
    out_data.y_peak = y_peak;
  end

  assign free = !tree_valid && !out_valid;

endmodule
