// ----------------------------------------------------------------------------
// hsr_top.sv  Scilly-HSR top level
// ----------------------------------------------------------------------------
module hsr_top
  import hsr_pkg::*;
(
  input  logic                   gclk,
  input  logic                   rst_n,

  // Primitive link
  input  logic                   prim_valid,
  output logic                   prim_ready,
  input  logic [PRIM_DATA_W-1:0] prim_data,

  // Tag link
  output logic                   tag_valid,
  input  logic                   tag_ready,
  output logic [TAG_DATA_W-1:0]  tag_data,

  // Test access port
  input  logic                   tck,
  input  logic                   tms,
  input  logic                   tdi,
  input  logic                   trst_n,
  output logic                   tdo,

  // Scan
  input  logic                   scan_en,
  input  logic                   scan_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // ==========================================================================
  // Signals
  // ==========================================================================
  logic                             rst_sync_n;
  logic                             tile_rst_n;
  logic                             core_rst_n;

  logic                             launch_valid;
  logic [BC_DATA_W-1:0]             launch_data;
  logic                             open_event;
  logic                             close_event;
  logic [1:0]                       event_slot;
  logic                             drop_type;
  logic                             drop_prim;
  logic                             drop_end;
  logic                             drop_begin_open;
  logic                             drop_inherit_idle;
  logic                             credits_full;

  // One spine stage copy feeds each pair of tile rows
  localparam int BC_GROUPS       = 2;
  localparam int TILES_PER_GROUP = TILES / BC_GROUPS;

  logic [BC_GROUPS-1:0]                 bc_valid;
  logic [BC_GROUPS-1:0][BC_DATA_W-1:0]  bc_data;
  logic [BC_GROUPS-1:0]                 bc_clear;
  logic [BC_GROUPS-1:0][1:0]            bc_clear_slot;
  logic                             broadcast_empty;

  logic [SLOTS-1:0]                 slot_idle;
  logic [SLOTS-1:0]                 slot_open;
  logic [SLOTS-1:0]                 slot_pending;
  logic                             slots_settled;
  logic                             tiles_idle;
  logic [4:0]                       error_flags;

  logic                             resolve_request;
  logic [1:0]                       resolve_slot;
  logic                             resolve_idle;
  logic [SLOTS-1:0]                 resolve_held;
  logic                             resolve_done;
  logic [1:0]                       resolve_done_slot;
  logic [TILES-1:0]                 resolve_read;
  logic [ADDR_W-1:0]                resolve_address;
  logic [TILES-1:0][TAG_WORD_W-1:0] resolve_tags;
  logic [TILES-1:0]                 resolve_valid;

  logic                             bist_start_level;
  logic                             bist_busy;
  logic                             bist_done;
  logic                             bist_done_toggle;
  logic                             bist_slot_reset;
  logic                             bist_active;
  logic                             bist_read;
  logic                             bist_write;
  logic [ADDR_W-1:0]                bist_address;
  logic                             bist_data;
  logic                             bist_compare;
  logic                             bist_expect;
  logic                             bist_clear_fail;
  logic                             bist_clear_map;
  logic [MACROS-1:0]                bist_fail;

  logic [TILES-1:0]                 bc_credit;
  logic [TILES-1:0]                 ev_drained;
  logic [TILES-1:0][1:0]            ev_slot;
  logic [TILES-1:0]                 ev_busy;

  // ==========================================================================
  // Reset
  // ==========================================================================
  hsr_reset_ctrl u_reset_ctrl (
    .gclk       (gclk),
    .rst_n      (rst_n),
    .rst_sync_n (rst_sync_n),
    .tile_rst_n (tile_rst_n),
    .core_rst_n (core_rst_n)
  );

  // ==========================================================================
  // Decoder and broadcast
  // ==========================================================================
  // The decoder also holds in the cycle of the BIST's slot reset, so that a
  // packet held by the run is decoded against the cleared slot states.
  hsr_decoder u_decoder (
    .clk               (gclk),
    .rst_n             (core_rst_n),
    .rst_sync_n        (rst_sync_n),
    .prim_valid        (prim_valid),
    .prim_ready        (prim_ready),
    .prim_data         (prim_data),
    .slot_idle         (slot_idle),
    .slot_open         (slot_open),
    .slot_pending      (slot_pending),
    .bist_busy         (bist_busy | bist_slot_reset),
    .credit            (bc_credit),
    .credits_full      (credits_full),
    .launch_valid      (launch_valid),
    .launch_data       (launch_data),
    .open_event        (open_event),
    .close_event       (close_event),
    .event_slot        (event_slot),
    .drop_type         (drop_type),
    .drop_prim         (drop_prim),
    .drop_end          (drop_end),
    .drop_begin_open   (drop_begin_open),
    .drop_inherit_idle (drop_inherit_idle)
  );

  hsr_broadcast #(
    .GROUPS        (BC_GROUPS)
  ) u_broadcast (
    .clk           (gclk),
    .rst_n         (core_rst_n),
    .launch_valid  (launch_valid),
    .launch_data   (launch_data),
    .bc_valid      (bc_valid),
    .bc_data       (bc_data),
    .bc_clear      (bc_clear),
    .bc_clear_slot (bc_clear_slot),
    .empty         (broadcast_empty)
  );

  // ==========================================================================
  // Tracker
  // ==========================================================================
  hsr_tracker u_tracker (
    .clk               (gclk),
    .rst_n             (core_rst_n),
    .open_event        (open_event),
    .close_event       (close_event),
    .event_slot        (event_slot),
    .drop_type         (drop_type),
    .drop_prim         (drop_prim),
    .drop_end          (drop_end),
    .drop_begin_open   (drop_begin_open),
    .drop_inherit_idle (drop_inherit_idle),
    .ev_drained        (ev_drained),
    .ev_slot           (ev_slot),
    .ev_busy           (ev_busy),
    .resolve_done      (resolve_done),
    .resolve_done_slot (resolve_done_slot),
    .resolve_held      (resolve_held),
    .resolve_request   (resolve_request),
    .resolve_slot      (resolve_slot),
    .bist_slot_reset   (bist_slot_reset),
    .slots_settled     (slots_settled),
    .tiles_idle        (tiles_idle),
    .slot_idle         (slot_idle),
    .slot_open         (slot_open),
    .slot_pending      (slot_pending),
    .error_flags       (error_flags)
  );

  // ==========================================================================
  // Resolve
  // ==========================================================================
  hsr_resolve u_resolve (
    .clk          (gclk),
    .rst_n        (core_rst_n),
    .rst_sync_n   (rst_sync_n),
    .scan_mode    (scan_mode),
    .request      (resolve_request),
    .request_slot (resolve_slot),
    .idle         (resolve_idle),
    .done         (resolve_done),
    .done_slot    (resolve_done_slot),
    .held         (resolve_held),
    .bank_read    (resolve_read),
    .bank_address (resolve_address),
    .bank_tags    (resolve_tags),
    .bank_valid   (resolve_valid),
    .tag_valid    (tag_valid),
    .tag_ready    (tag_ready),
    .tag_data     (tag_data)
  );

  // ==========================================================================
  // Memory BIST and TAP
  // ==========================================================================
  hsr_mbist u_mbist (
    .clk             (gclk),
    .rst_n           (core_rst_n),
    .start_level     (bist_start_level),
    .slots_settled   (slots_settled),
    .broadcast_empty (broadcast_empty),
    .credits_full    (credits_full),
    .tiles_idle      (tiles_idle),
    .resolve_idle    (resolve_idle),
    .busy            (bist_busy),
    .done            (bist_done),
    .done_toggle     (bist_done_toggle),
    .slot_reset      (bist_slot_reset),
    .bank_active     (bist_active),
    .bank_read       (bist_read),
    .bank_write      (bist_write),
    .bank_address    (bist_address),
    .bank_data       (bist_data),
    .bank_compare    (bist_compare),
    .bank_expect     (bist_expect),
    .bank_clear_fail (bist_clear_fail),
    .bank_clear_map  (bist_clear_map)
  );

  // The raw trst_n reaches only this synchroniser, so the TAP leaves reset
  // on a tck edge of its own.
  logic tap_rst_n;

  hsr_reset_sync u_tap_reset_sync (
    .clk        (tck),
    .rst_n      (trst_n),
    .rst_sync_n (tap_rst_n)
  );

  hsr_tap u_tap (
    .tck              (tck),
    .rst_n            (tap_rst_n),
    .tms              (tms),
    .tdi              (tdi),
    .tdo              (tdo),
    .start_level      (bist_start_level),
    .bist_done        (bist_done),
    .bist_done_toggle (bist_done_toggle),
    .bist_fail        (bist_fail),
    .error_flags      (error_flags)
  );

  // ==========================================================================
  // Tiles and banks
  // ==========================================================================
  for (genvar t = 0; t < TILES; t++) begin : g_tile
    logic                    bk_rd_en;
    logic [ADDR_W-1:0]       bk_rd_addr;
    logic [DEPTH_WORD_W-1:0] bk_rd_depth;
    logic                    bk_rd_valid;
    logic                    bk_wr_en;
    logic [ADDR_W-1:0]       bk_wr_addr;
    logic [DEPTH_WORD_W-1:0] bk_wr_depth;
    logic [LANES-1:0]        bk_wr_depth_mask;
    logic [TAG_WORD_W-1:0]   bk_wr_tag;
    logic [LANES-1:0]        bk_wr_tag_mask;

    hsr_tile u_tile (
      .gclk             (gclk),
      .rst_n            (tile_rst_n),
      .bc_tile_id       (3'(t)),
      .bc_valid         (bc_valid[t / TILES_PER_GROUP]),
      .bc_data          (bc_data[t / TILES_PER_GROUP]),
      .bc_credit        (bc_credit[t]),
      .bk_rd_en         (bk_rd_en),
      .bk_rd_addr       (bk_rd_addr),
      .bk_rd_depth      (bk_rd_depth),
      .bk_rd_valid      (bk_rd_valid),
      .bk_wr_en         (bk_wr_en),
      .bk_wr_addr       (bk_wr_addr),
      .bk_wr_depth      (bk_wr_depth),
      .bk_wr_depth_mask (bk_wr_depth_mask),
      .bk_wr_tag        (bk_wr_tag),
      .bk_wr_tag_mask   (bk_wr_tag_mask),
      .ev_drained       (ev_drained[t]),
      .ev_slot          (ev_slot[t]),
      .ev_busy          (ev_busy[t]),
      .scan_en          (scan_en),
      .scan_mode        (scan_mode),
      .scan_in          (scan_in[TILE_SCAN_CHAINS*t +: TILE_SCAN_CHAINS]),
      .scan_out         (scan_out[TILE_SCAN_CHAINS*t +: TILE_SCAN_CHAINS])
    );
  end

  for (genvar t = 0; t < TILES; t++) begin : g_bank
    hsr_bank u_bank (
      .clk                (gclk),
      .rst_n              (tile_rst_n),
      .scan_mode          (scan_mode),
      .bk_rd_en           (g_tile[t].bk_rd_en),
      .bk_rd_addr         (g_tile[t].bk_rd_addr),
      .bk_rd_depth        (g_tile[t].bk_rd_depth),
      .bk_rd_valid        (g_tile[t].bk_rd_valid),
      .bk_wr_en           (g_tile[t].bk_wr_en),
      .bk_wr_addr         (g_tile[t].bk_wr_addr),
      .bk_wr_depth        (g_tile[t].bk_wr_depth),
      .bk_wr_depth_mask   (g_tile[t].bk_wr_depth_mask),
      .bk_wr_tag          (g_tile[t].bk_wr_tag),
      .bk_wr_tag_mask     (g_tile[t].bk_wr_tag_mask),
      .bc_clear           (bc_clear[t / TILES_PER_GROUP]),
      .bc_clear_slot      (bc_clear_slot[t / TILES_PER_GROUP]),
      .resolve_read       (resolve_read[t]),
      .resolve_address    (resolve_address),
      .resolve_tags       (resolve_tags[t]),
      .resolve_valid      (resolve_valid[t]),
      .bist_active_in     (bist_active),
      .bist_read_in       (bist_read),
      .bist_write_in      (bist_write),
      .bist_address_in    (bist_address),
      .bist_data_in       (bist_data),
      .bist_compare_in    (bist_compare),
      .bist_expect_in     (bist_expect),
      .bist_clear_fail_in (bist_clear_fail),
      .bist_clear_map_in  (bist_clear_map),
      .fail               (bist_fail[MACROS_PER_BANK*t +: MACROS_PER_BANK])
    );
  end

  // Top chains are stitched after synthesis
  assign scan_out[SCAN_CHAINS-1:TILES*TILE_SCAN_CHAINS] = '0;

endmodule
