// ----------------------------------------------------------------------------
// erigeron_roi.sv    region proposal and ROI align block top
// ----------------------------------------------------------------------------

module erigeron_roi
  import roi_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  input  logic [63:0]  rpn_tdata,
  input  logic         rpn_tvalid,
  input  logic         rpn_tuser,
  input  logic         rpn_tlast,
  output logic         rpn_tready,

  input  logic [127:0] fill_tdata,
  input  logic         fill_tvalid,
  input  logic [5:0]   fill_tuser,
  input  logic         fill_tlast,
  output logic         fill_tready,

  output logic [63:0]  pool_tdata,
  output logic         pool_tvalid,
  output logic         pool_tuser,
  output logic         pool_tlast,
  input  logic         pool_tready,

  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // ==========================================================================
  // Clocks, resets and scan
  // ==========================================================================

  logic reset;
  logic ring_reset;
  logic ring_reset_core;
  logic core_clk;

  roi_reset_sync u_reset_sync_core (
    .clk        (clk),
    .reset_n_in (rst_n),
    .reset_out  (reset)
  );

  roi_reset_sync u_reset_sync_ring (
    .clk        (ring_clk),
    .reset_n_in (ring_rst_n),
    .reset_out  (ring_reset)
  );

  // The chains are stitched after placement: scan_in is picked up there and
  // the tie on scan_out is removed.
  assign scan_out = '0;

  // ==========================================================================
  // Configuration ring and frame control
  // ==========================================================================

  config_t             configuration;
  logic                config_valid;
  logic                config_error;
  logic                copy_request;
  logic                copy_busy;
  logic                copy_take;
  core_errors_t        core_errors;
  logic [7:0]          frame_count;
  logic                ring_write_valid;
  logic [6:0]          ring_write_address;
  logic [15:0]         ring_write_data;
  logic [6:0]          ring_read_address;
  logic [15:0]         ring_read_data;

  logic                frame_start_allow;
  logic                rpn_frame_start;
  logic [FRAME_BITS-1:0] rpn_frame_number;
  logic                rpn_frame_end;
  logic                rpn_pending;
  logic                rpn_count_error;
  logic                decode_busy;
  logic                nms_start;
  logic                nms_busy;
  logic                list_done;
  logic [FRAME_BITS-1:0] list_frame_number;
  logic                pool_busy;
  logic                pool_done;
  logic                fill_pending;
  logic                fill_count_error;
  logic                frame_abandoned;
  logic                frame_skipped;
  logic                sample_busy;
  logic                out_busy;

  roi_cfg_ring u_cfg_ring (
    .ring_clk       (ring_clk),
    .ring_reset     (ring_reset),
    .scan_en        (scan_en),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .write_valid    (ring_write_valid),
    .write_address  (ring_write_address),
    .write_data     (ring_write_data),
    .read_address   (ring_read_address),
    .read_data      (ring_read_data)
  );

  roi_cfg_regs u_cfg_regs (
    .ring_clk        (ring_clk),
    .ring_reset      (ring_reset),
    .scan_en         (scan_en),
    .write_valid     (ring_write_valid),
    .write_address   (ring_write_address),
    .write_data      (ring_write_data),
    .read_address    (ring_read_address),
    .read_data       (ring_read_data),
    .clk             (clk),
    .reset           (reset),
    .ring_reset_core (ring_reset_core),
    .configuration   (configuration),
    .config_valid    (config_valid),
    .config_error    (config_error),
    .copy_request    (copy_request),
    .copy_busy       (copy_busy),
    .copy_take       (copy_take),
    .core_errors     (core_errors),
    .frame_count     (frame_count)
  );

  roi_frame_ctrl u_frame_ctrl (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .core_clk          (core_clk),
    .config_enable     (configuration.enable),
    .config_valid      (config_valid),
    .config_error      (config_error),
    .copy_request      (copy_request),
    .copy_busy         (copy_busy),
    .copy_take         (copy_take),
    .frame_start_allow (frame_start_allow),
    .rpn_frame_start   (rpn_frame_start),
    .rpn_frame_number  (rpn_frame_number),
    .rpn_frame_end     (rpn_frame_end),
    .rpn_pending       (rpn_pending),
    .decode_busy       (decode_busy),
    .nms_start         (nms_start),
    .nms_busy          (nms_busy),
    .list_done         (list_done),
    .list_frame_number (list_frame_number),
    .pool_busy         (pool_busy),
    .pool_done         (pool_done),
    .fill_pending      (fill_pending),
    .sample_busy       (sample_busy),
    .out_busy          (out_busy),
    .rpn_count_error   (rpn_count_error),
    .fill_count_error  (fill_count_error),
    .frame_abandoned   (frame_abandoned),
    .frame_skipped     (frame_skipped),
    .core_errors       (core_errors),
    .frame_count       (frame_count)
  );

  // ==========================================================================
  // Decode, sorter and box store
  // ==========================================================================

  logic                anchor_valid;
  logic [KEY_BITS-1:0] anchor_key;
  logic [1:0]          anchor_level;
  logic [8:0]          anchor_row;
  logic [8:0]          anchor_column;
  logic [1:0]          anchor_aspect;
  logic [11:0]         anchor_dx;
  logic [11:0]         anchor_dy;
  logic [11:0]         anchor_dw;
  logic [11:0]         anchor_dh;

  logic                sorter_full;
  logic [KEY_BITS-1:0] sorter_lowest_key;
  logic                sorter_head_valid;
  logic [KEY_BITS-1:0] sorter_head_key;
  logic [TAG_BITS-1:0] sorter_head_tag;
  logic                sorter_insert_done;
  logic                sorter_insert_accepted;
  logic [TAG_BITS-1:0] sorter_insert_tag;
  logic                sorter_pop;
  logic                sorter_clear;
  logic                order_insert_valid;
  logic [KEY_BITS-1:0] order_insert_key;

  logic                box_write_enable;
  logic [TAG_BITS-1:0] box_write_address;
  box_t                box_write_data;
  logic                box_read_enable;
  logic [TAG_BITS-1:0] box_read_address;
  box_t                box_read_data;

  roi_rpn_intake u_rpn_intake (
    .clk               (clk),
    .core_clk          (core_clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .cfg               (configuration),
    .rpn_tdata         (rpn_tdata),
    .rpn_tvalid        (rpn_tvalid),
    .rpn_tuser         (rpn_tuser),
    .rpn_tlast         (rpn_tlast),
    .rpn_tready        (rpn_tready),
    .frame_start_allow (frame_start_allow),
    .sorter_full       (sorter_full),
    .sorter_lowest_key (sorter_lowest_key),
    .anchor_valid      (anchor_valid),
    .anchor_key        (anchor_key),
    .anchor_level      (anchor_level),
    .anchor_row        (anchor_row),
    .anchor_column     (anchor_column),
    .anchor_aspect     (anchor_aspect),
    .anchor_dx         (anchor_dx),
    .anchor_dy         (anchor_dy),
    .anchor_dw         (anchor_dw),
    .anchor_dh         (anchor_dh),
    .rpn_frame_start   (rpn_frame_start),
    .rpn_frame_number  (rpn_frame_number),
    .rpn_frame_end     (rpn_frame_end),
    .rpn_count_error   (rpn_count_error),
    .rpn_pending       (rpn_pending)
  );

  roi_box_decode u_box_decode (
    .clk               (core_clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .cfg               (configuration),
    .anchor_valid      (anchor_valid),
    .anchor_level      (anchor_level),
    .anchor_row        (anchor_row),
    .anchor_column     (anchor_column),
    .anchor_aspect     (anchor_aspect),
    .anchor_dx         (anchor_dx),
    .anchor_dy         (anchor_dy),
    .anchor_dw         (anchor_dw),
    .anchor_dh         (anchor_dh),
    .insert_done       (sorter_insert_done),
    .insert_accepted   (sorter_insert_accepted),
    .insert_tag        (sorter_insert_tag),
    .box_write_enable  (box_write_enable),
    .box_write_address (box_write_address),
    .box_write_data    (box_write_data),
    .decode_busy       (decode_busy)
  );

  roi_topk_sorter u_topk_sorter (
    .clk                 (core_clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .decode_insert_valid (anchor_valid),
    .decode_insert_key   (anchor_key),
    .order_insert_valid  (order_insert_valid),
    .order_insert_key    (order_insert_key),
    .pop                 (sorter_pop),
    .clear               (sorter_clear),
    .count               (),
    .full                (sorter_full),
    .lowest_key          (sorter_lowest_key),
    .head_valid          (sorter_head_valid),
    .head_key            (sorter_head_key),
    .head_tag            (sorter_head_tag),
    .insert_done         (sorter_insert_done),
    .insert_accepted     (sorter_insert_accepted),
    .insert_tag          (sorter_insert_tag)
  );

  roi_regfile_64x64 u_box_store (
    .clk           (core_clk),
    .scan_en       (scan_en),
    .read_enable   (box_read_enable),
    .read_address  (box_read_address),
    .read_data     (box_read_data),
    .write_enable  (box_write_enable),
    .write_address (box_write_address),
    .write_data    (box_write_data)
  );

  // ==========================================================================
  // NMS, level assignment and kept store
  // ==========================================================================

  logic                kept_write_enable;
  logic [5:0]          kept_write_address;
  box_t                kept_write_data;
  logic                kept_read_enable;
  logic [4:0]          kept_read_slot;
  box_t                kept_read_data;
  logic                nms_kept_read_enable;
  logic [4:0]          nms_kept_read_slot;
  logic                pool_kept_read_enable;
  logic [4:0]          pool_kept_read_slot;

  logic                list_write;
  logic [4:0]          list_index;
  order_entry_t        list_entry;
  logic [5:0]          list_count;

  roi_nms u_nms (
    .clk                    (core_clk),
    .reset                  (reset),
    .scan_en                (scan_en),
    .cfg                    (configuration),
    .nms_start              (nms_start),
    .nms_busy               (nms_busy),
    .sorter_head_valid      (sorter_head_valid),
    .sorter_head_key        (sorter_head_key),
    .sorter_head_tag        (sorter_head_tag),
    .sorter_insert_done     (sorter_insert_done),
    .sorter_insert_accepted (sorter_insert_accepted),
    .sorter_insert_tag      (sorter_insert_tag),
    .sorter_pop             (sorter_pop),
    .sorter_clear           (sorter_clear),
    .order_insert_valid     (order_insert_valid),
    .order_insert_key       (order_insert_key),
    .box_read_enable        (box_read_enable),
    .box_read_address       (box_read_address),
    .box_read_data          (box_read_data),
    .kept_write_enable      (kept_write_enable),
    .kept_write_address     (kept_write_address),
    .kept_write_data        (kept_write_data),
    .nms_kept_read_enable   (nms_kept_read_enable),
    .nms_kept_read_slot     (nms_kept_read_slot),
    .kept_read_data         (kept_read_data),
    .list_write             (list_write),
    .list_index             (list_index),
    .list_entry             (list_entry),
    .list_done              (list_done),
    .list_count             (list_count)
  );

  // NMS owns the read port while it runs, the sequencer otherwise
  assign kept_read_enable = nms_busy ? nms_kept_read_enable : pool_kept_read_enable;
  assign kept_read_slot   = nms_busy ? nms_kept_read_slot : pool_kept_read_slot;

  roi_regfile_64x64 u_kept_store (
    .clk           (core_clk),
    .scan_en       (scan_en),
    .read_enable   (kept_read_enable),
    .read_address  ({1'b0, kept_read_slot}),
    .read_data     (kept_read_data),
    .write_enable  (kept_write_enable),
    .write_address (kept_write_address),
    .write_data    (kept_write_data)
  );

  // ==========================================================================
  // Proposal sequencer and refill intake
  // ==========================================================================

  logic                  proposal_valid;
  logic                  proposal_ready;
  box_t                  proposal_box;
  logic [1:0]            proposal_level;
  logic [4:0]            proposal_slot;
  logic                  proposal_group_first;
  logic [3:0]            proposal_lanes;
  logic                  proposal_issued;

  logic                  list_ready;
  logic [FRAME_BITS-1:0] list_number;
  logic                  map_clear;
  logic                  band_active;
  logic [ROW_BITS-1:0]   band_floor;
  logic [ROW_BITS-1:0]   band_top;
  logic [ROW_BITS:0]     band_limit;
  logic                  pair_pool;
  logic                  pair_abandon;
  logic                  frame_cut;
  logic                  map_begin;
  logic [1:0]            map_level;
  logic [2:0]            map_group;
  logic [ROW_BITS-1:0]   map_rows;
  logic                  map_ended;
  logic                  frame_end;

  logic                  fill_write_valid;
  logic [2:0]            fill_write_bank;
  logic [ADDR_BITS-1:0]  fill_write_address;
  logic [127:0]          fill_write_data;

  roi_proposal_seq u_proposal_seq (
    .clk                   (core_clk),
    .reset                 (reset),
    .scan_en               (scan_en),
    .channels              (configuration.channels),
    .pitch_log2            (configuration.pitch_log2),
    .list_write            (list_write),
    .list_index            (list_index),
    .list_entry            (list_entry),
    .list_done             (list_done),
    .list_count            (list_count),
    .list_frame_number     (list_frame_number),
    .pool_kept_read_enable (pool_kept_read_enable),
    .pool_kept_read_slot   (pool_kept_read_slot),
    .kept_read_data        (kept_read_data),
    .proposal_valid        (proposal_valid),
    .proposal_ready        (proposal_ready),
    .proposal_box          (proposal_box),
    .proposal_level        (proposal_level),
    .proposal_slot         (proposal_slot),
    .proposal_group_first  (proposal_group_first),
    .proposal_lanes        (proposal_lanes),
    .proposal_issued       (proposal_issued),
    .pool_busy             (pool_busy),
    .pool_done             (pool_done),
    .list_ready            (list_ready),
    .list_number           (list_number),
    .map_clear             (map_clear),
    .band_active           (band_active),
    .band_floor            (band_floor),
    .band_top              (band_top),
    .band_limit            (band_limit),
    .pair_pool             (pair_pool),
    .pair_abandon          (pair_abandon),
    .frame_cut             (frame_cut),
    .map_begin             (map_begin),
    .map_level             (map_level),
    .map_group             (map_group),
    .map_rows              (map_rows),
    .map_ended             (map_ended),
    .frame_end             (frame_end)
  );

  roi_fill_intake u_fill_intake (
    .clk                (clk),
    .core_clk           (core_clk),
    .reset              (reset),
    .ring_reset_core    (ring_reset_core),
    .scan_en            (scan_en),
    .image_width        (configuration.image_width),
    .image_height       (configuration.image_height),
    .channels           (configuration.channels),
    .pitch_log2         (configuration.pitch_log2),
    .fill_tdata         (fill_tdata),
    .fill_tvalid        (fill_tvalid),
    .fill_tuser         (fill_tuser),
    .fill_tlast         (fill_tlast),
    .fill_tready        (fill_tready),
    .list_ready         (list_ready),
    .list_number        (list_number),
    .map_clear          (map_clear),
    .band_active        (band_active),
    .band_floor         (band_floor),
    .band_top           (band_top),
    .band_limit         (band_limit),
    .pair_pool          (pair_pool),
    .pair_abandon       (pair_abandon),
    .frame_cut          (frame_cut),
    .map_begin          (map_begin),
    .map_level          (map_level),
    .map_group          (map_group),
    .map_rows           (map_rows),
    .map_ended          (map_ended),
    .frame_end          (frame_end),
    .fill_write_valid   (fill_write_valid),
    .fill_write_bank    (fill_write_bank),
    .fill_write_address (fill_write_address),
    .fill_write_data    (fill_write_data),
    .fill_pending       (fill_pending),
    .fill_count_error   (fill_count_error),
    .frame_abandoned    (frame_abandoned),
    .frame_skipped      (frame_skipped)
  );

  // ==========================================================================
  // Pooling datapath signals
  // ==========================================================================

  logic                                     pair_valid;
  logic                                     pair_ready;
  logic                                     pair_descriptor;
  logic [SLOTS-1:0][3:0][2:0]               pair_bank;
  logic [SLOTS-1:0][3:0][ADDR_BITS-1:0]     pair_address;
  logic [SLOTS-1:0][7:0]                    pair_fraction_x;
  logic [7:0]                               pair_fraction_y;
  logic [5:0]                               pair_bin;
  logic                                     pair_row;
  logic [3:0]                               pair_lanes;
  logic                                     last_issued;
  logic                                     credit_return;
  logic [WORD_BITS-1:0]                     descriptor_data;
  logic [4:0]                               issue_time;

  logic [BANKS-1:0]                         bank_enable;
  logic [BANKS-1:0]                         bank_write;
  logic [BANKS-1:0][ADDR_BITS-1:0]          bank_address;
  logic [BANKS-1:0][WORD_BITS-1:0]          bank_write_data;
  logic [BANKS-1:0]                         bank_ram_enable;
  logic [BANKS-1:0]                         bank_ram_write;
  logic [BANKS-1:0][ADDR_BITS-1:0]          bank_ram_address;
  logic [BANKS-1:0][WORD_BITS-1:0]          bank_ram_write_data;
  logic [BANKS-1:0][WORD_BITS-1:0]          bank_ram_read_data;
  logic [BANKS-1:0]                         bank_ram_clock;
  logic [BANKS-1:0][WORD_BITS-1:0]          bank_read_data;

  logic [SLOTS-1:0]                         select_valid;
  logic [SLOTS-1:0]                         select_descriptor;
  logic [SLOTS-1:0][3:0][2:0]               select_bank;
  logic [SLOTS-1:0][7:0]                    select_fraction_x;
  logic [SLOTS-1:0][7:0]                    select_fraction_y;
  logic [SLOTS-1:0][5:0]                    select_bin;
  logic [SLOTS-1:0]                         select_row;
  logic [SLOTS-1:0][3:0]                    select_lanes;
  logic [SLOTS-1:0][4:0]                    select_stamp;
  logic [SLOTS-1:0]                         select_waited;

  logic [SLOTS-1:0]                         slot_valid;
  logic [SLOTS-1:0]                         slot_descriptor;
  logic [SLOTS-1:0][3:0][WORD_BITS-1:0]     slot_neighbor;
  logic [SLOTS-1:0][SLOT_CHANNELS-1:0][7:0] slot_fraction_x;
  logic [SLOTS-1:0][7:0]                    slot_fraction_y;
  logic [SLOTS-1:0][5:0]                    slot_bin;
  logic [SLOTS-1:0]                         slot_row;
  logic [SLOTS-1:0][3:0]                    slot_lanes;
  logic [SLOTS-1:0][4:0]                    slot_stamp;
  logic [SLOTS-1:0]                         slot_waited;

  logic [SLOTS-1:0]                         sample_valid;
  logic [SLOTS-1:0]                         sample_descriptor;
  logic [SLOTS-1:0][SLOT_CHANNELS-1:0][9:0] sample_value;
  logic [SLOTS-1:0][5:0]                    sample_bin;
  logic [SLOTS-1:0]                         sample_row;
  logic [SLOTS-1:0][3:0]                    sample_lanes;
  logic [SLOTS-1:0][4:0]                    sample_stamp;
  logic [SLOTS-1:0]                         sample_waited;

  logic [SLOTS-1:0]                         head_valid;
  logic [SLOTS-1:0]                         head_descriptor;
  logic [SLOTS-1:0][SLOT_CHANNELS-1:0][9:0] head_value;
  logic [SLOTS-1:0][5:0]                    head_bin;
  logic [SLOTS-1:0]                         head_row;
  logic [SLOTS-1:0][3:0]                    head_lanes;
  logic [SLOTS-1:0][4:0]                    head_stamp;
  logic [SLOTS-1:0]                         head_waited;
  logic [SLOTS-1:0]                         head_take;

  logic                                     bin_valid;
  logic                                     bin_descriptor;
  logic [WORD_BITS-1:0]                     bin_data;
  logic                                     bin_last;
  logic [4:0]                               bin_stamp;
  logic                                     bin_waited;

  // ==========================================================================
  // Sample generator and bank arbiter
  // ==========================================================================

  roi_sample_gen u_sample_gen (
    .clk                  (core_clk),
    .reset                (reset),
    .scan_en              (scan_en),
    .image_width          (configuration.image_width),
    .image_height         (configuration.image_height),
    .pitch_log2           (configuration.pitch_log2),
    .proposal_valid       (proposal_valid),
    .proposal_ready       (proposal_ready),
    .proposal_box         (proposal_box),
    .proposal_level       (proposal_level),
    .proposal_slot        (proposal_slot),
    .proposal_group_first (proposal_group_first),
    .proposal_lanes       (proposal_lanes),
    .proposal_issued      (proposal_issued),
    .pair_valid           (pair_valid),
    .pair_ready           (pair_ready),
    .pair_descriptor      (pair_descriptor),
    .pair_bank            (pair_bank),
    .pair_address         (pair_address),
    .pair_fraction_x      (pair_fraction_x),
    .pair_fraction_y      (pair_fraction_y),
    .pair_bin             (pair_bin),
    .pair_row             (pair_row),
    .pair_lanes           (pair_lanes),
    .last_issued          (last_issued),
    .credit_return        (credit_return),
    .descriptor_data      (descriptor_data),
    .sample_busy          (sample_busy)
  );

  roi_bank_arbiter u_bank_arbiter (
    .clk                (core_clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .pair_valid         (pair_valid),
    .pair_ready         (pair_ready),
    .pair_descriptor    (pair_descriptor),
    .pair_bank          (pair_bank),
    .pair_address       (pair_address),
    .pair_fraction_x    (pair_fraction_x),
    .pair_fraction_y    (pair_fraction_y),
    .pair_bin           (pair_bin),
    .pair_row           (pair_row),
    .pair_lanes         (pair_lanes),
    .last_issued        (last_issued),
    .fill_write_valid   (fill_write_valid),
    .fill_write_bank    (fill_write_bank),
    .fill_write_address (fill_write_address),
    .fill_write_data    (fill_write_data),
    .bank_enable        (bank_enable),
    .bank_write         (bank_write),
    .bank_address       (bank_address),
    .bank_write_data    (bank_write_data),
    .select_valid       (select_valid),
    .select_descriptor  (select_descriptor),
    .select_bank        (select_bank),
    .select_fraction_x  (select_fraction_x),
    .select_fraction_y  (select_fraction_y),
    .select_bin         (select_bin),
    .select_row         (select_row),
    .select_lanes       (select_lanes),
    .select_stamp       (select_stamp),
    .select_waited      (select_waited),
    .issue_time         (issue_time)
  );

  // ==========================================================================
  // Feature banks
  // ==========================================================================

  roi_feature_bank u_bank_regs_0 (
    .clk                (core_clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .request_enable     (bank_enable[0]),
    .request_write      (bank_write[0]),
    .request_address    (bank_address[0]),
    .request_write_data (bank_write_data[0]),
    .ram_enable         (bank_ram_enable[0]),
    .ram_write          (bank_ram_write[0]),
    .ram_address        (bank_ram_address[0]),
    .ram_write_data     (bank_ram_write_data[0]),
    .ram_read_data      (bank_ram_read_data[0]),
    .read_data          (bank_read_data[0]),
    .ram_clock          (bank_ram_clock[0])
  );

  roi_sram_256x64 u_bank_0 (
    .clk        (bank_ram_clock[0]),
    .scan_en    (scan_en),
    .enable     (bank_ram_enable[0]),
    .write      (bank_ram_write[0]),
    .address    (bank_ram_address[0]),
    .write_data (bank_ram_write_data[0]),
    .read_data  (bank_ram_read_data[0])
  );

  roi_feature_bank u_bank_regs_1 (
    .clk                (core_clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .request_enable     (bank_enable[1]),
    .request_write      (bank_write[1]),
    .request_address    (bank_address[1]),
    .request_write_data (bank_write_data[1]),
    .ram_enable         (bank_ram_enable[1]),
    .ram_write          (bank_ram_write[1]),
    .ram_address        (bank_ram_address[1]),
    .ram_write_data     (bank_ram_write_data[1]),
    .ram_read_data      (bank_ram_read_data[1]),
    .read_data          (bank_read_data[1]),
    .ram_clock          (bank_ram_clock[1])
  );

  roi_sram_256x64 u_bank_1 (
    .clk        (bank_ram_clock[1]),
    .scan_en    (scan_en),
    .enable     (bank_ram_enable[1]),
    .write      (bank_ram_write[1]),
    .address    (bank_ram_address[1]),
    .write_data (bank_ram_write_data[1]),
    .read_data  (bank_ram_read_data[1])
  );

  roi_feature_bank u_bank_regs_2 (
    .clk                (core_clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .request_enable     (bank_enable[2]),
    .request_write      (bank_write[2]),
    .request_address    (bank_address[2]),
    .request_write_data (bank_write_data[2]),
    .ram_enable         (bank_ram_enable[2]),
    .ram_write          (bank_ram_write[2]),
    .ram_address        (bank_ram_address[2]),
    .ram_write_data     (bank_ram_write_data[2]),
    .ram_read_data      (bank_ram_read_data[2]),
    .read_data          (bank_read_data[2]),
    .ram_clock          (bank_ram_clock[2])
  );

  roi_sram_256x64 u_bank_2 (
    .clk        (bank_ram_clock[2]),
    .scan_en    (scan_en),
    .enable     (bank_ram_enable[2]),
    .write      (bank_ram_write[2]),
    .address    (bank_ram_address[2]),
    .write_data (bank_ram_write_data[2]),
    .read_data  (bank_ram_read_data[2])
  );

  roi_feature_bank u_bank_regs_3 (
    .clk                (core_clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .request_enable     (bank_enable[3]),
    .request_write      (bank_write[3]),
    .request_address    (bank_address[3]),
    .request_write_data (bank_write_data[3]),
    .ram_enable         (bank_ram_enable[3]),
    .ram_write          (bank_ram_write[3]),
    .ram_address        (bank_ram_address[3]),
    .ram_write_data     (bank_ram_write_data[3]),
    .ram_read_data      (bank_ram_read_data[3]),
    .read_data          (bank_read_data[3]),
    .ram_clock          (bank_ram_clock[3])
  );

  roi_sram_256x64 u_bank_3 (
    .clk        (bank_ram_clock[3]),
    .scan_en    (scan_en),
    .enable     (bank_ram_enable[3]),
    .write      (bank_ram_write[3]),
    .address    (bank_ram_address[3]),
    .write_data (bank_ram_write_data[3]),
    .read_data  (bank_ram_read_data[3])
  );

  roi_feature_bank u_bank_regs_4 (
    .clk                (core_clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .request_enable     (bank_enable[4]),
    .request_write      (bank_write[4]),
    .request_address    (bank_address[4]),
    .request_write_data (bank_write_data[4]),
    .ram_enable         (bank_ram_enable[4]),
    .ram_write          (bank_ram_write[4]),
    .ram_address        (bank_ram_address[4]),
    .ram_write_data     (bank_ram_write_data[4]),
    .ram_read_data      (bank_ram_read_data[4]),
    .read_data          (bank_read_data[4]),
    .ram_clock          (bank_ram_clock[4])
  );

  roi_sram_256x64 u_bank_4 (
    .clk        (bank_ram_clock[4]),
    .scan_en    (scan_en),
    .enable     (bank_ram_enable[4]),
    .write      (bank_ram_write[4]),
    .address    (bank_ram_address[4]),
    .write_data (bank_ram_write_data[4]),
    .read_data  (bank_ram_read_data[4])
  );

  roi_feature_bank u_bank_regs_5 (
    .clk                (core_clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .request_enable     (bank_enable[5]),
    .request_write      (bank_write[5]),
    .request_address    (bank_address[5]),
    .request_write_data (bank_write_data[5]),
    .ram_enable         (bank_ram_enable[5]),
    .ram_write          (bank_ram_write[5]),
    .ram_address        (bank_ram_address[5]),
    .ram_write_data     (bank_ram_write_data[5]),
    .ram_read_data      (bank_ram_read_data[5]),
    .read_data          (bank_read_data[5]),
    .ram_clock          (bank_ram_clock[5])
  );

  roi_sram_256x64 u_bank_5 (
    .clk        (bank_ram_clock[5]),
    .scan_en    (scan_en),
    .enable     (bank_ram_enable[5]),
    .write      (bank_ram_write[5]),
    .address    (bank_ram_address[5]),
    .write_data (bank_ram_write_data[5]),
    .read_data  (bank_ram_read_data[5])
  );

  roi_feature_bank u_bank_regs_6 (
    .clk                (core_clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .request_enable     (bank_enable[6]),
    .request_write      (bank_write[6]),
    .request_address    (bank_address[6]),
    .request_write_data (bank_write_data[6]),
    .ram_enable         (bank_ram_enable[6]),
    .ram_write          (bank_ram_write[6]),
    .ram_address        (bank_ram_address[6]),
    .ram_write_data     (bank_ram_write_data[6]),
    .ram_read_data      (bank_ram_read_data[6]),
    .read_data          (bank_read_data[6]),
    .ram_clock          (bank_ram_clock[6])
  );

  roi_sram_256x64 u_bank_6 (
    .clk        (bank_ram_clock[6]),
    .scan_en    (scan_en),
    .enable     (bank_ram_enable[6]),
    .write      (bank_ram_write[6]),
    .address    (bank_ram_address[6]),
    .write_data (bank_ram_write_data[6]),
    .read_data  (bank_ram_read_data[6])
  );

  roi_feature_bank u_bank_regs_7 (
    .clk                (core_clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .request_enable     (bank_enable[7]),
    .request_write      (bank_write[7]),
    .request_address    (bank_address[7]),
    .request_write_data (bank_write_data[7]),
    .ram_enable         (bank_ram_enable[7]),
    .ram_write          (bank_ram_write[7]),
    .ram_address        (bank_ram_address[7]),
    .ram_write_data     (bank_ram_write_data[7]),
    .ram_read_data      (bank_ram_read_data[7]),
    .read_data          (bank_read_data[7]),
    .ram_clock          (bank_ram_clock[7])
  );

  roi_sram_256x64 u_bank_7 (
    .clk        (bank_ram_clock[7]),
    .scan_en    (scan_en),
    .enable     (bank_ram_enable[7]),
    .write      (bank_ram_write[7]),
    .address    (bank_ram_address[7]),
    .write_data (bank_ram_write_data[7]),
    .read_data  (bank_ram_read_data[7])
  );

  // ==========================================================================
  // Crossbar, lerp slots and reorder queues
  // ==========================================================================

  roi_crossbar u_crossbar (
    .clk               (core_clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .bank_read_data    (bank_read_data),
    .select_valid      (select_valid),
    .select_descriptor (select_descriptor),
    .select_bank       (select_bank),
    .select_fraction_x (select_fraction_x),
    .select_fraction_y (select_fraction_y),
    .select_bin        (select_bin),
    .select_row        (select_row),
    .select_lanes      (select_lanes),
    .select_stamp      (select_stamp),
    .select_waited     (select_waited),
    .slot_valid        (slot_valid),
    .slot_descriptor   (slot_descriptor),
    .slot_neighbor     (slot_neighbor),
    .slot_fraction_x   (slot_fraction_x),
    .slot_fraction_y   (slot_fraction_y),
    .slot_bin          (slot_bin),
    .slot_row          (slot_row),
    .slot_lanes        (slot_lanes),
    .slot_stamp        (slot_stamp),
    .slot_waited       (slot_waited)
  );

  roi_lerp_slot u_lerp_slot_0 (
    .clk               (core_clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .slot_valid        (slot_valid[0]),
    .slot_descriptor   (slot_descriptor[0]),
    .slot_neighbor     (slot_neighbor[0]),
    .slot_fraction_x   (slot_fraction_x[0]),
    .slot_fraction_y   (slot_fraction_y[0]),
    .slot_bin          (slot_bin[0]),
    .slot_row          (slot_row[0]),
    .slot_lanes        (slot_lanes[0]),
    .slot_stamp        (slot_stamp[0]),
    .slot_waited       (slot_waited[0]),
    .sample_valid      (sample_valid[0]),
    .sample_descriptor (sample_descriptor[0]),
    .sample_value      (sample_value[0]),
    .sample_bin        (sample_bin[0]),
    .sample_row        (sample_row[0]),
    .sample_lanes      (sample_lanes[0]),
    .sample_stamp      (sample_stamp[0]),
    .sample_waited     (sample_waited[0])
  );

  roi_reorder u_reorder_0 (
    .clk               (core_clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .sample_valid      (sample_valid[0]),
    .sample_descriptor (sample_descriptor[0]),
    .sample_value      (sample_value[0]),
    .sample_bin        (sample_bin[0]),
    .sample_row        (sample_row[0]),
    .sample_lanes      (sample_lanes[0]),
    .sample_stamp      (sample_stamp[0]),
    .sample_waited     (sample_waited[0]),
    .head_valid        (head_valid[0]),
    .head_descriptor   (head_descriptor[0]),
    .head_value        (head_value[0]),
    .head_bin          (head_bin[0]),
    .head_row          (head_row[0]),
    .head_lanes        (head_lanes[0]),
    .head_stamp        (head_stamp[0]),
    .head_waited       (head_waited[0]),
    .head_take         (head_take[0])
  );

  roi_lerp_slot u_lerp_slot_1 (
    .clk               (core_clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .slot_valid        (slot_valid[1]),
    .slot_descriptor   (slot_descriptor[1]),
    .slot_neighbor     (slot_neighbor[1]),
    .slot_fraction_x   (slot_fraction_x[1]),
    .slot_fraction_y   (slot_fraction_y[1]),
    .slot_bin          (slot_bin[1]),
    .slot_row          (slot_row[1]),
    .slot_lanes        (slot_lanes[1]),
    .slot_stamp        (slot_stamp[1]),
    .slot_waited       (slot_waited[1]),
    .sample_valid      (sample_valid[1]),
    .sample_descriptor (sample_descriptor[1]),
    .sample_value      (sample_value[1]),
    .sample_bin        (sample_bin[1]),
    .sample_row        (sample_row[1]),
    .sample_lanes      (sample_lanes[1]),
    .sample_stamp      (sample_stamp[1]),
    .sample_waited     (sample_waited[1])
  );

  // Slot 1 never leads slot 0, so its samples go straight to the bin sum.
  assign head_valid[1]      = sample_valid[1];
  assign head_descriptor[1] = sample_descriptor[1];
  assign head_value[1]      = sample_value[1];
  assign head_bin[1]        = sample_bin[1];
  assign head_row[1]        = sample_row[1];
  assign head_lanes[1]      = sample_lanes[1];
  assign head_stamp[1]      = sample_stamp[1];
  assign head_waited[1]     = sample_waited[1];

  // ==========================================================================
  // Bin sum and east port
  // ==========================================================================

  roi_bin_accum u_bin_accum (
    .clk             (core_clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .head_valid      (head_valid),
    .head_descriptor (head_descriptor),
    .head_value      (head_value),
    .head_bin        (head_bin),
    .head_row        (head_row),
    .head_lanes      (head_lanes),
    .head_stamp      (head_stamp),
    .head_waited     (head_waited),
    .head_take       (head_take),
    .bin_valid       (bin_valid),
    .bin_descriptor  (bin_descriptor),
    .bin_data        (bin_data),
    .bin_last        (bin_last),
    .bin_stamp       (bin_stamp),
    .bin_waited      (bin_waited)
  );

  roi_pool_out u_pool_out (
    .clk             (core_clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .bin_valid       (bin_valid),
    .bin_descriptor  (bin_descriptor),
    .bin_data        (bin_data),
    .bin_last        (bin_last),
    .bin_stamp       (bin_stamp),
    .bin_waited      (bin_waited),
    .descriptor_data (descriptor_data),
    .issue_time      (issue_time),
    .pool_tvalid     (pool_tvalid),
    .pool_tdata      (pool_tdata),
    .pool_tuser      (pool_tuser),
    .pool_tlast      (pool_tlast),
    .pool_tready     (pool_tready),
    .credit_return   (credit_return),
    .out_busy        (out_busy)
  );

endmodule
