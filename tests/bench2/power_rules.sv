// Rule on the rail_off register of power control, bound into every top of the second bench.
package power_rules_pkg;

  bit rail_off_rule_on = 1'b1;                  // cleared by cases that shift and capture

endpackage

module mvr_power_rules (
  input logic clk,
  input logic rst,
  input logic scan_en,
  input logic iso_on,
  input logic rail_off
);

  logic reset_seen = 1'b0;
  logic rail_off_before = 1'b0;

  // The paths from rail_off to the clamps are false in func and func_sw_off. That holds only
  // if rail_off changes, and stays high, while iso_on already closes the clamps with scan_en low.
  always @(posedge clk) begin
    if (power_rules_pkg::rail_off_rule_on && reset_seen) begin
      if (rail_off !== rail_off_before && (iso_on !== 1'b1 || scan_en !== 1'b0)) begin
        $display("BENCH FAIL: rail_off went from %b to %b with iso_on %b and scan_en %b at %0t",
                 rail_off_before, rail_off, iso_on, scan_en, $time);
        $fatal(1);
      end
      if (rail_off === 1'b1 && scan_en === 1'b0 && iso_on !== 1'b1) begin
        $display("BENCH FAIL: rail_off is high with iso_on %b and scan_en low at %0t", iso_on, $time);
        $fatal(1);
      end
    end
    rail_off_before <= rail_off;
    reset_seen <= reset_seen || rst === 1'b1;
  end

endmodule

bind mvr_power_ctrl mvr_power_rules u_power_rules (.*);
