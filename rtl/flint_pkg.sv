// Shared sizes and records of the track-seeding engine
package flint_pkg;

  // sizing
  parameter int N_LANES = 3;
  parameter int N_XLAYERS = 6;
  parameter int N_SLAYERS = 6;
  parameter int N_COUNTERS = 9;
  parameter int MAX_HITS = 128;
  parameter int CAND_LIMIT = 128;

  // candidates curved beyond this get twice the search tolerance
  parameter int WIDE_CURVATURE = 32;

  typedef logic signed [15:0] coord_t;
  typedef logic [6:0] index_t;
  typedef logic [7:0] count_t;

  // configuration set, as committed over APB
  typedef struct packed {
    logic [15:0] window;
    logic [11:0] tol_mid;
    logic [11:0] tol_search;
    logic [11:0] margin;
    logic [11:0] ywin;
    logic [3:0] y_min;
    logic signed [1:0][8:0][11:0] geom_b;
    logic signed [1:0][8:0][11:0] geom_c;
    logic signed [5:0][11:0] slope_k;
  } cfg_t;

  // seed candidate, former to lanes; an end record closes each event in each case queue
  typedef struct packed {
    logic is_end;
    logic [7:0] formed;
    logic half;
    logic [3:0] seq;
    logic seed_case;
    index_t idx_first;
    index_t idx_mid;
    index_t idx_last;
    coord_t first_x;
    coord_t a;
    logic signed [16:0] b;
    logic signed [17:0] c;
  } cand_t;

  // per-event facts that the former finds and the lanes read, one set for each half
  typedef struct packed {
    coord_t cut;
    logic [6:0] median;
    logic below_valid;
    coord_t below_x;
  } event_info_t;

  // accepted x track, lanes to projector; an end record closes each event
  typedef struct packed {
    logic is_end;
    logic half;
    logic [3:0] seq;
    logic seed_case;
    logic [2:0] missing;
    logic near_cut;
    logic [5:0][6:0] idx;
    coord_t a;
    logic signed [16:0] b;
    logic signed [17:0] c;
    logic [8:0] candidates;
  } xtrack_t;

  // projected track, projector and histogram to the track output
  typedef struct packed {
    logic is_end;
    logic half;
    logic [3:0] seq;
    logic seed_case;
    logic [2:0] missing;
    logic near_cut;
    logic [5:0][6:0] idx;
    logic y_valid;
    logic [5:0] y_bin;
    logic [3:0] y_peak;
    logic [8:0] candidates;
  } ytrack_t;

  // counter strobes, in register order
  typedef enum int {
    CNT_EVENTS = 0,
    CNT_HITS_LOADED = 1,
    CNT_HITS_OVERFLOW = 2,
    CNT_HITS_INVALID = 3,
    CNT_CANDIDATES = 4,
    CNT_CANDIDATES_DROPPED = 5,
    CNT_TRACKS = 6,
    CNT_CLONES_DROPPED = 7,
    CNT_STEREO_EXCESS = 8
  } counter_id_t;

endpackage
