module paisley_mvr(clk, scan_en, data_in, data_out, valid_out, flag_out, status_out);
  input clk;
  input scan_en;
  input data_in;
  output data_out;
  output valid_out;
  output flag_out;
  output status_out;
  wire iso_qn;
  wire iso_next;
  wire clamp_pass;
  wire clamp_hold;
  wire rail_off_n;
  wire rail_next;
  wire pass_buffered;
  wire engine_data;
  wire engine_data_buffered;
  wire engine_valid;
  wire engine_flag;
  wire engine_busy;
  wire clamped_data;
  wire clamped_valid;
  wire clamped_flag;
  wire inner_clamped;
  wire valid_seen;
  wire data_qn;
  wire valid_qn;
  wire flag_qn;

  // ISOLATION CONTROL
  DFFHQNx1_ASAP7_75t_L \u_power.iso_on$_DFFE_PP_  (.QN(iso_qn), .CLK(clk), .D(iso_next));
  INVx1_ASAP7_75t_L \u_power._10_  (.Y(iso_next), .A(iso_qn));
  NOR2x1_ASAP7_75t_L \u_power._11_  (.Y(rail_next), .A(rail_off_n), .B(iso_next));
  DFFHQNx1_ASAP7_75t_L \u_power.rail_off$_DFF_P_  (.QN(rail_off_n), .CLK(clk), .D(rail_next));
  OAI22x1_ASAP7_75t_L _20_ (.Y(clamp_hold), .A1(iso_qn), .A2(scan_en), .B1(rail_off_n), .B2(rail_off_n));
  INVx1_ASAP7_75t_L _22_ (.Y(clamp_pass), .A(clamp_hold));
  BUFx4_ASAP7_75t_L _21_ (.Y(pass_buffered), .A(clamp_pass));

  // SWITCHABLE ENGINE
  DFFHQNx1_ASAP7_75t_L \g_engine[1].u_engine.data_reg  (.QN(engine_data), .CLK(clk), .D(data_in));
  DFFHQNx1_ASAP7_75t_L \g_engine[1].u_engine.valid_reg  (.QN(engine_valid), .CLK(clk), .D(data_in));
  DFFHQNx1_ASAP7_75t_L \g_engine[1].u_engine.flag_reg  (.QN(engine_flag), .CLK(clk), .D(engine_valid));
  DFFHQNx1_ASAP7_75t_L \g_engine[1].u_engine.busy_reg  (.QN(engine_busy), .CLK(clk), .D(engine_flag));
  AND2x2_ASAP7_75t_R \g_engine[1].u_engine.u_clamp_inner.g_bit[0].u_and  (.Y(inner_clamped), .A(engine_busy), .B(pass_buffered));
  DFFHQNx1_ASAP7_75t_L \g_engine[1].u_engine.inner_reg  (.QN(), .CLK(clk), .D(inner_clamped));

  // LAYOUT BUFFER IN THE FENCE
  BUFx2_ASAP7_75t_L place_buffer_1 (.Y(engine_data_buffered), .A(engine_data));

  // CLAMPS
  AND2x2_ASAP7_75t_R \g_engine[1].g_clamp.u_clamp_rec.g_bit[0].u_and  (.Y(clamped_data), .A(engine_data_buffered), .B(pass_buffered));
  AND2x2_ASAP7_75t_R \g_engine[1].g_clamp.u_clamp_rec.g_bit[1].u_and  (.Y(clamped_valid), .A(engine_valid), .B(clamp_pass));
  AND2x2_ASAP7_75t_R \g_engine[1].g_clamp.u_clamp_status.g_bit[0].u_and  (.Y(clamped_flag), .A(engine_flag), .B(iso_qn));

  // ALWAYS-ON LOADS
  DFFHQNx1_ASAP7_75t_L \u_packer.data_reg  (.QN(data_qn), .CLK(clk), .D(clamped_data));
  DFFHQNx1_ASAP7_75t_L \u_packer.valid_reg  (.QN(valid_qn), .CLK(clk), .D(clamped_valid));
  AND2x2_ASAP7_75t_L \u_packer._30_  (.Y(valid_seen), .A(engine_valid), .B(data_in));
  DFFHQNx1_ASAP7_75t_L \u_packer.seen_reg  (.QN(), .CLK(clk), .D(valid_seen));
  DFFHQNx1_ASAP7_75t_L \u_packer.flag_reg  (.QN(flag_qn), .CLK(clk), .D(clamped_flag));
  INVx1_ASAP7_75t_L _40_ (.Y(data_out), .A(data_qn));
  INVx1_ASAP7_75t_L _41_ (.Y(valid_out), .A(valid_qn));
  INVx1_ASAP7_75t_L _42_ (.Y(flag_out), .A(flag_qn));
  assign status_out = engine_busy;
endmodule
