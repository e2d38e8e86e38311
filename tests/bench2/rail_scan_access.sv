// Forces and probes of the rail top's scan case, bound into power control, the engine pairs and the clamps.
package rail_scan_pkg;

  typedef struct packed {
    logic [3:0] state;
    logic [3:0] count;
    logic       iso_on;
    logic       ack;
    logic       sw_clock_on;
    logic       sw_reset_on;
    logic       domain_stopped;
  } registers_t;

  // SET BY THE BENCH
  bit         hold_outputs = 1'b0;              // outputs of the upper pair forced to fill
  logic       fill = 1'bx;
  bit         hold_registers = 1'b0;            // scanned registers of power control forced
  registers_t registers = '0;
  bit         clamps_closed = 1'b0;             // every clamp output must be 0

  // SET BY THE BOUND MODULES
  bit         power_bound = 1'b0;
  int         upper_pairs_bound = 0;
  int         clamps_bound = 0;
  logic       clamp_pass;
  logic       iso_on;
  logic       clock_on_at_request;              // as the synchronized request rises
  logic       ack_at_request;
  int         errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("%0t ERROR inside: %s", $time, message);
    end
  endfunction

endpackage

module rail_power_access #(
  parameter int CLAMP_GROUPS = 1
) (
  input logic                    clk,
  input logic                    req_sync,
  input logic                    ack,
  input logic                    sw_clock_on,
  input logic                    iso_on,
  input logic [CLAMP_GROUPS-1:0] clamp_pass
);

  logic req_sync_before = 1'b0;
  logic [CLAMP_GROUPS-1:0] shifted_copies;

  initial begin
    rail_scan_pkg::power_bound = 1'b1;
  end

  // SHIFTED VALUES
  initial begin
    forever begin
      wait (rail_scan_pkg::hold_registers);
      // A shift can leave the copies of iso_on apart from it and from each other.
      for (int group = 0; group < CLAMP_GROUPS; group++) begin
        shifted_copies[group] = rail_scan_pkg::registers.iso_on ^ rail_scan_pkg::registers.count[group % 4];
      end
      force mvr_power_ctrl.iso_on_copy = shifted_copies;
      force mvr_power_ctrl.state = type(mvr_power_ctrl.state)'(rail_scan_pkg::registers.state);
      force mvr_power_ctrl.count = rail_scan_pkg::registers.count;
      force mvr_power_ctrl.iso_on = rail_scan_pkg::registers.iso_on;
      force mvr_power_ctrl.ack = rail_scan_pkg::registers.ack;
      force mvr_power_ctrl.sw_clock_on = rail_scan_pkg::registers.sw_clock_on;
      force mvr_power_ctrl.sw_reset_on = rail_scan_pkg::registers.sw_reset_on;
      force mvr_power_ctrl.domain_stopped = rail_scan_pkg::registers.domain_stopped;
      wait (!rail_scan_pkg::hold_registers);
      release mvr_power_ctrl.state;
      release mvr_power_ctrl.count;
      release mvr_power_ctrl.iso_on;
      release mvr_power_ctrl.iso_on_copy;
      release mvr_power_ctrl.ack;
      release mvr_power_ctrl.sw_clock_on;
      release mvr_power_ctrl.sw_reset_on;
      release mvr_power_ctrl.domain_stopped;
    end
  end

  // PROBES
  // The bench sees one clamp_pass, 0 or 1 only while every group agrees.
  always @(clamp_pass, iso_on) begin
    rail_scan_pkg::clamp_pass = clamp_pass === '0 ? 1'b0 : clamp_pass === '1 ? 1'b1 : 1'bx;
    rail_scan_pkg::iso_on = iso_on;
  end

  always @(posedge clk) begin
    if (req_sync === 1'b1 && req_sync_before !== 1'b1) begin
      rail_scan_pkg::clock_on_at_request = sw_clock_on;
      rail_scan_pkg::ack_at_request = ack;
    end
    req_sync_before <= req_sync;
  end

endmodule

module rail_pair_access (
  input logic pair_id
);

  // The pair's number is a pin tied at the top, so the upper pair is found at run time.
  initial begin
    wait (pair_id === 1'b1);
    rail_scan_pkg::upper_pairs_bound++;
  end

  // OUTPUTS INTO THE CLAMPS
  // The pair's outputs are forced rather than its engines', because the boundary registers
  // would hold an engine's forced value back from the clamps.
  initial begin
    forever begin
      wait (rail_scan_pkg::hold_outputs);
      if (pair_id === 1'b1) begin
        force mvr_engine_pair.scan_out = {14{rail_scan_pkg::fill}};
        force mvr_engine_pair.syn_ready = {2{rail_scan_pkg::fill}};
        force mvr_engine_pair.rec_valid = {2{rail_scan_pkg::fill}};
        force mvr_engine_pair.rec_data = {256{rail_scan_pkg::fill}};
        force mvr_engine_pair.col_req_valid = {2{rail_scan_pkg::fill}};
        force mvr_engine_pair.col_req_addr = {80{rail_scan_pkg::fill}};
        force mvr_engine_pair.col_req_len = {4{rail_scan_pkg::fill}};
        force mvr_engine_pair.col_rsp_ready = {2{rail_scan_pkg::fill}};
        force mvr_engine_pair.reg_done = {2{rail_scan_pkg::fill}};
        force mvr_engine_pair.reg_rdata = {64{rail_scan_pkg::fill}};
        force mvr_engine_pair.idle = {2{rail_scan_pkg::fill}};
        force mvr_engine_pair.handover_busy = rail_scan_pkg::fill;
        force mvr_engine_pair.handover_out_valid = rail_scan_pkg::fill;
        force mvr_engine_pair.handover_out_addr = {8{rail_scan_pkg::fill}};
        force mvr_engine_pair.handover_out_mv = {256{rail_scan_pkg::fill}};
        force mvr_engine_pair.handover_out_ref = {64{rail_scan_pkg::fill}};
        force mvr_engine_pair.handover_out_mark = rail_scan_pkg::fill;
        force mvr_engine_pair.handover_in_ready = rail_scan_pkg::fill;
        force mvr_engine_pair.link_open = rail_scan_pkg::fill;
        wait (!rail_scan_pkg::hold_outputs);
        release mvr_engine_pair.scan_out;
        release mvr_engine_pair.syn_ready;
        release mvr_engine_pair.rec_valid;
        release mvr_engine_pair.rec_data;
        release mvr_engine_pair.col_req_valid;
        release mvr_engine_pair.col_req_addr;
        release mvr_engine_pair.col_req_len;
        release mvr_engine_pair.col_rsp_ready;
        release mvr_engine_pair.reg_done;
        release mvr_engine_pair.reg_rdata;
        release mvr_engine_pair.idle;
        release mvr_engine_pair.handover_busy;
        release mvr_engine_pair.handover_out_valid;
        release mvr_engine_pair.handover_out_addr;
        release mvr_engine_pair.handover_out_mv;
        release mvr_engine_pair.handover_out_ref;
        release mvr_engine_pair.handover_out_mark;
        release mvr_engine_pair.handover_in_ready;
        release mvr_engine_pair.link_open;
      end else begin
        wait (!rail_scan_pkg::hold_outputs);
      end
    end
  end

endmodule

module rail_clamp_watch #(
  parameter int WIDTH = 1
) (
  input logic [WIDTH-1:0] data_in,
  input logic [WIDTH-1:0] data_out
);

  initial begin
    rail_scan_pkg::clamps_bound++;
  end

  // The clamp has no clock of its own, so it is sampled on the block's.
  always @(negedge paisley_mvr.clk) begin
    if (rail_scan_pkg::clamps_closed && data_out !== '0) begin
      rail_scan_pkg::fail($sformatf("clamp %m passes %0h", data_out));
    end
    if (rail_scan_pkg::hold_outputs && rail_scan_pkg::fill === 1'b1 && data_in !== '1) begin
      rail_scan_pkg::fail($sformatf("the forced outputs do not reach clamp %m (%0h)", data_in));
    end
  end

endmodule

bind mvr_power_ctrl rail_power_access #(.CLAMP_GROUPS(CLAMP_GROUPS)) u_rail_access (.*);
bind mvr_engine_pair rail_pair_access u_rail_access (.*);
bind mvr_clamp rail_clamp_watch #(.WIDTH(WIDTH)) u_rail_watch (.*);
