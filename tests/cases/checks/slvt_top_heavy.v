module slvt_top_heavy (a, b, y);
  input a;
  input b;
  output y;
  wire n1;
  wire n2;
  wire n3;
  wire [7:0] lane_out;

  NAND2xp5_ASAP7_75t_R u_nand (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_R u_inv (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_SL u_buf (.A(n2), .Y(n3));
  INVx2_ASAP7_75t_SL \u_fast[0]  (.A(n3), .Y(y));
  TAPCELL_ASAP7_75t_R u_tap ();
  pfx_lane u_lane0 (.in_valid(n3), .rec_valid(lane_out[0]));
  pfx_lane u_lane1 (.in_valid(n3), .rec_valid(lane_out[1]));
  pfx_lane u_lane2 (.in_valid(n3), .rec_valid(lane_out[2]));
  pfx_lane u_lane3 (.in_valid(n3), .rec_valid(lane_out[3]));
  pfx_lane u_lane4 (.in_valid(n3), .rec_valid(lane_out[4]));
  pfx_lane u_lane5 (.in_valid(n3), .rec_valid(lane_out[5]));
  pfx_lane u_lane6 (.in_valid(n3), .rec_valid(lane_out[6]));
  pfx_lane u_lane7 (.in_valid(n3), .rec_valid(lane_out[7]));
endmodule
