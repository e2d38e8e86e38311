// Record packer with one SRAM bank for the lower engines and one for the upper engines.
module mvr_record_packer #(
  parameter int NUM_ENGINES = 4
) (
  input  logic                          clk,
  input  logic                          rst_port,
  input  logic                          rst_core,
  input  logic                          scan_en,

  // RECORDS FROM THE ENGINES
  input  logic [NUM_ENGINES-1:0]        eng_rec_valid,
  output logic [NUM_ENGINES-1:0]        eng_rec_ready,
  input  logic [NUM_ENGINES-1:0][127:0] eng_rec_data,

  // OUTPUT PORT
  output logic                          rec_valid,
  input  logic                          rec_ready,
  output logic [127:0]                  rec_data
);

  localparam int HALF = NUM_ENGINES / 2;

  logic [1:0]        bank_valid;
  logic [1:0]        bank_ready;
  logic [1:0][127:0] bank_data;

  // LOWER BANK
  logic         lower_ce;
  logic         lower_we;
  logic [5:0]   lower_addr;
  logic [255:0] lower_wdata;
  logic [255:0] lower_rdata;

  mvr_record_fifo #(
    .NUM_INPUTS (HALF)
  ) u_fifo_lower (
    .clk        (clk),
    .rst        (rst_core),
    .scan_en    (scan_en),
    .rec_valid  (eng_rec_valid[HALF-1:0]),
    .rec_ready  (eng_rec_ready[HALF-1:0]),
    .rec_data   (eng_rec_data[HALF-1:0]),
    .sram_ce    (lower_ce),
    .sram_we    (lower_we),
    .sram_addr  (lower_addr),
    .sram_wdata (lower_wdata),
    .sram_rdata (lower_rdata),
    .out_valid  (bank_valid[0]),
    .out_ready  (bank_ready[0]),
    .out_data   (bank_data[0])
  );

  mvr_sram_64x256 u_bank_lower (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (lower_ce),
    .we      (lower_we),
    .addr    (lower_addr),
    .wdata   (lower_wdata),
    .rdata   (lower_rdata)
  );

  // UPPER BANK
  logic         upper_ce;
  logic         upper_we;
  logic [5:0]   upper_addr;
  logic [255:0] upper_wdata;
  logic [255:0] upper_rdata;

  mvr_record_fifo #(
    .NUM_INPUTS (NUM_ENGINES - HALF)
  ) u_fifo_upper (
    .clk        (clk),
    .rst        (rst_core),
    .scan_en    (scan_en),
    .rec_valid  (eng_rec_valid[NUM_ENGINES-1:HALF]),
    .rec_ready  (eng_rec_ready[NUM_ENGINES-1:HALF]),
    .rec_data   (eng_rec_data[NUM_ENGINES-1:HALF]),
    .sram_ce    (upper_ce),
    .sram_we    (upper_we),
    .sram_addr  (upper_addr),
    .sram_wdata (upper_wdata),
    .sram_rdata (upper_rdata),
    .out_valid  (bank_valid[1]),
    .out_ready  (bank_ready[1]),
    .out_data   (bank_data[1])
  );

  mvr_sram_64x256 u_bank_upper (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (upper_ce),
    .we      (upper_we),
    .addr    (upper_addr),
    .wdata   (upper_wdata),
    .rdata   (upper_rdata)
  );

  // OUTPUT ARBITRATION
  logic [1:0]   bank_grant;
  logic         output_space;
  logic [127:0] output_record;

  mvr_round_robin #(
    .WIDTH (2)
  ) u_arbiter (
    .clk     (clk),
    .rst     (rst_core),
    .request (bank_valid),
    .advance (output_space),
    .grant   (bank_grant)
  );

  assign bank_ready = output_space ? bank_grant : 2'b00;
  assign output_record = bank_grant[1] ? bank_data[1] : bank_data[0];

  // OUTPUT REGISTERS
  mvr_skid #(
    .WIDTH      (128),
    .CLEAR_DATA (1'b1)
  ) u_output_skid (
    .clk       (clk),
    .rst       (rst_port),
    .scan_en   (scan_en),
    .stop      (1'b0),
    .in_valid  (bank_valid != 2'b00),
    .in_ready  (output_space),
    .in_data   (output_record),
    .out_valid (rec_valid),
    .out_ready (rec_ready),
    .out_data  (rec_data)
  );

endmodule
