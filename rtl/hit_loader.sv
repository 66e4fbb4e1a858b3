// Hit loader: layer pointers, drop counting and the write bus to port 0 of the nine banks
module hit_loader
  import flint_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              in_valid,
  output logic              in_ready,
  input  logic [31:0]       in_data,
  input  logic [3:0]        in_layer,
  input  logic              in_last,
  input  logic [1:0]        x_free,
  input  logic [1:0]        s_free,
  output logic              load_last,
  output logic              load_half,
  output count_t [11:0]     load_counts,
  output logic              load_done,
  output logic              load_done_half,
  output logic [5:0]        xbank_wr_en,
  output logic [7:0]        xbank_wr_addr,
  output logic [31:0]       xbank_wr_data,
  output logic [2:0]        sbank_wr_en,
  output logic [8:0]        sbank_wr_addr,
  output logic [31:0]       sbank_wr_data,
  output logic              cnt_events,
  output logic              cnt_hits_loaded,
  output logic              cnt_hits_overflow,
  output logic              cnt_hits_invalid
);

  // tag classes
  function automatic logic is_x_tag(logic [3:0] tag);
    return (tag < 4'd12) && (tag[1:0] == 2'd0 || tag[1:0] == 2'd3);
  endfunction

  function automatic logic is_stereo_tag(logic [3:0] tag);
    return (tag < 4'd12) && (tag[1:0] == 2'd1 || tag[1:0] == 2'd2);
  endfunction

  logic        half;
  logic        accept;
  logic        need_x;
  logic        need_stereo;

  logic        a_valid;
  logic [31:0] a_data;
  logic [3:0]  a_tag;
  logic        a_last;
  logic        a_half;
  count_t [11:0] pointer;
  count_t      a_pointer;
  logic        a_stored;
  logic        a_store;
  logic        a_overflow;
  logic        a_invalid;

  logic        b_last;
  logic        b_half;

  // acceptance: a word waits until the loader owns the half it goes to
  assign need_x = in_last | is_x_tag(in_layer);
  assign need_stereo = in_last | is_stereo_tag(in_layer);
  assign in_ready = (~need_x | x_free[half]) & (~need_stereo | s_free[half]);
  assign accept = in_valid & in_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half <= 1'b0;
      a_valid <= 1'b0;
    end else begin
      half <= half ^ (accept & in_last);
      a_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      a_data <= in_data;
      a_tag <= in_layer;
      a_last <= in_last;
      a_half <= half;
    end
  end

  // pointer lookup and drop decision
  assign a_pointer = pointer[(a_tag < 4'd12) ? a_tag : 4'd0];
  assign a_stored = a_valid & (a_tag < 4'd12);
  assign a_store = a_stored & ~a_pointer[7];
  assign a_overflow = a_stored & a_pointer[7];
  assign a_invalid = a_valid & (a_tag >= 4'd12) & (a_tag != 4'd15);

  always_comb begin
    load_counts = pointer;
    for (int t = 0; t < 12; t++) begin
      if (a_store && a_tag == 4'(t)) begin
        load_counts[t] = a_pointer + 8'd1;
      end
    end
  end

  assign load_last = a_valid & a_last;
  assign load_half = a_half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer <= '0;
    end else if (load_last) begin
      pointer <= '0;
    end else begin
      pointer <= load_counts;
    end
  end

  // write bus
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      xbank_wr_en <= '0;
      sbank_wr_en <= '0;
      b_last <= 1'b0;
      load_done <= 1'b0;
      cnt_events <= 1'b0;
      cnt_hits_loaded <= 1'b0;
      cnt_hits_overflow <= 1'b0;
      cnt_hits_invalid <= 1'b0;
    end else begin
      for (int s = 0; s < 3; s++) begin
        xbank_wr_en[2*s] <= a_store & (a_tag == 4'(4*s));
        xbank_wr_en[2*s+1] <= a_store & (a_tag == 4'(4*s+3));
        sbank_wr_en[s] <= a_store & (a_tag[3:2] == 2'(s)) & is_stereo_tag(a_tag);
      end
      b_last <= load_last;
      load_done <= b_last;
      cnt_events <= load_last;
      cnt_hits_loaded <= a_store;
      cnt_hits_overflow <= a_overflow;
      cnt_hits_invalid <= a_invalid;
    end
  end

  always_ff @(posedge clk) begin
    xbank_wr_addr <= {a_half, a_pointer[6:0]};
    xbank_wr_data <= a_data;
    sbank_wr_addr <= {a_half, a_tag[1], a_pointer[6:0]};
    sbank_wr_data <= a_data;
    b_half <= a_half;
    load_done_half <= b_half;
  end

endmodule
