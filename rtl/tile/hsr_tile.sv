// ----------------------------------------------------------------------------
// hsr_tile.sv  Depth test tile
// ----------------------------------------------------------------------------
module hsr_tile
  import hsr_pkg::*;
(
  input  logic                         gclk,
  input  logic                         rst_n,

  // Broadcast
  input  logic [2:0]                   bc_tile_id,
  input  logic                         bc_valid,
  input  logic [BC_DATA_W-1:0]         bc_data,
  output logic                         bc_credit,

  // Bank read
  output logic                         bk_rd_en,
  output logic [ADDR_W-1:0]            bk_rd_addr,
  input  logic [DEPTH_WORD_W-1:0]      bk_rd_depth,
  input  logic                         bk_rd_valid,

  // Bank write
  output logic                         bk_wr_en,
  output logic [ADDR_W-1:0]            bk_wr_addr,
  output logic [DEPTH_WORD_W-1:0]      bk_wr_depth,
  output logic [LANES-1:0]             bk_wr_depth_mask,
  output logic [TAG_WORD_W-1:0]        bk_wr_tag,
  output logic [LANES-1:0]             bk_wr_tag_mask,

  // Events
  output logic                         ev_drained,
  output logic [1:0]                   ev_slot,
  output logic                         ev_busy,

  // Scan
  input  logic                         scan_en,
  input  logic                         scan_mode,
  input  logic [TILE_SCAN_CHAINS-1:0]  scan_in,
  output logic [TILE_SCAN_CHAINS-1:0]  scan_out
);

  // ==========================================================================
  // Reset and tile index
  // ==========================================================================
  logic                                rst_n_q;
  logic [2:0]                          tile_id;

  always_ff @(posedge gclk) begin
    rst_n_q <= rst_n;
    tile_id <= bc_tile_id;
  end

  // Chains are stitched after placement
  assign scan_out = '0;

  // ==========================================================================
  // Queue
  // ==========================================================================
  logic                                setup_ready;
  logic                                prim_pop;
  logic [BC_DATA_W-1:F_SLOT]           queue_prim;
  logic                                clear_pop;
  logic                                end_pop;
  logic [1:0]                          pop_slot;
  logic [DEPTH_W-1:0]                  pop_clear_depth;
  logic                                queue_busy;

  hsr_tile_queue u_queue (
    .clk             (gclk),
    .rst_n           (rst_n_q),
    .test_enable     (scan_mode),
    .bc_valid        (bc_valid),
    .bc_data         (bc_data),
    .bc_credit       (bc_credit),
    .setup_ready     (setup_ready),
    .prim_pop        (prim_pop),
    .prim            (queue_prim),
    .clear_pop       (clear_pop),
    .end_pop         (end_pop),
    .pop_slot        (pop_slot),
    .pop_clear_depth (pop_clear_depth),
    .busy            (queue_busy)
  );

  // ==========================================================================
  // Setup
  // ==========================================================================
  logic                                setup_take;
  logic                                setup_valid;
  logic [BC_DATA_W-1:F_SLOT]           setup_prim;
  logic [ROWS-1:0]                     setup_row_mask;

  hsr_tile_setup u_setup (
    .clk         (gclk),
    .rst_n       (rst_n_q),
    .test_enable (scan_mode),
    .tile_id     (tile_id),
    .load        (prim_pop),
    .prim_in     (queue_prim),
    .ready       (setup_ready),
    .take        (setup_take),
    .valid       (setup_valid),
    .prim        (setup_prim),
    .row_mask    (setup_row_mask)
  );

  // ==========================================================================
  // Walker
  // ==========================================================================
  logic                                walker_active;
  logic [1:0]                          walker_slot;
  logic [2:0][27:0]                    edge_column;
  logic [2:0][27:0]                    edge_row;
  logic [35:0]                         depth_column;
  logic [35:0]                         depth_row;
  logic [LANES-1:0]                    lane_in_box;
  logic [2:0][A_W-1:0]                 edge_a;
  logic [2:0][B_W-1:0]                 edge_b;
  logic [SLOPE_W-1:0]                  depth_dx;
  logic [SLOPE_W-1:0]                  depth_dy;
  logic [TAG_W-1:0]                    issue_tag;
  logic [2:0]                          issue_func;
  logic                                issue_write;

  hsr_tile_walker u_walker (
    .clk            (gclk),
    .rst_n          (rst_n_q),
    .test_enable    (scan_mode),
    .tile_id        (tile_id),
    .setup_valid    (setup_valid),
    .setup_prim     (setup_prim),
    .setup_row_mask (setup_row_mask),
    .take           (setup_take),
    .active         (walker_active),
    .slot           (walker_slot),
    .bk_rd_en       (bk_rd_en),
    .bk_rd_addr     (bk_rd_addr),
    .edge_column    (edge_column),
    .edge_row       (edge_row),
    .depth_column   (depth_column),
    .depth_row      (depth_row),
    .lane_in_box    (lane_in_box),
    .edge_a         (edge_a),
    .edge_b         (edge_b),
    .depth_dx       (depth_dx),
    .depth_dy       (depth_dy),
    .tag            (issue_tag),
    .depth_func     (issue_func),
    .depth_write    (issue_write)
  );

  // ==========================================================================
  // Lanes
  // ==========================================================================
  logic [LANES-1:0][DEPTH_W-1:0]       depth_e1;
  logic [LANES-1:0]                    covered_e2;
  logic [LANES-1:0][DEPTH_W-1:0]       depth_e2;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    hsr_lane #(
      .LANE_X (l % 4),
      .LANE_Y (l / 4)
    ) u_lane (
      .clk          (gclk),
      .issue_valid  (bk_rd_en),
      .in_box       (lane_in_box[l]),
      .edge_column  (edge_column),
      .edge_row     (edge_row),
      .edge_a       (edge_a),
      .edge_b       (edge_b),
      .depth_column (depth_column),
      .depth_row    (depth_row),
      .depth_dx     (depth_dx),
      .depth_dy     (depth_dy),
      .depth_e1     (depth_e1[l]),
      .covered_e2   (covered_e2[l]),
      .depth_e2     (depth_e2[l])
    );
  end

  // ==========================================================================
  // Hazard and write port
  // ==========================================================================
  logic                                e1_valid;
  logic [1:0]                          e1_slot;
  logic                                e2_valid;
  logic [1:0]                          e2_slot;

  hsr_tile_hazard u_hazard (
    .clk              (gclk),
    .rst_n            (rst_n_q),
    .issue_valid      (bk_rd_en),
    .issue_addr       (bk_rd_addr),
    .issue_tag        (issue_tag),
    .issue_func       (issue_func),
    .issue_write      (issue_write),
    .depth_e1         (depth_e1),
    .covered_e2       (covered_e2),
    .depth_e2         (depth_e2),
    .clear_load       (clear_pop),
    .clear_slot       (pop_slot),
    .clear_value      (pop_clear_depth),
    .bk_rd_depth      (bk_rd_depth),
    .bk_rd_valid      (bk_rd_valid),
    .bk_wr_en         (bk_wr_en),
    .bk_wr_addr       (bk_wr_addr),
    .bk_wr_depth      (bk_wr_depth),
    .bk_wr_depth_mask (bk_wr_depth_mask),
    .bk_wr_tag        (bk_wr_tag),
    .bk_wr_tag_mask   (bk_wr_tag_mask),
    .e1_valid         (e1_valid),
    .e1_slot          (e1_slot),
    .e2_valid         (e2_valid),
    .e2_slot          (e2_slot)
  );

  // ==========================================================================
  // Drain and busy
  // ==========================================================================
  hsr_tile_drain #(
    .STAGES (6)
  ) u_drain (
    .clk         (gclk),
    .rst_n       (rst_n_q),
    .incoming    (bc_valid),
    .queue_busy  (queue_busy),
    .stage_valid ({bk_wr_en, e2_valid, e1_valid, bk_rd_en, walker_active, setup_valid}),
    .stage_slot  ({bk_wr_addr[ADDR_W-1 -: 2], e2_slot, e1_slot, bk_rd_addr[ADDR_W-1 -: 2], walker_slot, setup_prim[F_SLOT +: 2]}),
    .end_pop     (end_pop),
    .end_slot    (pop_slot),
    .ev_drained  (ev_drained),
    .ev_slot     (ev_slot),
    .ev_busy     (ev_busy)
  );

  // ==========================================================================
  // Assertions
  // ==========================================================================
  // Every write leaves three cycles after the read of the same block, which
  // holds the bank's read to write-back at three cycles. The check keeps its
  // own read history because the four-state simulator has no $past. It is
  // armed by the tile's first reset, since the ports carry no meaning before
  // that reset has ended and a random start can look like a write.
  logic [2:0]                          read_history;
  logic [2:0][ADDR_W-1:0]              read_addr_history;
  logic                                check_armed = 1'b0;

  always @(posedge gclk) begin
    read_history      <= {read_history[1:0], bk_rd_en};
    read_addr_history <= {read_addr_history[1:0], bk_rd_addr};
    if (!rst_n_q) begin
      check_armed <= 1'b1;
    end
    if (check_armed && rst_n_q && bk_wr_en) begin
      assert (read_history[2] && (read_addr_history[2] == bk_wr_addr));
    end
  end

endmodule
