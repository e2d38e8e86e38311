// Power control of the switchable domain: isolation, reset, clock and the off handshake.
module mvr_power_ctrl #(
  parameter int CLAMP_GROUPS = 1
) (
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,

  input  logic       pwr_sw_off_req,            // asynchronous
  output logic       pwr_sw_off_ack,

  input  logic       upper_idle,
  input  logic       upper_fetch_idle,
  input  logic       upper_ring_idle,
  input  logic       handover_to_upper_idle,

  output logic       upper_stop,
  output logic       upper_off,
  output logic [CLAMP_GROUPS-1:0] clamp_pass,  // one enable per clamp group
  output logic       sw_rst,
  output logic       sw_clk,
  output logic [4:0] power_status
);

  typedef enum logic [3:0] {
    START,
    RUN,
    DRAIN,
    ISOLATED,
    RESET,
    STOPPED,
    OFF,
    WAKE,
    RELEASED,
    OPENED
  } state_t;

  localparam logic [3:0] START_WAIT = 4'd2;     // decide on the third cycle after rst
  localparam logic [3:0] WAKE_RESET = 4'd15;    // 16 switchable clock cycles in reset

  logic   req_sync;
  state_t state;
  logic [3:0] count;
  logic   iso_on;
  logic [CLAMP_GROUPS-1:0] iso_on_copy;         // iso_on beside each clamp group
  logic   sw_clock_on;
  logic   sw_reset_on;
  logic   ack;
  logic   domain_stopped;
  logic   drained;
  logic   rail_off;

  mvr_sync u_req_sync (
    .clk      (clk),
    .async_in (pwr_sw_off_req),
    .sync_out (req_sync)
  );

  assign drained = upper_idle && upper_fetch_idle && upper_ring_idle && handover_to_upper_idle;

  // SEQUENCER
  // After a core reset the domain is treated as off until the request has been read,
  // because the chip may have left the rail off.
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= START;
      count <= '0;
      iso_on <= 1'b1;
      iso_on_copy <= '1;
      sw_reset_on <= 1'b1;
      sw_clock_on <= 1'b0;
      ack <= 1'b0;
      domain_stopped <= 1'b1;
    end else begin
      case (state)
        START: begin
          count <= count + 4'd1;
          if (count == START_WAIT) begin
            if (req_sync) begin
              ack <= 1'b1;
              state <= OFF;
            end else begin
              sw_clock_on <= 1'b1;
              count <= '0;
              state <= WAKE;
            end
          end
        end

        RUN: begin
          if (req_sync) begin
            domain_stopped <= 1'b1;
            state <= DRAIN;
          end
        end

        DRAIN: begin
          if (drained) begin
            iso_on <= 1'b1;
            iso_on_copy <= '1;
            state <= ISOLATED;
          end
        end

        ISOLATED: begin
          sw_reset_on <= 1'b1;
          state <= RESET;
        end

        RESET: begin
          sw_clock_on <= 1'b0;
          state <= STOPPED;
        end

        STOPPED: begin
          ack <= 1'b1;
          state <= OFF;
        end

        OFF: begin
          if (!req_sync) begin
            sw_clock_on <= 1'b1;
            count <= '0;
            state <= WAKE;
          end
        end

        WAKE: begin
          count <= count + 4'd1;
          if (count == WAKE_RESET) begin
            sw_reset_on <= 1'b0;
            state <= RELEASED;
          end
        end

        RELEASED: begin
          iso_on <= 1'b0;
          iso_on_copy <= '0;
          state <= OPENED;
        end

        OPENED: begin
          ack <= 1'b0;
          domain_stopped <= 1'b0;
          state <= RUN;
        end

        default: begin
          state <= START;
        end
      endcase
    end
  end

  // RAIL MAY BE OFF
  // Set by a reset or by the acknowledgement while the switchable clock is stopped, and
  // held while the request stays high. It sits with the request synchronizer off the scan
  // chains, so a shift or capture with the rail off can never open the clamps.
  always_ff @(posedge clk) begin
    rail_off <= req_sync && (rail_off || (ack && !sw_clock_on) || rst);
  end

  // SWITCHABLE DOMAIN CONTROLS
  mvr_clock_gate u_sw_clock_gate (
    .clk         (clk),
    .enable      (sw_clock_on),
    .test_enable (scan_en),
    .gated_clk   (sw_clk)
  );

  // CLAMP ENABLES
  // Each clamp group has its own copy of iso_on, so that no register drives all of the
  // clamps. Synthesis keeps every register, so the copies stay apart.
  for (genvar group = 0; group < CLAMP_GROUPS; group++) begin : g_clamp_pass
    assign clamp_pass[group] = !((iso_on_copy[group] && !scan_en) || rail_off);
  end
  assign sw_rst = sw_reset_on;
  assign pwr_sw_off_ack = ack;
  assign upper_stop = domain_stopped;
  assign upper_off = domain_stopped;
  assign power_status = {ack, req_sync, sw_clock_on, sw_reset_on, iso_on};

endmodule
