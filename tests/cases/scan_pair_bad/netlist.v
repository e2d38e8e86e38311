module mvr_engine_pair(clk, scan_en, scan_in, scan_out, rst, idle);
  input clk;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  input rst;
  output [1:0] idle;
  wire first_a_qn;
  wire first_b_qn;
  wire second_a_qn;
  wire second_b_qn;
  wire idle_first_d;
  wire idle_second_d;

  // Chain 0 keeps to the first engine. Chain 1 runs from the first engine into the second.
  SDFHx1_ASAP7_75t_R \g_engine[0].u_engine.busy_a  (.CLK(clk), .D(rst), .SE(scan_en), .SI(scan_in[0]), .QN(first_a_qn));
  SDFHx1_ASAP7_75t_R \g_engine[0].u_engine.busy_b  (.CLK(clk), .D(first_a_qn), .SE(scan_en), .SI(first_a_qn), .QN(first_b_qn));
  AND2x2_ASAP7_75t_R \u_scan_out_gate_0  (.A(first_b_qn), .B(scan_en), .Y(scan_out[0]));
  SDFHx1_ASAP7_75t_R \g_engine[0].u_engine.idle_q  (.CLK(clk), .D(idle_first_d), .SE(scan_en), .SI(scan_in[1]), .QN(second_a_qn));
  SDFHx1_ASAP7_75t_R \g_engine[1].u_engine.idle_q  (.CLK(clk), .D(idle_second_d), .SE(scan_en), .SI(second_a_qn), .QN(second_b_qn));
  AND2x2_ASAP7_75t_R \u_scan_out_gate_1  (.A(second_b_qn), .B(scan_en), .Y(scan_out[1]));
  INVx1_ASAP7_75t_R \idle_first_inv  (.A(first_b_qn), .Y(idle_first_d));
  INVx1_ASAP7_75t_R \idle_second_inv  (.A(second_a_qn), .Y(idle_second_d));
  INVx1_ASAP7_75t_R \idle_first_out  (.A(second_a_qn), .Y(idle[0]));
  INVx1_ASAP7_75t_R \idle_second_out  (.A(second_b_qn), .Y(idle[1]));
endmodule
