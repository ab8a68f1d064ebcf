// Input buffer of the lane, four beats deep, returning one credit per beat taken out.
module pfx_lane_inbuf
  import pfx_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 in_valid,
  input  logic [BEAT_BITS-1:0] in_data,
  input  logic [USER_BITS-1:0] in_user,
  input  logic                 in_last,
  output logic                 in_credit,

  output logic                 beat_valid,
  output logic [BEAT_BITS-1:0] beat_data,
  output logic [USER_BITS-1:0] beat_user,
  output logic                 beat_last,
  input  logic                 beat_take
);

  localparam int ENTRY_BITS = BEAT_BITS + USER_BITS + 1;

  // ENTRIES
  // The top sends only with a credit, so a beat never arrives at a full buffer.
  logic [ENTRY_BITS-1:0] entry [LANE_BEATS];
  logic [1:0]            write_pointer;
  logic [1:0]            read_pointer;
  logic [2:0]            count;

  for (genvar e = 0; e < LANE_BEATS; e++) begin : beat_entry
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] value;

    pfx_clock_gate u_gate (
      .clk         (clk),
      .enable      (in_valid & (write_pointer == 2'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk)
      value <= {in_last, in_user, in_data};

    assign entry[e] = value;
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      in_credit     <= 1'b0;
    end else begin
      if (in_valid)
        write_pointer <= write_pointer + 2'd1;
      if (beat_take)
        read_pointer <= read_pointer + 2'd1;
      count     <= count + 3'(in_valid) - 3'(beat_take);
      in_credit <= beat_take;
    end
  end

  assign beat_valid = count != 3'd0;
  assign {beat_last, beat_user, beat_data} = entry[read_pointer];

endmodule
