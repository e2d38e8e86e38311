// Rules on the isolation registers and rail_off of power control, bound into every top of the second bench.
package power_rules_pkg;

  bit rail_off_rule_on = 1'b1;                  // cleared by cases that shift and capture

endpackage

module mvr_power_rules #(
  parameter int CLAMP_GROUPS = 1
) (
  input logic                    clk,
  input logic                    rst,
  input logic                    scan_en,
  input logic                    iso_on,
  input logic [CLAMP_GROUPS-1:0] iso_on_copy,
  input logic                    rail_off
);

  logic reset_seen = 1'b0;
  logic rail_off_before = 1'b0;

  // The paths from rail_off to the clamps are false in func and func_sw_off. That holds only
  // if rail_off changes, and stays high, while iso_on and every copy of it already close the
  // clamps with scan_en low. The copies must follow iso_on at every clock for the same reason.
  always @(posedge clk) begin
    if (power_rules_pkg::rail_off_rule_on && reset_seen) begin
      if (iso_on_copy !== {CLAMP_GROUPS{iso_on}}) begin
        $display("BENCH FAIL: iso_on copies %b differ from iso_on %b at %0t", iso_on_copy, iso_on, $time);
        $fatal(1);
      end
      if (rail_off !== rail_off_before && (iso_on !== 1'b1 || iso_on_copy !== '1 || scan_en !== 1'b0)) begin
        $display("BENCH FAIL: rail_off went from %b to %b with iso_on %b, copies %b and scan_en %b at %0t",
                 rail_off_before, rail_off, iso_on, iso_on_copy, scan_en, $time);
        $fatal(1);
      end
      if (rail_off === 1'b1 && scan_en === 1'b0 && (iso_on !== 1'b1 || iso_on_copy !== '1)) begin
        $display("BENCH FAIL: rail_off is high with iso_on %b, copies %b and scan_en low at %0t",
                 iso_on, iso_on_copy, $time);
        $fatal(1);
      end
    end
    rail_off_before <= rail_off;
    reset_seen <= reset_seen || rst === 1'b1;
  end

endmodule

bind mvr_power_ctrl mvr_power_rules #(.CLAMP_GROUPS(CLAMP_GROUPS)) u_power_rules (.*);
