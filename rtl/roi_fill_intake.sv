// ----------------------------------------------------------------------------
// roi_fill_intake.sv    refill stream slave, map tracking and bank writes
// ----------------------------------------------------------------------------

module roi_fill_intake
  import roi_pkg::*;
(
  input  logic                    clk,
  input  logic                    core_clk,
  input  logic                    reset,
  input  logic                    ring_reset_core,
  input  logic                    scan_en,

  input  logic [SIZE_BITS-1:0]    image_width,
  input  logic [SIZE_BITS-1:0]    image_height,
  input  logic [6:0]              channels,
  input  logic [LEVELS-1:0][3:0]  pitch_log2,

  input  logic [127:0]            fill_tdata,
  input  logic                    fill_tvalid,
  input  logic [5:0]              fill_tuser,
  input  logic                    fill_tlast,
  output logic                    fill_tready,

  input  logic                    list_ready,
  input  logic [FRAME_BITS-1:0]   list_number,
  input  logic                    map_clear,
  input  logic                    band_active,
  input  logic [ROW_BITS-1:0]     band_floor,
  input  logic [ROW_BITS-1:0]     band_top,
  input  logic [ROW_BITS:0]       band_limit,
  output logic                    pair_pool,
  output logic                    pair_abandon,
  output logic                    frame_cut,
  output logic                    map_begin,
  output logic [1:0]              map_level,
  output logic [2:0]              map_group,
  output logic [ROW_BITS-1:0]     map_rows,
  output logic                    map_ended,
  output logic                    frame_end,

  output logic                    fill_write_valid,
  output logic [2:0]              fill_write_bank,
  output logic [ADDR_BITS-1:0]    fill_write_address,
  output logic [127:0]            fill_write_data,

  output logic                    fill_pending,
  output logic                    fill_count_error,
  output logic                    frame_abandoned,
  output logic                    frame_skipped
);

  // ==========================================================================
  // Beat buffer
  // ==========================================================================

  // Three entries, because fill_tready is registered on the free clock and cannot
  // see a pop made on core_clk in the same cycle: the ready term counts the head
  // as still present, and a third entry keeps one beat per cycle flowing.
  localparam int DEPTH     = 3;
  localparam int BEAT_BITS = 135;

  logic                 reset_q;
  logic [1:0]           write_pointer;
  logic                 write_wrap;
  logic [1:0]           read_pointer;
  logic                 read_wrap;
  logic [1:0]           occupancy;
  logic                 push;
  logic                 pop;
  logic [BEAT_BITS-1:0] beat_store [DEPTH];
  logic [6:0]           head;
  logic                 head_valid;
  logic                 head_last;
  logic                 head_map_start;
  logic                 head_frame_start;
  logic [3:0]           head_frame;
  logic                 held;
  logic                 boundary;
  logic                 boundary_next;
  logic                 seen;
  logic [5:0]           seen_user;
  logic [3:0]           seen_distance;
  logic                 start_allow;
  logic                 take_allow;
  logic                 ready_next;
  logic                 buffer_defined;
  logic                 buffer_clear;
  logic                 head_paired;
  logic                 reset_drop;

  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  // Beats kept across a core reset
  // A core reset keeps the buffer, because a frame start taken inside a map
  // before its list is loaded must survive it. Only the frame start that the
  // pairing state has already judged is dropped, in the first reset cycle,
  // together with the rest of its frame by the discard state after the reset.
  // Power-up leaves the buffer undefined, so a ring reset during a core reset
  // empties it instead. The flag is set outside every core reset and cleared
  // once the ring reset is seen inside one, so it describes the present reset
  // only, whatever the order in which the two resets were released before.
  always_ff @(posedge clk) begin
    if (!reset_q) begin
      buffer_defined <= 1'b1;
    end else if (ring_reset_core) begin
      buffer_defined <= 1'b0;
    end
  end

  assign buffer_clear = reset_q && (ring_reset_core || !buffer_defined);

  assign reset_drop = head_paired && (head_valid || push);

  assign push = fill_tvalid & fill_tready;
  assign held = fill_tvalid & ~fill_tready;

  always_comb begin
    if (write_wrap == read_wrap) begin
      occupancy = write_pointer - read_pointer;
    end else begin
      occupancy = write_pointer + 2'd3 - read_pointer;
    end
  end

  // Seen beat
  // A frame start taken before its list is loaded would be lost to a core
  // reset, and fill_tready cannot see the beat that it takes. So after the
  // last beat of a map, and after a reset, each beat is held on the port for a
  // cycle and read there, until a map or frame start has been taken.
  logic seen_clk;

  roi_clock_gate u_gate_seen (
    .clk       (clk),
    .enable    (held),
    .scan_en   (scan_en),
    .gated_clk (seen_clk)
  );

  always_ff @(posedge seen_clk) begin
    seen_user <= fill_tuser;
  end

  // A seen frame start waits on the port for its list. It is taken only into
  // an empty buffer, so the pairing state judges the same beat against the
  // same list in that cycle.
  assign seen_distance = list_number - seen_user[5:2];
  assign start_allow   = seen && list_ready && seen_distance <= 4'd8 && !head_valid;

  // Map boundary and ready
  always_comb begin
    if (push) begin
      boundary_next = fill_tlast | (boundary & ~fill_tuser[0] & ~fill_tuser[1]);
    end else begin
      boundary_next = boundary;
    end
  end

  always_comb begin
    if (held) begin
      take_allow = !fill_tuser[1] || start_allow;
    end else begin
      take_allow = !boundary_next;
    end
  end

  assign ready_next = take_allow && ({1'b0, occupancy} + {2'b0, push}) < 3'd3;

  // Port side on the free clock
  always_ff @(posedge clk) begin
    if (buffer_clear) begin
      write_pointer <= '0;
      write_wrap    <= 1'b0;
    end else if (push) begin
      if (write_pointer == 2'd2) begin
        write_pointer <= '0;
        write_wrap    <= ~write_wrap;
      end else begin
        write_pointer <= write_pointer + 2'd1;
      end
    end

    if (reset_q) begin
      fill_tready <= 1'b0;
      boundary    <= 1'b1;
      seen        <= 1'b0;
    end else begin
      fill_tready <= ready_next;
      boundary    <= boundary_next;
      seen        <= held;
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic                 entry_clk;
    logic [BEAT_BITS-1:0] beat;

    roi_clock_gate u_gate_entry (
      .clk       (clk),
      .enable    (push && write_pointer == 2'(i)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      beat <= {fill_tlast, fill_tuser, fill_tdata};
    end

    assign beat_store[i] = beat;
  end

  assign head = read_pointer == 2'd0 ? beat_store[0][134:128]
              : read_pointer == 2'd1 ? beat_store[1][134:128]
              : beat_store[2][134:128];

  assign head_valid       = occupancy != 2'd0;
  assign head_last        = head[6];
  assign head_frame       = head[5:2];
  assign head_frame_start = head[1];
  assign head_map_start   = head[0];

  // Consumer side on core_clk
  always_ff @(posedge core_clk) begin
    if (buffer_clear) begin
      read_pointer <= '0;
      read_wrap    <= 1'b0;
    end else if (reset_q ? reset_drop : pop) begin
      if (read_pointer == 2'd2) begin
        read_pointer <= '0;
        read_wrap    <= ~read_wrap;
      end else begin
        read_pointer <= read_pointer + 2'd1;
      end
    end
  end

  // ==========================================================================
  // Frame and map control
  // ==========================================================================

  typedef enum logic [2:0] {
    DISCARD,
    BETWEEN,
    PAIR,
    MAP_WAIT,
    OPEN_SIZE,
    OPEN_BAND,
    MAP,
    OVERRUN
  } state_t;

  state_t              state;
  state_t              next_state;
  logic                pooling;
  logic                first_map;
  logic [1:0]          level;
  logic [2:0]          group;
  logic [ROW_BITS-1:0] row;
  logic [7:0]          column;
  logic [ROW_BITS-1:0] last_row;
  logic [7:0]          last_column;
  logic [3:0]          address_shift;
  logic [2:0]          last_group;
  logic                last_map;
  logic                last_beat;
  logic [3:0]          frame_distance;
  logic                in_band;
  logic                hold;
  logic                open_map;
  logic                write;
  logic                map_done;
  logic                count_error;
  logic                between_error;
  logic                pair_skip;
  logic                cut;
  logic                next_valid;
  logic                next_start;
  logic                next_map_start;
  logic [3:0]          next_frame;

  assign last_group     = 3'((channels - 7'd1) >> 3);
  assign last_map       = group == last_group && level == 2'd3;
  assign last_beat      = row == last_row && column == last_column;
  assign frame_distance = list_number - next_frame;

  // Next beat of the stream, in the buffer or seen on the port. A seen beat is
  // only judged here, never popped: the port side takes it.
  assign next_valid     = head_valid | seen;
  assign next_start     = head_valid ? head_frame_start : seen_user[1];
  assign next_map_start = head_valid ? head_map_start : seen_user[0];
  assign next_frame     = head_valid ? head_frame : seen_user[5:2];

  // Row band of the current level
  assign in_band = pooling && band_active && row >= band_floor && row <= band_top;
  assign hold    = in_band && {1'b0, row} >= band_limit;

  // A paired frame start stays first in the stream until its map pops it
  assign head_paired = first_map && (state == MAP_WAIT || state == OPEN_SIZE
                                     || state == OPEN_BAND || state == MAP);

  always_comb begin
    next_state    = state;
    pop           = 1'b0;
    write         = 1'b0;
    open_map      = 1'b0;
    map_done      = 1'b0;
    count_error   = 1'b0;
    between_error = 1'b0;
    pair_pool     = 1'b0;
    pair_skip     = 1'b0;
    pair_abandon  = 1'b0;
    cut           = 1'b0;

    case (state)
      DISCARD: begin
        if (next_valid && next_start) begin
          next_state = PAIR;
        end else if (head_valid) begin
          pop = 1'b1;
        end
      end

      BETWEEN: begin
        if (next_valid && next_start) begin
          next_state = PAIR;
        end else if (head_valid) begin
          pop           = 1'b1;
          between_error = 1'b1;
        end
      end

      PAIR: begin
        if (next_valid && list_ready) begin
          if (frame_distance == 4'd0) begin
            pair_pool  = 1'b1;
            next_state = MAP_WAIT;
          end else if (frame_distance <= 4'd8) begin
            pair_skip  = 1'b1;
            next_state = MAP_WAIT;
          end else begin
            pair_abandon = 1'b1;
          end
        end
      end

      MAP_WAIT: begin
        if (next_valid) begin
          if (next_start && !first_map) begin
            cut        = 1'b1;
            next_state = PAIR;
          end else if (!pooling || map_clear) begin
            open_map   = 1'b1;
            next_state = OPEN_SIZE;
          end
        end
      end

      // Sizes load in OPEN_SIZE and the sequencer loads the band of the new
      // level in OPEN_BAND, so the first beat is judged on the new level's band.
      OPEN_SIZE: begin
        next_state = OPEN_BAND;
      end

      OPEN_BAND: begin
        next_state = MAP;
      end

      MAP: begin
        if (next_valid && next_start && !first_map) begin
          cut        = 1'b1;
          next_state = PAIR;
        end else if (head_valid && !hold) begin
          pop   = 1'b1;
          write = in_band;
          if (last_beat || head_last) begin
            map_done    = 1'b1;
            count_error = last_beat != head_last;
            if (last_map) begin
              next_state = BETWEEN;
            end else if (last_beat && !head_last) begin
              next_state = OVERRUN;
            end else begin
              next_state = MAP_WAIT;
            end
          end
        end
      end

      OVERRUN: begin
        if (next_valid) begin
          if (next_start) begin
            cut        = 1'b1;
            next_state = PAIR;
          end else if (next_map_start) begin
            next_state = MAP_WAIT;
          end else if (head_valid) begin
            pop = 1'b1;
          end
        end
      end

      default: begin
        next_state = DISCARD;
      end
    endcase
  end

  assign frame_cut = cut & pooling;

  always_ff @(posedge core_clk) begin
    if (reset_q) begin
      state     <= DISCARD;
      pooling   <= 1'b0;
      first_map <= 1'b0;
      level     <= '0;
      group     <= '0;
      row       <= '0;
      column    <= '0;
      map_ended <= 1'b0;
      map_begin <= 1'b0;
      frame_end <= 1'b0;
    end else begin
      state     <= next_state;
      map_begin <= open_map;
      frame_end <= map_done && last_map && pooling;

      if (pair_pool || pair_skip) begin
        pooling   <= pair_pool;
        first_map <= 1'b1;
      end else if (cut) begin
        pooling <= 1'b0;
      end

      // Map order: every level of group 0, then of group 1, and so on
      if (open_map) begin
        row       <= '0;
        column    <= '0;
        map_ended <= 1'b0;
        if (first_map) begin
          group <= '0;
          level <= '0;
        end else if (level == 2'd3) begin
          group <= group + 3'd1;
          level <= '0;
        end else begin
          level <= level + 2'd1;
        end
      end

      if (state == MAP && pop) begin
        first_map <= 1'b0;
        if (column == last_column) begin
          column <= '0;
          row    <= row + 1'b1;
        end else begin
          column <= column + 8'd1;
        end
      end

      if (map_done) begin
        map_ended <= 1'b1;
      end
    end
  end

  assign map_level = level;
  assign map_group = group;
  assign map_rows  = row;

  // Map sizes
  logic size_clk;

  roi_clock_gate u_gate_size (
    .clk       (core_clk),
    .enable    (state == OPEN_SIZE),
    .scan_en   (scan_en),
    .gated_clk (size_clk)
  );

  always_ff @(posedge size_clk) begin
    last_column   <= 8'((image_width >> ({1'b0, level} + 3'd3)) - 1'b1);
    last_row      <= ROW_BITS'((image_height >> ({1'b0, level} + 3'd2)) - 1'b1);
    address_shift <= pitch_log2[level] - 4'd2;
  end

  // ==========================================================================
  // Bank writes
  // ==========================================================================

  // The beat stays in its buffer entry for the write cycle: the entry can be
  // refilled at the earliest on the edge that loads the bank registers.
  logic        write_clk;
  logic [1:0]  write_entry;
  logic [7:0]  row_offset;

  assign row_offset = 8'(row[ROW_BITS-1:1] << address_shift);

  roi_clock_gate u_gate_write (
    .clk       (core_clk),
    .enable    (write),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_entry        <= read_pointer;
    fill_write_bank    <= {row[0], column[0], 1'b0};
    fill_write_address <= row_offset | {1'b0, column[7:1]};
  end

  always_ff @(posedge core_clk) begin
    if (reset_q) begin
      fill_write_valid <= 1'b0;
      fill_count_error <= 1'b0;
      frame_abandoned  <= 1'b0;
      frame_skipped    <= 1'b0;
    end else begin
      fill_write_valid <= write;
      fill_count_error <= count_error | between_error;
      frame_abandoned  <= frame_cut | pair_abandon;
      frame_skipped    <= pair_skip;
    end
  end

  assign fill_write_data = write_entry == 2'd0 ? beat_store[0][127:0]
                         : write_entry == 2'd1 ? beat_store[1][127:0]
                         : beat_store[2][127:0];

  assign fill_pending = head_valid | fill_write_valid;

  // ==========================================================================
  // Checks
  // ==========================================================================

  assert property (@(posedge clk) disable iff (reset_q) !push || (occupancy != 2'd3));

  // Last cycle's list and port, read by the assertions alone, so synthesis drops them
  logic list_fits_seen;
  logic map_end_seen;

  always_ff @(posedge clk) begin
    list_fits_seen <= list_ready && 4'(list_number - fill_tuser[5:2]) <= 4'd8;
    if (reset_q || (push && fill_tlast)) begin
      map_end_seen <= 1'b1;
    end else if (push) begin
      map_end_seen <= 1'b0;
    end
  end

  // A frame start is taken without a list that it fits only at its first
  // offer, right after a beat inside a map.
  assert property (@(posedge clk) disable iff (reset_q)
    !(push && fill_tuser[1]) || list_fits_seen || (!seen && !map_end_seen));

  // A start paired from the port is taken now or next cycle
  assert property (@(posedge clk) disable iff (reset_q)
    !((pair_pool || pair_skip) && !head_valid) || fill_tready || ready_next);

  assert property (@(posedge core_clk) disable iff (reset_q) !write || pop);

endmodule
