// ----------------------------------------------------------------------------
// xcheck_bad.v    netlist that must fail the four-state check
// ----------------------------------------------------------------------------

// pool_tvalid comes from a flop that no reset reaches, so it stays unknown.
module erigeron_roi (clk, rst_n, ring_clk, ring_rst_n, rpn_tdata, rpn_tvalid, rpn_tuser, rpn_tlast,
  rpn_tready, fill_tdata, fill_tvalid, fill_tuser, fill_tlast, fill_tready, pool_tdata, pool_tvalid,
  pool_tuser, pool_tlast, pool_tready, ring_in_valid, ring_in_data, ring_out_valid, ring_out_data,
  scan_en, scan_in, scan_out);
  input clk, rst_n, ring_clk, ring_rst_n;
  input [63:0] rpn_tdata;
  input rpn_tvalid, rpn_tuser, rpn_tlast;
  output rpn_tready;
  input [127:0] fill_tdata;
  input fill_tvalid;
  input [5:0] fill_tuser;
  input fill_tlast;
  output fill_tready;
  output [63:0] pool_tdata;
  output pool_tvalid, pool_tuser, pool_tlast;
  input pool_tready;
  input ring_in_valid;
  input [7:0] ring_in_data;
  output ring_out_valid;
  output [7:0] ring_out_data;
  input scan_en;
  input [15:0] scan_in;
  output [15:0] scan_out;
  wire held;

  TIELOx1_ASAP7_75t_L u_tie_0 (.L(rpn_tready));
  TIELOx1_ASAP7_75t_L u_tie_1 (.L(fill_tready));
  TIELOx1_ASAP7_75t_L u_tie_2 (.L(ring_out_valid));
  DFFHQNx1_ASAP7_75t_L u_valid (.CLK(clk), .D(held), .QN(held));
  INVx1_ASAP7_75t_L u_out (.A(held), .Y(pool_tvalid));
  assign scan_out = 16'd0;
  assign pool_tdata = 64'd0;
  assign pool_tuser = 1'b0;
  assign pool_tlast = 1'b0;
  assign ring_out_data = 8'd0;
endmodule
