// One lane of PFX, from hit beats to the per-field lane records of each document.
module pfx_lane
  import pfx_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [LANE_CHAINS-1:0] scan_in,
  output logic [LANE_CHAINS-1:0] scan_out,

  input  logic                   in_valid,
  input  logic [BEAT_BITS-1:0]   in_data,
  input  logic [USER_BITS-1:0]   in_user,
  input  logic                   in_last,
  output logic                   in_credit,

  input  logic [7:0]             cfg_slot_enable,
  input  logic [6:0]             cfg_pair_enable,
  input  logic [15:0]            cfg_gap_limit,

  output logic                   rec_valid,
  input  logic                   rec_ready,
  output logic [REC_BITS-1:0]    rec_data
);

  localparam int SLOTS = TERM_SLOTS;

  // RESET
  // The lane takes its reset into a register of its own like every other input, so the
  // reset net inside the lane has a full cycle to reach its flops.
  logic reset_n;

  always_ff @(posedge clk)
    reset_n <= rst_n;

  // Chains are stitched in the layout flow.
  assign scan_out = '0;

  // CONFIGURATION
  logic [SLOTS-1:0] slot_enable;
  logic [6:0]       pair_enable;
  logic [15:0]      gap_limit;

  always_ff @(posedge clk) begin
    slot_enable <= cfg_slot_enable[SLOTS-1:0];
    pair_enable <= cfg_pair_enable;
    gap_limit   <= cfg_gap_limit;
  end

  // INPUT BUFFER
  logic                 beat_valid;
  logic [BEAT_BITS-1:0] beat_data;
  logic [USER_BITS-1:0] beat_user;
  logic                 beat_last;
  logic                 beat_take;

  pfx_lane_inbuf u_inbuf (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .in_valid   (in_valid),
    .in_data    (in_data),
    .in_user    (in_user),
    .in_last    (in_last),
    .in_credit  (in_credit),
    .beat_valid (beat_valid),
    .beat_data  (beat_data),
    .beat_user  (beat_user),
    .beat_last  (beat_last),
    .beat_take  (beat_take)
  );

  // DECODER
  logic                   write;
  logic [7:0]             write_address;
  logic [63:0]            write_data;
  logic                   closed;
  logic                   swap;
  logic [15:0]            doc_id;
  logic [7:0]             drops;
  logic [7:0]             order_errors;
  logic [SLOTS-1:0][5:0]  words;
  logic [SLOTS-1:0][63:0] heads;

  pfx_decoder #(.SLOTS(SLOTS)) u_decoder (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_user     (beat_user),
    .beat_last     (beat_last),
    .beat_take     (beat_take),
    .write         (write),
    .write_address (write_address),
    .write_data    (write_data),
    .closed        (closed),
    .swap          (swap),
    .doc_id        (doc_id),
    .drops         (drops),
    .order_errors  (order_errors),
    .words         (words),
    .heads         (heads)
  );

  // POSITION BUFFERS
  logic        read;
  logic [7:0]  read_address;
  logic [63:0] read_data;

  pfx_posbuf u_posbuf (
    .clk           (clk),
    .rst_n         (reset_n),
    .swap          (swap),
    .write         (write),
    .write_address (write_address),
    .write_data    (write_data),
    .read          (read),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  // DOCUMENT SWITCH
  logic                           heap_idle;
  logic                           heap_finishing;
  logic [SLOTS-1:0][5:0]          load_words;
  logic [SLOTS-1:0]               load_head_valid;
  logic [SLOTS-1:0][POS_BITS-1:0] load_head;
  logic [15:0]                    merge_doc_id;
  logic [7:0]                     merge_drops;
  logic [7:0]                     merge_order_errors;
  logic [3:0]                     merge_terms;
  logic [SLOTS-1:0]               merge_enabled;
  logic [6:0]                     merge_pair_enable;
  logic [15:0]                    merge_gap_limit;
  logic [3:0]                     terms;

  assign swap = closed & (heap_idle | heap_finishing);

  always_comb begin
    terms = '0;
    for (int s = 0; s < SLOTS; s++) begin
      terms              = terms + 4'(slot_enable[s]);
      load_words[s]      = slot_enable[s] ? words[s] : 6'd0;
      load_head_valid[s] = slot_enable[s] & (words[s] != 6'd0);
      load_head[s]       = heads[s][POS_BITS-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (swap) begin
      merge_doc_id       <= doc_id;
      merge_drops        <= drops;
      merge_order_errors <= order_errors;
      merge_terms        <= terms;
      merge_enabled      <= slot_enable;
      merge_pair_enable  <= pair_enable;
      merge_gap_limit    <= gap_limit;
    end
  end

  // PREFETCHER
  logic [SLOTS-1:0]               take;
  logic [SLOTS-1:0]               leading;
  logic [SLOTS-1:0]               following;
  logic [SLOTS-1:0]               third_valid;
  logic [SLOTS-1:0][POS_BITS-1:0] third;
  logic [SLOTS-1:0]               pending;

  pfx_prefetch #(.SLOTS(SLOTS)) u_prefetch (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .load         (swap),
    .load_words   (load_words),
    .load_head    (heads),
    .take         (take),
    .leading      (leading),
    .following    (following),
    .third_valid  (third_valid),
    .third        (third),
    .pending      (pending),
    .read         (read),
    .read_address (read_address),
    .read_data    (read_data)
  );

  // MERGE
  logic                room;
  logic                popping;
  logic                pop;
  logic                start;
  logic                finish;
  logic [SLOTS-1:0]    pop_slot_bit;
  logic [POS_BITS-1:0] pop_position;
  logic [SLOTS-1:0]    pop_seen_before;
  logic                pop_all_seen;
  logic                pop_new_field;

  pfx_heap #(.SLOTS(SLOTS)) u_heap (
    .clk             (clk),
    .rst_n           (reset_n),
    .load            (swap),
    .load_enabled    (slot_enable),
    .load_head_valid (load_head_valid),
    .load_head       (load_head),
    .third_valid     (third_valid),
    .third           (third),
    .pending         (pending),
    .room            (room),
    .take            (take),
    .leading         (leading),
    .following       (following),
    .idle            (heap_idle),
    .finishing       (heap_finishing),
    .popping         (popping),
    .out_pop         (pop),
    .out_start       (start),
    .out_end         (finish),
    .out_slot_bit    (pop_slot_bit),
    .out_position    (pop_position),
    .out_seen_before (pop_seen_before),
    .out_all_seen    (pop_all_seen),
    .out_new_field   (pop_new_field)
  );

  // WINDOW TRACKER
  logic        window_pop;
  logic        window_start;
  logic        window_end;
  logic [SLOTS-1:0] window_slot_bit;
  logic [3:0]  window_field;
  logic        window_new_field;
  logic        window_follows;
  logic [15:0] window_gap;
  logic        window_span_valid;
  logic [15:0] window_offset;
  logic [15:0] window_oldest;

  pfx_window #(.SLOTS(SLOTS)) u_window (
    .clk            (clk),
    .rst_n          (reset_n),
    .enabled        (merge_enabled),
    .pair_enable    (merge_pair_enable),
    .in_pop         (pop),
    .in_start       (start),
    .in_end         (finish),
    .in_slot_bit    (pop_slot_bit),
    .in_position    (pop_position),
    .in_seen_before (pop_seen_before),
    .in_all_seen    (pop_all_seen),
    .in_new_field   (pop_new_field),
    .out_pop        (window_pop),
    .out_start      (window_start),
    .out_end        (window_end),
    .out_slot_bit   (window_slot_bit),
    .out_field      (window_field),
    .out_new_field  (window_new_field),
    .out_follows    (window_follows),
    .out_gap        (window_gap),
    .out_span_valid (window_span_valid),
    .out_offset     (window_offset),
    .out_oldest     (window_oldest)
  );

  // FEATURES
  logic [15:0] feature_doc_id;
  logic [7:0]  feature_drops;
  logic [7:0]  feature_order_errors;
  logic [3:0]  feature_terms;
  logic [15:0] feature_gap_limit;

  // The next switch can reload the merge fields while this document's last records are
  // still forming, so a copy is taken as the start marker leaves the heap.
  always_ff @(posedge clk) begin
    if (start) begin
      feature_doc_id       <= merge_doc_id;
      feature_drops        <= merge_drops;
      feature_order_errors <= merge_order_errors;
      feature_terms        <= merge_terms;
      feature_gap_limit    <= merge_gap_limit;
    end
  end

  pfx_features #(.SLOTS(SLOTS)) u_features (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .doc_id        (feature_doc_id),
    .drops         (feature_drops),
    .order_errors  (feature_order_errors),
    .terms         (feature_terms),
    .gap_limit     (feature_gap_limit),
    .in_pop        (window_pop),
    .in_start      (window_start),
    .in_end        (window_end),
    .in_slot_bit   (window_slot_bit),
    .in_field      (window_field),
    .in_new_field  (window_new_field),
    .in_follows    (window_follows),
    .in_gap        (window_gap),
    .in_span_valid (window_span_valid),
    .in_offset     (window_offset),
    .in_oldest     (window_oldest),
    .room          (room),
    .rec_valid     (rec_valid),
    .rec_ready     (rec_ready),
    .rec_data      (rec_data)
  );

  // CHECKS
  // Every pop of a document must follow the previous one in stream order.
  logic [POS_BITS-1:0] previous_position;
  logic                previous_valid;

  always_ff @(posedge clk) begin
    if (!reset_n | start) begin
      previous_valid <= 1'b0;
    end else if (pop) begin
      previous_valid    <= 1'b1;
      previous_position <= pop_position;
    end
  end

  // POWER-UP OF THE CHECKS
  // A check is judged from power-up on, once the lane reset has been low for
  // eight cycles, the least that the top's rst_n gives it, which defines
  // every register that the check reads.
  logic [3:0] reset_cycles = '0;
  logic       reset_acted;

  always_ff @(posedge clk)
    if (!reset_acted)
      reset_cycles <= reset_n === 1'b0 ? reset_cycles + 4'd1 : 4'd0;

  assign reset_acted = reset_cycles == 4'd8;

  assert property (@(posedge clk) disable iff (!reset_acted || reset_n !== 1'b1)
    pop && previous_valid |-> pop_position >= previous_position);

  // With the next document decoded and not empty, its first pop comes two cycles after the switch.
  assert property (@(posedge clk) disable iff (!reset_acted || reset_n !== 1'b1)
    $past(heap_finishing && closed && (|load_head_valid), 2) |-> popping || !room);

  assert property (@(posedge clk) disable iff (!reset_acted || reset_n !== 1'b1)
    swap |-> !read && (pending == '0));

endmodule
