// Feature collector stage of one column, a link in the chain toward the east edge.
module pfx_collector
  import pfx_pkg::*;
#(
  parameter int COLUMN = 0
) (
  input  logic                      clk,
  input  logic                      reset_n,
  input  logic                      scan_en,

  // RECORDS FROM THE WEST
  input  logic                      west_valid,
  input  logic                      west_more,    // still valid after this cycle's take
  input  logic [REC_BITS+2:0]       west_data,    // {lane, lane record}
  output logic                      west_ready,

  // LANES (0 south, 1 north)
  input  logic [1:0]                lane_valid,
  input  logic [1:0][REC_BITS-1:0]  lane_data,
  output logic [1:0]                lane_ready,

  // RECORDS TO THE EAST
  output logic                      east_valid,
  output logic                      east_more,
  output logic [REC_BITS+2:0]       east_data,
  input  logic                      east_ready,

  // LAST RECORDS TAKEN, FOR THE LANE COUNTERS
  output logic [1:0]                count_valid,
  output logic [1:0][7:0]           count_drops,
  output logic [1:0][7:0]           count_order_errors
);

  // The schedule gives the west one slot for each lane west of this column
  // and each own lane one slot, so every lane gets an eighth of the east edge
  // when all are backlogged.
  localparam int SLOTS        = 2 * COLUMN + 2;
  localparam int POINTER_BITS = $clog2(SLOTS);
  localparam int WEST         = 0;
  localparam int SOUTH        = 1;
  localparam int NORTH        = 2;

  // TAKE
  logic [2:0] grant;
  logic [2:0] take;
  logic       push;
  logic       pop;

  assign take[WEST]  = grant[WEST] && west_valid;
  assign take[SOUTH] = grant[SOUTH] && lane_valid[0];
  assign take[NORTH] = grant[NORTH] && lane_valid[1];
  assign push        = |take;
  assign pop         = east_ready && east_valid;

  assign west_ready = grant[WEST];
  assign lane_ready = grant[NORTH:SOUTH];

  // FIFO
  logic [REC_BITS+2:0] entry [2];
  logic [REC_BITS+2:0] incoming;
  logic [1:0]          entry_clk;
  logic                write_pointer;
  logic                read_pointer;
  logic [1:0]          count;
  logic [1:0]          count_next;

  always_comb begin
    incoming = '0;
    if (grant[WEST])
      incoming = incoming | west_data;
    if (grant[SOUTH])
      incoming = incoming | {3'(2 * COLUMN), lane_data[0]};
    if (grant[NORTH])
      incoming = incoming | {3'(2 * COLUMN + 1), lane_data[1]};
  end

  for (genvar e = 0; e < 2; e++) begin : fifo
    pfx_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_pointer == 1'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[e])
    );

    logic [REC_BITS+2:0] stored;

    always_ff @(posedge entry_clk[e])
      stored <= incoming;

    assign entry[e] = stored;
  end

  assign count_next = count + 2'(push) - 2'(pop);

  always_ff @(posedge clk)
    if (!reset_n) begin
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      count         <= '0;
    end else begin
      write_pointer <= write_pointer ^ push;
      read_pointer  <= read_pointer ^ pop;
      count         <= count_next;
    end

  assign east_valid = count != '0;
  assign east_more  = count + 2'(push) >= 2'd2;
  assign east_data  = entry[read_pointer];

  // ARBITRATION
  // A source is granted only when it will hold a record in the next cycle, so
  // the registered readies never waste a slot.
  logic [2:0]              waiting;
  logic [2:0]              preferred;
  logic [2:0]              choice;
  logic [POINTER_BITS-1:0] pointer;

  assign waiting[WEST]  = COLUMN > 0 && west_valid && (!grant[WEST] || west_more);
  assign waiting[SOUTH] = lane_valid[0] && !grant[SOUTH];
  assign waiting[NORTH] = lane_valid[1] && !grant[NORTH];

  always_comb begin
    if (int'(pointer) < 2 * COLUMN)
      preferred = 3'b001;
    else if (int'(pointer) == 2 * COLUMN)
      preferred = 3'b010;
    else
      preferred = 3'b100;
  end

  // fall back in the order west, south, north from the preferred source
  logic [2:0] second;
  logic [2:0] third;

  assign second = {preferred[1:0], preferred[2]};
  assign third  = {preferred[0], preferred[2:1]};

  always_comb begin
    if (|(waiting & preferred))
      choice = preferred;
    else if (|(waiting & second))
      choice = second;
    else if (|(waiting & third))
      choice = third;
    else
      choice = '0;
  end

  always_ff @(posedge clk)
    if (!reset_n) begin
      grant   <= '0;
      pointer <= '0;
    end else if (count_next < 2'd2 && |choice) begin
      grant   <= choice;
      pointer <= int'(pointer) == SLOTS - 1 ? '0 : pointer + 1'b1;
    end else begin
      grant   <= '0;
    end

  // LANE COUNTS
  lane_record_t [1:0] lane_record;

  assign lane_record = lane_data;

  always_ff @(posedge clk)
    if (!reset_n)
      count_valid <= '0;
    else
      count_valid <= {take[NORTH] && lane_record[1].last, take[SOUTH] && lane_record[0].last};

  always_ff @(posedge clk)
    for (int side = 0; side < 2; side++) begin
      count_drops[side]        <= lane_record[side].drops;
      count_order_errors[side] <= lane_record[side].order_errors;
    end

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
  one_grant     : assert property (@(posedge clk) disable iff (!reset_acted || reset_n !== 1'b1) $onehot0(grant));
  grant_taken   : assert property (@(posedge clk) disable iff (!reset_acted || reset_n !== 1'b1) (grant & ~take) == '0);
  no_overflow   : assert property (@(posedge clk) disable iff (!reset_acted || reset_n !== 1'b1) count <= 2'd2);
  pop_has_entry : assert property (@(posedge clk) disable iff (!reset_acted || reset_n !== 1'b1) east_ready |-> east_valid);

endmodule
