// Sizes and record layouts shared by the lane and the top.
package pfx_pkg;

  // SIZES
  localparam int LANES          = 8;
  localparam int TERM_SLOTS     = 8;
  localparam int SLOT_POSITIONS = 96;
  localparam int LANE_BEATS     = 4;
  localparam int LANE_CHAINS    = 4;
  localparam int SCAN_CHAINS    = LANES * LANE_CHAINS + 3;

  // BEAT
  localparam int BEAT_BITS = 256;
  localparam int USER_BITS = 32;
  localparam int POS_BITS  = 20;

  // LANE RECORD
  localparam int REC_BITS = 97;

  typedef struct packed {
    logic [15:0] doc_id;
    logic [3:0]  field;
    logic        last;
    logic [15:0] span;
    logic [15:0] min_gap;
    logic [9:0]  pair_hits;
    logic [9:0]  merged;
    logic [3:0]  coverage;
    logic [7:0]  drops;
    logic [7:0]  order_errors;
    logic [3:0]  terms;
  } lane_record_t;

  // FEATURE RECORD
  typedef struct packed {
    logic [2:0]  lane;
    logic [15:0] doc_id;
    logic [3:0]  field;
    logic        last;
    logic [15:0] span;
    logic [15:0] min_gap;
    logic [9:0]  pair_hits;
    logic [9:0]  merged;
    logic [3:0]  coverage;
    logic [7:0]  drops;
    logic [7:0]  order_errors;
    logic [15:0] span_score;
    logic [15:0] gap_score;
  } feature_record_t;

endpackage
