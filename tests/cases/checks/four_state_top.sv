// Small top with the block's ports whose ready flop has no reset.
module pfx_top (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          reg_clk,
  input  logic          reg_rst_n,
  input  logic          hit_tvalid,
  output logic          hit_tready,
  input  logic [255:0]  hit_tdata,
  input  logic [31:0]   hit_tuser,
  input  logic [2:0]    hit_tdest,
  input  logic          hit_tlast,
  output logic [7:0]    hit_lane_ready,
  output logic          feat_valid,
  input  logic          feat_ready,
  output logic [127:0]  feat_data,
  input  logic          reg_req,
  input  logic          reg_we,
  input  logic [11:0]   reg_addr,
  input  logic [31:0]   reg_wdata,
  output logic          reg_ack,
  output logic [31:0]   reg_rdata,
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [34:0]   scan_in,
  output logic [34:0]   scan_out
);

  // CORE
  logic [1:0] reset_stage;

  always_ff @(posedge clk)
    reset_stage <= {reset_stage[0], rst_n};

  always_ff @(posedge clk)
    if (!reset_stage[1]) begin
      hit_lane_ready <= '0;
      feat_valid     <= 1'b0;
    end else begin
      hit_lane_ready <= '1;
      feat_valid     <= 1'b0;
    end

  always_ff @(posedge clk)
    hit_tready <= !hit_tready;

  assign feat_data = '0;

  // REGISTER PORT
  always_ff @(posedge reg_clk)
    if (!reg_rst_n)
      reg_ack <= 1'b0;
    else
      reg_ack <= reg_req && !reg_ack;

  assign reg_rdata = '0;
  assign scan_out  = scan_in;

endmodule
