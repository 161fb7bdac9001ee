// ----------------------------------------------------------------------------
// roi_crossbar.sv    registered bank-to-slot network
// ----------------------------------------------------------------------------

module roi_crossbar
  import roi_pkg::*;
(
  input  logic                                         clk,
  input  logic                                         reset,
  input  logic                                         scan_en,

  input  logic [BANKS-1:0][WORD_BITS-1:0]              bank_read_data,

  input  logic [SLOTS-1:0]                             select_valid,
  input  logic [SLOTS-1:0]                             select_descriptor,
  input  logic [SLOTS-1:0][3:0][2:0]                   select_bank,
  input  logic [SLOTS-1:0][7:0]                        select_fraction_x,
  input  logic [SLOTS-1:0][7:0]                        select_fraction_y,
  input  logic [SLOTS-1:0][5:0]                        select_bin,
  input  logic [SLOTS-1:0]                             select_row,
  input  logic [SLOTS-1:0][3:0]                        select_lanes,
  input  logic [SLOTS-1:0][4:0]                        select_stamp,
  input  logic [SLOTS-1:0]                             select_waited,

  output logic [SLOTS-1:0]                             slot_valid,
  output logic [SLOTS-1:0]                             slot_descriptor,
  output logic [SLOTS-1:0][3:0][WORD_BITS-1:0]         slot_neighbor,
  output logic [SLOTS-1:0][SLOT_CHANNELS-1:0][7:0]     slot_fraction_x,
  output logic [SLOTS-1:0][7:0]                        slot_fraction_y,
  output logic [SLOTS-1:0][5:0]                        slot_bin,
  output logic [SLOTS-1:0]                             slot_row,
  output logic [SLOTS-1:0][3:0]                        slot_lanes,
  output logic [SLOTS-1:0][4:0]                        slot_stamp,
  output logic [SLOTS-1:0]                             slot_waited
);

  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  // Unit clock gate

  logic unit_enable;
  logic clk_unit;

  roi_clock_gate u_gate_unit (
    .clk       (clk),
    .enable    (unit_enable),
    .scan_en   (scan_en),
    .gated_clk (clk_unit)
  );

  assign unit_enable = select_valid[0]
                       | select_valid[1]
                       | slot_valid[0]
                       | slot_valid[1]
                       | reset_q;

  always_ff @(posedge clk_unit) begin
    if (reset_q) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= select_valid;
    end
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot

    // Sideband register

    logic clk_tag;

    roi_clock_gate u_gate_tag (
      .clk       (clk_unit),
      .enable    (select_valid[slot]),
      .scan_en   (scan_en),
      .gated_clk (clk_tag)
    );

    logic       descriptor;
    logic [7:0] fraction_y;
    logic [5:0] bin;
    logic       row;
    logic [3:0] lanes;
    logic [4:0] stamp;
    logic       waited;

    always_ff @(posedge clk_tag) begin
      descriptor <= select_descriptor[slot];
      fraction_y <= select_fraction_y[slot];
      bin        <= select_bin[slot];
      row        <= select_row[slot];
      lanes      <= select_lanes[slot];
      stamp      <= select_stamp[slot];
      waited     <= select_waited[slot];
    end

    assign slot_descriptor[slot] = descriptor;
    assign slot_fraction_y[slot] = fraction_y;
    assign slot_bin[slot]        = bin;
    assign slot_row[slot]        = row;
    assign slot_lanes[slot]      = lanes;
    assign slot_stamp[slot]      = stamp;
    assign slot_waited[slot]     = waited;

    // Bank to neighbor selection

    logic [3:0][WORD_BITS-1:0] routed;

    for (genvar neighbor = 0; neighbor < 4; neighbor++) begin : g_neighbor
      assign routed[neighbor] = bank_read_data[select_bank[slot][neighbor]];
    end

    // Neighbor registers, one gate per lane

    for (genvar lane = 0; lane < SLOT_CHANNELS; lane++) begin : g_lane
      logic active;
      logic clk_lane;

      assign active = select_valid[slot] & (4'(lane) < select_lanes[slot]);

      roi_clock_gate u_gate_lane (
        .clk       (clk_unit),
        .enable    (active),
        .scan_en   (scan_en),
        .gated_clk (clk_lane)
      );

      logic [3:0][7:0] lane_word;
      logic [7:0]      lane_fraction_x;

      // Each lane gets its own copy of the column fraction, which would
      // otherwise fan out to the sixteen horizontal multipliers of the slot.
      always_ff @(posedge clk_lane) begin
        lane_word       <= {routed[3][8*lane +: 8], routed[2][8*lane +: 8], routed[1][8*lane +: 8], routed[0][8*lane +: 8]};
        lane_fraction_x <= select_fraction_x[slot];
      end

      assign slot_fraction_x[slot][lane] = lane_fraction_x;

      for (genvar neighbor = 0; neighbor < 4; neighbor++) begin : g_word
        assign slot_neighbor[slot][neighbor][8*lane +: 8] = lane_word[neighbor];
      end
    end

  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // Slot valids change only while the unit clock runs
  assert property (@(posedge clk) ((reset_q ? '0 : select_valid) == slot_valid) | unit_enable);

endmodule
