// Core-side engine registers STATUS, ERROR, DISCARDS and PU_COUNT.
module mvr_engine_registers (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // ACCESS
  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [1:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_done,
  output logic [31:0] reg_rdata,

  // EVENTS
  input  logic [3:0]  status,
  input  logic [3:0]  error_set,
  input  logic        discard,
  input  logic        pu_record
);

  localparam logic [1:0] ADDR_STATUS   = 2'd0;
  localparam logic [1:0] ADDR_ERROR    = 2'd1;
  localparam logic [1:0] ADDR_DISCARDS = 2'd2;
  localparam logic [1:0] ADDR_PU_COUNT = 2'd3;

  logic [3:0]  error_bits;
  logic [15:0] discards;
  logic [31:0] pu_count;

  logic write_error;
  logic write_count;

  assign write_error = reg_valid && reg_write && (reg_addr == ADDR_ERROR);
  assign write_count = reg_valid && reg_write && (reg_addr == ADDR_PU_COUNT);

  // ERROR, hardware set wins over the clear
  always_ff @(posedge clk) begin
    if (rst) begin
      error_bits <= '0;
    end else begin
      error_bits <= (error_bits & ~(write_error ? reg_wdata[3:0] : 4'd0)) | error_set;
    end
  end

  // DISCARDS
  always_ff @(posedge clk) begin
    if (rst) begin
      discards <= '0;
    end else if (discard && (discards != 16'hffff)) begin
      discards <= discards + 16'd1;
    end
  end

  // PU_COUNT, a write wins over the increment
  always_ff @(posedge clk) begin
    if (rst) begin
      pu_count <= '0;
    end else if (write_count) begin
      pu_count <= reg_wdata;
    end else if (pu_record) begin
      pu_count <= pu_count + 32'd1;
    end
  end

  // READ
  // The read data changes only in reset and on an access, so it loads under its own gate.
  logic rdata_clk;

  mvr_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (rst || reg_valid),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      reg_done <= 1'b0;
    end else begin
      reg_done <= reg_valid;
    end
  end

  always_ff @(posedge rdata_clk) begin
    if (rst) begin
      reg_rdata <= '0;
    end else begin
      if (reg_valid && !reg_write) begin
        case (reg_addr)
          ADDR_STATUS:   reg_rdata <= {28'd0, status};
          ADDR_ERROR:    reg_rdata <= {28'd0, error_bits};
          ADDR_DISCARDS: reg_rdata <= {16'd0, discards};
          ADDR_PU_COUNT: reg_rdata <= pu_count;
          default:       reg_rdata <= '0;
        endcase
      end else if (reg_valid) begin
        reg_rdata <= '0;
      end
    end
  end

endmodule
