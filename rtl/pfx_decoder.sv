// Hit decoder that packs the positions of each slot into words of three.
module pfx_decoder
  import pfx_pkg::*;
#(
  parameter int SLOTS = TERM_SLOTS
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   beat_valid,
  input  logic [BEAT_BITS-1:0]   beat_data,
  input  logic [USER_BITS-1:0]   beat_user,
  input  logic                   beat_last,
  output logic                   beat_take,

  output logic                   write,
  output logic [7:0]             write_address,
  output logic [63:0]            write_data,

  output logic                   closed,
  input  logic                   swap,
  output logic [15:0]            doc_id,
  output logic [7:0]             drops,
  output logic [7:0]             order_errors,
  output logic [SLOTS-1:0][5:0]  words,
  output logic [SLOTS-1:0][63:0] heads
);

  // BEAT REGISTER
  logic                 busy;
  logic                 beat_done;
  logic [BEAT_BITS-1:0] bits;
  logic [3:0]           field;
  logic [7:0]           chunk;
  logic                 last;
  logic                 started;
  logic [7:0]           base;
  logic                 beat_clk;

  pfx_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (beat_take),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    bits  <= beat_data;
    field <= beat_user[7:4];
    chunk <= beat_user[15:8];
    last  <= beat_last;
  end

  // DOCUMENT STATE
  logic                finished;
  logic                drop_pending;
  logic                store_pending;
  logic [7:0][5:0]     dropped;
  logic                doc_open;
  logic                key_valid;
  logic [15:0]         last_key;
  logic [2:0]          slot;
  logic [5:0]          word_index;
  logic [1:0]          fill;
  logic [POS_BITS-1:0] carry [2];

  // BEAT CHECK
  logic [3:0]  beat_slot;
  logic [15:0] beat_key;
  logic        beat_error;
  logic        slot_change;

  // A beat of the same slot can follow in the last cycle of the one before, because it needs
  // no flush of a part-filled word.
  assign beat_take   = beat_valid & !finished & (!busy | (beat_done & !last & !beat_error & !slot_change));
  assign closed      = finished & !drop_pending & !store_pending;
  assign beat_slot   = beat_user[3:0];
  assign beat_key    = {beat_user[3:0], beat_user[7:4], beat_user[15:8]};
  assign beat_error  = (beat_slot >= 4'(SLOTS)) | (key_valid & (beat_key <= last_key));
  assign slot_change = beat_slot[2:0] != slot;

  // FIRST THREE BITS
  // Node n covers the bits of its children 2n (lower) and 2n+1 (upper), and the leaves are
  // nodes 256 to 511.
  logic [BEAT_BITS-1:0] remaining;
  logic [2:0]           node_count [1:2*BEAT_BITS-1];
  logic [7:0]           node_first [1:2*BEAT_BITS-1][3];
  logic [3:0]           node_sum;

  always_comb begin
    for (int i = 0; i < BEAT_BITS; i++)
      remaining[i] = bits[i] & (!started | (8'(i) > base));
  end

  always_comb begin
    for (int i = 0; i < BEAT_BITS; i++) begin
      node_count[BEAT_BITS+i]    = {2'b00, remaining[i]};
      node_first[BEAT_BITS+i][0] = 8'(i);
      node_first[BEAT_BITS+i][1] = 8'(i);
      node_first[BEAT_BITS+i][2] = 8'(i);
    end
    for (int n = BEAT_BITS-1; n >= 1; n--) begin
      node_sum      = 4'(node_count[2*n]) + 4'(node_count[2*n+1]);
      node_count[n] = (node_sum > 4'd4) ? 3'd4 : node_sum[2:0];
      case (node_count[2*n])
        3'd0: begin
          node_first[n][0] = node_first[2*n+1][0];
          node_first[n][1] = node_first[2*n+1][1];
          node_first[n][2] = node_first[2*n+1][2];
        end
        3'd1: begin
          node_first[n][0] = node_first[2*n][0];
          node_first[n][1] = node_first[2*n+1][0];
          node_first[n][2] = node_first[2*n+1][1];
        end
        3'd2: begin
          node_first[n][0] = node_first[2*n][0];
          node_first[n][1] = node_first[2*n][1];
          node_first[n][2] = node_first[2*n+1][0];
        end
        default: begin
          node_first[n][0] = node_first[2*n][0];
          node_first[n][1] = node_first[2*n][1];
          node_first[n][2] = node_first[2*n][2];
        end
      endcase
    end
  end

  // DROPPED BITS
  // The count is split over two cycles, one partial sum per 32 bits and then their total.
  logic [7:0][5:0] part_count;
  logic [8:0]      dropped_total;

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      part_count[g] = '0;
      for (int i = 0; i < 32; i++)
        part_count[g] = part_count[g] + 6'(remaining[32*g+i]);
    end
    dropped_total = '0;
    for (int g = 0; g < 8; g++)
      dropped_total = dropped_total + 9'(dropped[g]);
  end

  // PACKING
  logic [2:0]          wanted;
  logic [2:0]          taken;
  logic                room;
  logic [2:0]          filled;
  logic [7:0]          last_taken;

  assign wanted = 3'd3 - 3'(fill);
  assign room   = word_index != 6'(SLOT_POSITIONS / 3);
  assign taken  = (node_count[1] < wanted) ? node_count[1] : wanted;
  assign filled = 3'(fill) + taken;

  always_comb begin
    case (taken)
      3'd1:    last_taken = node_first[1][0];
      3'd2:    last_taken = node_first[1][1];
      default: last_taken = node_first[1][2];
    endcase
  end

  assign beat_done = !room | (node_count[1] <= wanted);

  // WRITE CHOICE
  logic load_flush;
  logic full_write;
  logic close_flush;
  logic closing;
  logic store;

  assign load_flush  = beat_take & (fill != 2'd0) & ((!beat_error & slot_change) | (beat_error & beat_last));
  assign full_write  = busy & room & (filled == 3'd3);
  assign close_flush = busy & beat_done & last & !full_write & (room ? (filled != 3'd0) : (fill != 2'd0));
  assign closing     = (beat_take & beat_error & beat_last) | (busy & beat_done & last);

  assign store = load_flush | full_write | close_flush;

  // WORD STAGE
  // Words are put together one cycle after their bits are found, so that the bit search
  // has its cycle to itself.
  logic                from_beat;
  logic                keep_carry;
  logic [1:0]          word_fill;
  logic [1:0]          word_count;
  logic [7:0]          word_address;
  logic [3:0]          word_field;
  logic [7:0]          word_chunk;
  logic [7:0]          word_bits [3];
  logic [POS_BITS-1:0] found [3];
  logic [POS_BITS-1:0] packed_word [3];

  always_ff @(posedge clk) begin
    if (!rst_n)
      store_pending <= 1'b0;
    else
      store_pending <= store;
  end

  always_ff @(posedge clk) begin
    from_beat    <= busy & room;
    keep_carry   <= busy & room & (filled != 3'd3) & !close_flush;
    word_fill    <= fill;
    word_count   <= (busy & room) ? filled[1:0] : fill;
    word_address <= {slot, word_index[4:0]};
    if (busy) begin
      word_field <= field;
      word_chunk <= chunk;
      for (int k = 0; k < 3; k++)
        word_bits[k] <= node_first[1][k];
    end
  end

  always_comb begin
    for (int k = 0; k < 3; k++)
      found[k] = {word_field, word_chunk, word_bits[k]};
    case (word_fill)
      2'd0: begin
        packed_word[0] = found[0];
        packed_word[1] = found[1];
        packed_word[2] = found[2];
      end
      2'd1: begin
        packed_word[0] = carry[0];
        packed_word[1] = found[0];
        packed_word[2] = found[1];
      end
      default: begin
        packed_word[0] = carry[0];
        packed_word[1] = carry[1];
        packed_word[2] = found[0];
      end
    endcase
  end

  always_comb begin
    write         = store_pending;
    write_address = word_address;
    if (from_beat)
      write_data = {2'b00, word_count, packed_word[2], packed_word[1], packed_word[0]};
    else
      write_data = {2'b00, word_count, {POS_BITS{1'b0}}, carry[1], carry[0]};
  end

  always_ff @(posedge clk) begin
    if (keep_carry) begin
      carry[0] <= packed_word[0];
      carry[1] <= packed_word[1];
    end
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy         <= 1'b0;
      started      <= 1'b0;
      drop_pending <= 1'b0;
    end else begin
      started      <= busy & !beat_take;
      drop_pending <= busy & !room;
      if (beat_take & !beat_error)
        busy <= 1'b1;
      else if (busy & beat_done)
        busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n | swap) begin
      finished     <= 1'b0;
      doc_open     <= 1'b0;
      key_valid    <= 1'b0;
      slot         <= '0;
      word_index   <= '0;
      fill         <= '0;
      drops        <= '0;
      order_errors <= '0;
      words        <= '0;
    end else begin
      if (closing)
        finished <= 1'b1;
      if (drop_pending)
        drops <= (9'(drops) + dropped_total > 9'd255) ? 8'hFF : drops + dropped_total[7:0];
      if (beat_take) begin
        doc_open <= 1'b1;
        if (beat_error) begin
          if (order_errors != 8'hFF)
            order_errors <= order_errors + 8'd1;
          if (beat_last)
            fill <= '0;
        end else begin
          key_valid <= 1'b1;
          if (slot_change) begin
            slot <= beat_slot[2:0];
            fill <= '0;
          end
        end
      end
      if (busy & room)
        fill <= (filled == 3'd3) ? 2'd0 : filled[1:0];
      if (close_flush)
        fill <= '0;
      if (store) begin
        word_index  <= word_index + 6'd1;
        words[slot] <= word_index + 6'd1;
      end
      if (beat_take & !beat_error & slot_change)
        word_index <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_take & !doc_open)
      doc_id <= beat_user[31:16];
    if (beat_take & !beat_error)
      last_key <= beat_key;
    if (busy)
      base <= last_taken;
    if (busy & !room)
      dropped <= part_count;
  end

  // HEAD BANK
  for (genvar s = 0; s < SLOTS; s++) begin : head_entry
    logic        head_clk;
    logic [63:0] head;

    pfx_clock_gate u_head_gate (
      .clk         (clk),
      .enable      (write & (write_address == {3'(s), 5'd0})),
      .test_enable (scan_en),
      .gated_clk   (head_clk)
    );

    always_ff @(posedge head_clk)
      head <= write_data;

    assign heads[s] = head;
  end

endmodule
