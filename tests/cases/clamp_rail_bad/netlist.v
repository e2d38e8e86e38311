module paisley_mvr(clk, rst_n, scan_en, pwr_sw_off_req, data_in, data_out);
  input clk;
  input rst_n;
  input scan_en;
  input pwr_sw_off_req;
  input data_in;
  output [5:0] data_out;
  wire iso_qn;
  wire iso_next;
  wire rail_off_n;
  wire rail_off;
  wire rail_next;
  wire hold_good;
  wire pass_good;
  wire pass_two_leaves;
  wire hold_inverted;
  wire pass_inverted;
  wire pass_without_scan;
  wire pass_or3;
  wire pass_fourth_leaf;
  wire [5:0] engine_q;
  wire [5:0] clamped;

  // POWER CONTROL
  DFFHQNx1_ASAP7_75t_L \u_power.iso_on$_DFFE_PP_  (.QN(iso_qn), .CLK(clk), .D(iso_next));
  INVx1_ASAP7_75t_L \u_power._10_  (.Y(iso_next), .A(iso_qn));
  NOR2x1_ASAP7_75t_L \u_power._11_  (.Y(rail_next), .A(rail_off_n), .B(rst_n));
  DFFHQNx1_ASAP7_75t_L \u_power.rail_off$_DFF_P_  (.QN(rail_off_n), .CLK(clk), .D(rail_next));
  INVx1_ASAP7_75t_L \u_power._12_  (.Y(rail_off), .A(rail_off_n));

  // ENABLES
  // Release 1.3's rule on clamp 0, then five ways to miss it.
  OAI22x1_ASAP7_75t_L _20_ (.Y(hold_good), .A1(iso_qn), .A2(scan_en), .B1(rail_off_n), .B2(rail_off_n));
  INVx1_ASAP7_75t_L _21_ (.Y(pass_good), .A(hold_good));
  OR2x2_ASAP7_75t_L _22_ (.Y(pass_two_leaves), .A(iso_qn), .B(scan_en));
  OAI22x1_ASAP7_75t_L _23_ (.Y(hold_inverted), .A1(iso_qn), .A2(scan_en), .B1(rail_off), .B2(rail_off));
  INVx1_ASAP7_75t_L _24_ (.Y(pass_inverted), .A(hold_inverted));
  NOR2x1_ASAP7_75t_L _25_ (.Y(pass_without_scan), .A(iso_next), .B(rail_off));
  OR3x1_ASAP7_75t_L _26_ (.Y(pass_or3), .A(iso_qn), .B(scan_en), .C(rail_off_n));
  AND2x2_ASAP7_75t_L _27_ (.Y(pass_fourth_leaf), .A(pass_good), .B(pwr_sw_off_req));

  // SWITCHABLE ENGINE
  DFFHQNx1_ASAP7_75t_L \g_engine[1].u_engine.q_reg[0]  (.QN(engine_q[0]), .CLK(clk), .D(data_in));
  DFFHQNx1_ASAP7_75t_L \g_engine[1].u_engine.q_reg[1]  (.QN(engine_q[1]), .CLK(clk), .D(engine_q[0]));
  DFFHQNx1_ASAP7_75t_L \g_engine[1].u_engine.q_reg[2]  (.QN(engine_q[2]), .CLK(clk), .D(engine_q[1]));
  DFFHQNx1_ASAP7_75t_L \g_engine[1].u_engine.q_reg[3]  (.QN(engine_q[3]), .CLK(clk), .D(engine_q[2]));
  DFFHQNx1_ASAP7_75t_L \g_engine[1].u_engine.q_reg[4]  (.QN(engine_q[4]), .CLK(clk), .D(engine_q[3]));
  DFFHQNx1_ASAP7_75t_L \g_engine[1].u_engine.q_reg[5]  (.QN(engine_q[5]), .CLK(clk), .D(engine_q[4]));

  // CLAMPS
  AND2x2_ASAP7_75t_R \g_engine[1].g_clamp.u_clamp_rec.g_bit[0].u_and  (.Y(clamped[0]), .A(engine_q[0]), .B(pass_good));
  AND2x2_ASAP7_75t_R \g_engine[1].g_clamp.u_clamp_rec.g_bit[1].u_and  (.Y(clamped[1]), .A(engine_q[1]), .B(pass_two_leaves));
  AND2x2_ASAP7_75t_R \g_engine[1].g_clamp.u_clamp_rec.g_bit[2].u_and  (.Y(clamped[2]), .A(engine_q[2]), .B(pass_inverted));
  AND2x2_ASAP7_75t_R \g_engine[1].g_clamp.u_clamp_rec.g_bit[3].u_and  (.Y(clamped[3]), .A(engine_q[3]), .B(pass_without_scan));
  AND2x2_ASAP7_75t_R \g_engine[1].g_clamp.u_clamp_rec.g_bit[4].u_and  (.Y(clamped[4]), .A(engine_q[4]), .B(pass_or3));
  AND2x2_ASAP7_75t_R \g_engine[1].g_clamp.u_clamp_rec.g_bit[5].u_and  (.Y(clamped[5]), .A(engine_q[5]), .B(pass_fourth_leaf));

  // ALWAYS-ON LOADS
  DFFHQNx1_ASAP7_75t_L \u_packer.q_reg[0]  (.QN(data_out[0]), .CLK(clk), .D(clamped[0]));
  DFFHQNx1_ASAP7_75t_L \u_packer.q_reg[1]  (.QN(data_out[1]), .CLK(clk), .D(clamped[1]));
  DFFHQNx1_ASAP7_75t_L \u_packer.q_reg[2]  (.QN(data_out[2]), .CLK(clk), .D(clamped[2]));
  DFFHQNx1_ASAP7_75t_L \u_packer.q_reg[3]  (.QN(data_out[3]), .CLK(clk), .D(clamped[3]));
  DFFHQNx1_ASAP7_75t_L \u_packer.q_reg[4]  (.QN(data_out[4]), .CLK(clk), .D(clamped[4]));
  DFFHQNx1_ASAP7_75t_L \u_packer.q_reg[5]  (.QN(data_out[5]), .CLK(clk), .D(clamped[5]));
endmodule
