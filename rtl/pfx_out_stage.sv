// Output FIFO and the output register of the feature port.
module pfx_out_stage
  import pfx_pkg::*;
(
  input  logic            clk,
  input  logic            reset_n,
  input  logic            port_enable,
  input  logic            scan_en,

  // COLLECTOR HANDSHAKE
  input  logic            source_valid,
  input  logic            source_more,
  output logic            source_ready,

  // SCORED RECORDS
  input  logic            result_valid,
  input  feature_record_t result,

  // FEATURE OUTPUT
  output logic            feat_valid,
  input  logic            feat_ready,
  output logic [127:0]    feat_data
);

  // A record holds a place from its take at the collector until it leaves the
  // port. Four score stages and the output register make five places per
  // record in flight, and one more covers the registered ready, so the port
  // runs at one record per cycle. The FIFO holds what the output register
  // can not, five records.
  localparam int PLACES       = 6;
  localparam int DEPTH        = PLACES - 1;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int PLACE_BITS   = $clog2(PLACES + 1);

  // PLACES
  logic                  take;
  logic                  leave;
  logic [PLACE_BITS-1:0] places;
  logic [PLACE_BITS-1:0] places_kept;
  logic                  waiting;

  assign take    = source_ready && source_valid;
  assign leave   = feat_valid && feat_ready;
  assign waiting = source_valid && (!source_ready || source_more);

  assign places_kept = places + PLACE_BITS'(take);

  always_ff @(posedge clk)
    if (!reset_n)
      places <= '0;
    else
      places <= places_kept - PLACE_BITS'(leave);

  // feat_ready only selects between two precomputed conditions
  logic ready_if_leave;
  logic ready_if_stay;

  assign ready_if_leave = waiting && places_kept <= PLACE_BITS'(PLACES);
  assign ready_if_stay  = waiting && places_kept < PLACE_BITS'(PLACES);

  always_ff @(posedge clk)
    if (!reset_n)
      source_ready <= 1'b0;
    else
      source_ready <= leave ? ready_if_leave : ready_if_stay;

  // FIFO
  feature_record_t         entry [DEPTH];
  logic [DEPTH-1:0]        entry_clk;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;
  logic                    empty;
  logic                    load;

  assign empty  = count == '0;
  assign load   = !feat_valid || feat_ready;

  // The entry at the write pointer is free whenever a result arrives, so it
  // takes every result and the pointer moves only when the result stays.
  for (genvar e = 0; e < DEPTH; e++) begin : fifo
    pfx_clock_gate u_gate (
      .clk         (clk),
      .enable      (result_valid && write_pointer == POINTER_BITS'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[e])
    );

    feature_record_t stored;

    always_ff @(posedge entry_clk[e])
      stored <= result;

    assign entry[e] = stored;
  end

  // feat_ready only selects between the next states for a load and a hold
  logic [POINTER_BITS-1:0] write_pointer_next;
  logic [POINTER_BITS-1:0] read_pointer_next;
  logic [POINTER_BITS:0]   count_if_load;
  logic [POINTER_BITS:0]   count_if_hold;

  assign write_pointer_next = write_pointer == POINTER_BITS'(DEPTH - 1) ? '0 : write_pointer + 1'b1;
  assign read_pointer_next  = read_pointer == POINTER_BITS'(DEPTH - 1) ? '0 : read_pointer + 1'b1;
  assign count_if_load      = empty ? count : count + (POINTER_BITS+1)'(result_valid) - 1'b1;
  assign count_if_hold      = count + (POINTER_BITS+1)'(result_valid);

  always_ff @(posedge clk)
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else if (load) begin
      write_pointer <= result_valid && !empty ? write_pointer_next : write_pointer;
      read_pointer  <= empty ? read_pointer : read_pointer_next;
      count         <= count_if_load;
    end else begin
      write_pointer <= result_valid ? write_pointer_next : write_pointer;
      count         <= count_if_hold;
    end

  // OUTPUT REGISTER
  feature_record_t head;

  always_comb begin
    head = '0;
    for (int e = 0; e < DEPTH; e++)
      if (read_pointer == POINTER_BITS'(e))
        head = entry[e];
  end

  always_ff @(posedge clk)
    if (!port_enable)
      feat_valid <= 1'b0;
    else if (load)
      feat_valid <= result_valid || !empty;

  always_ff @(posedge clk)
    if (load)
      feat_data <= empty ? result : head;

  // POWER-UP OF THE CHECKS
  // A check is judged from power-up on, once the core reset has been low for
  // eight cycles, the least that the interface asks of rst_n, which defines
  // every register that the check reads.
  logic [3:0] reset_cycles = '0;
  logic       reset_acted;

  always_ff @(posedge clk)
    if (!reset_acted)
      reset_cycles <= reset_n === 1'b0 ? reset_cycles + 4'd1 : 4'd0;

  assign reset_acted = reset_cycles == 4'd8;

  // CHECKS
  no_record_in_reset : assert property (@(posedge clk) disable iff (!reset_acted) feat_valid && feat_ready |-> reset_n);
  place_bound        : assert property (@(posedge clk) disable iff (!reset_acted || reset_n !== 1'b1) places <= PLACE_BITS'(PLACES));
  fifo_bound         : assert property (@(posedge clk) disable iff (!reset_acted || reset_n !== 1'b1) count <= (POINTER_BITS+1)'(DEPTH));
  free_entry         : assert property (@(posedge clk) disable iff (!reset_acted || reset_n !== 1'b1) result_valid |-> count < (POINTER_BITS+1)'(DEPTH));

endmodule
