module paisley_mvr(clk, clk_other, rst, open_req, scan_en, pwr_sw_off_req, data_in, data_out);
  input clk;
  input clk_other;
  input rst;
  input open_req;
  input scan_en;
  input pwr_sw_off_req;
  input data_in;
  output [3:0] data_out;
  wire iso_qn;
  wire iso_kept;
  wire iso_next;
  wire rst_inv;
  wire same_qn;
  wire same_open;
  wire same_next;
  wire late_qn;
  wire late_next;
  wire clock_qn;
  wire clock_open;
  wire clock_next;
  wire rail_off_n;
  wire rail_next;
  wire [3:0] hold;
  wire [3:0] pass;
  wire [3:0] engine_q;
  wire [3:0] clamped;

  // POWER CONTROL
  NOR2x1_ASAP7_75t_L \u_power._10_  (.Y(iso_kept), .A(iso_qn), .B(open_req));
  OR2x2_ASAP7_75t_L \u_power._11_  (.Y(iso_next), .A(rst), .B(iso_kept));
  DFFHQNx1_ASAP7_75t_L \u_power.iso_on$_DFFE_PP_  (.QN(iso_qn), .CLK(clk), .D(iso_next));
  NOR2x1_ASAP7_75t_L \u_power._12_  (.Y(rail_next), .A(rail_off_n), .B(rst));
  DFFHQNx1_ASAP7_75t_L \u_power.rail_off$_DFF_P_  (.QN(rail_off_n), .CLK(clk), .D(rail_next));

  // COPIES
  // The first has iso_on's next state from other gates, the second takes iso_on a cycle
  // late and the third runs on another clock.
  INVx1_ASAP7_75t_L \u_power._13_  (.Y(rst_inv), .A(rst));
  OR2x2_ASAP7_75t_L \u_power._14_  (.Y(same_open), .A(same_qn), .B(open_req));
  NAND2x1_ASAP7_75t_L \u_power._15_  (.Y(same_next), .A(rst_inv), .B(same_open));
  DFFHQNx1_ASAP7_75t_L \u_power.iso_on_copy[0]$_DFFE_PP_  (.QN(same_qn), .CLK(clk), .D(same_next));
  INVx1_ASAP7_75t_L \u_power._16_  (.Y(late_next), .A(iso_qn));
  DFFHQNx1_ASAP7_75t_L \u_power.iso_on_copy[1]$_DFF_P_  (.QN(late_qn), .CLK(clk), .D(late_next));
  OR2x2_ASAP7_75t_L \u_power._17_  (.Y(clock_open), .A(clock_qn), .B(open_req));
  NAND2x1_ASAP7_75t_L \u_power._18_  (.Y(clock_next), .A(rst_inv), .B(clock_open));
  DFFHQNx1_ASAP7_75t_L \u_power.iso_on_copy[2]$_DFFE_PP_  (.QN(clock_qn), .CLK(clk_other), .D(clock_next));

  // ENABLES
  OAI22x1_ASAP7_75t_L _20_ (.Y(hold[0]), .A1(iso_qn), .A2(scan_en), .B1(rail_off_n), .B2(rail_off_n));
  OAI22x1_ASAP7_75t_L _21_ (.Y(hold[1]), .A1(same_qn), .A2(scan_en), .B1(rail_off_n), .B2(rail_off_n));
  OAI22x1_ASAP7_75t_L _22_ (.Y(hold[2]), .A1(late_qn), .A2(scan_en), .B1(rail_off_n), .B2(rail_off_n));
  OAI22x1_ASAP7_75t_L _23_ (.Y(hold[3]), .A1(clock_qn), .A2(scan_en), .B1(rail_off_n), .B2(rail_off_n));
  INVx1_ASAP7_75t_L _24_ (.Y(pass[0]), .A(hold[0]));
  INVx1_ASAP7_75t_L _25_ (.Y(pass[1]), .A(hold[1]));
  INVx1_ASAP7_75t_L _26_ (.Y(pass[2]), .A(hold[2]));
  INVx1_ASAP7_75t_L _27_ (.Y(pass[3]), .A(hold[3]));

  // SWITCHABLE ENGINE
  DFFHQNx1_ASAP7_75t_L \g_engine[1].u_engine.q_reg[0]  (.QN(engine_q[0]), .CLK(clk), .D(data_in));
  DFFHQNx1_ASAP7_75t_L \g_engine[1].u_engine.q_reg[1]  (.QN(engine_q[1]), .CLK(clk), .D(engine_q[0]));
  DFFHQNx1_ASAP7_75t_L \g_engine[1].u_engine.q_reg[2]  (.QN(engine_q[2]), .CLK(clk), .D(engine_q[1]));
  DFFHQNx1_ASAP7_75t_L \g_engine[1].u_engine.q_reg[3]  (.QN(engine_q[3]), .CLK(clk), .D(engine_q[2]));

  // CLAMPS
  AND2x2_ASAP7_75t_L \g_engine[1].g_clamp.u_clamp_status.g_bit[0].u_and  (.Y(clamped[0]), .A(engine_q[0]), .B(pass[0]));
  AND2x2_ASAP7_75t_L \g_engine[1].g_clamp.u_clamp_rec.g_bit[0].u_and  (.Y(clamped[1]), .A(engine_q[1]), .B(pass[1]));
  AND2x2_ASAP7_75t_L \g_engine[1].g_clamp.u_clamp_col_req.g_bit[0].u_and  (.Y(clamped[2]), .A(engine_q[2]), .B(pass[2]));
  AND2x2_ASAP7_75t_L \g_engine[1].g_clamp.u_clamp_reg.g_bit[0].u_and  (.Y(clamped[3]), .A(engine_q[3]), .B(pass[3]));

  // ALWAYS-ON LOADS
  DFFHQNx1_ASAP7_75t_L \u_packer.q_reg[0]  (.QN(data_out[0]), .CLK(clk), .D(clamped[0]));
  DFFHQNx1_ASAP7_75t_L \u_packer.q_reg[1]  (.QN(data_out[1]), .CLK(clk), .D(clamped[1]));
  DFFHQNx1_ASAP7_75t_L \u_packer.q_reg[2]  (.QN(data_out[2]), .CLK(clk), .D(clamped[2]));
  DFFHQNx1_ASAP7_75t_L \u_packer.q_reg[3]  (.QN(data_out[3]), .CLK(clk), .D(clamped[3]));
endmodule
