// Merge loop that pops the smallest list head each cycle from a registered comparison matrix.
module pfx_heap
  import pfx_pkg::*;
#(
  parameter int SLOTS = TERM_SLOTS
) (
  input  logic                           clk,
  input  logic                           rst_n,

  input  logic                           load,
  input  logic [SLOTS-1:0]               load_enabled,
  input  logic [SLOTS-1:0]               load_head_valid,
  input  logic [SLOTS-1:0][POS_BITS-1:0] load_head,

  input  logic [SLOTS-1:0]               third_valid,
  input  logic [SLOTS-1:0][POS_BITS-1:0] third,
  input  logic [SLOTS-1:0]               pending,
  input  logic                           room,
  output logic [SLOTS-1:0]               take,
  output logic [SLOTS-1:0]               leading,
  output logic [SLOTS-1:0]               following,

  output logic                           idle,
  output logic                           finishing,
  output logic                           popping,

  output logic                           out_pop,
  output logic                           out_start,
  output logic                           out_end,
  output logic [SLOTS-1:0]               out_slot_bit,
  output logic [POS_BITS-1:0]            out_position,
  output logic [SLOTS-1:0]               out_seen_before,
  output logic                           out_all_seen,
  output logic                           out_new_field
);

  // LIST HEADS
  logic [SLOTS-1:0][POS_BITS-1:0] head;
  logic [SLOTS-1:0][POS_BITS-1:0] next;
  logic [SLOTS-1:0]               head_valid;
  logic [SLOTS-1:0]               next_valid;
  logic [SLOTS-1:0]               enabled;
  logic                           active;
  logic                           init;

  // MATRIX
  // head_first[i][j] (i < j) is set when head i leaves before head j, and next_first[i][j]
  // (i != j) when the next position of list i leaves before head j.
  logic [SLOTS-1:0][SLOTS-1:0]    head_first;
  logic [SLOTS-1:0][SLOTS-1:0]    next_first;

  // COMPARATORS
  // A load copies each head into its next register, so in the first cycle the pair comparators
  // order the heads and the cross comparators order the second positions against the heads.
  logic [SLOTS-1:0][SLOTS-1:0] pair_first;
  logic [SLOTS-1:0][SLOTS-1:0] cross_first;
  logic [SLOTS-1:0][SLOTS-1:0] third_first;

  // Ties go to the higher slot, so the left value wins a tie when its slot is the higher one.
  // The third comparators order each third position against the other next positions.
  always_comb begin
    pair_first  = '0;
    cross_first = '0;
    third_first = '0;
    for (int i = 0; i < SLOTS; i++) begin
      for (int j = 0; j < SLOTS; j++) begin
        if (i < j)
          pair_first[i][j] = next[i] < next[j];
        if (i != j) begin
          cross_first[i][j] = (i > j) ? (third[i] <= head[j]) : (third[i] < head[j]);
          third_first[i][j] = (i > j) ? (third[i] <= next[j]) : (third[i] < next[j]);
        end
      end
    end
  end

  // POP
  // A winner whose next register is empty pops and takes its third position straight as the
  // new head. Other lists with an empty next register refill it in the same cycle as a normal
  // pop, and the third comparators order them against the next position that becomes a head.
  logic [SLOTS-1:0] winner;
  logic [SLOTS-1:0] first_winner;
  logic [SLOTS-1:0] runner_up;
  logic             run;
  logic             go;
  logic             through;
  logic [SLOTS-1:0] pop;
  logic [SLOTS-1:0] fill;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      winner[i] = head_valid[i];
      for (int j = 0; j < SLOTS; j++) begin
        if (i < j)
          winner[i] = winner[i] & (!head_valid[j] | head_first[i][j]);
        if (i > j)
          winner[i] = winner[i] & (!head_valid[j] | !head_first[j][i]);
      end
    end
  end

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      runner_up[i] = head_valid[i] & !winner[i];
      for (int j = 0; j < SLOTS; j++) begin
        if (i < j)
          runner_up[i] = runner_up[i] & (!head_valid[j] | winner[j] | head_first[i][j]);
        if (i > j)
          runner_up[i] = runner_up[i] & (!head_valid[j] | winner[j] | !head_first[j][i]);
      end
    end
  end

  // In the first cycle the heads are still in the next registers, so the list that will pop
  // first is found from the pair comparators and its reads can start at once.
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      first_winner[i] = head_valid[i];
      for (int j = 0; j < SLOTS; j++) begin
        if (i < j)
          first_winner[i] = first_winner[i] & (!head_valid[j] | pair_first[i][j]);
        if (i > j)
          first_winner[i] = first_winner[i] & (!head_valid[j] | !pair_first[j][i]);
      end
    end
  end

  assign run     = active & !init & room;
  assign go      = run & |(winner & (next_valid | third_valid | ~pending));
  assign through = go & !(|(winner & next_valid)) & |(winner & third_valid);
  assign pop     = winner & {SLOTS{go}};
  assign fill    = head_valid & ~next_valid & third_valid & ~pop & {SLOTS{active & !init & !through}};
  assign take    = third_valid & (pop | fill | {SLOTS{init}});

  assign idle      = !active;
  assign finishing = active & !init & !(|head_valid) & room;
  assign popping   = go;
  assign leading   = init ? first_winner : winner;
  assign following = init ? '0 : runner_up;

  // LIST UPDATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= '0;
      next_valid <= '0;
      enabled    <= '0;
      active     <= 1'b0;
      init       <= 1'b0;
    end else if (load) begin
      head_valid <= load_head_valid;
      next_valid <= '0;
      enabled    <= load_enabled;
      active     <= 1'b1;
      init       <= 1'b1;
    end else begin
      init <= 1'b0;
      if (finishing)
        active <= 1'b0;
      for (int i = 0; i < SLOTS; i++) begin
        if (init) begin
          next_valid[i] <= third_valid[i];
        end else if (pop[i]) begin
          head_valid[i] <= next_valid[i] | third_valid[i];
          next_valid[i] <= next_valid[i] & third_valid[i];
        end else if (fill[i]) begin
          next_valid[i] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (load) begin
        head[i] <= load_head[i];
        next[i] <= load_head[i];
      end else if (pop[i] & next_valid[i]) begin
        head[i] <= next[i];
        next[i] <= third[i];
      end else if (pop[i]) begin
        head[i] <= third[i];
      end else if (take[i]) begin
        next[i] <= third[i];
      end
    end
  end

  // MATRIX UPDATE
  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      for (int j = 0; j < SLOTS; j++) begin
        if (i < j) begin
          if (init)
            head_first[i][j] <= pair_first[i][j];
          else if (pop[i])
            head_first[i][j] <= next_valid[i] ? next_first[i][j] : cross_first[i][j];
          else if (pop[j])
            head_first[i][j] <= next_valid[j] ? !next_first[j][i] : !cross_first[j][i];
        end
        if (i != j) begin
          if (take[i])
            next_first[i][j] <= pop[j] ? third_first[i][j] : cross_first[i][j];
          else if (pop[j] & next_valid[j])
            next_first[i][j] <= (i < j) ? pair_first[i][j] : !pair_first[j][i];
          else if (pop[j])
            next_first[i][j] <= !third_first[j][i];
        end
      end
    end
  end

  // COVERAGE
  logic [SLOTS-1:0]    seen;
  logic [3:0]          field;
  logic                field_valid;
  logic [POS_BITS-1:0] pop_position;
  logic                new_field;
  logic [SLOTS-1:0]    seen_before;
  logic [SLOTS-1:0]    seen_after;

  always_comb begin
    pop_position = '0;
    for (int i = 0; i < SLOTS; i++) begin
      if (winner[i])
        pop_position = pop_position | head[i];
    end
  end

  assign new_field   = !field_valid | (pop_position[POS_BITS-1 -: 4] != field);
  assign seen_before = new_field ? '0 : seen;
  assign seen_after  = seen_before | winner;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seen        <= '0;
      field       <= '0;
      field_valid <= 1'b0;
    end else if (load) begin
      seen        <= '0;
      field_valid <= 1'b0;
    end else if (go) begin
      seen        <= seen_after;
      field       <= pop_position[POS_BITS-1 -: 4];
      field_valid <= 1'b1;
    end
  end

  // POP STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_pop   <= 1'b0;
      out_start <= 1'b0;
      out_end   <= 1'b0;
    end else begin
      out_pop   <= go;
      out_start <= init;
      out_end   <= finishing;
    end
  end

  always_ff @(posedge clk) begin
    if (go) begin
      out_slot_bit    <= winner;
      out_position    <= pop_position;
      out_seen_before <= seen_before;
      out_all_seen    <= &(seen_after | ~enabled);
      out_new_field   <= new_field;
    end
  end

endmodule
