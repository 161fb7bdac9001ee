// ----------------------------------------------------------------------------
// roi_sram_256x64.sv    single-port 256x64 SRAM macro wrapper
// ----------------------------------------------------------------------------

module roi_sram_256x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  // Macro clock gate
  // The macro samples its pins only on an enabled edge and holds its read data, so its clock
  // pin toggles only with the chip enable.
  logic ram_clk;

  roi_macro_clock_gate u_gate_ram (
    .clk       (clk),
    .enable    (enable),
    .scan_en   (scan_en),
    .gated_clk (ram_clk)
  );

  fakeram_256x64 u_ram (
    .clk     (ram_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
