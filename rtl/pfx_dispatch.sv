// West skid buffer, lane credits and the lane ready flags of the hit input.
module pfx_dispatch
  import pfx_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 port_enable,
  input  logic                 scan_en,

  // HIT INPUT
  input  logic                 hit_tvalid,
  output logic                 hit_tready,
  input  logic [BEAT_BITS-1:0] hit_tdata,
  input  logic [USER_BITS-1:0] hit_tuser,
  input  logic [2:0]           hit_tdest,
  input  logic                 hit_tlast,
  output logic [LANES-1:0]     hit_lane_ready,

  // SPINE
  output logic                 beat_valid,
  output logic [2:0]           beat_lane,
  output logic [BEAT_BITS-1:0] beat_data,
  output logic [USER_BITS-1:0] beat_user,
  output logic                 beat_last,
  input  logic [LANES-1:0]     credit_return
);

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

  // A source samples hit_lane_ready[i] at one edge and may present a beat for
  // lane i in the next cycle, so a flag computed at edge f still admits the
  // beats taken at f and f+1 besides the one it allows at f+2. It is raised
  // only while three credits are free beyond the beats still in the skid, so
  // each such beat finds its credit and leaves the skid in the next cycle.
  localparam int READY_CREDITS = 3;
  localparam int CREDIT_BITS   = $clog2(LANE_BEATS + 1);

  typedef struct packed {
    logic [BEAT_BITS-1:0] data;
    logic [USER_BITS-1:0] user;
    logic [2:0]           lane;
    logic                 last;
  } beat_t;

  // SKID
  beat_t      entry [2];
  logic [1:0] entry_valid;
  logic [1:0] entry_clk;
  logic       write_pointer;
  logic       read_pointer;
  logic       accept;
  logic       dispatch;
  beat_t      head;

  assign accept = hit_tvalid && hit_tready;

  // A free entry at the write pointer follows the pins, so no input reaches
  // an enable.
  for (genvar e = 0; e < 2; e++) begin : skid
    pfx_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_pointer == 1'(e) && !entry_valid[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[e])
    );

    beat_t stored;

    always_ff @(posedge entry_clk[e])
      stored <= {hit_tdata, hit_tuser, hit_tdest, hit_tlast};

    assign entry[e] = stored;

    always_ff @(posedge clk)
      if (!reset_n)
        entry_valid[e] <= 1'b0;
      else if (accept && write_pointer == 1'(e))
        entry_valid[e] <= 1'b1;
      else if (dispatch && read_pointer == 1'(e))
        entry_valid[e] <= 1'b0;
  end

  always_ff @(posedge clk)
    if (!reset_n)
      write_pointer <= 1'b0;
    else if (accept)
      write_pointer <= !write_pointer;

  always_ff @(posedge clk)
    if (!reset_n)
      read_pointer <= 1'b0;
    else if (dispatch)
      read_pointer <= !read_pointer;

  assign head = entry[read_pointer];

  // READY
  logic [1:0] entries_next;

  assign entries_next = 2'(entry_valid[0]) + 2'(entry_valid[1]) + 2'(accept) - 2'(dispatch);

  always_ff @(posedge clk)
    hit_tready <= port_enable && entries_next < 2'd2;

  // CREDITS
  logic [CREDIT_BITS-1:0] credit_count [LANES];
  logic [LANES-1:0]       head_credit;

  for (genvar lane = 0; lane < LANES; lane++) begin : credit
    logic [1:0]             pending;
    logic [CREDIT_BITS:0]   available;

    assign head_credit[lane] = credit_count[lane] != '0;

    always_ff @(posedge clk)
      if (!reset_n)
        credit_count[lane] <= CREDIT_BITS'(LANE_BEATS);
      else
        credit_count[lane] <= credit_count[lane] + CREDIT_BITS'(credit_return[lane]) - CREDIT_BITS'(dispatch && head.lane == 3'(lane));

    assign pending = 2'(entry_valid[0] && entry[0].lane == 3'(lane)) + 2'(entry_valid[1] && entry[1].lane == 3'(lane));

    assign available = (CREDIT_BITS+1)'(credit_count[lane]) + (CREDIT_BITS+1)'(credit_return[lane]);

    always_ff @(posedge clk)
      hit_lane_ready[lane] <= port_enable && available >= (CREDIT_BITS+1)'(pending) + (CREDIT_BITS+1)'(READY_CREDITS);

    credit_bound : assert property (@(posedge clk) disable iff (!reset_acted || reset_n !== 1'b1) credit_count[lane] <= CREDIT_BITS'(LANE_BEATS));
  end

  // DISPATCH
  assign dispatch   = entry_valid[read_pointer] && head_credit[head.lane];
  assign beat_valid = dispatch;
  assign beat_lane  = head.lane;
  assign beat_data  = head.data;
  assign beat_user  = head.user;
  assign beat_last  = head.last;

  // CHECKS
  no_beat_in_reset : assert property (@(posedge clk) disable iff (!reset_acted) hit_tvalid && hit_tready |-> reset_n);
  free_entry       : assert property (@(posedge clk) disable iff (!reset_acted || reset_n !== 1'b1) accept |-> !entry_valid[write_pointer]);

endmodule
