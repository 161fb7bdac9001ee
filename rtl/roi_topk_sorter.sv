// ----------------------------------------------------------------------------
// roi_topk_sorter.sv    64-entry insertion sorter with head pop
// ----------------------------------------------------------------------------

module roi_topk_sorter
  import roi_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,

  input  logic                decode_insert_valid,
  input  logic [KEY_BITS-1:0] decode_insert_key,
  input  logic                order_insert_valid,
  input  logic [KEY_BITS-1:0] order_insert_key,
  input  logic                pop,
  input  logic                clear,

  output logic [6:0]          count,
  output logic                full,
  output logic [KEY_BITS-1:0] lowest_key,
  output logic                head_valid,
  output logic [KEY_BITS-1:0] head_key,
  output logic [TAG_BITS-1:0] head_tag,
  output logic                insert_done,
  output logic                insert_accepted,
  output logic [TAG_BITS-1:0] insert_tag
);

  localparam int GROUP_SIZE  = 16;
  localparam int GROUP_COUNT = SORT_ENTRIES / GROUP_SIZE;
  localparam int LAST        = SORT_ENTRIES - 1;

  logic                reset_q;
  logic                insert_valid;
  logic [KEY_BITS-1:0] insert_key;
  logic                insert_q;
  logic                pop_q;
  logic                clear_q;
  logic [6:0]          count_q;
  logic [TAG_BITS-1:0] new_tag;
  logic                insert_dropped;
  logic                pop_next;
  logic                clear_next;
  logic                done_next;
  logic                unit_enable;
  logic                clk_unit;

  logic [KEY_BITS-1:0] entry_key     [SORT_ENTRIES];
  logic [TAG_BITS-1:0] entry_tag     [SORT_ENTRIES];
  logic                entry_valid   [SORT_ENTRIES];
  logic                greater_equal [SORT_ENTRIES];

  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  // ==========================================================================
  // Unit clock gate
  // ==========================================================================

  assign unit_enable = reset_q
                     | pop
                     | pop_q
                     | clear
                     | clear_q
                     | insert_q
                     | insert_done;

  roi_clock_gate u_gate_unit (
    .clk      (clk),
    .enable   (unit_enable),
    .scan_en  (scan_en),
    .gated_clk(clk_unit)
  );

  // ==========================================================================
  // Insert request
  // ==========================================================================

  // The two key sources are used in different phases of a frame.
  assign insert_valid = decode_insert_valid | order_insert_valid;
  assign insert_key   = order_insert_valid ? order_insert_key : decode_insert_key;

  // Requests are registered, so the 64-entry fanout starts at a flop. The
  // insert request stays on clk, since its input path is too close to the
  // setup limit for the unit gate.
  always_ff @(posedge clk) begin
    if (reset_q) begin
      insert_q <= 1'b0;
    end else begin
      insert_q <= insert_valid;
    end
  end

  assign pop_next   = reset_q ? 1'b0 : pop;
  assign clear_next = reset_q ? 1'b0 : clear;

  always_ff @(posedge clk_unit) begin
    pop_q   <= pop_next;
    clear_q <= clear_next;
  end

  assign full           = count_q[6];
  assign new_tag        = full ? entry_tag[LAST] : count_q[TAG_BITS-1:0];
  assign insert_dropped = full & greater_equal[LAST];

  // ==========================================================================
  // Entry groups
  // ==========================================================================

  for (genvar g = 0; g < GROUP_COUNT; g++) begin : g_group
    localparam int FIRST = g * GROUP_SIZE;

    logic                clk_key;
    logic                clk_entries;
    logic [KEY_BITS-1:0] new_key_q;
    logic                key_enable;
    logic                group_enable;
    logic                group_reached;

    // The copy loads only when the group can hold entries in the next cycle,
    // which needs at least 16 g - 1 entries now (one insert may be completing).
    if (g == 0) begin : g_key_first
      assign key_enable = insert_valid;
    end else begin : g_key_next
      assign key_enable = insert_valid & entry_valid[FIRST-2];
    end

    // broadcast copy at the group
    roi_clock_gate u_gate_key (
      .clk      (clk),
      .enable   (key_enable),
      .scan_en  (scan_en),
      .gated_clk(clk_key)
    );

    always_ff @(posedge clk_key) begin
      new_key_q <= insert_key;
    end

    // An insert changes the group only when the new key lands at or above its
    // last entry and the entries above the group are all valid.
    if (g == 0) begin : g_reach_first
      assign group_reached = 1'b1;
    end else begin : g_reach_next
      assign group_reached = entry_valid[FIRST-1];
    end

    assign group_enable = reset_q
                        | clear_q
                        | (pop_q & entry_valid[FIRST])
                        | (insert_q & group_reached & ~greater_equal[FIRST+GROUP_SIZE-1]);

    roi_clock_gate u_gate_entries (
      .clk      (clk),
      .enable   (group_enable),
      .scan_en  (scan_en),
      .gated_clk(clk_entries)
    );

    for (genvar e = 0; e < GROUP_SIZE; e++) begin : g_entry
      localparam int I = FIRST + e;

      logic                above_ge;
      logic                take_new;
      logic [KEY_BITS-1:0] below_key;
      logic [TAG_BITS-1:0] below_tag;
      logic                below_valid;
      logic [KEY_BITS-1:0] above_key;
      logic [TAG_BITS-1:0] above_tag;
      logic                above_valid;
      logic [KEY_BITS-1:0] key_q;
      logic [TAG_BITS-1:0] tag_q;
      logic                valid_q;

      assign entry_key[I]   = key_q;
      assign entry_tag[I]   = tag_q;
      assign entry_valid[I] = valid_q;

      assign greater_equal[I] = valid_q & (key_q >= new_key_q);

      // neighbors
      if (I == 0) begin : g_top
        assign above_ge    = 1'b1;
        assign above_key   = '0;
        assign above_tag   = '0;
        assign above_valid = 1'b0;
      end else begin : g_inner_top
        assign above_ge    = greater_equal[I-1];
        assign above_key   = entry_key[I-1];
        assign above_tag   = entry_tag[I-1];
        assign above_valid = entry_valid[I-1];
      end

      if (I == LAST) begin : g_bottom
        assign below_key   = entry_key[I];
        assign below_tag   = entry_tag[I];
        assign below_valid = 1'b0;
      end else begin : g_inner_bottom
        assign below_key   = entry_key[I+1];
        assign below_tag   = entry_tag[I+1];
        assign below_valid = entry_valid[I+1];
      end

      assign take_new = above_ge;

      // valid bit
      always_ff @(posedge clk_entries) begin
        if (reset_q || clear_q) begin
          valid_q <= 1'b0;
        end else if (pop_q) begin
          valid_q <= below_valid;
        end else if (insert_q && !greater_equal[I]) begin
          valid_q <= take_new | above_valid;
        end
      end

      // key and tag
      always_ff @(posedge clk_entries) begin
        if (pop_q) begin
          key_q <= below_key;
          tag_q <= below_tag;
        end else if (insert_q && !greater_equal[I]) begin
          if (take_new) begin
            key_q <= new_key_q;
            tag_q <= new_tag;
          end else begin
            key_q <= above_key;
            tag_q <= above_tag;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Count and insert result
  // ==========================================================================

  always_ff @(posedge clk_unit) begin
    if (reset_q || clear_q) begin
      count_q <= '0;
    end else if (pop_q && count_q != 7'd0) begin
      count_q <= count_q - 7'd1;
    end else if (insert_q && !full) begin
      count_q <= count_q + 7'd1;
    end
  end

  assign done_next = reset_q ? 1'b0 : insert_q;

  always_ff @(posedge clk_unit) begin
    insert_done <= done_next;
  end

  always_ff @(posedge clk) begin
    insert_accepted <= ~insert_dropped;
    insert_tag      <= new_tag;
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  assign count      = count_q;
  assign lowest_key = entry_key[LAST];
  assign head_valid = entry_valid[0];
  assign head_key   = entry_key[0];
  assign head_tag   = entry_tag[0];

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      assert (!(decode_insert_valid && order_insert_valid));
      assert (!(insert_q && (pop_q || clear_q)));
      assert (head_valid == (count_q != 7'd0));
      assert (entry_valid[LAST] == full);
    end
  end

  assert property (@(posedge clk) unit_enable || ({pop_next, clear_next, done_next} == {pop_q, clear_q, insert_done}));

endmodule
