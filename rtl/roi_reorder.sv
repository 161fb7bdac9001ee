// ----------------------------------------------------------------------------
// roi_reorder.sv    four-entry queue of one slot, tagged by bin and row
// ----------------------------------------------------------------------------

module roi_reorder
  import roi_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_en,

  input  logic                          sample_valid,
  input  logic                          sample_descriptor,
  input  logic [SLOT_CHANNELS-1:0][9:0] sample_value,
  input  logic [5:0]                    sample_bin,
  input  logic                          sample_row,
  input  logic [3:0]                    sample_lanes,
  input  logic [4:0]                    sample_stamp,
  input  logic                          sample_waited,

  output logic                          head_valid,
  output logic                          head_descriptor,
  output logic [SLOT_CHANNELS-1:0][9:0] head_value,
  output logic [5:0]                    head_bin,
  output logic                          head_row,
  output logic [3:0]                    head_lanes,
  output logic [4:0]                    head_stamp,
  output logic                          head_waited,
  input  logic                          head_take
);

  localparam int ENTRIES = 4;

  typedef struct packed {
    logic                          descriptor;
    logic [SLOT_CHANNELS-1:0][9:0] value;
    logic [5:0]                    bin;
    logic                          row;
    logic [3:0]                    lanes;
    logic [4:0]                    stamp;
    logic                          waited;
  } entry_t;

  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  // ==========================================================================
  // Pointers
  // ==========================================================================

  logic [1:0] read_pointer;
  logic [1:0] write_pointer;
  logic [2:0] count;
  logic       empty;
  logic       push;
  logic       pop;

  // An empty queue passes the arriving sample straight to its head.
  assign empty = (count == 3'd0);
  assign pop   = head_take & ~empty;
  assign push  = sample_valid & ~(empty & head_take);

  always_ff @(posedge clk) begin
    if (reset_q) begin
      read_pointer  <= '0;
      write_pointer <= '0;
      count         <= '0;
    end else begin
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      count <= count + 3'(push) - 3'(pop);
    end
  end

  // ==========================================================================
  // Entries
  // ==========================================================================

  entry_t                    arriving;
  entry_t [ENTRIES-1:0]      entry;

  assign arriving = {sample_descriptor, sample_value, sample_bin, sample_row, sample_lanes, sample_stamp, sample_waited};

  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    logic clk_entry;

    roi_clock_gate u_gate_entry (
      .clk       (clk),
      .enable    (push & (write_pointer == 2'(index))),
      .scan_en   (scan_en),
      .gated_clk (clk_entry)
    );

    entry_t stored;

    always_ff @(posedge clk_entry) begin
      stored <= arriving;
    end

    assign entry[index] = stored;
  end

  // ==========================================================================
  // Head
  // ==========================================================================

  entry_t head;

  assign head            = empty ? arriving : entry[read_pointer];
  assign head_valid      = ~empty | sample_valid;
  assign head_descriptor = head.descriptor;
  assign head_value      = head.value;
  assign head_bin        = head.bin;
  assign head_row        = head.row;
  assign head_lanes      = head.lanes;
  assign head_stamp      = head.stamp;
  assign head_waited     = head.waited;

  // ==========================================================================
  // Assertions
  // ==========================================================================

  assert property (@(posedge clk) disable iff (reset_q) ~head_take | head_valid);
  assert property (@(posedge clk) disable iff (reset_q) ~(count == 3'(ENTRIES)) | (pop | ~push));

endmodule
