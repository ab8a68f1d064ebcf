// Score unit: distances, segment index, table read and the span and gap multiply-add pipelines.
module pfx_score
  import pfx_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,

  // RECORD IN
  input  logic                  record_valid,
  input  logic [REC_BITS+2:0]   record_data,     // {lane, lane record}

  // SCORE TABLE
  input  logic [31:0][15:0]     breakpoint,
  input  logic                  written,
  input  logic [4:0]            written_entry,
  input  logic [15:0]           written_old,
  input  logic [31:0][31:0]     slope,
  input  logic [31:0][15:0]     offset,

  // RECORD OUT
  output logic                  result_valid,
  output feature_record_t       result
);

  localparam int SPAN    = 0;
  localparam int GAP     = 1;
  localparam int ENTRIES = 32;

  // Record without its scores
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
  } features_t;

  lane_record_t incoming;
  features_t    features_in;
  logic [2:0]   lane_in;

  assign {lane_in, incoming} = record_data;

  assign features_in = {lane_in, incoming.doc_id, incoming.field, incoming.last, incoming.span, incoming.min_gap, incoming.pair_hits, incoming.merged, incoming.coverage, incoming.drops, incoming.order_errors};

  // DISTANCES
  logic [15:0] span_distance;
  logic [15:0] gap_distance;
  logic [3:0]  span_allowance;
  logic [16:0] excess;

  assign span_allowance = incoming.terms == '0 ? '0 : incoming.terms - 1'b1;
  assign excess         = {1'b0, incoming.span} - 17'(span_allowance);

  always_comb begin
    if (incoming.span == '1)
      span_distance = '1;
    else if (excess[16])
      span_distance = '0;
    else
      span_distance = excess[15:0];
  end

  assign gap_distance = incoming.min_gap == '1 ? '1 : incoming.min_gap - 1'b1;

  // RECORD PIPELINE
  logic [4:1]      valid;
  features_t [4:1] features;

  always_ff @(posedge clk)
    if (!reset_n)
      valid <= '0;
    else
      valid <= {valid[3:1], record_valid};

  always_ff @(posedge clk)
    features <= {features[3:1], features_in};

  // MULTIPLY-ADD PIPELINES
  logic [1:0][15:0] score;

  for (genvar kind = 0; kind < 2; kind++) begin : pipeline
    logic [15:0]        distance_index;   // stage 1
    logic [4:0]         index;            // stage 2
    logic [15:0]        distance_table;
    logic signed [16:0] delta;            // stage 3
    logic signed [31:0] slope_read;
    logic [15:0]        offset_read;
    logic signed [41:0] product_low;      // stage 4
    logic signed [39:0] product_high;
    logic [15:0]        offset_sum;
    logic [30:0]        at_or_above;
    logic signed [49:0] sum;

    always_ff @(posedge clk)
      distance_index <= kind == SPAN ? span_distance : gap_distance;

    // segment index: breakpoints 1 to 31 at or below the distance
    for (genvar entry = 1; entry < ENTRIES; entry++) begin : compare
      assign at_or_above[entry-1] = breakpoint[entry] <= distance_index;
    end

    logic [4:0] count;

    always_comb begin
      count = '0;
      for (int bit_index = 0; bit_index < ENTRIES - 1; bit_index++)
        count = count + 5'(at_or_above[bit_index]);
    end

    always_ff @(posedge clk) begin
      index          <= count;
      distance_table <= distance_index;
    end

    always_ff @(posedge clk) begin
      delta       <= signed'({1'b0, distance_table}) - signed'({1'b0, breakpoint[index]});
      slope_read  <= signed'(slope[index]);
      offset_read <= offset[index];
    end

    // partial products of the low nine and the high eight bits of delta
    always_ff @(posedge clk) begin
      product_low  <= slope_read * signed'({1'b0, delta[8:0]});
      product_high <= slope_read * signed'(delta[16:9]);
      offset_sum   <= offset_read;
    end

    assign sum = 50'(product_low) + (50'(product_high) <<< 9) + signed'({18'b0, offset_sum, 16'b0});

    always_comb begin
      if (sum[49])
        score[kind] = '0;
      else if (|sum[48:32])
        score[kind] = '1;
      else
        score[kind] = sum[31:16];
    end
  end

  // RESULT
  assign result_valid = valid[4];

  assign result = {features[4], score[SPAN], score[GAP]};

endmodule
