// Word buffers that keep every list of the merge one position ahead of the heap.
module pfx_prefetch
  import pfx_pkg::*;
#(
  parameter int SLOTS = TERM_SLOTS
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  input  logic                           load,
  input  logic [SLOTS-1:0][5:0]          load_words,
  input  logic [SLOTS-1:0][63:0]         load_head,

  input  logic [SLOTS-1:0]               take,
  input  logic [SLOTS-1:0]               leading,
  input  logic [SLOTS-1:0]               following,
  output logic [SLOTS-1:0]               third_valid,
  output logic [SLOTS-1:0][POS_BITS-1:0] third,
  output logic [SLOTS-1:0]               pending,

  output logic                           read,
  output logic [7:0]                     read_address,
  input  logic [63:0]                    read_data
);

  // LIST STATE
  logic [SLOTS-1:0][61:0] first_word;
  logic [SLOTS-1:0]       first_valid;
  logic [SLOTS-1:0]       second_valid;
  logic [SLOTS-1:0][1:0]  first_index;
  logic [SLOTS-1:0][4:0]  unread;
  logic [SLOTS-1:0][4:0]  next_word;
  logic [SLOTS-1:0][1:0]  in_flight;

  // READ RETURN
  logic             flight_valid [2];
  logic [2:0]       flight_slot [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight_valid[0] <= 1'b0;
      flight_valid[1] <= 1'b0;
    end else begin
      flight_valid[0] <= read;
      flight_valid[1] <= flight_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    flight_slot[0] <= read_address[7:5];
    flight_slot[1] <= flight_slot[0];
  end

  // THIRD POSITIONS
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      third_valid[s] = first_valid[s];
      case (first_index[s])
        2'd0:    third[s] = first_word[s][19:0];
        2'd1:    third[s] = first_word[s][39:20];
        default: third[s] = first_word[s][59:40];
      endcase
      pending[s] = first_valid[s] | second_valid[s] | (in_flight[s] != 2'd0) | (unread[s] != 5'd0);
    end
  end

  // READ CHOICE
  // The list that runs lowest is read first. The lists that hold the smallest and the second
  // smallest head go ahead of all others while they have three positions or fewer buffered,
  // because they can lose one position in every cycle until their reads return.
  logic [SLOTS-1:0][2:0] buffered;
  logic [SLOTS-1:0][2:0] positions;
  logic [SLOTS-1:0][1:0] rank;
  logic [SLOTS-1:0][4:0] level;
  logic [SLOTS-1:0]      eligible;
  logic [SLOTS-1:0]      chosen;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      buffered[s]  = 3'(first_valid[s]) + 3'(second_valid[s]) + 3'(in_flight[s]);
      positions[s] = 3'd0;
      if (first_valid[s])
        positions[s] = 3'(first_word[s][61:60] - first_index[s]);
      if (second_valid[s] | (in_flight[s] != 2'd0))
        positions[s] = 3'd4;
      if ((second_valid[s] | (in_flight[s] != 2'd0)) & !first_valid[s])
        positions[s] = 3'd3;
      rank[s] = 2'd2;
      if (following[s] & (positions[s] <= 3'd3))
        rank[s] = 2'd1;
      if (leading[s] & (positions[s] <= 3'd3))
        rank[s] = 2'd0;
      level[s]    = {rank[s], positions[s]};
      eligible[s] = (unread[s] != 5'd0) & (buffered[s] < 3'd2);
    end
    for (int s = 0; s < SLOTS; s++) begin
      chosen[s] = eligible[s];
      for (int t = 0; t < SLOTS; t++) begin
        if (t < s)
          chosen[s] = chosen[s] & (!eligible[t] | (level[s] < level[t]));
        if (t > s)
          chosen[s] = chosen[s] & (!eligible[t] | (level[s] <= level[t]));
      end
    end
  end

  always_comb begin
    read         = |chosen;
    read_address = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (chosen[s])
        read_address = read_address | {3'(s), next_word[s]};
    end
  end

  // LIST UPDATE
  logic [SLOTS-1:0] arrive;
  logic [SLOTS-1:0] shift;
  logic [SLOTS-1:0] into_first;
  logic [SLOTS-1:0] gated_clk;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      arrive[s]     = flight_valid[1] & (flight_slot[1] == 3'(s));
      shift[s]      = take[s] & (2'(first_index[s] + 2'd1) == first_word[s][61:60]);
      into_first[s] = !first_valid[s] | (shift[s] & !second_valid[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid  <= '0;
      second_valid <= '0;
      unread       <= '0;
      in_flight    <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (load) begin
          first_valid[s]  <= (load_words[s] != 6'd0) & load_head[s][61];
          second_valid[s] <= 1'b0;
          unread[s]       <= (load_words[s] == 6'd0) ? 5'd0 : 5'(load_words[s] - 6'd1);
        end else begin
          if (shift[s]) begin
            first_valid[s]  <= second_valid[s] | arrive[s];
            second_valid[s] <= second_valid[s] & arrive[s];
          end else if (arrive[s]) begin
            first_valid[s]  <= 1'b1;
            second_valid[s] <= first_valid[s];
          end
          if (chosen[s])
            unread[s] <= unread[s] - 5'd1;
        end
        in_flight[s] <= in_flight[s] + 2'(chosen[s]) - 2'(arrive[s]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (load) begin
        first_index[s] <= 2'd1;
        next_word[s]   <= 5'd1;
      end else begin
        if (shift[s] | (arrive[s] & into_first[s]))
          first_index[s] <= 2'd0;
        else if (take[s])
          first_index[s] <= first_index[s] + 2'd1;
        if (chosen[s])
          next_word[s] <= next_word[s] + 5'd1;
      end
    end
  end

  // WORD BUFFERS
  for (genvar s = 0; s < SLOTS; s++) begin : list_buffer
    logic [61:0] first;
    logic [61:0] second;

    pfx_clock_gate u_gate (
      .clk         (clk),
      .enable      (load | shift[s] | arrive[s]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk[s])
    );

    always_ff @(posedge gated_clk[s]) begin
      if (load)
        first <= load_head[s][61:0];
      else if (arrive[s] & into_first[s])
        first <= read_data[61:0];
      else if (shift[s])
        first <= second;
      if (arrive[s] & !into_first[s])
        second <= read_data[61:0];
    end

    assign first_word[s] = first;
  end

endmodule
