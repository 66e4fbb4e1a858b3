// APB register file in the pclk domain, with the staging, transfer and command registers toward the core.
// Staging writes and simple reads complete in the access phase's first cycle. A commit copies the staged set into the
// transfer register and raises cfg_req, which also serves the core's reload after its reset. Counter reads and the two
// clear bits run a snapshot or command handshake and fail when the core is in reset, or goes into reset, before it
// answers. The load status is a level from the core, read through a synchronizer like a staging register.
module apb_regs
  import flint_pkg::*;
#(
  parameter cfg_t DEFAULTS
) (
  input  logic                        pclk,
  input  logic                        presetn,
  input  logic                        scan_en,

  // APB slave
  input  logic                        apb_psel,
  input  logic                        apb_penable,
  input  logic                        apb_pwrite,
  input  logic [11:0]                 apb_paddr,
  input  logic [31:0]                 apb_pwdata,
  output logic [31:0]                 apb_prdata,
  output logic                        apb_pready,
  output logic                        apb_pslverr,

  // core side, clk domain
  output logic                        cfg_req,
  output cfg_t                        xfer_cfg,
  output logic [5:0]                  xfer_x_dead,
  input  logic                        cfg_ack,
  output logic                        snap_req,
  input  logic                        snap_ack,
  input  logic [N_COUNTERS-1:0][23:0] snapshot,
  output logic                        cmd_req,
  output logic [1:0]                  command,
  input  logic                        cmd_ack,
  input  logic                        hits_dropped,
  input  logic                        core_live,
  input  logic                        core_ready
);

  // word addresses
  localparam logic [9:0] WORD_ID = 10'd0;
  localparam logic [9:0] WORD_CTRL = 10'd1;
  localparam logic [9:0] WORD_STATUS = 10'd2;
  localparam logic [9:0] WORD_SEED = 10'd4;
  localparam logic [9:0] WORD_SEARCH = 10'd5;
  localparam logic [9:0] WORD_STEREO = 10'd6;
  localparam logic [9:0] WORD_GEOM = 10'd8;
  localparam logic [9:0] WORD_SLOPE = 10'd28;
  localparam logic [9:0] WORD_COUNTER = 10'd32;
  localparam logic [9:0] WORD_LOAD_STATUS = 10'd41;
  localparam logic [9:0] WORD_X_DEAD = 10'd42;
  localparam logic [31:0] ID_VALUE = 32'h4853_4531;

  typedef enum logic [2:0] {
    APB_IDLE,
    APB_SNAP_START,
    APB_SNAP_WAIT,
    APB_CMD_START,
    APB_CMD_WAIT,
    APB_DONE
  } apb_state_t;

  typedef enum logic [1:0] {
    COMMIT_NONE,
    COMMIT_COPY,
    COMMIT_SEND,
    COMMIT_FLIGHT
  } commit_state_t;

  logic          cfg_ack_sync;
  logic          snap_ack_sync;
  logic          cmd_ack_sync;
  logic          live_sync;
  logic          ready_sync;
  apb_state_t    state;
  apb_state_t    next_state;
  commit_state_t commit_state;
  logic          respond;
  logic          fail;
  logic [31:0]   response_data;
  logic [31:0]   register_value;
  logic          commit_accept;
  logic          snap_start;
  logic          cmd_start;
  logic          commit_busy;
  logic          init_pending;
  logic          xfer_free;
  logic          xfer_load;
  logic          xfer_clk;
  logic          cfg_free;
  logic          reload_wanted;
  logic          stage_write;
  logic          stage_open;
  logic [9:0]    word;
  logic          is_geom;
  logic          is_slope;
  logic          is_counter;
  logic [4:0]    geom_index;
  logic [1:0]    slope_index;
  logic [3:0]    counter_index;
  logic [23:0]   counter_value;
  logic          commit_bit;
  logic          clear_bit;
  logic          clear_dropped_bit;
  logic          dropped_sync;
  cfg_t          staged;
  logic [17:0][31:0] geom_word;
  logic [2:0][31:0]  slope_word;

  // acknowledge and core state synchronizers
  sync_2ff u_cfg_ack_sync (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (cfg_ack),
    .q     (cfg_ack_sync)
  );

  sync_2ff u_snap_ack_sync (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (snap_ack),
    .q     (snap_ack_sync)
  );

  sync_2ff u_cmd_ack_sync (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (cmd_ack),
    .q     (cmd_ack_sync)
  );

  // The core state synchronizers have no reset. They follow the core through an APB reset, so that a transfer
  // held through it does not see a live core as in reset, and no reload goes to a configured core.
  sync_2ff u_live_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (core_live),
    .q     (live_sync)
  );

  sync_2ff u_ready_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (core_ready),
    .q     (ready_sync)
  );

  // The load status synchronizer has no reset either, so that the first read after an APB reset returns the bit.
  sync_2ff u_dropped_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (hits_dropped),
    .q     (dropped_sync)
  );

  // address decode
  assign word = apb_paddr[11:2];
  assign is_geom = (word >= WORD_GEOM) && (word < WORD_GEOM + 10'd18);
  assign is_slope = (word >= WORD_SLOPE) && (word < WORD_SLOPE + 10'd3);
  assign is_counter = (word >= WORD_COUNTER) && (word < WORD_COUNTER + 10'(N_COUNTERS));
  assign geom_index = 5'(word - WORD_GEOM);
  assign slope_index = 2'(word - WORD_SLOPE);
  assign counter_index = 4'(word - WORD_COUNTER);
  assign commit_bit = apb_pwdata[0];
  assign clear_bit = apb_pwdata[1];
  assign clear_dropped_bit = apb_pwdata[2];
  assign stage_write = (state == APB_IDLE) & apb_psel & apb_pwrite;
  assign stage_open = !presetn;

  // staging registers, one clock gate per word
  // The gates also open during reset, so that the defaults load in a simulation whose reset is low from time zero and
  // never falls.
  logic seed_clk;
  logic search_clk;
  logic stereo_clk;
  logic [15:0] window;
  logic [11:0] tol_mid;
  logic [11:0] tol_search;
  logic [11:0] margin;
  logic [11:0] ywin;
  logic [3:0] y_min;

  clk_gate u_seed_gate (
    .clk     (pclk),
    .enable  (stage_open | (stage_write & (word == WORD_SEED))),
    .scan_en (scan_en),
    .gclk    (seed_clk)
  );

  always_ff @(posedge seed_clk or negedge presetn) begin
    if (!presetn) begin
      window <= DEFAULTS.window;
      tol_mid <= DEFAULTS.tol_mid;
    end else begin
      window <= apb_pwdata[15:0];
      tol_mid <= apb_pwdata[27:16];
    end
  end

  clk_gate u_search_gate (
    .clk     (pclk),
    .enable  (stage_open | (stage_write & (word == WORD_SEARCH))),
    .scan_en (scan_en),
    .gclk    (search_clk)
  );

  always_ff @(posedge search_clk or negedge presetn) begin
    if (!presetn) begin
      tol_search <= DEFAULTS.tol_search;
      margin <= DEFAULTS.margin;
    end else begin
      tol_search <= apb_pwdata[11:0];
      margin <= apb_pwdata[27:16];
    end
  end

  clk_gate u_stereo_gate (
    .clk     (pclk),
    .enable  (stage_open | (stage_write & (word == WORD_STEREO))),
    .scan_en (scan_en),
    .gclk    (stereo_clk)
  );

  always_ff @(posedge stereo_clk or negedge presetn) begin
    if (!presetn) begin
      ywin <= DEFAULTS.ywin;
      y_min <= DEFAULTS.y_min;
    end else begin
      ywin <= apb_pwdata[11:0];
      y_min <= apb_pwdata[19:16];
    end
  end

  assign staged.window = window;
  assign staged.tol_mid = tol_mid;
  assign staged.tol_search = tol_search;
  assign staged.margin = margin;
  assign staged.ywin = ywin;
  assign staged.y_min = y_min;

  for (genvar c = 0; c < 2; c++) begin : gen_case
    for (genvar i = 0; i < 9; i++) begin : gen_layer
      logic gated_clk;
      logic [11:0] b_value;
      logic [11:0] c_value;

      clk_gate u_gate (
        .clk     (pclk),
        .enable  (stage_open | (stage_write & is_geom & (geom_index == 5'(9 * c + i)))),
        .scan_en (scan_en),
        .gclk    (gated_clk)
      );

      always_ff @(posedge gated_clk or negedge presetn) begin
        if (!presetn) begin
          b_value <= DEFAULTS.geom_b[c][i];
          c_value <= DEFAULTS.geom_c[c][i];
        end else begin
          b_value <= apb_pwdata[11:0];
          c_value <= apb_pwdata[27:16];
        end
      end

      assign staged.geom_b[c][i] = b_value;
      assign staged.geom_c[c][i] = c_value;
      assign geom_word[9 * c + i] = {4'b0, c_value, 4'b0, b_value};
    end
  end

  for (genvar k = 0; k < 3; k++) begin : gen_slope
    logic gated_clk;
    logic [11:0] even_value;
    logic [11:0] odd_value;

    clk_gate u_gate (
      .clk     (pclk),
      .enable  (stage_open | (stage_write & is_slope & (slope_index == 2'(k)))),
      .scan_en (scan_en),
      .gclk    (gated_clk)
    );

    always_ff @(posedge gated_clk or negedge presetn) begin
      if (!presetn) begin
        even_value <= DEFAULTS.slope_k[2 * k];
        odd_value <= DEFAULTS.slope_k[2 * k + 1];
      end else begin
        even_value <= apb_pwdata[11:0];
        odd_value <= apb_pwdata[27:16];
      end
    end

    assign staged.slope_k[2 * k] = even_value;
    assign staged.slope_k[2 * k + 1] = odd_value;
    assign slope_word[k] = {4'b0, odd_value, 4'b0, even_value};
  end

  // dead x layers
  logic [5:0] x_dead;

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      x_dead <= '0;
    end else if (stage_write && word == WORD_X_DEAD) begin
      x_dead <= apb_pwdata[5:0];
    end
  end

  // read values of the registers that need no core
  always_comb begin
    register_value = '0;
    if (is_geom) begin
      register_value = geom_word[geom_index];
    end else if (is_slope) begin
      register_value = slope_word[slope_index];
    end else begin
      case (word)
        WORD_ID:     register_value = ID_VALUE;
        WORD_STATUS: register_value = {30'b0, ready_sync, commit_busy};
        WORD_SEED:   register_value = {4'b0, tol_mid, window};
        WORD_SEARCH: register_value = {4'b0, margin, 4'b0, tol_search};
        WORD_STEREO: register_value = {12'b0, y_min, 4'b0, ywin};
        WORD_LOAD_STATUS: register_value = {31'b0, dropped_sync};
        WORD_X_DEAD: register_value = {26'b0, x_dead};
        default:     register_value = '0;
      endcase
    end
  end

  // The counter is selected again when the snapshot arrives. Should the address move during the wait, the read returns
  // the counter that its bits 5:2 number, or 0 for a number past the last counter.
  always_comb begin
    counter_value = '0;
    for (int n = 0; n < N_COUNTERS; n++) begin
      if (counter_index == 4'(n)) begin
        counter_value = snapshot[n];
      end
    end
  end

  // transfer sequencing
  always_comb begin
    next_state = state;
    respond = 1'b0;
    fail = 1'b0;
    response_data = '0;
    commit_accept = 1'b0;
    snap_start = 1'b0;
    cmd_start = 1'b0;

    case (state)
      APB_IDLE: begin
        if (apb_psel) begin
          if (!apb_pwrite && is_counter) begin
            if (live_sync) begin
              next_state = APB_SNAP_START;
            end else begin
              respond = 1'b1;
              fail = 1'b1;
            end
          end else if (apb_pwrite && (word == WORD_CTRL)) begin
            if (commit_bit && commit_busy) begin
              respond = 1'b1;
              fail = 1'b1;
            end else if (clear_bit || clear_dropped_bit) begin
              if (live_sync) begin
                next_state = APB_CMD_START;
              end else begin
                respond = 1'b1;
                fail = 1'b1;
              end
            end else begin
              respond = 1'b1;
              commit_accept = commit_bit;
            end
          end else begin
            respond = 1'b1;
            if (!apb_pwrite) begin
              response_data = register_value;
            end
          end
        end
      end

      APB_SNAP_START: begin
        if (!live_sync) begin
          respond = 1'b1;
          fail = 1'b1;
        end else if (!snap_req && !snap_ack_sync) begin
          snap_start = 1'b1;
          next_state = APB_SNAP_WAIT;
        end
      end

      APB_SNAP_WAIT: begin
        if (!live_sync) begin
          respond = 1'b1;
          fail = 1'b1;
        end else if (snap_ack_sync) begin
          respond = 1'b1;
          response_data = {8'b0, counter_value};
        end
      end

      APB_CMD_START: begin
        if (!live_sync) begin
          respond = 1'b1;
          fail = 1'b1;
        end else if (!cmd_req && !cmd_ack_sync) begin
          cmd_start = 1'b1;
          next_state = APB_CMD_WAIT;
        end
      end

      APB_CMD_WAIT: begin
        if (!live_sync) begin
          respond = 1'b1;
          fail = 1'b1;
        end else if (cmd_ack_sync) begin
          respond = 1'b1;
          commit_accept = commit_bit;
        end
      end

      default: begin
        if (apb_psel && apb_penable) begin
          next_state = APB_IDLE;
        end
      end
    endcase

    if (respond) begin
      next_state = APB_DONE;
    end
  end

  // The response leaves on flops, so pready is low while the reset or its synchronized release is active, and a
  // transfer held through the reset completes one cycle after it is seen.
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      state <= APB_IDLE;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      state <= next_state;
      apb_pready <= respond | (apb_pready & !(apb_psel & apb_penable));
      apb_pslverr <= respond ? fail : apb_pslverr & !(apb_psel & apb_penable);
      if (respond) begin
        apb_prdata <= fail ? '0 : response_data;
      end
    end
  end

  // snapshot and command requests
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      snap_req <= 1'b0;
      cmd_req <= 1'b0;
    end else begin
      if (snap_start) begin
        snap_req <= 1'b1;
      end else if (snap_ack_sync) begin
        snap_req <= 1'b0;
      end
      if (cmd_start) begin
        cmd_req <= 1'b1;
      end else if (cmd_ack_sync) begin
        cmd_req <= 1'b0;
      end
    end
  end

  // The command word is held data for the core, read only while cmd_req is up.
  always_ff @(posedge pclk) begin
    if (cmd_start) begin
      command <= apb_pwdata[2:1];
    end
  end

  // commit and reload
  // The transfer register is free once the core has acknowledged, since the core reads it only before that. After
  // each reset it is loaded from the staging registers, which then hold the defaults. Nothing loads it while the reset
  // is active, because the core may go on reading it for a few cycles after cfg_req falls.
  assign commit_busy = (commit_state != COMMIT_NONE);
  assign xfer_free = !cfg_req | cfg_ack_sync;
  assign cfg_free = !cfg_req & !cfg_ack_sync & !init_pending;
  assign reload_wanted = live_sync & !ready_sync;
  assign xfer_load = presetn & (init_pending | (xfer_free & (commit_accept | (commit_state == COMMIT_COPY))));

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      init_pending <= 1'b1;
      commit_state <= COMMIT_NONE;
      cfg_req <= 1'b0;
    end else begin
      init_pending <= 1'b0;

      case (commit_state)
        COMMIT_NONE: begin
          if (commit_accept && cfg_free) begin
            commit_state <= COMMIT_FLIGHT;
          end else if (commit_accept && xfer_free) begin
            commit_state <= COMMIT_SEND;
          end else if (commit_accept) begin
            commit_state <= COMMIT_COPY;
          end
        end
        COMMIT_COPY: begin
          if (xfer_free) begin
            commit_state <= COMMIT_SEND;
          end
        end
        COMMIT_SEND: begin
          if (cfg_free) begin
            commit_state <= COMMIT_FLIGHT;
          end
        end
        default: begin
          if (cfg_req && cfg_ack_sync) begin
            commit_state <= COMMIT_NONE;
          end
        end
      endcase

      // A commit accepted while a reload is in flight waits for its acknowledge and then goes as a second transfer.
      if (cfg_free && ((commit_state == COMMIT_SEND) || ((commit_state == COMMIT_NONE) && (commit_accept || reload_wanted)))) begin
        cfg_req <= 1'b1;
      end else if (cfg_ack_sync) begin
        cfg_req <= 1'b0;
      end
    end
  end

  clk_gate u_xfer_gate (
    .clk     (pclk),
    .enable  (xfer_load),
    .scan_en (scan_en),
    .gclk    (xfer_clk)
  );

  always_ff @(posedge xfer_clk) begin
    xfer_cfg <= staged;
  end

  always_ff @(posedge pclk) begin
    if (xfer_load) begin
      xfer_x_dead <= x_dead;
    end
  end

endmodule
