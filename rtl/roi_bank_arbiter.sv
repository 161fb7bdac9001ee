// ----------------------------------------------------------------------------
// roi_bank_arbiter.sv    word merging, conflict hold, refill write priority
// ----------------------------------------------------------------------------

module roi_bank_arbiter
  import roi_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic                                  scan_en,

  input  logic                                  pair_valid,
  output logic                                  pair_ready,
  input  logic                                  pair_descriptor,
  input  logic [SLOTS-1:0][3:0][2:0]            pair_bank,
  input  logic [SLOTS-1:0][3:0][ADDR_BITS-1:0]  pair_address,
  input  logic [SLOTS-1:0][7:0]                 pair_fraction_x,
  input  logic [7:0]                            pair_fraction_y,
  input  logic [5:0]                            pair_bin,
  input  logic                                  pair_row,
  input  logic [3:0]                            pair_lanes,
  output logic                                  last_issued,

  input  logic                                  fill_write_valid,
  input  logic [2:0]                            fill_write_bank,
  input  logic [ADDR_BITS-1:0]                  fill_write_address,
  input  logic [2*WORD_BITS-1:0]                fill_write_data,

  output logic [BANKS-1:0]                      bank_enable,
  output logic [BANKS-1:0]                      bank_write,
  output logic [BANKS-1:0][ADDR_BITS-1:0]       bank_address,
  output logic [BANKS-1:0][WORD_BITS-1:0]       bank_write_data,

  output logic [SLOTS-1:0]                      select_valid,
  output logic [SLOTS-1:0]                      select_descriptor,
  output logic [SLOTS-1:0][3:0][2:0]            select_bank,
  output logic [SLOTS-1:0][7:0]                 select_fraction_x,
  output logic [SLOTS-1:0][7:0]                 select_fraction_y,
  output logic [SLOTS-1:0][5:0]                 select_bin,
  output logic [SLOTS-1:0]                      select_row,
  output logic [SLOTS-1:0][3:0]                 select_lanes,
  output logic [SLOTS-1:0][4:0]                 select_stamp,
  output logic [SLOTS-1:0]                      select_waited,

  output logic [4:0]                            issue_time
);

  localparam int ROUTE_STAGES = 3;

  typedef struct packed {
    logic            descriptor;
    logic [3:0][2:0] bank;
    logic [7:0]      fraction_x;
    logic [7:0]      fraction_y;
    logic [5:0]      bin;
    logic            row;
    logic [3:0]      lanes;
    logic [4:0]      stamp;
    logic            waited;
  } route_t;

  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  // ==========================================================================
  // Unit clock gate
  // ==========================================================================

  logic unit_enable;
  logic clk_unit;

  roi_clock_gate u_gate_unit (
    .clk       (clk),
    .enable    (unit_enable),
    .scan_en   (scan_en),
    .gated_clk (clk_unit)
  );

  // ==========================================================================
  // Word merge and conflict test
  // ==========================================================================

  logic [SLOTS-1:0][BANKS-1:0]                need;
  logic [SLOTS-1:0][BANKS-1:0][ADDR_BITS-1:0] word_address;
  logic [BANKS-1:0]                           bank_conflict;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_word
    for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
      logic [3:0] hit;

      for (genvar neighbor = 0; neighbor < 4; neighbor++) begin : g_neighbor
        assign hit[neighbor] = pair_bank[slot][neighbor] == 3'(bank);
      end

      assign need[slot][bank]         = |hit;
      assign word_address[slot][bank] = ({ADDR_BITS{hit[0]}} & pair_address[slot][0])
                                        | ({ADDR_BITS{hit[1]}} & pair_address[slot][1])
                                        | ({ADDR_BITS{hit[2]}} & pair_address[slot][2])
                                        | ({ADDR_BITS{hit[3]}} & pair_address[slot][3]);
    end
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_conflict
    assign bank_conflict[bank] = need[0][bank] & need[1][bank] & (word_address[0][bank] != word_address[1][bank]);
  end

  // ==========================================================================
  // Pair register
  // ==========================================================================

  logic                                       held_valid;
  logic                                       held_slot;
  logic                                       held_waited;
  logic                                       held_descriptor;
  logic [SLOTS-1:0][BANKS-1:0]                held_need;
  logic [SLOTS-1:0][BANKS-1:0][ADDR_BITS-1:0] held_address;
  logic                                       held_conflict;
  logic [SLOTS-1:0][3:0][2:0]                 held_bank;
  logic [SLOTS-1:0][7:0]                      held_fraction_x;
  logic [7:0]                                 held_fraction_y;
  logic [5:0]                                 held_bin;
  logic                                       held_row;
  logic [3:0]                                 held_lanes;

  logic pair_load;
  logic pair_done;

  assign pair_ready = ~held_valid | pair_done;
  assign pair_load  = pair_valid & pair_ready;

  logic clk_pair;

  roi_clock_gate u_gate_pair (
    .clk       (clk_unit),
    .enable    (pair_load),
    .scan_en   (scan_en),
    .gated_clk (clk_pair)
  );

  always_ff @(posedge clk_pair) begin
    held_descriptor <= pair_descriptor;
    held_need       <= need;
    held_address    <= word_address;
    held_conflict   <= |bank_conflict;
    held_bank       <= pair_bank;
    held_fraction_x <= pair_fraction_x;
    held_fraction_y <= pair_fraction_y;
    held_bin        <= pair_bin;
    held_row        <= pair_row;
    held_lanes      <= pair_lanes;
  end

  // ==========================================================================
  // Issue decision
  // ==========================================================================

  logic [BANKS-1:0] fill_banks;
  logic             fill_block_even;
  logic             fill_block_odd;
  logic [SLOTS-1:0] issue;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      fill_banks[bank] = fill_write_valid & (fill_write_bank[2:1] == 2'(bank >> 1));
    end
  end

  assign fill_block_even = |(held_need[0] & fill_banks);
  assign fill_block_odd  = |(held_need[1] & fill_banks);

  // Slot 1 of a split pair issues alone, after slot 0, before the next pair.
  assign issue[0]  = held_valid & ~held_slot & ~fill_block_even;
  assign issue[1]  = held_valid & ~fill_block_odd & (held_slot | (~fill_block_even & ~held_conflict));
  assign pair_done = issue[1];

  assign last_issued = pair_done & held_row & (held_bin == 6'd48);

  always_ff @(posedge clk_unit) begin
    if (reset_q) begin
      held_valid  <= 1'b0;
      held_slot   <= 1'b0;
      held_waited <= 1'b0;
    end else begin
      if (pair_ready) begin
        held_valid <= pair_valid;
      end
      if (pair_done) begin
        held_slot <= 1'b0;
      end else if (issue[0]) begin
        held_slot <= 1'b1;
      end
      if (pair_ready) begin
        held_waited <= 1'b0;
      end else begin
        held_waited <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Bank requests
  // ==========================================================================

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_enable[bank] = fill_banks[bank] | (issue[0] & held_need[0][bank]) | (issue[1] & held_need[1][bank]);
      bank_write[bank]  = fill_banks[bank];
      if (fill_banks[bank]) begin
        bank_address[bank] = fill_write_address;
      end else if (issue[0] & held_need[0][bank]) begin
        bank_address[bank] = held_address[0][bank];
      end else begin
        bank_address[bank] = held_address[1][bank];
      end
      bank_write_data[bank] = fill_write_data[WORD_BITS*(bank % 2) +: WORD_BITS];
    end
  end

  // ==========================================================================
  // Issue stamp, used by the latency assertion only
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset_q) begin
      issue_time <= '0;
    end else begin
      issue_time <= issue_time + 5'd1;
    end
  end

  // ==========================================================================
  // Select delay line, cycles 0 to 2
  // ==========================================================================

  route_t [SLOTS-1:0] route_issue;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_route_issue
    assign route_issue[slot] = {held_descriptor,
                                held_bank[slot],
                                held_fraction_x[slot],
                                held_fraction_y,
                                held_bin,
                                held_row,
                                held_lanes,
                                issue_time,
                                held_waited | (slot == 0 ? ~issue[1] : held_slot)};
  end

  logic   [ROUTE_STAGES-1:0][SLOTS-1:0] route_valid;
  route_t [ROUTE_STAGES-1:0][SLOTS-1:0] route;

  always_ff @(posedge clk_unit) begin
    if (reset_q) begin
      route_valid <= '0;
    end else begin
      route_valid[0] <= issue;
      for (int stage = 1; stage < ROUTE_STAGES; stage++) begin
        route_valid[stage] <= route_valid[stage-1];
      end
    end
  end

  for (genvar stage = 0; stage < ROUTE_STAGES; stage++) begin : g_stage
    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
      logic   stage_enable;
      route_t stage_input;
      logic   clk_route;

      if (stage == 0) begin : g_first
        assign stage_enable = issue[slot];
        assign stage_input  = route_issue[slot];
      end else begin : g_next
        assign stage_enable = route_valid[stage-1][slot];
        assign stage_input  = route[stage-1][slot];
      end

      roi_clock_gate u_gate_route (
        .clk       (clk_unit),
        .enable    (stage_enable),
        .scan_en   (scan_en),
        .gated_clk (clk_route)
      );

      route_t stored;

      always_ff @(posedge clk_route) begin
        stored <= stage_input;
      end

      assign route[stage][slot] = stored;
    end
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_select
    assign select_valid[slot]      = route_valid[ROUTE_STAGES-1][slot];
    assign select_descriptor[slot] = route[ROUTE_STAGES-1][slot].descriptor;
    assign select_bank[slot]       = route[ROUTE_STAGES-1][slot].bank;
    assign select_fraction_x[slot] = route[ROUTE_STAGES-1][slot].fraction_x;
    assign select_fraction_y[slot] = route[ROUTE_STAGES-1][slot].fraction_y;
    assign select_bin[slot]        = route[ROUTE_STAGES-1][slot].bin;
    assign select_row[slot]        = route[ROUTE_STAGES-1][slot].row;
    assign select_lanes[slot]      = route[ROUTE_STAGES-1][slot].lanes;
    assign select_stamp[slot]      = route[ROUTE_STAGES-1][slot].stamp;
    assign select_waited[slot]     = route[ROUTE_STAGES-1][slot].waited;
  end

  // ==========================================================================
  // Unit clock enable
  // ==========================================================================

  // Every issue needs held_valid, so held_valid covers the first route stage.
  assign unit_enable = pair_load
                       | held_valid
                       | (|route_valid)
                       | reset_q;

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // Neighbors of one slot that share a bank are the same word (edge clamp).
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_check_slot
    for (genvar first = 0; first < 4; first++) begin : g_first
      for (genvar second = first + 1; second < 4; second++) begin : g_second
        assert property (@(posedge clk) disable iff (reset_q)
          ~(pair_valid & (pair_bank[slot][first] == pair_bank[slot][second]))
          | (pair_address[slot][first] == pair_address[slot][second]));
      end
    end
  end

  assert property (@(posedge clk) disable iff (reset_q) ~fill_write_valid | ~fill_write_bank[0]);

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_check_bank
    assert property (@(posedge clk) disable iff (reset_q)
      ~(issue[0] & issue[1] & held_need[0][bank] & held_need[1][bank])
      | (held_address[0][bank] == held_address[1][bank]));
    assert property (@(posedge clk) disable iff (reset_q)
      ~fill_banks[bank] | ~((issue[0] & held_need[0][bank]) | (issue[1] & held_need[1][bank])));
  end

  // Pair state changes only while the unit clock runs
  assert property (@(posedge clk)
    ((reset_q ? 3'b000 : {pair_ready ? pair_valid : held_valid, ~pair_done & (issue[0] | held_slot), ~pair_ready})
     == {held_valid, held_slot, held_waited}) | unit_enable);

  // Route valids change only while the unit clock runs
  assert property (@(posedge clk)
    ((reset_q ? '0 : {route_valid[ROUTE_STAGES-2:0], issue}) == route_valid) | unit_enable);

endmodule
