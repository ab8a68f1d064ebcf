// Spine stage of one column: hit bus, credit return and active configuration.
module pfx_dispatch_column
  import pfx_pkg::*;
#(
  parameter int COLUMN = 0
) (
  input  logic                 clk,
  input  logic                 reset_n,

  // HIT BUS FROM THE WEST
  input  logic                 west_valid,
  input  logic [2:0]           west_lane,
  input  logic [BEAT_BITS-1:0] west_data,
  input  logic [USER_BITS-1:0] west_user,
  input  logic                 west_last,

  // HIT BUS TO THE LANES AND THE EAST
  output logic [1:0]           lane_valid,   // 0 south, 1 north
  output logic                 east_valid,
  output logic [2:0]           east_lane,
  output logic [BEAT_BITS-1:0] beat_data,
  output logic [USER_BITS-1:0] beat_user,
  output logic                 beat_last,

  // CREDIT RETURN
  input  logic [1:0]           lane_credit,
  input  logic [LANES-1:0]     east_credit,
  output logic [LANES-1:0]     west_credit,

  // ACTIVE CONFIGURATION
  input  logic [7:0]           active_slot_enable,
  input  logic [6:0]           active_pair_enable,
  input  logic [15:0]          active_gap_limit,
  output logic [7:0]           lane_slot_enable,
  output logic [6:0]           lane_pair_enable,
  output logic [15:0]          lane_gap_limit
);

  localparam int SOUTH = 2 * COLUMN;
  localparam int NORTH = 2 * COLUMN + 1;
  localparam bit LAST  = COLUMN == LANES / 2 - 1;

  // HIT BUS
  always_ff @(posedge clk)
    if (!reset_n)
      lane_valid <= '0;
    else
      lane_valid <= {west_valid && west_lane == 3'(NORTH), west_valid && west_lane == 3'(SOUTH)};

  always_ff @(posedge clk) begin
    beat_data <= west_data;
    beat_user <= west_user;
    beat_last <= west_last;
  end

  if (LAST) begin : edge_column
    assign east_valid = 1'b0;
    assign east_lane  = '0;
  end else begin : inner_column
    always_ff @(posedge clk)
      if (!reset_n)
        east_valid <= 1'b0;
      else
        east_valid <= west_valid && west_lane > 3'(NORTH);

    always_ff @(posedge clk)
      east_lane <= west_lane;
  end

  // CREDIT RETURN
  logic [LANES-1:SOUTH] credit_stage;

  if (LAST) begin : edge_credit
    always_ff @(posedge clk)
      if (!reset_n)
        credit_stage <= '0;
      else
        credit_stage <= lane_credit;
  end else begin : inner_credit
    always_ff @(posedge clk)
      if (!reset_n)
        credit_stage <= '0;
      else
        credit_stage <= {east_credit[LANES-1:NORTH+1], lane_credit};
  end

  assign west_credit = LANES'(credit_stage) << SOUTH;

  // ACTIVE CONFIGURATION
  always_ff @(posedge clk) begin
    lane_slot_enable <= active_slot_enable;
    lane_pair_enable <= active_pair_enable;
    lane_gap_limit   <= active_gap_limit;
  end

endmodule
