// Core side of the register file crossings: applied configuration, counters and their snapshot, and load status.
// Three four-phase handshakes arrive from the pclk domain (configuration, snapshot, command), each request through
// sync_2ff and each answer on a flop. After the core reset we take the first configuration request as the reload and
// keep core_ready low until then. Later requests are commits, which raise cfg_hold and are applied once the former,
// the lanes and the projector are idle.
module core_ctrl
  import flint_pkg::*;
#(
  parameter cfg_t DEFAULTS
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // register file side
  input  logic                        cfg_req,
  input  cfg_t                        xfer_cfg,
  input  logic [5:0]                  xfer_x_dead,
  output logic                        cfg_ack,
  input  logic                        snap_req,
  output logic                        snap_ack,
  output logic [N_COUNTERS-1:0][23:0] snapshot,
  input  logic                        cmd_req,
  input  logic [1:0]                  command,
  output logic                        cmd_ack,
  output logic                        hits_dropped,
  output logic                        core_live,

  // core side
  output cfg_t                        cfg,
  output logic [5:0]                  cfg_x_dead,
  output logic                        cfg_hold,
  output logic                        core_ready,
  input  logic                        former_idle,
  input  logic                        search_idle,
  input  logic                        proj_idle,
  input  logic [N_COUNTERS-1:0][1:0]  count_inc
);

  localparam int CMD_CLEAR_COUNTERS = 0;
  localparam int CMD_CLEAR_DROPPED = 1;

  typedef enum logic [2:0] {
    CFG_RELOAD,
    CFG_IDLE,
    CFG_HOLD,
    CFG_WAIT,
    CFG_ACK
  } cfg_state_t;

  logic       cfg_req_sync;
  logic       snap_req_sync;
  logic       cmd_req_sync;
  cfg_state_t cfg_state;
  logic       stages_idle;
  logic       apply;
  logic       apply_clk;
  logic       snap_take;
  logic       snap_clk;
  logic       cmd_take;
  logic       clear_counters;
  logic       clear_dropped;
  logic       overflow_strobe;
  logic [3:0] settle;
  logic [N_COUNTERS-1:0][23:0] counter;

  // request synchronizers
  sync_2ff u_cfg_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cfg_req),
    .q     (cfg_req_sync)
  );

  sync_2ff u_snap_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (snap_req),
    .q     (snap_req_sync)
  );

  sync_2ff u_cmd_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cmd_req),
    .q     (cmd_req_sync)
  );

  // We hold core_live low for sixteen cycles after the reset ends and answer no request before it rises. The register
  // file then sees even a short core reset through its synchronizer, and fails the access that the reset cut before
  // a request still up from then can overwrite the snapshot.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= '0;
      core_live <= 1'b0;
    end else begin
      if (!core_live) begin
        settle <= settle + 4'd1;
      end
      if (&settle) begin
        core_live <= 1'b1;
      end
    end
  end

  // configuration handshake
  assign stages_idle = former_idle & search_idle & proj_idle;
  assign cfg_hold = (cfg_state == CFG_HOLD) | (cfg_state == CFG_WAIT);

  always_comb begin
    apply = 1'b0;
    case (cfg_state)
      CFG_RELOAD: apply = core_live & cfg_req_sync;
      CFG_WAIT:   apply = cfg_req_sync & stages_idle;
      default:    apply = 1'b0;
    endcase
  end

  // The hold is up for one whole cycle before the idle flags are trusted, so an event that started at the edge
  // that raised it shows in them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_state <= CFG_RELOAD;
      cfg_ack <= 1'b0;
      core_ready <= 1'b0;
    end else begin
      case (cfg_state)
        CFG_RELOAD: begin
          if (apply) begin
            cfg_state <= CFG_ACK;
            cfg_ack <= 1'b1;
            core_ready <= 1'b1;
          end
        end
        CFG_IDLE: begin
          if (cfg_req_sync) begin
            cfg_state <= CFG_HOLD;
          end
        end
        CFG_HOLD: begin
          cfg_state <= cfg_req_sync ? CFG_WAIT : CFG_IDLE;
        end
        CFG_WAIT: begin
          if (!cfg_req_sync) begin
            cfg_state <= CFG_IDLE;
          end else if (apply) begin
            cfg_state <= CFG_ACK;
            cfg_ack <= 1'b1;
          end
        end
        CFG_ACK: begin
          if (!cfg_req_sync) begin
            cfg_state <= CFG_IDLE;
            cfg_ack <= 1'b0;
          end
        end
        default: begin
          cfg_state <= CFG_IDLE;
          cfg_ack <= 1'b0;
        end
      endcase
    end
  end

  // applied configuration
  // The gate also opens during reset, so that the defaults load in a simulation whose reset is low from time zero.
  clk_gate u_cfg_gate (
    .clk     (clk),
    .enable  (apply | !rst_n),
    .scan_en (scan_en),
    .gclk    (apply_clk)
  );

  always_ff @(posedge apply_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg <= DEFAULTS;
    end else begin
      cfg <= xfer_cfg;
    end
  end

  // The dead layers cross as xfer_cfg does. The register file holds xfer_x_dead while cfg_req is up, and we load it
  // only at an apply, after the synchronized request.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_x_dead <= '0;
    end else if (apply) begin
      cfg_x_dead <= xfer_x_dead;
    end
  end

  // snapshot and command handshakes
  assign snap_take = snap_req_sync & !snap_ack & core_live;
  assign cmd_take = cmd_req_sync & !cmd_ack & core_live;
  assign clear_counters = cmd_take & command[CMD_CLEAR_COUNTERS];
  assign clear_dropped = cmd_take & command[CMD_CLEAR_DROPPED];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_ack <= 1'b0;
      cmd_ack <= 1'b0;
    end else begin
      snap_ack <= snap_req_sync & (snap_ack | core_live);
      cmd_ack <= cmd_req_sync & (cmd_ack | core_live);
    end
  end

  // counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counter <= '0;
    end else begin
      for (int n = 0; n < N_COUNTERS; n++) begin
        if (clear_counters) begin
          counter[n] <= '0;
        end else begin
          counter[n] <= counter[n] + 24'(count_inc[n]);
        end
      end
    end
  end

  // sticky load status, a drop wins over the clear
  assign overflow_strobe = count_inc[CNT_HITS_OVERFLOW] != 2'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hits_dropped <= 1'b0;
    end else if (overflow_strobe) begin
      hits_dropped <= 1'b1;
    end else if (clear_dropped) begin
      hits_dropped <= 1'b0;
    end
  end

  // snapshot, read by the register file only while snap_req is up
  clk_gate u_snap_gate (
    .clk     (clk),
    .enable  (snap_take),
    .scan_en (scan_en),
    .gclk    (snap_clk)
  );

  always_ff @(posedge snap_clk) begin
    snapshot <= counter;
  end

endmodule
