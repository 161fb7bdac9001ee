// ----------------------------------------------------------------------------
// roi_macro_clock_gate.sv    clock gate wrapper for a macro clock pin
// ----------------------------------------------------------------------------

// An ICGx1 drives a bank SRAM's or a register file's clock pin at 310 to
// 360 ps of slew at SS even from a few microns away, against a limit of
// 320 ps, so the gate of a macro clock is the next size up.
module roi_macro_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  ICGx2_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
