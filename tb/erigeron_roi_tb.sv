// ----------------------------------------------------------------------------
// erigeron_roi_tb.sv    self-checking testbench of erigeron_roi
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module erigeron_roi_tb;

  import roi_pkg::*;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int FRAMES_MAX      = 256;
  localparam int CONFIG_MAX      = 128;
  localparam int RPN_MAX         = 4096;
  localparam int EXPECT_MAX      = 65536;
  localparam int PROPOSAL_BEATS  = 50;
  localparam int HEADER_WORDS    = 16;

  // Frame period of the workload run in core cycles (its FIGURE
  // frame_period_cycles). The partial run starts its frames at this pace.
  localparam int WORKLOAD_FRAME_PERIOD = 49426;

  localparam int IDLE_CYCLES     = 20000;
  localparam int RESET_CYCLES    = 8;
  localparam int SHORT_RESET     = 6;
  localparam int STATUS_SETTLE   = 40;
  localparam int STATUS_SHOWN    = 20;

  localparam int MODE_EXACT      = 0;
  localparam int MODE_PREFIX     = 1;
  localparam int MODE_NONE       = 2;
  localparam int MODE_EITHER     = 3;
  localparam int MODE_EXACT_B    = 4;

  localparam logic [6:0] REG_UNUSED = 7'h0C;

  // Core resets during a commit in the resets run, at two phases of ring_clk,
  // each with a frame of its own after the run's first seven (the generator's
  // COMMIT_RESET_FRAMES is twice COMMIT_DELAYS + SECOND_GAPS)
  localparam int RESET_RUN_FRAMES   = 7;
  localparam int COMMIT_FIRST_DELAY = 5;
  localparam int COMMIT_DELAYS      = 76;
  localparam int SECOND_RESET_DELAY = 9;
  localparam int SECOND_FIRST_GAP   = 2;
  localparam int SECOND_GAPS        = 40;
  localparam int COPY_RING_CYCLES   = 40;

  // Frames run: refill frames 22, 25 and 28 are cut short after beat 8, 9 and
  // 10 of their 16-beat level-3 map, which follows the 64 beats of level 2
  // (the generator's FRAMES_CUT_IN_MAP)
  localparam int CUT_FIRST_FRAME    = 22;
  localparam int CUT_FIRST_BEAT     = 8;
  localparam int CUT_LEVEL_3_FIRST  = 64;

  // Power-up with +ring_late: rst_n rises after the fifth rising edge of
  // ring_clk with ring_rst_n low, and ring_rst_n at the eighth
  localparam int RING_LATE_CORE_EDGE = 5;
  localparam int RING_LATE_RING_EDGE = 8;

  // Core resets against the status handshake in the commits run
  localparam int STATUS_PHASES      = 40;
  localparam int STATUS_DELAYS      = 15;
  localparam int STATUS_GAP_NS      = 60;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  real         period_ns;
  logic        clk;
  logic        ring_clk;
  logic        rst_n;
  logic        ring_rst_n;
  longint      cycle;
  longint      ring_cycle;

  initial begin
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // A run moves the ring clock against clk by setting ring_shift_ns, which
  // stretches one low phase once.
  real         ring_shift_ns;

  initial begin
    ring_clk = 1'b0;
    ring_shift_ns = 0.0;
    forever begin
      #2.5 ring_clk = 1'b1;
      #2.5 ring_clk = 1'b0;
      if (ring_shift_ns > 0.0) begin
        #(ring_shift_ns);
        ring_shift_ns = 0.0;
      end
    end
  end

  initial begin
    cycle = 0;
    ring_cycle = 0;
  end

  always @(posedge clk) cycle <= cycle + 1;

  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  // A run changes a reset request on a falling edge, and the port follows on
  // the next rising edge of its own clock, so the first cycle after a reset is
  // known exactly.
  bit          core_reset_request;
  bit          ring_reset_request;

  always @(posedge clk) rst_n <= !core_reset_request;

  always @(posedge ring_clk) ring_rst_n <= !ring_reset_request;

  // Power-up as the integration notes give it (section 4.2): both resets low
  // from time zero with both clocks running, and rst_n released only once it
  // has been low for 4 clk cycles and ring_rst_n for 5 ring_clk cycles. The
  // counts are of rising edges at which each reset port was low before the
  // first one at which rst_n is high.
  bit          power_up_done;
  int          power_up_core_low;
  int          power_up_ring_low;
  real         power_up_core_ns;
  real         power_up_ring_ns;

  always @(posedge clk) begin
    if (!power_up_done && rst_n === 1'b1) begin
      power_up_done = 1'b1;
      $display("power-up: rst_n low at %0d rising edges of clk, ring_rst_n low at %0d of ring_clk before rst_n is high",
               power_up_core_low, power_up_ring_low);
      if (power_up_core_low < 4 || power_up_ring_low < 5)
        fail($sformatf("rst_n released at power-up after %0d clk cycles of reset and %0d ring_clk cycles of ring reset, at least 4 and 5 needed",
                       power_up_core_low, power_up_ring_low));
    end else if (!power_up_done && rst_n === 1'b0) begin
      power_up_core_low = power_up_core_low + 1;
    end
  end

  always @(posedge ring_clk)
    if (!power_up_done && ring_rst_n === 1'b0)
      power_up_ring_low = power_up_ring_low + 1;

  // RTL assertions from the power-up release
  //
  // Flops that power up at random values can break RTL assertions until the
  // reset registers have taken the reset. Assertions are therefore off from
  // time zero and switched on between the release of both reset ports and the
  // next rising edge of clk, the first edge at which the block sees both high.
  // Later resets leave them on.
  bit          assertions_on;

  initial begin
    $assertoff;
    assertions_on = 1'b0;
    wait (rst_n === 1'b0 && ring_rst_n === 1'b0);
    wait (rst_n === 1'b1 && ring_rst_n === 1'b1);
    if (clk)
      @(negedge clk);
    $asserton;
    assertions_on = 1'b1;
    $display("RTL assertions on from %0.1f ns", $realtime);
  end

  function automatic longint nanoseconds(longint cycles);
    real value;
    value = period_ns * cycles;
    return longint'(value);
  endfunction

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic [63:0]  rpn_tdata;
  logic         rpn_tvalid;
  logic         rpn_tuser;
  logic         rpn_tlast;
  logic         rpn_tready;
  logic [127:0] fill_tdata;
  logic         fill_tvalid;
  logic [5:0]   fill_tuser;
  logic         fill_tlast;
  logic         fill_tready;
  logic [63:0]  pool_tdata;
  logic         pool_tvalid;
  logic         pool_tuser;
  logic         pool_tlast;
  logic         pool_tready;
  logic         ring_in_valid;
  logic [7:0]   ring_in_data;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  erigeron_roi dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .rpn_tdata      (rpn_tdata),
    .rpn_tvalid     (rpn_tvalid),
    .rpn_tuser      (rpn_tuser),
    .rpn_tlast      (rpn_tlast),
    .rpn_tready     (rpn_tready),
    .fill_tdata     (fill_tdata),
    .fill_tvalid    (fill_tvalid),
    .fill_tuser     (fill_tuser),
    .fill_tlast     (fill_tlast),
    .fill_tready    (fill_tready),
    .pool_tdata     (pool_tdata),
    .pool_tvalid    (pool_tvalid),
    .pool_tuser     (pool_tuser),
    .pool_tlast     (pool_tlast),
    .pool_tready    (pool_tready),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Case data
  // ==========================================================================

  string       test_name;
  string       case_folder;
  int          seed;

  // +ring_late releases ring_rst_n after rst_n at power-up and, once the run
  // has passed its own checks, runs the cut part of the ring_late case.
  bit          ring_late;

  // Bad cases of the run's own reset checks, run by hand with +fault=sink_idle
  // (pool_tready low after a core reset) or +fault=ring_early (a ring byte in
  // the fourth cycle after a ring reset). No registered run sets it.
  string       fault_name;

  logic [31:0] header_words  [HEADER_WORDS];
  logic [31:0] config_words  [CONFIG_MAX];
  logic [95:0] frame_words   [FRAMES_MAX];
  logic [47:0] segment_words [2 * FRAMES_MAX];
  logic [95:0] rpn_words     [RPN_MAX];
  logic [63:0] expect_words  [EXPECT_MAX];

  int          frame_count;
  int          rpn_count;
  int          expect_count;
  int          config_count;
  int          image_width;
  int          image_height;
  int          group_count;
  int          anchor_count;
  int          set_first     [256];
  int          frame_mode    [FRAMES_MAX];

  function automatic int frame_rpn_number(int frame);
    return int'(frame_words[frame][3:0]);
  endfunction

  function automatic int frame_fill_number(int frame);
    return int'(frame_words[frame][7:4]);
  endfunction

  function automatic int frame_set(int frame);
    return int'(frame_words[frame][15:8]);
  endfunction

  function automatic bit frame_sends_rpn(int frame);
    return frame_words[frame][16];
  endfunction

  function automatic bit frame_sends_fill(int frame);
    return frame_words[frame][17];
  endfunction

  function automatic int frame_fill_cut(int frame);
    return int'(frame_words[frame][39:20]);
  endfunction

  function automatic int frame_extra_beats(int frame);
    return int'(frame_words[frame][46:43]);
  endfunction

  function automatic int frame_extra_map(int frame);
    return int'(frame_words[frame][51:47]);
  endfunction

  // Image and channel groups of a frame's set, zero in the file for the run's own
  function automatic int frame_width(int frame);
    if (frame >= frame_count || frame_words[frame][84:80] == '0)
      return image_width;
    return 64 * int'(frame_words[frame][84:80]);
  endfunction

  function automatic int frame_height(int frame);
    if (frame >= frame_count || frame_words[frame][90:85] == '0)
      return image_height;
    return 32 * int'(frame_words[frame][90:85]);
  endfunction

  function automatic int frame_groups(int frame);
    if (frame >= frame_count || frame_words[frame][94:91] == '0)
      return group_count;
    return int'(frame_words[frame][94:91]);
  endfunction

  function automatic int frame_anchors(int frame);
    int count;
    count = 0;
    for (int level = 2; level <= 5; level++)
      count += 3 * (frame_width(frame) >> level) * (frame_height(frame) >> level);
    return count;
  endfunction

  function automatic int frame_rpn_length(int frame);
    return (frame_words[frame][71:52] == '0) ? frame_anchors(frame) : int'(frame_words[frame][71:52]);
  endfunction

  // beat index at which an RPN frame ends, the earlier of tlast and beat N
  function automatic int frame_rpn_end(int frame);
    return (frame_rpn_length(frame) < frame_anchors(frame)) ? frame_rpn_length(frame) - 1 : frame_anchors(frame) - 1;
  endfunction

  function automatic int frame_rpn_stray(int frame);
    return int'(frame_words[frame][75:72]);
  endfunction

  function automatic int frame_fill_stray(int frame);
    return int'(frame_words[frame][79:76]);
  endfunction

  function automatic int segment_offset(int frame, int variant);
    return int'(segment_words[2 * frame + variant][31:0]);
  endfunction

  function automatic int segment_proposals(int frame, int variant);
    return int'(segment_words[2 * frame + variant][47:32]);
  endfunction

  task automatic load_case(input string name);
    case_folder = {"tests/cases/", name, "/"};
    $readmemh({case_folder, "run.hex"}, header_words);
    $readmemh({case_folder, "config.hex"}, config_words);
    $readmemh({case_folder, "frames.hex"}, frame_words);
    $readmemh({case_folder, "segments.hex"}, segment_words);
    $readmemh({case_folder, "rpn.hex"}, rpn_words);
    $readmemh({case_folder, "expect.hex"}, expect_words);
    frame_count   = int'(header_words[0]);
    rpn_count     = int'(header_words[1]);
    expect_count  = int'(header_words[2]);
    config_count  = int'(header_words[3]);
    image_width   = int'(header_words[4]);
    image_height  = int'(header_words[5]);
    group_count   = int'(header_words[6]);
    anchor_count  = int'(header_words[7]);
    if ($isunknown(header_words[0]) || frame_count > FRAMES_MAX || expect_count > EXPECT_MAX
        || rpn_count > RPN_MAX || config_count > CONFIG_MAX)
      fail($sformatf("case files of %s are missing or too large", name));
    for (int set = 0; set < 256; set++)
      set_first[set] = rpn_count;
    for (int entry = rpn_count - 1; entry >= 0; entry--)
      set_first[int'(rpn_words[entry][95:88])] = entry;
    for (int frame = 0; frame < FRAMES_MAX; frame++)
      frame_mode[frame] = (frame < frame_count) ? int'(frame_words[frame][42:40]) : MODE_NONE;
  endtask

  // ==========================================================================
  // Procedural stimulus
  // ==========================================================================

  function automatic logic [63:0] feature_word(int frame, int group, int level, int row, int column);
    logic [63:0] word;
    int          channel;
    int          mix;
    for (int lane = 0; lane < 8; lane++) begin
      channel = 8 * group + lane;
      mix = 13 * row + 7 * column + 41 * channel + 101 * group + 31 * level + 59 * frame
          + (((row * column) >> 2) ^ (channel * column) ^ (row * channel));
      word[8 * lane +: 8] = mix[7:0];
    end
    return word;
  endfunction

  function automatic logic [63:0] background_beat(int number);
    logic [63:0] beat;
    beat        = '0;
    beat[11:0]  = 12'h800;
    beat[23:12] = 12'(number);
    beat[35:24] = 12'(number * 7);
    beat[47:36] = 12'(number * 3);
    beat[59:48] = 12'(number * 5);
    return beat;
  endfunction

  // xorshift generators, one per source, so that a run repeats on any simulator
  function automatic int unsigned next_random(ref int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic bit chance(ref int unsigned state, input int percent);
    return (next_random(state) % 100) < percent;
  endfunction

  // ==========================================================================
  // Failure and watchdog
  // ==========================================================================

  longint watchdog_cycles;
  bit     failed;

  // $finish ends the run only at the end of the time step, so the flag keeps
  // the caller from reaching BENCH PASS in between.
  task automatic fail(input string message);
    if (!failed)
      $display("BENCH FAIL %s (cycle %0d, %0t)", message, cycle, $time);
    failed = 1'b1;
    $finish;
  endtask

  // ==========================================================================
  // Refill frame starts against loaded lists
  // ==========================================================================

  // A list can be loaded only once its RPN frame has ended at the port, so the
  // bench keeps the RPN frames that ended after the last core reset and pairs
  // them with refill frame starts by frame number as the block does. A refill
  // frame start must stay on the port until such a list exists. One that cuts
  // a refill frame short cannot be told from a beat of that frame before it is
  // taken, so it may be taken early, and so may the two beats behind it that
  // the intake's buffer of three takes before fill_tready falls, but no more
  // until then. A miss is printed where it happens and fails the run at its
  // end, so that what follows from it is still checked.
  int          list_numbers [$];
  longint      list_cycles  [$];
  bit          fill_waiting;
  int          fill_waiting_number;
  int          fill_waiting_frame;
  bit          fill_cut_open;
  bit          fill_waiting_cut;
  int          fill_behind_cut;
  bit          rpn_whole;         // RPN start taken since the core reset
  bit          fill_missed;
  int          list_misses;

  // An early start that no list could pair with before a core reset stays in
  // the intake and waits for the list of an RPN frame that ends after the
  // reset. The two beats behind it may be taken before or after the reset.
  // Any other start is forgotten, since the rest of its frame is dropped. A
  // ring reset during the core reset empties the intake instead.
  function automatic void clear_lists(input bit keep_start);
    pair_lists();
    list_numbers.delete();
    list_cycles.delete();
    fill_waiting  = fill_waiting && keep_start;
    fill_cut_open = 1'b0;
    rpn_whole     = 1'b0;
  endfunction

  // printed once for each refill frame start
  function automatic void list_miss(input string text);
    list_misses = list_misses + 1;
    if (!fill_missed)
      $display("BENCH FAIL %s (cycle %0d, %0t)", text, cycle, $time);
    fill_missed = 1'b1;
  endfunction

  // Equal numbers pair, an older refill frame is drained and leaves the list,
  // and a newer one abandons the list and waits for the next.
  function automatic void pair_lists();
    int distance;
    while (fill_waiting && list_numbers.size() > 0 && list_cycles[0] < cycle) begin
      distance = (list_numbers[0] - fill_waiting_number) & 15;
      if (distance == 0) begin
        void'(list_numbers.pop_front());
        void'(list_cycles.pop_front());
        fill_waiting = 1'b0;
      end else if (distance <= 8) begin
        fill_waiting = 1'b0;
      end else begin
        void'(list_numbers.pop_front());
        void'(list_cycles.pop_front());
      end
    end
  endfunction

  function automatic void list_fill_beat(input bit start, input int number, input int frame);
    pair_lists();
    if (fill_waiting && fill_waiting_cut && fill_behind_cut < 2 && !start)
      fill_behind_cut = fill_behind_cut + 1;
    else if (fill_waiting)
      list_miss($sformatf("a refill beat was taken while the start of refill frame %0d (number %0d) before it waited for a list",
                          fill_waiting_frame, fill_waiting_number));
    if (start) begin
      fill_missed         = 1'b0;
      fill_waiting        = 1'b1;
      fill_waiting_number = number;
      fill_waiting_frame  = frame;
      fill_waiting_cut    = fill_cut_open;
      fill_behind_cut     = 0;
      fill_cut_open       = 1'b0;
      pair_lists();
      if (fill_waiting && !fill_waiting_cut)
        list_miss($sformatf("the start of refill frame %0d (number %0d) was taken between frames before any RPN frame that it could pair with had ended",
                            frame, number));
    end
  endfunction

  always @(posedge clk) begin
    if (watchdog_cycles > 0 && cycle > watchdog_cycles)
      fail($sformatf("watchdog: run %s stuck, %0d pooled beats, rpn frame %0d beat %0d, fill frame %0d beat %0d, expecting frame %0d beat %0d",
                     test_name, pool_beats, rpn_next, rpn_index, fill_next, fill_sent,
                     tracks[0].frame, tracks[0].position));
  end

  // ==========================================================================
  // RPN source
  // ==========================================================================

  int          rpn_released;
  int          rpn_gap_percent;
  int unsigned rpn_random;
  int          rpn_next;
  bit          rpn_active;
  int          rpn_index;
  int          rpn_pointer;
  longint      rpn_not_before  [FRAMES_MAX];
  longint      rpn_start_cycle [FRAMES_MAX];
  longint      rpn_first_cycle;

  function automatic logic [63:0] rpn_beat(int frame, int number, int pointer);
    logic [63:0] beat;
    beat = background_beat(number);
    if (pointer < rpn_count && int'(rpn_words[pointer][95:88]) == frame_set(frame)
        && int'(rpn_words[pointer][87:64]) == number)
      beat = rpn_words[pointer][63:0];
    beat[63:60] = 4'(frame_rpn_number(frame));
    return beat;
  endfunction

  function automatic int rpn_first_unstarted();
    return (rpn_active && rpn_index > 0) ? rpn_next + 1 : rpn_next;
  endfunction

  always @(posedge clk) begin
    if (rpn_tvalid && rpn_tready) begin
      if (rpn_index == 0) begin
        rpn_start_cycle[rpn_next] = cycle;
        rpn_whole = 1'b1;
        if (rpn_first_cycle < 0)
          rpn_first_cycle = cycle;
      end
      if (rpn_whole && rpn_index == frame_rpn_end(rpn_next)) begin
        list_numbers.push_back(frame_rpn_number(rpn_next));
        list_cycles.push_back(cycle);
      end
      if (rpn_pointer < rpn_count && int'(rpn_words[rpn_pointer][95:88]) == frame_set(rpn_next)
          && int'(rpn_words[rpn_pointer][87:64]) == rpn_index)
        rpn_pointer = rpn_pointer + 1;
      rpn_index = rpn_index + 1;
      if (rpn_index == frame_rpn_length(rpn_next) + frame_rpn_stray(rpn_next)) begin
        rpn_active = 1'b0;
        rpn_next = rpn_next + 1;
      end
    end

    if (!rpn_tvalid || rpn_tready) begin
      while (!rpn_active && rpn_next < frame_count && rpn_next < rpn_released && !frame_sends_rpn(rpn_next))
        rpn_next = rpn_next + 1;
      if (!rpn_active && rpn_next < frame_count && rpn_next < rpn_released && cycle >= rpn_not_before[rpn_next]) begin
        rpn_active  = 1'b1;
        rpn_index   = 0;
        rpn_pointer = set_first[frame_set(rpn_next)];
      end
      if (rpn_active && !chance(rpn_random, rpn_gap_percent)) begin
        rpn_tvalid <= 1'b1;
        rpn_tdata  <= rpn_beat(rpn_next, rpn_index, rpn_pointer);
        rpn_tuser  <= (rpn_index == 0);
        rpn_tlast  <= (rpn_index == frame_rpn_length(rpn_next) - 1);
        if (rpn_index >= frame_anchors(rpn_next) || rpn_index >= frame_rpn_length(rpn_next))
          rpn_tdata[11:0] <= 12'h7FF;
      end else begin
        rpn_tvalid <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Refill source
  // ==========================================================================

  int          fill_released;
  int          fill_gap_percent;
  int unsigned fill_random;
  int          fill_next;
  bit          fill_active;
  int          fill_group;
  int          fill_level;
  int          fill_row;
  int          fill_pair;
  int          fill_sent;
  int          fill_extra;
  int          fill_stray;
  longint      fill_start_cycle [FRAMES_MAX];

  function automatic bit fill_map_last();
    return fill_row == (frame_height(fill_next) >> fill_level) - 1
        && fill_pair == (frame_width(fill_next) >> fill_level) / 2 - 1;
  endfunction

  function automatic bit fill_map_extended();
    return frame_extra_beats(fill_next) > 0 && frame_extra_map(fill_next) == 4 * fill_group + fill_level - 2;
  endfunction

  // A map chosen by the case gets extra beats after its last one, and its
  // tlast moves to the last extra beat, so the map ends late.
  always @(posedge clk) begin
    if (fill_tvalid && fill_tready) begin
      list_fill_beat(fill_tuser[1], int'(fill_tuser[5:2]), fill_next);
      if (fill_sent == 0)
        fill_start_cycle[fill_next] = cycle;
      fill_sent = fill_sent + 1;
      if (fill_extra > 0) begin
        fill_extra = fill_extra - 1;
      end else begin
        if (fill_map_last() && fill_map_extended())
          fill_extra = frame_extra_beats(fill_next);
        fill_pair = fill_pair + 1;
        if (fill_pair == (frame_width(fill_next) >> fill_level) / 2) begin
          fill_pair = 0;
          fill_row  = fill_row + 1;
          if (fill_row == (frame_height(fill_next) >> fill_level)) begin
            fill_row   = 0;
            fill_level = fill_level + 1;
            if (fill_level == 6) begin
              fill_level = 2;
              fill_group = fill_group + 1;
            end
          end
        end
      end
      if (fill_group == frame_groups(fill_next) && fill_extra == 0) begin
        if (fill_stray < 0)
          fill_stray = frame_fill_stray(fill_next);
        else
          fill_stray = fill_stray - 1;
      end
      if ((fill_group == frame_groups(fill_next) && fill_extra == 0 && fill_stray == 0)
          || fill_sent == frame_fill_cut(fill_next)) begin
        fill_cut_open = fill_sent == frame_fill_cut(fill_next);
        fill_active   = 1'b0;
        fill_next     = fill_next + 1;
      end
    end

    if (!fill_tvalid || fill_tready) begin
      while (!fill_active && fill_next < frame_count && fill_next < fill_released && !frame_sends_fill(fill_next))
        fill_next = fill_next + 1;
      if (!fill_active && fill_next < frame_count && fill_next < fill_released) begin
        fill_active = 1'b1;
        fill_group  = 0;
        fill_level  = 2;
        fill_row    = 0;
        fill_pair   = 0;
        fill_sent   = 0;
        fill_extra  = 0;
        fill_stray  = -1;
      end
      if (fill_active && !chance(fill_random, fill_gap_percent)) begin
        fill_tvalid <= 1'b1;
        if (fill_extra > 0 || fill_stray > 0) begin
          fill_tdata      <= {2{feature_word(frame_fill_number(fill_next), fill_group, fill_level, fill_extra, 0)}};
          fill_tuser[1:0] <= 2'b00;
          fill_tlast      <= (fill_extra == 1);
        end else begin
          fill_tdata[63:0]   <= feature_word(frame_fill_number(fill_next), fill_group, fill_level, fill_row, 2 * fill_pair);
          fill_tdata[127:64] <= feature_word(frame_fill_number(fill_next), fill_group, fill_level, fill_row, 2 * fill_pair + 1);
          fill_tuser[0]      <= (fill_row == 0 && fill_pair == 0);
          fill_tuser[1]      <= (fill_sent == 0);
          fill_tlast         <= fill_map_last() && !fill_map_extended();
        end
        fill_tuser[5:2] <= 4'(frame_fill_number(fill_next));
      end else begin
        fill_tvalid <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Pooled-feature sink and checker
  // ==========================================================================

  typedef struct packed {
    logic [7:0]  frame;
    logic        variant;
    logic        locked;
    logic [21:0] position;
  } track_t;

  track_t      tracks [$];
  bit          checking;
  int          pool_ready_percent;
  int unsigned pool_random;
  int          pool_beats;
  longint      pool_first_cycle;
  longint      pool_last_cycle;
  longint      frame_end_cycle [FRAMES_MAX];
  int          frame_variant   [FRAMES_MAX];
  longint      bin_interval_sum;
  longint      bin_interval_count;
  longint      proposal_interval_sum;
  longint      proposal_interval_count;
  bit          group_bin_seen;
  bit          previous_was_bin;
  longint      previous_bin_cycle;
  bit          held_valid;
  logic [65:0] held_beat;
  bit          in_core_reset;
  bit          ring_reset_in_core;
  int          frames_at_reset;
  real         core_fall_ns;
  real         core_release_ns;
  longint      core_release_ring;
  bit          rpn_remainder;
  bit          fill_remainder;
  int          core_resets;

  always @(posedge clk)
    pool_tready <= (pool_ready_percent >= 100) || chance(pool_random, pool_ready_percent);

  always @(posedge clk)
    if (in_core_reset && ring_rst_n !== 1'b1)
      ring_reset_in_core = 1'b1;

  function automatic void add_track(int frame, int variant, bit locked);
    track_t track;
    track.frame    = 8'(frame);
    track.variant  = variant[0];
    track.locked   = locked;
    track.position = '0;
    foreach (tracks[index])
      if (tracks[index] == track)
        return;
    tracks.push_back(track);
  endfunction

  // Every place the stream may continue from the start of a frame: a frame
  // that may end early or be left out also lets the next frame begin.
  function automatic void add_frame_start(int first_frame, bit first_locked);
    int frame_queue  [$];
    bit locked_queue [$];
    int frame;
    bit locked;
    frame_queue.push_back(first_frame);
    locked_queue.push_back(first_locked);
    while (frame_queue.size() > 0) begin
      frame  = frame_queue.pop_front();
      locked = locked_queue.pop_front();
      if (frame >= frame_count) begin
        add_track(frame_count, 0, locked);
      end else if (frame_mode[frame] == MODE_NONE) begin
        frame_queue.push_back(frame + 1);
        locked_queue.push_back(locked);
      end else if (frame_mode[frame] == MODE_PREFIX) begin
        if (segment_proposals(frame, 0) > 0)
          add_track(frame, 0, locked);
        frame_queue.push_back(frame + 1);
        locked_queue.push_back(locked);
      end else begin
        for (int variant = 0; variant < 2; variant++) begin
          if ((variant == 0 && (frame_mode[frame] == MODE_EXACT_B || (frame_mode[frame] == MODE_EITHER && locked)))
              || (variant == 1 && (frame_mode[frame] == MODE_EXACT)))
            continue;
          if (segment_proposals(frame, variant) > 0) begin
            add_track(frame, variant, locked || variant == 1);
          end else begin
            frame_queue.push_back(frame + 1);
            locked_queue.push_back(locked || variant == 1);
          end
        end
      end
    end
  endfunction

  // Every frame before frame has been pooled on every track still open.
  function automatic bit reached(int frame);
    foreach (tracks[index])
      if (int'(tracks[index].frame) < frame)
        return 1'b0;
    return tracks.size() > 0;
  endfunction

  function automatic string beat_text(logic tuser, logic tlast, logic [63:0] data);
    return $sformatf("tuser %b tlast %b data %016h", tuser, tlast, data);
  endfunction

  task automatic check_beat(input logic tuser, input logic tlast, input logic [63:0] data);
    track_t survivors [$];
    track_t track;
    int     offset;
    int     position;
    logic   expected_user;
    logic   expected_last;

    foreach (tracks[index]) begin
      track = tracks[index];
      if (int'(track.frame) >= frame_count)
        continue;
      position      = int'(track.position);
      offset        = segment_offset(int'(track.frame), int'(track.variant)) + position;
      expected_user = (position % PROPOSAL_BEATS == 0);
      expected_last = (position % PROPOSAL_BEATS == PROPOSAL_BEATS - 1);
      if (expect_words[offset] === data && expected_user === tuser && expected_last === tlast) begin
        track.position = track.position + 1;
        survivors.push_back(track);
      end
    end

    if (survivors.size() == 0) begin
      track = tracks[0];
      if (int'(track.frame) >= frame_count) begin
        fail($sformatf("pooled beat %0d at cycle %0d after the last expected beat: %s",
                       pool_beats, cycle, beat_text(tuser, tlast, data)));
      end else begin
        position = int'(track.position);
        offset   = segment_offset(int'(track.frame), int'(track.variant)) + position;
        fail($sformatf("pooled beat %0d at cycle %0d, frame %0d variant %0d proposal %0d beat %0d: expected %s, actual %s",
                       pool_beats, cycle, track.frame, track.variant, position / PROPOSAL_BEATS,
                       position % PROPOSAL_BEATS,
                       beat_text(position % PROPOSAL_BEATS == 0, position % PROPOSAL_BEATS == PROPOSAL_BEATS - 1,
                                 expect_words[offset]),
                       beat_text(tuser, tlast, data)));
      end
    end

    tracks.delete();
    foreach (survivors[index]) begin
      track = survivors[index];
      if (int'(track.position) % PROPOSAL_BEATS != 0) begin
        add_track_at(track);
      end else if (int'(track.position) == PROPOSAL_BEATS * segment_proposals(int'(track.frame), int'(track.variant))) begin
        frame_end_cycle[int'(track.frame)] = cycle;
        frame_variant[int'(track.frame)]   = int'(track.variant);
        add_frame_start(int'(track.frame) + 1, track.locked);
      end else begin
        add_track_at(track);
        if (frame_mode[int'(track.frame)] == MODE_PREFIX)
          add_frame_start(int'(track.frame) + 1, track.locked);
      end
    end
  endtask

  function automatic void add_track_at(track_t track);
    foreach (tracks[index])
      if (tracks[index] == track)
        return;
    tracks.push_back(track);
  endfunction

  task automatic restart_tracks(input int frame, input bit new_set_only);
    tracks.delete();
    add_frame_start(frame, new_set_only);
  endtask

  always @(posedge clk) begin
    if (checking) begin
      if ($isunknown(pool_tvalid) || (pool_tvalid && $isunknown({pool_tuser, pool_tlast, pool_tdata})))
        fail("pooled-feature stream carries an unknown value");

      if (held_valid && !in_core_reset && rst_n
          && (pool_tvalid !== 1'b1 || {pool_tuser, pool_tlast, pool_tdata} !== held_beat))
        fail("pooled beat changed or withdrawn while pool_tready was low");
      held_valid = pool_tvalid && !pool_tready;
      held_beat  = {pool_tuser, pool_tlast, pool_tdata};

      if (pool_tvalid && pool_tready) begin
        check_beat(pool_tuser, pool_tlast, pool_tdata);
        if (pool_tuser && pool_tdata[63])
          group_bin_seen = 1'b0;
        if (!pool_tuser) begin
          if (group_bin_seen) begin
            bin_interval_sum   = bin_interval_sum + (cycle - previous_bin_cycle);
            bin_interval_count = bin_interval_count + 1;
          end
          if (previous_was_bin) begin
            proposal_interval_sum   = proposal_interval_sum + (cycle - previous_bin_cycle);
            proposal_interval_count = proposal_interval_count + 1;
          end
          group_bin_seen     = 1'b1;
          previous_bin_cycle = cycle;
        end
        previous_was_bin = !pool_tuser && !pool_tlast;
        if (pool_first_cycle < 0)
          pool_first_cycle = cycle;
        pool_last_cycle = cycle;
        pool_beats      = pool_beats + 1;
      end
    end
  end

  // ==========================================================================
  // Configuration ring
  // ==========================================================================

  logic [7:0]  ring_queue [$];
  int          ring_gap_percent;
  int unsigned ring_random;
  longint      ring_allowed_cycle;
  longint      ring_release_cycle;
  longint      ring_first_byte;
  bit          ring_checking;
  logic [15:0] register_model [128];
  bit          commit_pending_model;
  logic [15:0] ring_read_values [$];
  longint      ring_read_cycles [$];
  int          commit_writes;
  real         commit_byte3_ns;
  int          ring_reads_issued;
  int          ring_reads_done;

  logic [7:0]  in_packet  [4];
  int          in_count;
  logic        previous_in_valid;
  logic [7:0]  previous_in_data;
  logic [7:0]  out_packet [4];
  int          out_count;
  logic [15:0] read_expected;
  bit          read_checked;

  function automatic logic [15:0] register_mask(logic [6:0] address);
    case (address) inside
      REG_CONTROL:                     return 16'h0001;
      REG_IMAGE_WIDTH:                 return 16'h07FF;
      REG_IMAGE_HEIGHT:                return 16'h07FF;
      REG_CUTOFF:                      return 16'h0FFF;
      REG_NMS:                         return 16'h3F0F;
      REG_CHANNELS:                    return 16'h007F;
      REG_PITCH:                       return 16'hFFFF;
      [7'h09 : 7'h0B]:                 return 16'h07FF;
      [7'h10 : 7'h1B]:                 return 16'h07FF;
      [7'h20 : 7'h2B]:                 return 16'h07FF;
      default:                         return 16'h0000;
    endcase
  endfunction

  task automatic reset_register_model();
    int side;
    foreach (register_model[address])
      register_model[address] = '0;
    register_model[REG_IMAGE_WIDTH]  = 16'd256;
    register_model[REG_IMAGE_HEIGHT] = 16'd256;
    register_model[REG_CUTOFF]       = 16'h0800;
    register_model[REG_NMS]          = 16'h2008;
    register_model[REG_CHANNELS]     = 16'd64;
    register_model[REG_PITCH]        = 16'h3456;
    register_model[7'h09]            = 16'd32;
    register_model[7'h0A]            = 16'd64;
    register_model[7'h0B]            = 16'd128;
    for (int level = 2; level <= 5; level++) begin
      side = 1 << (level + 3);
      register_model[REG_ANCHOR_WIDTH  + 3 * (level - 2) + 0] = 16'(side);
      register_model[REG_ANCHOR_HEIGHT + 3 * (level - 2) + 0] = 16'(side / 2);
      register_model[REG_ANCHOR_WIDTH  + 3 * (level - 2) + 1] = 16'(side);
      register_model[REG_ANCHOR_HEIGHT + 3 * (level - 2) + 1] = 16'(side);
      register_model[REG_ANCHOR_WIDTH  + 3 * (level - 2) + 2] = 16'(side / 2);
      register_model[REG_ANCHOR_HEIGHT + 3 * (level - 2) + 2] = 16'(side);
    end
    commit_pending_model = 1'b0;
  endtask

  always @(posedge ring_clk) begin
    if (ring_queue.size() > 0 && ring_rst_n && ring_cycle >= ring_allowed_cycle
        && !chance(ring_random, ring_gap_percent)) begin
      ring_in_valid <= 1'b1;
      ring_in_data  <= ring_queue.pop_front();
    end else begin
      ring_in_valid <= 1'b0;
    end
  end

  // The node forwards each byte one ring cycle later. A read of this node
  // returns the register in bytes 2 and 3, every other byte passes unchanged.
  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      in_count          = 0;
      out_count         = 0;
      previous_in_valid = 1'b0;
    end else if (ring_checking) begin
      if (ring_out_valid !== previous_in_valid)
        fail($sformatf("ring_out_valid %b one ring cycle after ring_in_valid %b", ring_out_valid, previous_in_valid));
      if (ring_out_valid) begin
        out_packet[out_count] = ring_out_data;
        if (in_packet[0] == RING_NODE && !in_packet[1][7] && out_count >= 2) begin
          if (out_count == 3) begin
            ring_read_values.push_back({ring_out_data, out_packet[2]});
            if (read_checked && {ring_out_data, out_packet[2]} !== read_expected)
              fail($sformatf("ring read of register %02h returned %04h, expected %04h",
                             in_packet[1][6:0], {ring_out_data, out_packet[2]}, read_expected));
            ring_reads_done = ring_reads_done + 1;
          end
        end else if (ring_out_data !== previous_in_data) begin
          fail($sformatf("ring byte %0d of a packet changed from %02h to %02h", out_count, previous_in_data, ring_out_data));
        end
        out_count = (out_count + 1) % 4;
      end

      previous_in_valid = ring_in_valid;
      previous_in_data  = ring_in_data;
      if (ring_in_valid && ring_first_byte < 0)
        ring_first_byte = ring_cycle;
      if (ring_in_valid) begin
        in_packet[in_count] = ring_in_data;
        if (in_count == 1 && in_packet[0] == RING_NODE && !ring_in_data[7]) begin
          read_expected = register_model[ring_in_data[6:0]];
          read_checked  = ring_in_data[6:0] != REG_COMMIT && ring_in_data[6:0] != REG_STATUS;
          ring_read_cycles.push_back(ring_cycle);
        end
        if (in_count == 3 && in_packet[0] == RING_NODE && in_packet[1] == {1'b1, REG_COMMIT}) begin
          commit_writes   = commit_writes + 1;
          commit_byte3_ns = $realtime;
        end
        if (in_count == 3 && in_packet[0] == RING_NODE && in_packet[1][7]) begin
          if (in_packet[1][6:0] == REG_COMMIT && !commit_pending_model)
            commit_pending_model = 1'b1;
          else if (in_packet[1][6:0] != REG_STATUS && !commit_pending_model)
            register_model[in_packet[1][6:0]] = {ring_in_data, in_packet[2]} & register_mask(in_packet[1][6:0]);
        end
        in_count = (in_count + 1) % 4;
      end
    end
  end

  task automatic ring_packet(input logic [7:0] byte0, input logic [7:0] byte1,
                             input logic [7:0] byte2, input logic [7:0] byte3);
    ring_queue.push_back(byte0);
    ring_queue.push_back(byte1);
    ring_queue.push_back(byte2);
    ring_queue.push_back(byte3);
  endtask

  task automatic ring_write(input logic [6:0] address, input logic [15:0] value);
    ring_packet(RING_NODE, {1'b1, address}, value[7:0], value[15:8]);
  endtask

  task automatic ring_read(input logic [6:0] address, output logic [15:0] value);
    longint sampled;
    ring_read_sampled(address, value, sampled);
  endtask

  // Also gives the ring cycle in which the node sampled the register (byte 1)
  task automatic ring_read_sampled(input logic [6:0] address, output logic [15:0] value, output longint sampled);
    int ticket;
    ticket = ring_reads_issued;
    ring_reads_issued = ring_reads_issued + 1;
    ring_packet(RING_NODE, {1'b0, address}, 8'h00, 8'h00);
    while (ring_reads_done <= ticket)
      @(posedge ring_clk);
    value   = ring_read_values[ticket];
    sampled = ring_read_cycles[ticket];
  endtask

  task automatic ring_idle(input int cycles);
    while (ring_queue.size() != 0)
      @(posedge ring_clk);
    repeat (cycles) @(posedge ring_clk);
  endtask

  task automatic read_status(output logic [15:0] status);
    ring_idle(STATUS_SETTLE);
    ring_read(REG_STATUS, status);
  endtask

  task automatic wait_commit();
    logic [15:0] status;
    do begin
      ring_read(REG_STATUS, status);
    end while (status[0]);
    commit_pending_model = 1'b0;
  endtask

  task automatic write_phase(input int phase);
    for (int entry = 0; entry < config_count; entry++)
      if (int'(config_words[entry][31:24]) == phase)
        ring_write(config_words[entry][22:16], config_words[entry][15:0]);
  endtask

  task automatic commit(input bit expect_legal, input int phase);
    logic [15:0] status;
    ring_write(REG_COMMIT, 16'h0001);
    wait_commit();
    read_status(status);
    if (status[2] !== !expect_legal)
      fail($sformatf("CONFIG_ERROR is %b after a commit of the %s set of phase %0d",
                     status[2], expect_legal ? "legal" : "illegal", phase));
  endtask

  // ==========================================================================
  // Run control
  // ==========================================================================

  task automatic release_frames(input int frames);
    rpn_released  = frames;
    fill_released = frames;
  endtask

  task automatic wait_frames(input int frames);
    while (!reached(frames) || fill_next < frames || rpn_next < frames)
      @(posedge clk);
    repeat (200) @(posedge clk);
  endtask

  task automatic check_quiet_ports(input string when);
    if (rpn_tready !== 1'b0 || fill_tready !== 1'b0 || pool_tvalid !== 1'b0)
      fail($sformatf("a stream port takes transfers %s (rpn_tready %b fill_tready %b pool_tvalid %b)",
                     when, rpn_tready, fill_tready, pool_tvalid));
  endtask

  // Core reset alone, rst_n low for low_cycles rising edges of clk from the
  // first one at or after fall_ns. Frames whose RPN start beat had not yet
  // been taken are pooled exactly afterwards. Output before the reset has been
  // checked as a prefix of the expected stream, and a partly sent proposal is
  // dropped. A run that sets frames_at_reset offers those frames during the
  // reset. A quiet reset prints nothing and does not require the ports to be
  // offered a transfer in its first cycle.
  task automatic core_reset(input bit new_set_only, input int low_cycles, input real fall_ns, input bit quiet,
                            output int first_frame, output longint release_cycle);
    logic [15:0] status;
    @(negedge clk);
    while ($realtime + period_ns / 2.0 < fall_ns)
      @(negedge clk);
    in_core_reset      = 1'b1;
    ring_reset_in_core = 1'b0;
    core_reset_request = 1'b1;
    core_resets        = core_resets + 1;
    core_fall_ns       = $realtime + period_ns / 2.0;
    if (fault_name == "sink_idle")
      pool_ready_percent = 0;

    // Ports are judged from the fifth cycle of reset on, once the two-stage
    // synchronizer, the unit register and the port register have acted.
    repeat (5) @(posedge clk);
    if (frames_at_reset > 0) begin
      release_frames(frames_at_reset);
      frames_at_reset = 0;
    end
    repeat (low_cycles - 5) begin
      @(posedge clk);
      check_quiet_ports("during a core reset");
    end
    clear_lists(!ring_reset_in_core);
    @(negedge clk);
    core_reset_request = 1'b0;
    @(posedge clk);
    release_cycle     = cycle;
    core_release_ns   = $realtime;
    core_release_ring = ring_cycle;
    first_frame       = rpn_first_unstarted();
    rpn_remainder     = rpn_active && rpn_index > 0;
    fill_remainder    = fill_active && fill_sent > 0;
    restart_tracks(first_frame, new_set_only);

    // Ports are sampled on the falling edge, so the values are those of the
    // first rising edge at which the block sees rst_n high.
    @(negedge clk);
    if (!quiet) begin
      $display("core reset ends at cycle %0d after %0d pooled beats: rpn_tvalid %b, fill_tvalid %b, pool_tready %b in its first cycle, frames from %0d pooled, rest of a frame dropped: rpn %b, refill %b",
               release_cycle, pool_beats, rpn_tvalid, fill_tvalid, pool_tready, first_frame, rpn_remainder, fill_remainder);
      if ({rpn_tvalid, fill_tvalid, pool_tready} !== 3'b111)
        fail("a stream port is offered no transfer in the first cycle after a core reset");
    end
    check_quiet_ports("in the first cycle after a core reset");
    @(posedge clk);
    in_core_reset = 1'b0;
    if (!quiet)
      fork
        begin
          @(posedge ring_clk);
          ring_read(REG_STATUS, status);
        end
      join_none
  endtask

  // Ring reset alone. The ring carries no byte during it, and the next byte
  // is sampled in the fifth ring cycle after ring_rst_n rises.
  task automatic ring_reset();
    logic [15:0] value;
    int          beats_before;
    ring_idle(2);
    beats_before = pool_beats;
    @(negedge ring_clk);
    ring_reset_request = 1'b1;
    repeat (4) @(posedge ring_clk);
    repeat (RESET_CYCLES) begin
      @(posedge ring_clk);
      if (ring_out_valid !== 1'b0)
        fail("ring_out_valid high during a ring reset");
    end
    @(negedge ring_clk);
    ring_reset_request = 1'b0;
    @(posedge ring_clk);
    reset_register_model();
    ring_allowed_cycle = ring_cycle + ((fault_name == "ring_early") ? 3 : 4);
    ring_release_cycle = ring_cycle;
    ring_first_byte    = -1;
    if (pool_beats == beats_before)
      fail("no pooled beat was taken during the ring reset");
    ring_read(REG_CONTROL, value);
    $display("ring reset ends at ring cycle %0d after %0d beats pooled during it: first byte sampled %0d ring cycles later, CONTROL reads %04h",
             ring_release_cycle, pool_beats - beats_before, ring_first_byte - ring_release_cycle, value);
    if (ring_first_byte - ring_release_cycle != 5)
      fail("the first ring byte after a ring reset is not sampled in the first ring cycle that allows one");
    ring_read(REG_IMAGE_WIDTH, value);
    ring_read(REG_ANCHOR_HEIGHT, value);
  endtask

  task automatic print_figures();
    $display("FIGURE cycles %0d", pool_last_cycle - rpn_first_cycle);
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic run_workload();
    logic [15:0] status;
    release_frames(frame_count);
    wait_frames(frame_count);
    read_status(status);
    if (status[6:2] !== 5'b0 || int'(status[15:8]) != frame_count)
      fail($sformatf("STATUS %04h after %0d frames", status, frame_count));
    $display("FIGURE frame_period_cycles %0d",
             (frame_end_cycle[frame_count - 1] - frame_end_cycle[0]) / (frame_count - 1));
    $display("FIGURE power_from_ns %0d", nanoseconds(rpn_first_cycle));
    $display("FIGURE power_to_ns %0d", nanoseconds(pool_last_cycle));
  endtask

  task automatic run_partial();
    logic [15:0] status;
    longint      start;
    longint      finish;
    start = cycle + 10;
    for (int frame = 0; frame < frame_count; frame++)
      rpn_not_before[frame] = start + frame * WORKLOAD_FRAME_PERIOD;
    finish = start + frame_count * WORKLOAD_FRAME_PERIOD;
    release_frames(frame_count);
    wait_frames(frame_count);
    while (cycle < finish)
      @(posedge clk);
    read_status(status);
    if (status[6:2] !== 5'b0 || int'(status[15:8]) != frame_count)
      fail($sformatf("STATUS %04h after %0d frames", status, frame_count));
    $display("FIGURE frame_period_cycles %0d", WORKLOAD_FRAME_PERIOD);
    $display("FIGURE power_from_ns %0d", nanoseconds(start));
    $display("FIGURE power_to_ns %0d", nanoseconds(finish));
  endtask

  task automatic run_idle();
    logic [15:0] status;
    longint      start;
    int          not_ready;
    start = cycle;

    // A frame may start in every idle cycle, so rpn_tready stays high.
    not_ready = 0;
    repeat (IDLE_CYCLES) begin
      @(posedge clk);
      if (rpn_tready !== 1'b1)
        not_ready = not_ready + 1;
    end
    if (not_ready > 0)
      fail($sformatf("rpn_tready low in %0d of %0d idle cycles, in which a frame may start", not_ready, IDLE_CYCLES));
    read_status(status);
    if (status[6:2] !== 5'b0 || status[15:8] !== 8'd0)
      fail($sformatf("STATUS %04h while idle", status));
    rpn_first_cycle = start;
    pool_last_cycle = start + IDLE_CYCLES;
    $display("FIGURE power_from_ns %0d", nanoseconds(start));
    $display("FIGURE power_to_ns %0d", nanoseconds(pool_last_cycle));
  endtask

  task automatic run_throughput();
    release_frames(frame_count);
    wait_frames(frame_count);
    check_clean_status(frame_count);
    if (bin_interval_count == 0)
      fail("no bin intervals measured");
    $display("FIGURE cycles_per_bin %0.3f", real'(bin_interval_sum) / real'(bin_interval_count));
    $display("FIGURE cycles_per_bin_in_proposal %0.3f", real'(proposal_interval_sum) / real'(proposal_interval_count));
  endtask

  task automatic check_clean_status(input int frames);
    logic [15:0] status;
    read_status(status);
    if (status[6:2] !== 5'b0 || (frames >= 0 && int'(status[15:8]) != frames))
      fail($sformatf("STATUS %04h after %0d clean frames", status, frame_count));
  endtask

  task automatic run_plain(input bit count_frames);
    release_frames(frame_count);
    wait_frames(frame_count);
    check_clean_status(count_frames ? frame_count : -1);
  endtask

  // A commit is written while frames run, and the core is reset in the middle
  // of an RPN frame, most likely before the core has taken the copy. Every
  // frame after the reset must run on the committed set, and the dropped rest
  // of the cut frame must set no error bit. Then each commit of the sweep is
  // met by core resets in every phase of its copy handshake.
  task automatic run_resets();
    logic [15:0] status;
    int          first_frame;
    int          pooled;
    int          frame;
    longint      release_cycle;
    longint      pending;
    longint      pending_high;
    release_frames(RESET_RUN_FRAMES);
    while (!reached(1))
      @(posedge clk);
    write_phase(1);
    ring_write(REG_COMMIT, 16'h0001);
    ring_read(REG_STATUS, status);
    while (!(rpn_active && rpn_index >= 200 && rpn_index < frame_anchors(rpn_next) - 200))
      @(posedge clk);
    core_reset(1'b1, RESET_CYCLES + 5, 0.0, 1'b0, first_frame, release_cycle);
    $display("COMMIT_PENDING %b shortly before the core reset, RPN beat %0d of frame %0d",
             status[0], rpn_index, rpn_next);
    if (!rpn_remainder)
      fail("the core reset did not cut an RPN frame");
    wait_commit();
    if (first_frame >= RESET_RUN_FRAMES - 2)
      fail("core reset came too late to leave frames after it");
    while (!reached(first_frame + 1))
      @(posedge clk);
    pooled = pool_beats;
    while (pool_beats < pooled + 200)
      @(posedge clk);
    ring_reset();
    wait_frames(RESET_RUN_FRAMES);

    read_status(status);
    $display("STATUS %04h after the frames that follow the core reset", status);
    if (status[5:3] !== 3'b000)
      fail($sformatf("beats dropped after a core reset set an error bit (%04h)", status));

    // Core reset after the ring reset and before any commit. The ring node has
    // nothing to copy, so no copy is pending, the core judges no shadow set
    // and has counted no frame: STATUS reads zero.
    core_reset(1'b0, RESET_CYCLES + 5, 0.0, 1'b1, first_frame, release_cycle);
    ring_idle(100);
    read_status(status);
    $display("STATUS %04h after a core reset that follows a ring reset before any commit", status);
    if (status !== 16'h0000)
      fail($sformatf("STATUS %04h after a core reset that follows a ring reset before any commit, expected 0000", status));

    // Core resets during the copy handshake of a commit, first with the edges
    // of ring_clk on edges of clk, then halfway between two.
    if (frame_count != RESET_RUN_FRAMES + 2 * (COMMIT_DELAYS + SECOND_GAPS))
      fail($sformatf("the resets case holds %0d frames, the run needs %0d",
                     frame_count, RESET_RUN_FRAMES + 2 * (COMMIT_DELAYS + SECOND_GAPS)));
    write_phase(2);
    commit(1'b1, 2);
    frame = RESET_RUN_FRAMES;
    for (int phase = 0; phase < 2; phase++) begin
      if (phase == 1) begin
        ring_shift_ns = 0.5;
        @(posedge ring_clk);
      end
      pending_high = 0;
      for (int delay = 0; delay < COMMIT_DELAYS + SECOND_GAPS; delay++) begin
        if (delay < COMMIT_DELAYS)
          commit_reset(frame, COMMIT_FIRST_DELAY + delay, -1, pending);
        else
          commit_reset(frame, SECOND_RESET_DELAY, SECOND_FIRST_GAP + delay - COMMIT_DELAYS, pending);
        if (pending > pending_high)
          pending_high = pending;
        frame = frame + 1;
      end
      $display("core resets during a commit, ring_clk %0.1f ns after clk: %0d at %0d to %0d ns after byte 3 of COMMIT, %0d more %0d to %0d ns after the release of one at %0d ns; COMMIT_PENDING read set up to %0d ring cycles after the last release",
               0.5 * phase, COMMIT_DELAYS, COMMIT_FIRST_DELAY, COMMIT_FIRST_DELAY + COMMIT_DELAYS - 1, SECOND_GAPS,
               SECOND_FIRST_GAP, SECOND_FIRST_GAP + SECOND_GAPS - 1, SECOND_RESET_DELAY, pending_high);
    end
  endtask

  // A commit changes one anchor width, and rst_n falls delay_ns after the
  // node has taken byte 3 of the COMMIT packet, for SHORT_RESET cycles. A
  // second reset follows the release of the first by gap_ns unless gap_ns is
  // negative. The frame is offered during the last reset and must run on the
  // committed set. STATUS is read back to back until the frame has been
  // pooled. COMMIT_PENDING may be set again by the copy that the reset asks
  // for, but from COPY_RING_CYCLES after the release on it must read clear,
  // and a write sent then must not be refused. STATUS then holds FRAME_COUNT
  // 1 alone. pending gives the last ring cycle, from the release, in which a
  // read found COMMIT_PENDING set.
  task automatic commit_reset(input int frame, input int delay_ns, input int gap_ns, output longint pending);
    logic [15:0] status;
    int          first_frame;
    int          commits;
    bit          written;
    longint      release_cycle;
    longint      sampled;
    real         first_release_ns;
    string       timing;
    write_phase((frame % 2) ? 3 : 4);
    commits = commit_writes;
    ring_write(REG_COMMIT, 16'h0001);
    wait (commit_writes != commits);
    if (gap_ns < 0)
      frames_at_reset = frame + 1;
    core_reset(1'b1, SHORT_RESET, commit_byte3_ns + delay_ns, 1'b1, first_frame, release_cycle);
    timing = $sformatf("core reset %0.2f ns after byte 3 of COMMIT", core_fall_ns - commit_byte3_ns);
    if (gap_ns >= 0) begin
      first_release_ns = core_release_ns;
      frames_at_reset  = frame + 1;
      core_reset(1'b1, SHORT_RESET, first_release_ns + gap_ns, 1'b1, first_frame, release_cycle);
      timing = $sformatf("%s and another %0.2f ns after its release", timing, core_fall_ns - first_release_ns);
    end
    if (first_frame != frame)
      fail($sformatf("frame %0d started before the %s", frame, timing));

    pending = 0;
    written = 1'b0;
    while (!reached(frame + 1)) begin
      ring_read_sampled(REG_STATUS, status, sampled);
      if (status[1] !== 1'b0)
        fail($sformatf("STATUS %04h: a write was refused after the %s", status, timing));
      if (status[0] !== 1'b0) begin
        pending = sampled - core_release_ring;
        if (pending >= COPY_RING_CYCLES)
          fail($sformatf("COMMIT_PENDING still set %0d ring cycles after the release of the %s", pending, timing));
      end else if (sampled - core_release_ring >= COPY_RING_CYCLES && !written) begin
        commit_pending_model = 1'b0;
        ring_write(REG_CONTROL, 16'h0001);
        written = 1'b1;
      end
    end
    if (!written)
      fail($sformatf("the frame after the %s was pooled within %0d ring cycles of the release", timing, COPY_RING_CYCLES));
    while (fill_next <= frame || rpn_next <= frame)
      @(posedge clk);
    ring_idle(STATUS_SHOWN);
    ring_read(REG_STATUS, status);
    if (status !== 16'h0100)
      fail($sformatf("STATUS %04h after the frame that follows the %s, expected 0100", status, timing));
  endtask

  // Core resets at STATUS_DELAYS delays, 1 ns apart, from STATUS_GAP_NS after
  // the release of the previous one, and at STATUS_PHASES phases of ring_clk
  // against clk, while the core status holds CONFIG_ERROR from the copy of an
  // illegal set. The status toggle handshake repeats without a pause, so the
  // resets land at every point of a transfer and reload the word with zero.
  task automatic status_resets();
    logic [15:0] status;
    int          first_frame;
    longint      release_cycle;
    for (int phase = 0; phase < STATUS_PHASES; phase++) begin
      core_reset(1'b0, SHORT_RESET, 0.0, 1'b1, first_frame, release_cycle);
      for (int delay = 0; delay < STATUS_DELAYS; delay++)
        core_reset(1'b0, SHORT_RESET, core_release_ns + STATUS_GAP_NS + delay, 1'b1, first_frame, release_cycle);
      read_status(status);
      if (status !== 16'h0004)
        fail($sformatf("STATUS %04h after core resets with an illegal set committed, expected 0004", status));
      ring_shift_ns = 5.0 / STATUS_PHASES;
      @(posedge ring_clk);
    end
    $display("status word reloaded by %0d core resets, %0d to %0d ns after the previous release at %0d phases of ring_clk",
             STATUS_PHASES * (STATUS_DELAYS + 1), STATUS_GAP_NS, STATUS_GAP_NS + STATUS_DELAYS - 1, STATUS_PHASES);
  endtask

  // A frame whose RPN start is taken after the copy has been seen must run on
  // the new set. Frames that overlap the commit may run on either.
  task automatic run_commits();
    logic [15:0] status;
    longint      copy_cycle;
    string       sets;
    for (int address = 0; address < 8'h30; address++)
      ring_read(7'(address), status);
    release_frames(frame_count - 1);
    while (rpn_next < 2)
      @(posedge clk);

    write_phase(1);
    ring_write(REG_COMMIT, 16'h0001);
    ring_write(REG_CUTOFF, 16'h07FF);
    ring_read(REG_STATUS, status);
    if (status[1:0] !== 2'b11)
      fail($sformatf("STATUS %04h after a write during a pending commit", status));
    ring_read(REG_CUTOFF, status);
    ring_packet(8'h17, 8'h85, 8'hAA, 8'h55);
    ring_packet(8'h17, 8'h05, 8'h12, 8'h34);
    wait_commit();
    copy_cycle = cycle;
    ring_read(REG_STATUS, status);
    if (status[1] !== 1'b1)
      fail($sformatf("WRITE_REFUSED cleared without a write of STATUS (%04h)", status));
    ring_write(REG_STATUS, 16'h0002);
    ring_read(REG_STATUS, status);
    if (status[1] !== 1'b0)
      fail($sformatf("WRITE_REFUSED still set after writing 1 to it (%04h)", status));
    ring_write(REG_UNUSED, 16'hFFFF);
    ring_read(REG_UNUSED, status);
    ring_read(7'h7F, status);
    wait_frames(frame_count - 1);
    sets = "";
    for (int frame = 0; frame < frame_count - 1; frame++) begin
      sets = {sets, (frame_variant[frame] == 1) ? "B" : "A"};
      if (rpn_start_cycle[frame] > copy_cycle && frame_variant[frame] != 1)
        fail($sformatf("frame %0d started after the copy but ran on the old set", frame));
    end
    $display("register set of each frame around the commit: %s", sets);

    for (int phase = 2; phase + 1 < int'(header_words[9]); phase += 2) begin
      write_phase(phase);
      commit(1'b0, phase);
      if (phase == 2)
        status_resets();
      write_phase(phase + 1);
      commit(1'b1, phase + 1);
    end
    release_frames(frame_count);
    wait_frames(frame_count);
    check_clean_status(1);
  endtask

  task automatic run_frames();
    logic [15:0] status;
    int          first_frame;
    longint      release_cycle;
    bit          skip_expected;

    // core reset while frames overlap
    release_frames(6);
    while (pool_beats < PROPOSAL_BEATS * segment_proposals(0, 0) + 100)
      @(posedge clk);
    core_reset(1'b0, RESET_CYCLES + 5, 0.0, 1'b0, first_frame, release_cycle);
    wait_frames(6);
    skip_expected = 1'b0;
    for (int frame = 0; frame < first_frame && frame < 6; frame++)
      if (fill_start_cycle[frame] > release_cycle)
        skip_expected = 1'b1;
    read_status(status);
    $display("after the core reset: frames from %0d pooled, older refill frame sent %b, STATUS %04h",
             first_frame, skip_expected, status);
    if (skip_expected && status[6] !== 1'b1)
      fail($sformatf("an older refill frame was drained without FRAME_SKIPPED (%04h)", status));
    if (status[5:3] !== 3'b000)
      fail($sformatf("beats dropped after a core reset set an error bit (%04h)", status));
    ring_write(REG_COMMIT, 16'h0001);
    wait_commit();
    read_status(status);
    if (status[6:2] !== 5'b0)
      fail($sformatf("sticky status not cleared by the copy of a commit (%04h)", status));

    // refill frame cut short: any whole-proposal prefix of that frame is
    // accepted, because which proposals had started depends on timing
    release_frames(8);
    wait_frames(8);
    read_status(status);
    if (status[5] !== 1'b1)
      fail($sformatf("a cut-short refill frame left FRAME_ABANDONED clear (%04h)", status));
    if (status[15:8] !== 8'd1)
      fail($sformatf("FRAME_COUNT %0d after a cut-short frame and a whole one, expected 1 (%04h)", status[15:8], status));
    ring_write(REG_COMMIT, 16'h0001);
    wait_commit();

    // refill frame newer than the proposal list
    release_frames(10);
    wait_frames(10);
    read_status(status);
    if (status[5] !== 1'b1)
      fail($sformatf("a list overtaken by a newer refill frame left FRAME_ABANDONED clear (%04h)", status));
    if (status[15:8] !== 8'd1)
      fail($sformatf("FRAME_COUNT %0d after an abandoned list and a whole frame, expected 1 (%04h)", status[15:8], status));
    ring_write(REG_COMMIT, 16'h0001);
    wait_commit();

    // early and late tlast on both input streams, and a frame in which every anchor passes
    release_frames(13);
    wait_frames(13);
    read_status(status);
    if (status[4:3] !== 2'b11 || status[6:5] !== 2'b00 || status[15:8] !== 8'd3)
      fail($sformatf("STATUS %04h after three frames with early and late tlast", status));
    ring_write(REG_COMMIT, 16'h0001);
    wait_commit();

    // beats without a frame start between frames on both input streams, then
    // a frame, whose list the refill strays may wait for
    release_frames(15);
    wait_frames(15);
    read_status(status);
    if (status[4:3] !== 2'b11 || status[6:5] !== 2'b00 || status[15:8] !== 8'd2)
      fail($sformatf("STATUS %04h after a frame with beats between frames and one more frame", status));

    // A refill frame start offered between frames 3,000 cycles before its RPN
    // frame, and a core reset meanwhile. Its RPN start beat comes after the
    // reset, so the frame must be pooled whole, then the next one.
    write_phase(1);
    commit(1'b1, 1);
    release_frames(16);
    wait_frames(16);
    fill_released = 17;
    repeat (3000) @(posedge clk);
    $display("refill frame 16 offered before its RPN frame: %0d beats taken in 3000 cycles", fill_sent);
    frames_at_reset = 18;
    core_reset(1'b0, SHORT_RESET, 0.0, 1'b0, first_frame, release_cycle);
    if (first_frame != 16)
      fail($sformatf("RPN frame 16 started before the core reset (frames from %0d pooled)", first_frame));
    wait_frames(18);
    read_status(status);
    if (status[6:2] !== 5'b0 || status[15:8] !== 8'd2)
      fail($sformatf("STATUS %04h after a core reset while a refill frame start waited for its list, expected 0200", status));

    // a refill frame start offered while its RPN frame is in flight, and a core
    // reset before that RPN frame ends
    rpn_released = 19;
    while (!(rpn_active && rpn_index >= 100))
      @(posedge clk);
    fill_released = 19;
    repeat (200) @(posedge clk);
    $display("refill frame 18 offered with its RPN frame at beat %0d: %0d beats taken", rpn_index, fill_sent);
    if (!rpn_active || rpn_next != 18)
      fail("RPN frame 18 ended before the core reset");
    frames_at_reset = 20;
    core_reset(1'b0, SHORT_RESET, 0.0, 1'b0, first_frame, release_cycle);
    wait_frames(20);
    read_status(status);
    skip_expected = fill_start_cycle[18] > release_cycle;
    $display("after the core reset: refill frame 18 sent whole after it %b, STATUS %04h", skip_expected, status);
    if (status[6] !== skip_expected || status[5:2] !== 4'b0 || status[15:8] !== 8'd1)
      fail($sformatf("STATUS %04h after a core reset during an RPN frame whose refill frame start was offered", status));
    ring_write(REG_COMMIT, 16'h0001);
    wait_commit();

    // a refill frame start that cuts the refill frame before it short, 3,000
    // cycles before its RPN frame
    rpn_released  = 21;
    fill_released = 22;
    while (!(fill_next == 21 && fill_active))
      @(posedge clk);
    repeat (3000) @(posedge clk);
    $display("refill frame 21 offered inside refill frame 20 before its RPN frame: %0d beats taken in 3000 cycles", fill_sent);
    release_frames(22);
    wait_frames(22);
    read_status(status);
    if (status[5] !== 1'b1 || status[4:2] !== 3'b0 || status[15:8] !== 8'd1)
      fail($sformatf("STATUS %04h after a cut-short refill frame and a whole one, expected 0120", status));

    // every box at level 2: a refill frame start that cuts the refill frame
    // before it short inside its level-3 map, taken before its list, and a
    // core reset while it waits, with the cut after beat 8, 9 and 10 of the map
    if (frame_count != CUT_FIRST_FRAME + 9)
      fail($sformatf("the frames case holds %0d frames, the run needs %0d", frame_count, CUT_FIRST_FRAME + 9));
    write_phase(2);
    commit(1'b1, 2);
    for (int part = 0; part < 3; part++)
      cut_in_map_reset(CUT_FIRST_FRAME + 3 * part, CUT_FIRST_BEAT + part);
  endtask

  // Frame first is cut short after beat beat_in_map of its level-3 map by the
  // start of refill frame first + 1, whose RPN frame is not sent, so the start
  // is taken inside the map and waits for a list that cannot be loaded. Every
  // proposal of frame first is at level 2 and has issued its last sample before
  // the level-3 map opens, so that frame is pooled whole, sets FRAME_ABANDONED
  // and is not counted. A core reset follows 3,000 cycles after the start is
  // offered. Then RPN frames first + 1 and first + 2 are sent, and the refill
  // source goes on with the rest of refill frame first + 1 and then refill frame
  // first + 2. Both RPN start beats are taken after the reset, so both frames
  // must be pooled exactly, and STATUS must read 0200.
  task automatic cut_in_map_reset(input int first, input int beat_in_map);
    logic [15:0] status;
    int          first_frame;
    int          taken;
    longint      release_cycle;
    if (first > CUT_FIRST_FRAME) begin
      ring_write(REG_COMMIT, 16'h0001);
      wait_commit();
    end
    rpn_released  = first + 1;
    fill_released = first + 2;
    while (!(fill_next == first + 1 && fill_active))
      @(posedge clk);
    repeat (3000) @(posedge clk);
    taken = (fill_active && fill_next == first + 1) ? fill_sent : 0;
    $display("refill frame %0d cut short after beat %0d of the level-3 map (beat %0d of the frame) by refill frame %0d, whose RPN frame is not sent: %0d beats of it taken in 3000 cycles",
             first, beat_in_map, frame_fill_cut(first), first + 1, taken);
    if (frame_fill_cut(first) != CUT_LEVEL_3_FIRST + beat_in_map)
      fail($sformatf("refill frame %0d is cut after beat %0d, not after beat %0d of its level-3 map",
                     first, frame_fill_cut(first), beat_in_map));
    if (fill_next != first + 1 || taken == 0 || fill_start_cycle[first + 1] < 0)
      fail($sformatf("the start of refill frame %0d was not taken inside the level-3 map before the core reset", first + 1));
    if (!reached(first + 1))
      fail($sformatf("frame %0d was not pooled whole before the core reset", first));
    $display("frame %0d pooled whole by cycle %0d, the start of refill frame %0d taken at cycle %0d",
             first, frame_end_cycle[first], first + 1, fill_start_cycle[first + 1]);
    if (rpn_next != first + 1 || rpn_active)
      fail($sformatf("RPN frame %0d was offered before the core reset", first + 1));
    read_status(status);
    if (status !== 16'h0020)
      fail($sformatf("STATUS %04h after refill frame %0d was cut short inside a map while pooling its list, expected 0020",
                     status, first));
    core_reset(1'b0, SHORT_RESET, 0.0, 1'b1, first_frame, release_cycle);
    $display("core reset ends at cycle %0d after %0d pooled beats, with beat %0d of refill frame %0d offered: frames from %0d pooled",
             release_cycle, pool_beats, fill_sent, first + 1, first_frame);
    if (first_frame != first + 1)
      fail($sformatf("RPN frame %0d started before the core reset (frames from %0d pooled)", first + 1, first_frame));
    release_frames(first + 3);
    wait_frames(first + 3);
    read_status(status);
    if (status !== 16'h0200)
      fail($sformatf("STATUS %04h after a core reset while a refill frame start taken inside a map waited for its list, expected 0200",
                     status));
  endtask

  // The power-up has released ring_rst_n after rst_n, so its core reset
  // ended while the ring reset still acted. The run's own frames are done,
  // and the core reset of the cut part must be the first since the power-up.
  // Sources and checker start again on the frames of the ring_late case, and
  // FIGURE cycles stays that of the run's own frames.
  task automatic run_ring_late();
    longint own_last_cycle;
    $display("power-up: rst_n released at %0.1f ns, ring_rst_n at %0.1f ns", power_up_core_ns, power_up_ring_ns);
    if (power_up_ring_ns <= power_up_core_ns)
      fail("ring_rst_n was not released after rst_n at power-up");
    if (core_resets != 0)
      fail($sformatf("%0d core resets before the cut part of the ring_late case, which needs the first one", core_resets));
    own_last_cycle = pool_last_cycle;

    // ring_late case
    rpn_released  = 0;
    fill_released = 0;
    load_case("ring_late");
    rpn_next  = 0;
    fill_next = 0;
    for (int frame = 0; frame < FRAMES_MAX; frame++) begin
      rpn_not_before[frame]   = 0;
      rpn_start_cycle[frame]  = -1;
      fill_start_cycle[frame] = -1;
      frame_end_cycle[frame]  = -1;
      frame_variant[frame]    = -1;
    end
    restart_tracks(0, 1'b0);
    rpn_gap_percent    = 0;
    fill_gap_percent   = 0;
    pool_ready_percent = 100;
    write_phase(0);
    commit(1'b1, 0);

    cut_in_map_reset(0, CUT_FIRST_BEAT);
    pool_last_cycle = own_last_cycle;
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    rst_n              = 1'b0;
    ring_rst_n         = 1'b0;
    core_reset_request = 1'b1;
    ring_reset_request = 1'b1;
    power_up_done      = 1'b0;
    power_up_core_low  = 0;
    power_up_ring_low  = 0;
    rpn_tvalid         = 1'b0;
    rpn_tdata          = '0;
    rpn_tuser          = 1'b0;
    rpn_tlast          = 1'b0;
    fill_tvalid        = 1'b0;
    fill_tdata         = '0;
    fill_tuser         = '0;
    fill_tlast         = 1'b0;
    pool_tready        = 1'b0;
    ring_in_valid      = 1'b0;
    ring_in_data       = '0;
    scan_en            = 1'b0;
    scan_in            = '0;
    watchdog_cycles    = 0;
    failed             = 1'b0;
    checking           = 1'b0;
    ring_checking      = 1'b0;
    in_core_reset      = 1'b0;
    frames_at_reset    = 0;
    core_resets        = 0;
    core_fall_ns       = 0.0;
    core_release_ns    = 0.0;
    core_release_ring  = 0;
    commit_writes      = 0;
    commit_byte3_ns    = 0.0;
    list_misses        = 0;
    fill_missed        = 1'b0;
    clear_lists(1'b0);
    rpn_remainder      = 1'b0;
    fill_remainder     = 1'b0;
    rpn_released       = 0;
    fill_released      = 0;
    rpn_next           = 0;
    fill_next          = 0;
    rpn_active         = 1'b0;
    fill_active        = 1'b0;
    rpn_index          = 0;
    rpn_pointer        = 0;
    fill_sent          = 0;
    fill_extra         = 0;
    fill_stray         = -1;
    fill_group         = 0;
    fill_level         = 2;
    fill_row           = 0;
    fill_pair          = 0;
    rpn_gap_percent    = 0;
    fill_gap_percent   = 0;
    ring_gap_percent   = 0;
    pool_ready_percent = 100;
    ring_allowed_cycle = 0;
    ring_release_cycle = 0;
    ring_first_byte    = 0;
    ring_reads_done    = 0;
    ring_reads_issued  = 0;
    in_count           = 0;
    out_count          = 0;
    previous_in_valid  = 1'b0;
    previous_in_data   = '0;
    read_checked       = 1'b0;
    read_expected      = '0;
    pool_beats         = 0;
    pool_first_cycle   = -1;
    pool_last_cycle    = 0;
    rpn_first_cycle    = -1;
    bin_interval_sum   = 0;
    bin_interval_count = 0;
    proposal_interval_sum   = 0;
    proposal_interval_count = 0;
    group_bin_seen     = 1'b0;
    previous_was_bin   = 1'b0;
    previous_bin_cycle = 0;
    held_valid         = 1'b0;
    held_beat          = '0;
    for (int frame = 0; frame < FRAMES_MAX; frame++) begin
      rpn_not_before[frame]   = 0;
      rpn_start_cycle[frame]  = -1;
      fill_start_cycle[frame] = -1;
      frame_end_cycle[frame]  = -1;
      frame_variant[frame]    = -1;
    end
    reset_register_model();
    power_up_core_ns   = 0.0;
    power_up_ring_ns   = 0.0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("fault=%s", fault_name))
      fault_name = "";
    ring_late = $test$plusargs("ring_late");
    rpn_random  = 32'h1234_5678 ^ seed;
    fill_random = 32'h2345_6789 ^ (seed << 3);
    pool_random = 32'h3456_789A ^ (seed << 7);
    ring_random = 32'h4567_89AB ^ (seed << 11);
    load_case(test_name);
    restart_tracks(0, 1'b0);
    $display("FIGURE slot_channels %0d", SLOT_CHANNELS);

    case (test_name)
      "workload":   watchdog_cycles = 400000;
      "partial":    watchdog_cycles = 4 * WORKLOAD_FRAME_PERIOD + 100000;
      "idle":       watchdog_cycles = IDLE_CYCLES + 20000;
      "ordering":   watchdog_cycles = 200000;
      "resets":     watchdog_cycles = 400000;
      "commits":    watchdog_cycles = 300000;
      "frames":     watchdog_cycles = 200000;
      "tall_maps":  watchdog_cycles = 200000;
      default:      watchdog_cycles = 120000;
    endcase

    // reset both domains
    if (ring_late) begin
      repeat (RING_LATE_CORE_EDGE) @(posedge ring_clk);
      @(negedge clk);
      core_reset_request = 1'b0;
      @(posedge clk);
      power_up_core_ns = $realtime;
      repeat (RING_LATE_RING_EDGE - RING_LATE_CORE_EDGE - 1) @(posedge ring_clk);
      @(negedge ring_clk);
      ring_reset_request = 1'b0;
      @(posedge ring_clk);
      power_up_ring_ns   = $realtime;
      ring_allowed_cycle = ring_cycle + 4;
    end else begin
      repeat (RESET_CYCLES) @(posedge ring_clk);
      @(negedge ring_clk);
      ring_reset_request = 1'b0;
      @(posedge ring_clk);
      power_up_ring_ns   = $realtime;
      ring_allowed_cycle = ring_cycle + 4;
      @(negedge clk);
      core_reset_request = 1'b0;
      @(posedge clk);
      power_up_core_ns = $realtime;
    end
    checking      = 1'b1;
    ring_checking = 1'b1;
    write_phase(0);
    commit(1'b1, 0);

    case (test_name)
      "workload":   run_workload();
      "partial":    run_partial();
      "idle":       run_idle();
      "throughput": run_throughput();
      "ordering":   begin pool_ready_percent = 30; run_plain(1'b1); end
      "conflicts":  begin fill_gap_percent = 10; pool_ready_percent = 40; run_plain(1'b1); end
      "edges":      begin fill_gap_percent = 20; rpn_gap_percent = 10; ring_gap_percent = 30; run_plain(1'b0); end
      "tall_maps":  begin fill_gap_percent = 25; pool_ready_percent = 70; run_plain(1'b1); end
      "latency":    run_plain(1'b1);
      "resets":     run_resets();
      "commits":    begin ring_gap_percent = 20; run_commits(); end
      "frames":     run_frames();
      default:      fail($sformatf("unknown run %s", test_name));
    endcase
    if (ring_late && !failed)
      run_ring_late();

    if (!failed && list_misses > 0)
      fail($sformatf("%0d refill beats were taken before a list for their frame could be loaded", list_misses));
    if (!failed && !assertions_on)
      fail("RTL assertions were never switched on after the power-up release");
    if (!failed) begin
      print_figures();
      $display("run %s: %0d pooled beats checked, %0d ring reads", test_name, pool_beats, ring_reads_done);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
