// ----------------------------------------------------------------------------
// roi_reset_sync.sv    reset synchronizer, asynchronous low input
// ----------------------------------------------------------------------------

module roi_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset_out
);

  logic stage_0;
  logic stage_1;

  // Assertion is synchronous too: the reset is held for many cycles, and every flop in the block
  // takes its reset synchronously, so the clock must run while reset_n_in is low.
  always_ff @(posedge clk) begin
    stage_0 <= ~reset_n_in;
    stage_1 <= stage_0;
  end

  assign reset_out = stage_1;

endmodule
