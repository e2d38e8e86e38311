// Isolation clamp that forces a bus leaving the switchable domain to zero.
module mvr_clamp #(
  parameter int WIDTH = 1
) (
  input  logic             pass,                // 0 while isolation is on
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
    AND2x2_ASAP7_75t_L u_and (
      .A (data_in[bit_index]),
      .B (pass),
      .Y (data_out[bit_index])
    );
  end

endmodule
