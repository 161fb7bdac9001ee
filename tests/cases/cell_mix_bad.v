// ----------------------------------------------------------------------------
// cell_mix_bad.v    netlist that must fail the cell-mix check
// ----------------------------------------------------------------------------

// Two of four flops sit behind the clock gate, and three of six cells are
// SLVT, so both shares miss their limits.
module erigeron_roi (clk, d, q);
  input clk;
  input d;
  output q;
  wire clk_gated, clk_buffered, n1, n2, n3;

  ICGx1_ASAP7_75t_L u_gate (.CLK(clk), .ENA(d), .SE(1'b0), .GCLK(clk_gated));
  BUFx2_ASAP7_75t_SL u_buffer (.A(clk_gated), .Y(clk_buffered));
  DFFHQNx1_ASAP7_75t_L u_flop_0 (.CLK(clk_buffered), .D(d), .QN(n1));
  DFFHQNx1_ASAP7_75t_L u_flop_1 (.CLK(clk_gated), .D(n1), .QN(n2));
  DFFHQNx1_ASAP7_75t_SL u_flop_2 (.CLK(clk), .D(n2), .QN(n3));
  DFFHQNx1_ASAP7_75t_SL u_flop_3 (.CLK(clk), .D(n3), .QN(q));
  TAPCELL_ASAP7_75t_L u_tap ();
endmodule
