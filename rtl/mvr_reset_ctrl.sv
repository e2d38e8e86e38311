// Reset sequencing for the port registers and the logic of one clock domain.
module mvr_reset_ctrl (
  input  logic clk,
  input  logic rst_sync_n,                      // reset input after its synchronizer
  output logic rst_port,                        // valid and ready registers of the ports
  output logic rst_core                         // logic behind the ports
);

  logic release_hold;

  // The port registers enter reset one cycle before the logic, straight from the
  // synchronizer, and leave it one cycle after, so no port handshakes with logic in reset.
  always_ff @(posedge clk) begin
    rst_core <= !rst_sync_n;
    release_hold <= rst_core;
  end

  assign rst_port = !rst_sync_n || rst_core || release_hold;

endmodule
