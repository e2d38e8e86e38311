module power_small(clk, ring_clk, scan_en, enable, sleep, data, scan_in, out_gated, out_held, out_loaded, out_domain,
    out_ring, out_logic);
  input clk;
  input ring_clk;
  input scan_en;
  input enable;
  input sleep;
  input data;
  input scan_in;
  output out_gated;
  output out_held;
  output out_loaded;
  output out_domain;
  output out_ring;
  output out_logic;
  wire trunk;
  wire leaf;
  wire domain_clock;
  wire domain_leaf;
  wire unit_clock;
  wire unit_leaf;
  wire held_state;
  wire held_next;
  wire enable_n;
  wire scan_hop;
  wire scan_hop_late;
  wire data_late;
  wire logic_late;
  wire data_buffered;
  wire spare_tie;
  wire spare_out;
  wire tie_low;

  BUFx16f_ASAP7_75t_L clock_trunk_root (.A(clk), .Y(trunk));
  BUFx4_ASAP7_75t_L clkbuf_0_clk (.A(trunk), .Y(leaf));
  ICGx2_ASAP7_75t_L \u_power.u_sw_clock_gate.u_icg  (.CLK(leaf), .ENA(sleep), .SE(scan_en), .GCLK(domain_clock));
  BUFx4_ASAP7_75t_L clkbuf_1_domain (.A(domain_clock), .Y(domain_leaf));
  ICGx2_ASAP7_75t_L \g_engine[1].u_engine.clockgate$_7  (.CLK(domain_leaf), .ENA(enable), .SE(scan_en), .GCLK(unit_clock));
  BUFx4_ASAP7_75t_L clkbuf_2_unit (.A(unit_clock), .Y(unit_leaf));

  SDFHx1_ASAP7_75t_L \g_engine[1].u_engine.u_stores.left[0]$_DFFE_PP_  (.CLK(unit_leaf), .D(data_buffered), .SE(scan_en),
    .SI(scan_hop_late), .QN(out_gated));
  SDFHx1_ASAP7_75t_L \u_packer.held[3]$_DFFE_PP_  (.CLK(leaf), .D(held_next), .SE(scan_en), .SI(scan_in), .QN(out_held));
  INVx1_ASAP7_75t_L _101_ (.A(out_held), .Y(held_state));
  INVx1_ASAP7_75t_L _102_ (.A(enable), .Y(enable_n));
  AO22x1_ASAP7_75t_L _103_ (.A1(enable), .A2(data), .B1(enable_n), .B2(held_state), .Y(held_next));
  SDFHx1_ASAP7_75t_L \u_fetch.addr[1]$_DFF_P_  (.CLK(leaf), .D(data_late), .SE(scan_en), .SI(out_held), .QN(out_loaded));
  SDFHx1_ASAP7_75t_L \g_engine[1].u_engine.u_above.wmv0_n[5]$_DFF_P_  (.CLK(domain_leaf), .D(data), .SE(scan_en),
    .SI(out_loaded), .QN(out_domain));
  DFFHQNx1_ASAP7_75t_L \u_ring.port_data[2]$_DFF_P_  (.CLK(ring_clk), .D(data), .QN(out_ring));

  HB1xp67_ASAP7_75t_R hold1 (.A(out_domain), .Y(scan_hop));
  BUFx2_ASAP7_75t_R hold2 (.A(scan_hop), .Y(scan_hop_late));
  BUFx2_ASAP7_75t_R hold3 (.A(data), .Y(data_late));
  BUFx2_ASAP7_75t_R hold4 (.A(data), .Y(logic_late));
  AND2x2_ASAP7_75t_L \g_engine[1].u_engine._55_  (.A(logic_late), .B(out_gated), .Y(out_logic));
  BUFx2_ASAP7_75t_L rebuffer9 (.A(data), .Y(data_buffered));

  TIELOx1_ASAP7_75t_L spare_x0_y0_inv_0_tie (.L(spare_tie));
  INVx1_ASAP7_75t_L spare_x0_y0_inv_0 (.A(spare_tie), .Y(spare_out));
  TIELOx1_ASAP7_75t_L _104_ (.L(tie_low));
endmodule
