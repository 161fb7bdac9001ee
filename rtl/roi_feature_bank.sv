// ----------------------------------------------------------------------------
// roi_feature_bank.sv    address, write data and read data registers of one bank
// ----------------------------------------------------------------------------

module roi_feature_bank
  import roi_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,

  input  logic                 request_enable,
  input  logic                 request_write,
  input  logic [ADDR_BITS-1:0] request_address,
  input  logic [WORD_BITS-1:0] request_write_data,

  output logic                 ram_enable,
  output logic                 ram_write,
  output logic [ADDR_BITS-1:0] ram_address,
  output logic [WORD_BITS-1:0] ram_write_data,
  input  logic [WORD_BITS-1:0] ram_read_data,

  output logic [WORD_BITS-1:0] read_data,
  output logic                 ram_clock
);

  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  // ==========================================================================
  // Unit clock gate
  // ==========================================================================

  // The bank's clock runs only while a request, an access or a read is in flight. The
  // control registers load on this clock directly, since their enable is the same.
  logic read_pending;
  logic unit_enable;
  logic clk_unit;

  assign unit_enable = request_enable
                     | ram_enable
                     | read_pending
                     | reset_q;

  roi_clock_gate u_gate_unit (
    .clk       (clk),
    .enable    (unit_enable),
    .scan_en   (scan_en),
    .gated_clk (clk_unit)
  );

  assign ram_clock = clk_unit;

  // ==========================================================================
  // Enable and write, cycle 0
  // ==========================================================================

  always_ff @(posedge clk_unit) begin
    if (reset_q) begin
      ram_enable   <= 1'b0;
      ram_write    <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      ram_enable   <= request_enable;
      ram_write    <= request_enable & request_write;
      read_pending <= ram_enable & ~ram_write;
    end
  end

  // ==========================================================================
  // Address and write data, cycle 0
  // ==========================================================================

  logic clk_address;
  logic clk_write_data;

  roi_clock_gate u_gate_address (
    .clk       (clk_unit),
    .enable    (request_enable),
    .scan_en   (scan_en),
    .gated_clk (clk_address)
  );

  roi_clock_gate u_gate_write_data (
    .clk       (clk_unit),
    .enable    (request_enable & request_write),
    .scan_en   (scan_en),
    .gated_clk (clk_write_data)
  );

  always_ff @(posedge clk_address) begin
    ram_address <= request_address;
  end

  always_ff @(posedge clk_write_data) begin
    ram_write_data <= request_write_data;
  end

  // ==========================================================================
  // Read data, cycle 2
  // ==========================================================================

  logic clk_read_data;

  roi_clock_gate u_gate_read_data (
    .clk       (clk_unit),
    .enable    (read_pending),
    .scan_en   (scan_en),
    .gated_clk (clk_read_data)
  );

  always_ff @(posedge clk_read_data) begin
    read_data <= ram_read_data;
  end

endmodule
