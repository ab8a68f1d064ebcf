// Window tracker that finds pair gaps and covering spans behind the merge loop.
module pfx_window
  import pfx_pkg::*;
#(
  parameter int SLOTS = TERM_SLOTS
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic [SLOTS-1:0]    enabled,
  input  logic [6:0]          pair_enable,

  input  logic                in_pop,
  input  logic                in_start,
  input  logic                in_end,
  input  logic [SLOTS-1:0]    in_slot_bit,
  input  logic [POS_BITS-1:0] in_position,
  input  logic [SLOTS-1:0]    in_seen_before,
  input  logic                in_all_seen,
  input  logic                in_new_field,

  output logic                out_pop,
  output logic                out_start,
  output logic                out_end,
  output logic [SLOTS-1:0]    out_slot_bit,
  output logic [3:0]          out_field,
  output logic                out_new_field,
  output logic                out_follows,
  output logic [15:0]         out_gap,
  output logic                out_span_valid,
  output logic [15:0]         out_offset,
  output logic [15:0]         out_oldest
);

  // LAST OCCURRENCES
  // older[i][j] (i < j) is set when slot i was last popped before slot j.
  logic [SLOTS-1:0][15:0]      last_offset;
  logic [SLOTS-1:0][SLOTS-1:0] older;
  logic [15:0]                 offset;

  assign offset = in_position[15:0];

  always_ff @(posedge clk) begin
    if (in_pop) begin
      for (int i = 0; i < SLOTS; i++) begin
        if (in_slot_bit[i])
          last_offset[i] <= offset;
        for (int j = 0; j < SLOTS; j++) begin
          if (i < j && in_slot_bit[i])
            older[i][j] <= 1'b0;
          if (i < j && in_slot_bit[j])
            older[i][j] <= 1'b1;
        end
      end
    end
  end

  // PAIR
  logic [15:0] previous_offset;
  logic        previous_seen;
  logic [15:0] gap;

  always_comb begin
    previous_offset = '0;
    previous_seen   = 1'b0;
    for (int i = 1; i < SLOTS; i++) begin
      if (in_slot_bit[i]) begin
        previous_offset = previous_offset | last_offset[i-1];
        previous_seen   = previous_seen | (in_seen_before[i-1] & pair_enable[i-1]);
      end
    end
  end

  assign gap = offset - previous_offset;

  // SPAN
  // The smallest last occurrence belongs to the enabled slot that was popped longest ago.
  logic [SLOTS-1:0] others;
  logic [SLOTS-1:0] oldest;
  logic [15:0]      oldest_offset;

  always_comb begin
    for (int i = 0; i < SLOTS; i++)
      others[i] = enabled[i] & !in_slot_bit[i];
    for (int i = 0; i < SLOTS; i++) begin
      oldest[i] = others[i];
      for (int j = 0; j < SLOTS; j++) begin
        if (i < j)
          oldest[i] = oldest[i] & (!others[j] | older[i][j]);
        if (i > j)
          oldest[i] = oldest[i] & (!others[j] | !older[j][i]);
      end
    end
    oldest_offset = (others == '0) ? offset : '0;
    for (int i = 0; i < SLOTS; i++) begin
      if (oldest[i])
        oldest_offset = oldest_offset | last_offset[i];
    end
  end

  // OUTPUT STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_pop   <= 1'b0;
      out_start <= 1'b0;
      out_end   <= 1'b0;
    end else begin
      out_pop   <= in_pop;
      out_start <= in_start;
      out_end   <= in_end;
    end
  end

  always_ff @(posedge clk) begin
    if (in_pop) begin
      out_slot_bit   <= in_slot_bit;
      out_field      <= in_position[POS_BITS-1 -: 4];
      out_new_field  <= in_new_field;
      out_follows    <= previous_seen;
      out_gap        <= gap;
      out_span_valid <= in_all_seen;
      out_offset     <= offset;
      out_oldest     <= oldest_offset;
    end
  end

endmodule
