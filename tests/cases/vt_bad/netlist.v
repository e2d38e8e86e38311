module paisley_mvr(clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire ab;
  wire ab_n;
  wire q_n;
  NAND2xp5_ASAP7_75t_SL _1_ (.Y(ab_n), .A(a), .B(b));
  INVx1_ASAP7_75t_SL _2_ (.Y(ab), .A(ab_n));
  DFFHQNx1_ASAP7_75t_L _3_ (.QN(q_n), .CLK(clk), .D(ab));
  INVx1_ASAP7_75t_R _4_ (.Y(y), .A(q_n));
  TAPCELL_ASAP7_75t_R _5_ ();
endmodule
