// Feature formation that closes each field into a lane record and queues it for the output.
module pfx_features
  import pfx_pkg::*;
#(
  parameter int SLOTS = TERM_SLOTS
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic [15:0]         doc_id,
  input  logic [7:0]          drops,
  input  logic [7:0]          order_errors,
  input  logic [3:0]          terms,
  input  logic [15:0]         gap_limit,

  input  logic                in_pop,
  input  logic                in_start,
  input  logic                in_end,
  input  logic [SLOTS-1:0]    in_slot_bit,
  input  logic [3:0]          in_field,
  input  logic                in_new_field,
  input  logic                in_follows,
  input  logic [15:0]         in_gap,
  input  logic                in_span_valid,
  input  logic [15:0]         in_offset,
  input  logic [15:0]         in_oldest,

  output logic                room,

  output logic                rec_valid,
  input  logic                rec_ready,
  output logic [REC_BITS-1:0] rec_data
);

  localparam int DEPTH = 4;

  // FIELD ACCUMULATORS
  logic             open;
  logic [3:0]       field;
  logic [15:0]      span;
  logic [15:0]      min_gap;
  logic [9:0]       pair_hits;
  logic [9:0]       merged;
  logic [SLOTS-1:0] seen;
  logic             restart;
  logic             pair;
  logic [15:0]      window_span;

  assign window_span = in_offset - in_oldest;

  assign pair = in_follows & (in_gap <= gap_limit);

  assign restart = in_pop & (in_new_field | !open);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open <= 1'b0;
    end else if (in_end | in_start) begin
      open <= 1'b0;
    end else if (in_pop) begin
      open <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (restart) begin
      field     <= in_field;
      span      <= in_span_valid ? window_span : 16'hFFFF;
      min_gap   <= pair ? in_gap : 16'hFFFF;
      pair_hits <= 10'(pair);
      merged    <= 10'd1;
      seen      <= in_slot_bit;
    end else if (in_pop) begin
      if (in_span_valid & (window_span < span))
        span <= window_span;
      if (pair & (in_gap < min_gap))
        min_gap <= in_gap;
      pair_hits <= pair_hits + 10'(pair);
      merged    <= merged + 10'd1;
      seen      <= seen | in_slot_bit;
    end
  end

  // RECORD
  logic         emit;
  lane_record_t record;
  logic [3:0]   coverage;

  always_comb begin
    coverage = '0;
    for (int i = 0; i < SLOTS; i++)
      coverage = coverage + 4'(seen[i]);
  end

  assign emit = in_end | (in_pop & in_new_field & open);

  always_comb begin
    record.doc_id       = doc_id;
    record.field        = field;
    record.last         = in_end;
    record.span         = span;
    record.min_gap      = min_gap;
    record.pair_hits    = pair_hits;
    record.merged       = merged;
    record.coverage     = coverage;
    record.drops        = in_end ? drops : 8'd0;
    record.order_errors = in_end ? order_errors : 8'd0;
    record.terms        = terms;
    if (!open) begin
      record.field     = '0;
      record.span      = 16'hFFFF;
      record.min_gap   = 16'hFFFF;
      record.pair_hits = '0;
      record.merged    = '0;
      record.coverage  = '0;
    end
  end

  // RECORD QUEUE
  logic [REC_BITS-1:0] queue [DEPTH];
  logic [1:0]          write_pointer;
  logic [1:0]          read_pointer;
  logic [2:0]          count;
  logic                unload;

  for (genvar e = 0; e < DEPTH; e++) begin : record_entry
    logic                queue_clk;
    logic [REC_BITS-1:0] value;

    pfx_clock_gate u_gate (
      .clk         (clk),
      .enable      (emit & (write_pointer == 2'(e))),
      .test_enable (scan_en),
      .gated_clk   (queue_clk)
    );

    always_ff @(posedge queue_clk)
      value <= record;

    assign queue[e] = value;
  end

  assign unload = (count != 3'd0) & (!rec_valid | rec_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      rec_valid     <= 1'b0;
    end else begin
      if (emit)
        write_pointer <= write_pointer + 2'd1;
      if (unload)
        read_pointer <= read_pointer + 2'd1;
      count <= count + 3'(emit) - 3'(unload);
      if (unload)
        rec_valid <= 1'b1;
      else if (rec_ready)
        rec_valid <= 1'b0;
    end
  end

  // OUTPUT REGISTER
  logic output_clk;

  pfx_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (unload),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk)
    rec_data <= queue[read_pointer];

  // Three records can still arrive from the pipeline behind an allowed pop.
  assign room = count <= 3'(DEPTH - 3);

endmodule
