module pfx_top (clk, a, y);
 input clk;
 input a;
 output y;

 wire n1;
 wire n2;
 wire n3;

 DFFHQNx1_ASAP7_75t_R _1_ (.CLK(clk), .D(n2), .QN(n1));
 INVx1_ASAP7_75t_R _2_ (.A(n1), .Y(y));
 BUFx2_ASAP7_75t_R _3_ (.A(a), .Y(n3));
 BUFx2_ASAP7_75t_R hold1 (.A(n3), .Y(n2));
 BUFx2_ASAP7_75t_R spare_buffer_0 (.A(n1), .Y());
endmodule
