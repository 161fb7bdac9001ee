// ----------------------------------------------------------------------------
// roi_regfile_64x64.sv    two-port 64x64 register file macro wrapper
// ----------------------------------------------------------------------------

module roi_regfile_64x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data
);

  // Port clock gates
  // Each port samples its pins only on an enabled edge and the read port holds its data, so
  // each port clock toggles only with its own enable. Each gate drives a macro clock pin, so it
  // is the macro clock gate (roi_macro_clock_gate).
  logic read_clk;
  logic write_clk;

  roi_macro_clock_gate u_gate_read (
    .clk       (clk),
    .enable    (read_enable),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  roi_macro_clock_gate u_gate_write (
    .clk       (clk),
    .enable    (write_enable),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  // Whole words only: every mask bit set
  fakeregfile_64x64 u_ram (
    .rclk      (read_clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wclk      (write_clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}})
  );

endmodule
