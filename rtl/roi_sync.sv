// ----------------------------------------------------------------------------
// roi_sync.sv    two-flop synchronizer, one per bit
// ----------------------------------------------------------------------------

module roi_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             reset,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] stage_0;
  logic [WIDTH-1:0] stage_1;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_0 <= '0;
      stage_1 <= '0;
    end else begin
      stage_0 <= data_in;
      stage_1 <= stage_0;
    end
  end

  assign data_out = stage_1;

endmodule
