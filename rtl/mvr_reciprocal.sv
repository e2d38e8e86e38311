// Reciprocal table that turns a collocated POC distance into its scaling factor.
module mvr_reciprocal (
  input  logic [7:0]  distance,                 // signed, -128 to 127
  output logic [15:0] reciprocal                // signed, 0 for a distance of 0
);

  logic [15:0] table_entry [256];

  // The division truncates toward zero, as the standard's tx does for a negative tb.
  for (genvar index = 0; index < 256; index++) begin : g_entry
    localparam int SIGNED_DISTANCE = (index < 128) ? index : index - 256;
    localparam int MAGNITUDE = (SIGNED_DISTANCE < 0) ? -SIGNED_DISTANCE : SIGNED_DISTANCE;
    localparam int QUOTIENT = (MAGNITUDE == 0) ? 0 : (16384 + MAGNITUDE / 2) / MAGNITUDE;
    localparam int VALUE = (SIGNED_DISTANCE < 0) ? -QUOTIENT : QUOTIENT;

    assign table_entry[index] = 16'(VALUE);
  end

  assign reciprocal = table_entry[distance];

endmodule
