// ----------------------------------------------------------------------------
// roi_cfg_regs.sv    working, committed and shadow register sets, status
// ----------------------------------------------------------------------------

module roi_cfg_regs
  import roi_pkg::*;
(
  input  logic         ring_clk,
  input  logic         ring_reset,
  input  logic         scan_en,

  input  logic         write_valid,
  input  logic [6:0]   write_address,
  input  logic [15:0]  write_data,
  input  logic [6:0]   read_address,
  output logic [15:0]  read_data,

  input  logic         clk,
  input  logic         reset,
  output logic         ring_reset_core,

  output config_t      configuration,
  output logic         config_valid,
  output logic         config_error,
  output logic         copy_request,
  output logic         copy_busy,
  input  logic         copy_take,
  input  core_errors_t core_errors,
  input  logic [7:0]   frame_count
);

  localparam int ANCHORS = LEVELS * ASPECTS;

  // ==========================================================================
  // Reset values
  // ==========================================================================

  localparam logic                 ENABLE_RESET        = 1'b0;
  localparam logic [SIZE_BITS-1:0] IMAGE_WIDTH_RESET   = 11'd256;
  localparam logic [SIZE_BITS-1:0] IMAGE_HEIGHT_RESET  = 11'd256;
  localparam logic [KEY_BITS-1:0]  CUTOFF_RESET        = 12'h800;
  localparam logic [3:0]           THRESHOLD_RESET     = 4'd8;
  localparam logic [5:0]           MAX_KEEP_RESET      = 6'd32;
  localparam logic [6:0]           CHANNELS_RESET      = 7'd64;
  localparam logic [15:0]          PITCH_RESET         = 16'h3456;

  // Anchors of side S = 32 << (level - 2): S by S/2, S by S, S/2 by S
  localparam logic [ANCHORS*SIZE_BITS-1:0] ANCHOR_WIDTH_RESET = {
    11'd128, 11'd256, 11'd256,
    11'd64,  11'd128, 11'd128,
    11'd32,  11'd64,  11'd64,
    11'd16,  11'd32,  11'd32
  };

  localparam logic [ANCHORS*SIZE_BITS-1:0] ANCHOR_HEIGHT_RESET = {
    11'd256, 11'd256, 11'd128,
    11'd128, 11'd128, 11'd64,
    11'd64,  11'd64,  11'd32,
    11'd32,  11'd32,  11'd16
  };

  localparam logic [3*SIZE_BITS-1:0] LEVEL_SIZE_RESET = {11'd128, 11'd64, 11'd32};

  localparam config_t CONFIG_RESET = {
    ENABLE_RESET,
    IMAGE_WIDTH_RESET,
    IMAGE_HEIGHT_RESET,
    CUTOFF_RESET,
    THRESHOLD_RESET,
    MAX_KEEP_RESET,
    CHANNELS_RESET,
    PITCH_RESET,
    LEVEL_SIZE_RESET,
    ANCHOR_WIDTH_RESET,
    ANCHOR_HEIGHT_RESET
  };

  // ==========================================================================
  // Declarations
  // ==========================================================================

  typedef enum logic [1:0] {
    COPY_IDLE    = 2'd0,
    COPY_ARM     = 2'd1,
    COPY_REQUEST = 2'd2,
    COPY_RELEASE = 2'd3
  } copy_state_t;

  // Ring domain
  logic        ring_reset_q;
  copy_state_t copy_state;
  logic        ring_copy_request;
  logic        commit_pending;
  logic        commit_taken;
  logic        write_refused;
  logic        copy_acknowledge_ring;
  logic        refresh_request_ring;
  logic        write_accept;
  logic        commit;
  logic        clk_committed;
  config_t     working;
  config_t     committed;
  logic        status_request_ring;
  logic        status_acknowledge;
  logic        status_capture;
  logic        status_settled;
  logic        clk_status;
  logic [12:0] status_core_ring;

  // Core domain
  logic        reset_q;
  logic        copy_request_core;
  logic        copy_acknowledge;
  logic        refresh_request;
  logic        copy_load;
  logic        clk_shadow;
  logic        shadow_loaded;
  logic        shadow_checked;
  logic        shadow_legal;
  logic        legal;
  config_t     shadow;
  logic        status_request;
  logic        status_acknowledge_core;
  logic        status_send;
  logic        clk_status_hold;
  logic [12:0] status_hold;

  // ##########################################################################
  // Ring domain
  // ##########################################################################

  always_ff @(posedge ring_clk) begin
    ring_reset_q <= ring_reset;
  end

  assign commit_pending = (copy_state != COPY_IDLE);
  assign write_accept   = write_valid & ~commit_pending;
  assign commit         = write_accept & (write_address == REG_COMMIT);

  // ==========================================================================
  // Working set
  // ==========================================================================

  logic                 working_enable;
  logic [10:0]          working_image_width;
  logic [10:0]          working_image_height;
  logic [11:0]          working_cutoff;
  logic [3:0]           working_nms_threshold;
  logic [5:0]           working_max_keep;
  logic [6:0]           working_channels;
  logic [15:0]          working_pitch;
  logic [10:0]          working_level_size    [3];
  logic [10:0]          working_anchor_width  [ANCHORS];
  logic [10:0]          working_anchor_height [ANCHORS];
  logic [ANCHORS*SIZE_BITS-1:0] anchor_width_all;
  logic [ANCHORS*SIZE_BITS-1:0] anchor_height_all;

  logic write_image_width;
  logic write_image_height;
  logic write_cutoff;
  logic write_nms;
  logic write_channels;
  logic write_pitch;
  logic clk_image_width;
  logic clk_image_height;
  logic clk_cutoff;
  logic clk_nms;
  logic clk_channels;
  logic clk_pitch;

  assign write_image_width  = write_accept & (write_address == REG_IMAGE_WIDTH);
  assign write_image_height = write_accept & (write_address == REG_IMAGE_HEIGHT);
  assign write_cutoff       = write_accept & (write_address == REG_CUTOFF);
  assign write_nms          = write_accept & (write_address == REG_NMS);
  assign write_channels     = write_accept & (write_address == REG_CHANNELS);
  assign write_pitch        = write_accept & (write_address == REG_PITCH);

  // CONTROL is one bit, so it takes a load enable instead of a gate
  always_ff @(posedge ring_clk) begin
    if (ring_reset_q)
      working_enable <= ENABLE_RESET;
    else if (write_accept & (write_address == REG_CONTROL))
      working_enable <= write_data[0];
  end

  roi_clock_gate u_gate_image_width (
    .clk       (ring_clk),
    .enable    (write_image_width | ring_reset_q),
    .scan_en   (scan_en),
    .gated_clk (clk_image_width)
  );

  always_ff @(posedge clk_image_width) begin
    if (ring_reset_q)
      working_image_width <= IMAGE_WIDTH_RESET;
    else
      working_image_width <= write_data[10:0];
  end

  roi_clock_gate u_gate_image_height (
    .clk       (ring_clk),
    .enable    (write_image_height | ring_reset_q),
    .scan_en   (scan_en),
    .gated_clk (clk_image_height)
  );

  always_ff @(posedge clk_image_height) begin
    if (ring_reset_q)
      working_image_height <= IMAGE_HEIGHT_RESET;
    else
      working_image_height <= write_data[10:0];
  end

  roi_clock_gate u_gate_cutoff (
    .clk       (ring_clk),
    .enable    (write_cutoff | ring_reset_q),
    .scan_en   (scan_en),
    .gated_clk (clk_cutoff)
  );

  always_ff @(posedge clk_cutoff) begin
    if (ring_reset_q)
      working_cutoff <= CUTOFF_RESET;
    else
      working_cutoff <= write_data[11:0];
  end

  roi_clock_gate u_gate_nms (
    .clk       (ring_clk),
    .enable    (write_nms | ring_reset_q),
    .scan_en   (scan_en),
    .gated_clk (clk_nms)
  );

  always_ff @(posedge clk_nms) begin
    if (ring_reset_q) begin
      working_nms_threshold <= THRESHOLD_RESET;
      working_max_keep      <= MAX_KEEP_RESET;
    end else begin
      working_nms_threshold <= write_data[3:0];
      working_max_keep      <= write_data[13:8];
    end
  end

  roi_clock_gate u_gate_channels (
    .clk       (ring_clk),
    .enable    (write_channels | ring_reset_q),
    .scan_en   (scan_en),
    .gated_clk (clk_channels)
  );

  always_ff @(posedge clk_channels) begin
    if (ring_reset_q)
      working_channels <= CHANNELS_RESET;
    else
      working_channels <= write_data[6:0];
  end

  roi_clock_gate u_gate_pitch (
    .clk       (ring_clk),
    .enable    (write_pitch | ring_reset_q),
    .scan_en   (scan_en),
    .gated_clk (clk_pitch)
  );

  always_ff @(posedge clk_pitch) begin
    if (ring_reset_q)
      working_pitch <= PITCH_RESET;
    else
      working_pitch <= write_data;
  end

  // Level sizes
  for (genvar s = 0; s < 3; s++) begin : g_level_size
    logic        write_level_size;
    logic        clk_level_size;
    logic [10:0] size;

    assign write_level_size = write_accept & (write_address == REG_LEVEL_SIZE_3 + 7'(s));

    roi_clock_gate u_gate_level_size (
      .clk       (ring_clk),
      .enable    (write_level_size | ring_reset_q),
      .scan_en   (scan_en),
      .gated_clk (clk_level_size)
    );

    always_ff @(posedge clk_level_size) begin
      if (ring_reset_q)
        size <= LEVEL_SIZE_RESET[s*SIZE_BITS +: SIZE_BITS];
      else
        size <= write_data[10:0];
    end

    assign working_level_size[s] = size;
  end

  // Anchor sizes, index 3 (level - 2) + aspect
  for (genvar i = 0; i < ANCHORS; i++) begin : g_anchor
    logic        write_width;
    logic        write_height;
    logic        clk_width;
    logic        clk_height;
    logic [10:0] width;
    logic [10:0] height;

    assign write_width  = write_accept & (write_address == REG_ANCHOR_WIDTH + 7'(i));
    assign write_height = write_accept & (write_address == REG_ANCHOR_HEIGHT + 7'(i));

    roi_clock_gate u_gate_width (
      .clk       (ring_clk),
      .enable    (write_width | ring_reset_q),
      .scan_en   (scan_en),
      .gated_clk (clk_width)
    );

    always_ff @(posedge clk_width) begin
      if (ring_reset_q)
        width <= ANCHOR_WIDTH_RESET[i*SIZE_BITS +: SIZE_BITS];
      else
        width <= write_data[10:0];
    end

    roi_clock_gate u_gate_height (
      .clk       (ring_clk),
      .enable    (write_height | ring_reset_q),
      .scan_en   (scan_en),
      .gated_clk (clk_height)
    );

    always_ff @(posedge clk_height) begin
      if (ring_reset_q)
        height <= ANCHOR_HEIGHT_RESET[i*SIZE_BITS +: SIZE_BITS];
      else
        height <= write_data[10:0];
    end

    assign working_anchor_width[i]  = width;
    assign working_anchor_height[i] = height;
  end

  always_comb begin
    for (int i = 0; i < ANCHORS; i++) begin
      anchor_width_all[i*SIZE_BITS +: SIZE_BITS]  = working_anchor_width[i];
      anchor_height_all[i*SIZE_BITS +: SIZE_BITS] = working_anchor_height[i];
    end
  end

  assign working = {
    working_enable,
    working_image_width,
    working_image_height,
    working_cutoff,
    working_nms_threshold,
    working_max_keep,
    working_channels,
    working_pitch,
    working_level_size[2],
    working_level_size[1],
    working_level_size[0],
    anchor_width_all,
    anchor_height_all
  };

  // ==========================================================================
  // Committed set
  // ==========================================================================

  // No reset: after a ring reset the set is copied only once a commit has loaded it
  roi_clock_gate u_gate_committed (
    .clk       (ring_clk),
    .enable    (commit),
    .scan_en   (scan_en),
    .gated_clk (clk_committed)
  );

  always_ff @(posedge clk_committed) begin
    committed <= working;
  end

  // ==========================================================================
  // Copy handshake, ring side
  // ==========================================================================

  // A request is raised only once the acknowledge is seen low, so that an acknowledge left
  // high by a ring reset during a copy is not taken for the new request.
  always_ff @(posedge ring_clk) begin
    if (ring_reset_q) begin
      copy_state        <= COPY_IDLE;
      ring_copy_request <= 1'b0;
      commit_taken      <= 1'b0;
    end else begin
      case (copy_state)
        COPY_IDLE: begin
          if (commit) begin
            copy_state   <= COPY_ARM;
            commit_taken <= 1'b1;
          end else if (refresh_request_ring & commit_taken) begin
            copy_state   <= COPY_ARM;
          end
        end
        COPY_ARM: begin
          if (~copy_acknowledge_ring) begin
            copy_state        <= COPY_REQUEST;
            ring_copy_request <= 1'b1;
          end
        end
        COPY_REQUEST: begin
          if (copy_acknowledge_ring) begin
            copy_state        <= COPY_RELEASE;
            ring_copy_request <= 1'b0;
          end
        end
        default: begin
          if (~copy_acknowledge_ring)
            copy_state <= COPY_IDLE;
        end
      endcase
    end
  end

  // Refused writes
  always_ff @(posedge ring_clk) begin
    if (ring_reset_q)
      write_refused <= 1'b0;
    else if (write_valid & commit_pending & (write_address != REG_STATUS))
      write_refused <= 1'b1;
    else if (write_valid & (write_address == REG_STATUS) & write_data[1])
      write_refused <= 1'b0;
  end

  // ==========================================================================
  // Status, ring side
  // ==========================================================================

  // The ring reset starts the toggle loop with one toggle waiting at the core side. Its word
  // may predate the core reset, or never have been loaded at power-up, so it is acknowledged
  // but not captured.
  assign status_capture = status_request_ring ^ status_acknowledge;

  always_ff @(posedge ring_clk) begin
    if (ring_reset_q) begin
      status_acknowledge <= 1'b0;
      status_settled     <= 1'b0;
    end else begin
      status_acknowledge <= status_request_ring;
      status_settled     <= status_settled | status_capture;
    end
  end

  roi_clock_gate u_gate_status (
    .clk       (ring_clk),
    .enable    ((status_capture & status_settled) | ring_reset_q),
    .scan_en   (scan_en),
    .gated_clk (clk_status)
  );

  always_ff @(posedge clk_status) begin
    if (ring_reset_q)
      status_core_ring <= 13'd0;
    else
      status_core_ring <= status_hold;
  end

  // ==========================================================================
  // Register read
  // ==========================================================================

  logic [15:0] status_value;
  logic [3:0]  anchor_index;

  assign status_value = {status_core_ring[12:5], 1'b0, status_core_ring[4:0], write_refused, commit_pending};
  assign anchor_index = read_address[3:0];

  always_comb begin
    read_data = 16'd0;
    case (read_address)
      REG_CONTROL:              read_data[0]     = working_enable;
      REG_STATUS:               read_data        = status_value;
      REG_IMAGE_WIDTH:          read_data[10:0]  = working_image_width;
      REG_IMAGE_HEIGHT:         read_data[10:0]  = working_image_height;
      REG_CUTOFF:               read_data[11:0]  = working_cutoff;
      REG_NMS:                  read_data        = {2'b00, working_max_keep, 4'b0000, working_nms_threshold};
      REG_CHANNELS:             read_data[6:0]   = working_channels;
      REG_PITCH:                read_data        = working_pitch;
      REG_LEVEL_SIZE_3:         read_data[10:0]  = working_level_size[0];
      REG_LEVEL_SIZE_3 + 7'd1:  read_data[10:0]  = working_level_size[1];
      REG_LEVEL_SIZE_3 + 7'd2:  read_data[10:0]  = working_level_size[2];
      default: begin
        if (anchor_index < 4'(ANCHORS)) begin
          if (read_address[6:4] == REG_ANCHOR_WIDTH[6:4])
            read_data[10:0] = working_anchor_width[anchor_index];
          if (read_address[6:4] == REG_ANCHOR_HEIGHT[6:4])
            read_data[10:0] = working_anchor_height[anchor_index];
        end
      end
    endcase
  end

  // ##########################################################################
  // Core domain
  // ##########################################################################

  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  // ==========================================================================
  // Synchronizers
  // ==========================================================================

  // A core reset leaves both handshakes in flight to finish, so their clk synchronizers take
  // no reset. They settle to the ring node's reset values, which is why rst_n may rise only
  // once ring_rst_n has acted (Erigeron-ROI integration notes, section 4.2).
  roi_sync u_sync_copy_request (
    .clk      (clk),
    .reset    (1'b0),
    .data_in  (ring_copy_request),
    .data_out (copy_request_core)
  );

  roi_sync u_sync_status_acknowledge (
    .clk      (clk),
    .reset    (1'b0),
    .data_in  (status_acknowledge),
    .data_out (status_acknowledge_core)
  );

  // Ring reset seen on clk, so that a power-up reset can be told from a core reset alone
  roi_sync u_sync_ring_reset (
    .clk      (clk),
    .reset    (1'b0),
    .data_in  (ring_reset_q),
    .data_out (ring_reset_core)
  );

  roi_sync u_sync_copy_acknowledge (
    .clk      (ring_clk),
    .reset    (ring_reset_q),
    .data_in  (copy_acknowledge),
    .data_out (copy_acknowledge_ring)
  );

  roi_sync u_sync_refresh_request (
    .clk      (ring_clk),
    .reset    (ring_reset_q),
    .data_in  (refresh_request),
    .data_out (refresh_request_ring)
  );

  roi_sync u_sync_status_request (
    .clk      (ring_clk),
    .reset    (ring_reset_q),
    .data_in  (status_request),
    .data_out (status_request_ring)
  );

  // ==========================================================================
  // Copy handshake, core side
  // ==========================================================================

  assign copy_request = copy_request_core & ~copy_acknowledge & ~reset_q;
  assign copy_load    = copy_take & copy_request;
  assign copy_busy    = copy_request_core | copy_acknowledge;

  // A core reset leaves the acknowledge as it is, so a request copied before the reset is
  // not copied again. The refresh request then stays set until the ring node has closed that
  // handshake and raised a new request, which gives the reset core exactly one copy.
  always_ff @(posedge clk) begin
    if (copy_load)
      copy_acknowledge <= 1'b1;
    else if (~copy_request_core)
      copy_acknowledge <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      refresh_request <= 1'b1;
      shadow_loaded   <= 1'b0;
    end else if (copy_load) begin
      refresh_request <= 1'b0;
      shadow_loaded   <= 1'b1;
    end
  end

  // ==========================================================================
  // Shadow set
  // ==========================================================================

  // The committed set is held from the commit until the acknowledge has fallen, so the
  // load, enabled by the synchronized request, takes it whole in one cycle.
  roi_clock_gate u_gate_shadow (
    .clk       (clk),
    .enable    (copy_load | reset_q),
    .scan_en   (scan_en),
    .gated_clk (clk_shadow)
  );

  always_ff @(posedge clk_shadow) begin
    if (reset_q)
      shadow <= CONFIG_RESET;
    else
      shadow <= committed;
  end

  assign configuration = shadow;

  // ==========================================================================
  // Legal values
  // ==========================================================================

  logic [3:0]  pitch_ok;
  logic        level_5_fit;
  logic [15:0] level_5_rows;

  for (genvar l = 0; l < LEVELS; l++) begin : g_pitch
    logic [3:0]  pitch;
    logic [11:0] width;

    assign pitch       = shadow.pitch_log2[l];
    assign width       = 12'(shadow.image_width) >> (l + 2);
    assign pitch_ok[l] = (pitch >= 4'd2) & (pitch <= 4'd10) & (width <= (12'd1 << pitch));
  end

  assign level_5_rows = 16'(shadow.image_height[10:5]) << shadow.pitch_log2[3];
  assign level_5_fit  = (level_5_rows <= 16'd2048);

  assign legal = (shadow.image_width[5:0] == 6'd0) & (shadow.image_width[10:6] != 5'd0)
               & (shadow.image_height[4:0] == 5'd0) & (shadow.image_height[10:5] != 6'd0)
               & (shadow.max_keep != 6'd0) & (shadow.max_keep <= 6'd32)
               & (shadow.channels != 7'd0) & (shadow.channels <= 7'd64)
               & (&pitch_ok) & level_5_fit;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      shadow_checked <= 1'b0;
      shadow_legal   <= 1'b0;
    end else begin
      shadow_checked <= shadow_loaded & ~copy_load;
      shadow_legal   <= legal;
    end
  end

  assign config_valid = shadow_checked & shadow_legal;
  assign config_error = shadow_checked & ~shadow_legal;

  // ==========================================================================
  // Status, core side
  // ==========================================================================

  // The status is sent again on every round trip. The toggle takes no core reset, so the word
  // is reloaded only once the ring node has captured the last one, in a core reset too.
  assign status_send = ~(status_request ^ status_acknowledge_core);

  always_ff @(posedge clk) begin
    if (status_send)
      status_request <= ~status_request;
  end

  roi_clock_gate u_gate_status_hold (
    .clk       (clk),
    .enable    (status_send),
    .scan_en   (scan_en),
    .gated_clk (clk_status_hold)
  );

  always_ff @(posedge clk_status_hold) begin
    status_hold <= {frame_count, core_errors};
  end

  // ##########################################################################
  // Assertions
  // ##########################################################################

  // Bookkeeping read by the assertions alone, so synthesis drops it. The status loop is
  // modelled by samplers like its synchronizers, those on clk never reset, and no core reset
  // clears a request or toggle in flight, because both handshakes must hold across one. The
  // request and commit counts start at the ring reset, on both clocks, so that they agree
  // from power-up on whatever the flops held.

  logic status_ring_0;
  logic status_ring_1;
  logic status_core_0;
  logic status_core_1;
  logic status_idle;
  logic request_previous;
  logic request_parity;
  logic request_number;
  logic request_copied;
  logic commit_parity;
  logic commit_copied;
  logic reset_unanswered;

  always_ff @(posedge ring_clk) begin
    if (ring_reset_q) begin
      status_ring_0 <= 1'b0;
      status_ring_1 <= 1'b0;
    end else begin
      status_ring_0 <= status_request;
      status_ring_1 <= status_ring_0;
    end
    if (ring_reset_q) begin
      request_previous <= 1'b0;
      request_parity   <= 1'b0;
      commit_parity    <= 1'b0;
    end else begin
      request_previous <= ring_copy_request;
      if (ring_copy_request & ~request_previous)
        request_parity <= ~request_parity;
      if (commit)
        commit_parity <= ~commit_parity;
    end
  end

  always_ff @(posedge clk) begin
    status_core_0 <= status_acknowledge;
    status_core_1 <= status_core_0;
    if (ring_reset_core) begin
      request_copied <= 1'b0;
      commit_copied  <= 1'b0;
    end else if (copy_load) begin
      request_copied <= request_number;
      commit_copied  <= commit_parity;
    end
    if (reset_q)
      reset_unanswered <= 1'b1;
    else if (copy_load)
      reset_unanswered <= 1'b0;
  end

  // Parity of the requests raised, counting one that rose at the last ring edge
  assign request_number = request_parity ^ (ring_copy_request & ~request_previous);

  // No toggle between the core and the ring node and back
  assign status_idle = (status_ring_0 == status_request) & (status_ring_1 == status_ring_0)
                     & (status_acknowledge == status_ring_1) & (status_core_0 == status_acknowledge)
                     & (status_core_1 == status_core_0);

  // ==========================================================================
  // Status word
  // ==========================================================================

  // Reloaded only once every toggle sent has been captured and its acknowledge seen
  status_stable: assert property (@(posedge clk) ~status_send | status_idle);

  // ==========================================================================
  // Copy handshake
  // ==========================================================================

  // Each request of the ring node is copied once
  copy_once: assert property (@(posedge clk) ~copy_load | (request_copied != request_number));

  // A copy answers a commit not yet copied or a core reset not yet answered
  copy_answers: assert property (@(posedge clk)
    ~copy_load | reset_unanswered | (commit_copied != commit_parity));

  // No shadow set is checked before the first copy after a core reset
  copy_first: assert property (@(posedge clk) ~(config_valid | config_error) | ~reset_unanswered);

endmodule
