// Half ownership, latched layer counts and event sequence of each half
module event_ctrl
  import flint_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            load_last,
  input  logic            load_half,
  input  count_t [11:0]   load_counts,
  input  logic            load_done,
  input  logic            load_done_half,
  output logic [1:0]      x_free,
  output logic [1:0]      s_free,
  output logic [1:0]      x_loaded,
  output logic [1:0]      s_loaded,
  output count_t          counts [1:0][11:0],
  output logic [1:0][3:0] half_seq,
  input  logic            search_release,
  input  logic            search_release_half,
  input  logic            proj_release,
  input  logic            proj_release_half
);

  logic [1:0] x_taken;
  logic [1:0] s_taken;
  logic [3:0] sequence_number;

  // A half leaves the loader when its last word is taken and reaches its readers once that word is written.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_taken <= '0;
      s_taken <= '0;
      x_loaded <= '0;
      s_loaded <= '0;
      sequence_number <= '0;
      half_seq <= '0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (load_last && load_half == h[0]) begin
          x_taken[h] <= 1'b1;
          s_taken[h] <= 1'b1;
          half_seq[h] <= sequence_number;
        end else begin
          if (search_release && search_release_half == h[0]) begin
            x_taken[h] <= 1'b0;
          end
          if (proj_release && proj_release_half == h[0]) begin
            s_taken[h] <= 1'b0;
          end
        end

        if (load_done && load_done_half == h[0]) begin
          x_loaded[h] <= 1'b1;
          s_loaded[h] <= 1'b1;
        end else begin
          if (search_release && search_release_half == h[0]) begin
            x_loaded[h] <= 1'b0;
          end
          if (proj_release && proj_release_half == h[0]) begin
            s_loaded[h] <= 1'b0;
          end
        end
      end
      if (load_last) begin
        sequence_number <= sequence_number + 4'd1;
      end
    end
  end

  assign x_free = ~x_taken;
  assign s_free = ~s_taken;

  // layer counts, each half behind a gate that opens at the last word of an event loaded into it
  for (genvar h = 0; h < 2; h++) begin : g_counts
    logic counts_clk;

    clk_gate u_counts_gate (
      .clk     (clk),
      .enable  (load_last && load_half == 1'(h)),
      .scan_en (scan_en),
      .gclk    (counts_clk)
    );

    always_ff @(posedge counts_clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int t = 0; t < 12; t++) begin
          counts[h][t] <= '0;
        end
      end else begin
        for (int t = 0; t < 12; t++) begin
          counts[h][t] <= load_counts[t];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (search_release) begin
      assert (x_loaded[search_release_half])
        else $error("event_ctrl: search release of an x half it does not own");
    end
    if (proj_release) begin
      assert (s_loaded[proj_release_half])
        else $error("event_ctrl: projector release of a stereo half it does not own");
    end
  end

endmodule
