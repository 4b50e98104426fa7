// ----------------------------------------------------------------------------
// hsr_bank.sv  Tile plane macros, block map and BIST compare
// ----------------------------------------------------------------------------
module hsr_bank
  import hsr_pkg::*;
(
  input  logic                    clk,
  input  logic                    scan_mode,
  input  logic                    rst_n,

  // Tile read and write ports
  input  logic                    bk_rd_en,
  input  logic [ADDR_W-1:0]       bk_rd_addr,
  output logic [DEPTH_WORD_W-1:0] bk_rd_depth,
  output logic                    bk_rd_valid,
  input  logic                    bk_wr_en,
  input  logic [ADDR_W-1:0]       bk_wr_addr,
  input  logic [DEPTH_WORD_W-1:0] bk_wr_depth,
  input  logic [LANES-1:0]        bk_wr_depth_mask,
  input  logic [TAG_WORD_W-1:0]   bk_wr_tag,
  input  logic [LANES-1:0]        bk_wr_tag_mask,

  // Cleared BEGIN from the broadcast stage
  input  logic                    bc_clear,
  input  logic [1:0]              bc_clear_slot,

  // Resolve read port
  input  logic                    resolve_read,
  input  logic [ADDR_W-1:0]       resolve_address,
  output logic [TAG_WORD_W-1:0]   resolve_tags,
  output logic                    resolve_valid,

  // Memory BIST
  input  logic                    bist_active_in,
  input  logic                    bist_read_in,
  input  logic                    bist_write_in,
  input  logic [ADDR_W-1:0]       bist_address_in,
  input  logic                    bist_data_in,
  input  logic                    bist_compare_in,
  input  logic                    bist_expect_in,
  input  logic                    bist_clear_fail_in,
  input  logic                    bist_clear_map_in,
  output logic [MACROS_PER_BANK-1:0] fail
);

  localparam int WORDS = SLOTS * ROWS;

  logic [WORDS-1:0]        block_map;
  logic [WORDS-1:0]        block_map_next;
  logic                    clear_request;
  logic [1:0]              clear_slot;

  logic [DEPTH_WORD_W-1:0] depth_mask_bits;
  logic [TAG_WORD_W-1:0]   tag_mask_bits;
  logic                    tag_read_enable;

  logic                    depth_read_enable;
  logic [ADDR_W-1:0]       depth_read_address;
  logic                    write_enable;
  logic [ADDR_W-1:0]       write_address;
  logic [ADDR_W-1:0]       tag_read_address;
  logic                    resolve_sampled;
  logic                    resolve_valid_raw;
  logic                    resolve_return_clk;

  logic [63:0]             read_word  [MACROS_PER_BANK];
  logic [63:0]             write_word [MACROS_PER_BANK];
  logic                    compare_q;
  logic                    expect_q;
  logic [MACROS_PER_BANK-1:0] mismatch;

  // ==========================================================================
  // BIST command register
  // ==========================================================================
  // The spine's BIST commands are registered once more in every bank, so that
  // the wide macro input muxes are driven from a local register. Every
  // command moves by the same cycle, and the sequencer's flush covers it.
  // The registers are equal in every bank, so synthesis would merge them
  // across banks; keep holds one copy a bank (design review I6).
  logic                    bist_active;
  logic                    bist_read;
  logic                    bist_write;
  logic [ADDR_W-1:0]       bist_address;
  logic                    bist_data;
  logic                    bist_compare;
  logic                    bist_expect;
  logic                    bist_clear_fail;
  logic                    bist_clear_map;

  (* keep *) always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_active     <= 1'b0;
      bist_read       <= 1'b0;
      bist_write      <= 1'b0;
      bist_compare    <= 1'b0;
      bist_clear_fail <= 1'b0;
      bist_clear_map  <= 1'b0;
    end else begin
      bist_active     <= bist_active_in;
      bist_read       <= bist_read_in;
      bist_write      <= bist_write_in;
      bist_compare    <= bist_compare_in;
      bist_clear_fail <= bist_clear_fail_in;
      bist_clear_map  <= bist_clear_map_in;
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    bist_address <= bist_address_in;
    bist_data    <= bist_data_in;
    bist_expect  <= bist_expect_in;
  end

  // ==========================================================================
  // Block map
  // ==========================================================================
  // The cleared BEGIN is registered at the edge at which the tile queue
  // takes the packet and clears the slot's bits one edge later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_request <= 1'b0;
    end else begin
      clear_request <= bc_clear;
    end
  end

  always_ff @(posedge clk) begin
    clear_slot <= bc_clear_slot;
  end

  always_comb begin
    block_map_next = block_map;
    for (int s = 0; s < SLOTS; s++) begin
      if (clear_request && clear_slot == 2'(s)) begin
        block_map_next[s*ROWS +: ROWS] = '0;
      end
    end
    if (bk_wr_en) begin
      block_map_next[bk_wr_addr] = 1'b1;
    end
    if (bist_clear_map) begin
      block_map_next = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_map <= '0;
    end else begin
      block_map <= block_map_next;
    end
  end

  // Read ports, timed like a macro output
  always_ff @(posedge clk) begin
    if (bk_rd_en) begin
      bk_rd_valid <= block_map[bk_rd_addr];
    end
  end

  always_ff @(posedge clk) begin
    if (resolve_read) begin
      resolve_valid_raw <= block_map[resolve_address];
    end
  end

  // ==========================================================================
  // Macro ports
  // ==========================================================================
  for (genvar l = 0; l < LANES; l++) begin : g_lane_mask
    assign depth_mask_bits[l*DEPTH_W +: DEPTH_W] = {DEPTH_W{bk_wr_depth_mask[l] | bist_active}};
    assign tag_mask_bits[l*TAG_W +: TAG_W]       = {TAG_W{bk_wr_tag_mask[l] | bist_active}};
  end

  // The resolve reads every block's tag words and applies background where
  // the block-map bit is clear. A lookup in the read enable would put the
  // 64-to-1 map select on the spine path into the macro.
  assign tag_read_enable = bist_active ? bist_read : resolve_read;

  assign depth_read_enable  = bist_active ? bist_read    : bk_rd_en;
  assign depth_read_address = bist_active ? bist_address : bk_rd_addr;
  assign write_enable       = bist_active ? bist_write   : bk_wr_en;
  assign write_address      = bist_active ? bist_address : bk_wr_addr;
  assign tag_read_address   = bist_active ? bist_address : resolve_address;

  // Write data
  for (genvar d = 0; d < 3; d++) begin : g_depth_data
    assign write_word[d] = bist_active ? {64{bist_data}} : bk_wr_depth[64*d +: 64];
  end

  for (genvar k = 0; k < 2; k++) begin : g_tag_data
    assign write_word[3+k] = bist_active ? {64{bist_data}} : bk_wr_tag[64*k +: 64];
  end

  // Depth macros
  hsr_sram_2p_64x64 u_depth0 (
    .clk           (clk),
    .read_enable   (depth_read_enable),
    .read_address  (depth_read_address),
    .read_data     (read_word[0]),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_word[0]),
    .write_mask    (depth_mask_bits[63:0])
  );

  hsr_sram_2p_64x64 u_depth1 (
    .clk           (clk),
    .read_enable   (depth_read_enable),
    .read_address  (depth_read_address),
    .read_data     (read_word[1]),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_word[1]),
    .write_mask    (depth_mask_bits[127:64])
  );

  hsr_sram_2p_64x64 u_depth2 (
    .clk           (clk),
    .read_enable   (depth_read_enable),
    .read_address  (depth_read_address),
    .read_data     (read_word[2]),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_word[2]),
    .write_mask    (depth_mask_bits[191:128])
  );

  assign bk_rd_depth = {read_word[2], read_word[1], read_word[0]};

  // Tag macros
  hsr_sram_2p_64x64 u_tag0 (
    .clk           (clk),
    .read_enable   (tag_read_enable),
    .read_address  (tag_read_address),
    .read_data     (read_word[3]),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_word[3]),
    .write_mask    (tag_mask_bits[63:0])
  );

  hsr_sram_2p_64x64 u_tag1 (
    .clk           (clk),
    .read_enable   (tag_read_enable),
    .read_address  (tag_read_address),
    .read_data     (read_word[4]),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_word[4]),
    .write_mask    (tag_mask_bits[127:64])
  );

  // ==========================================================================
  // Resolve return register
  // ==========================================================================
  // The tag words are registered in the bank the cycle after the macro read,
  // so the return wire down the spine starts at a register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resolve_sampled <= 1'b0;
    end else begin
      resolve_sampled <= resolve_read;
    end
  end

  hsr_clock_gate u_resolve_gate (
    .clk         (clk),
    .enable      (resolve_sampled),
    .test_enable (scan_mode),
    .gated_clk   (resolve_return_clk)
  );

  always_ff @(posedge resolve_return_clk) begin
    resolve_tags  <= {read_word[4], read_word[3]};
    resolve_valid <= resolve_valid_raw;
  end

  // ==========================================================================
  // BIST compare
  // ==========================================================================
  // Solid backgrounds, so a word passes when every bit equals the expected
  // value.
  // The word reductions are registered before the expected value selects
  // them, so the macro output path ends at a register.
  logic                       compare_reduced;
  logic                       expect_reduced;
  logic [MACROS_PER_BANK-1:0] all_ones;
  logic [MACROS_PER_BANK-1:0] any_one;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_q       <= 1'b0;
      compare_reduced <= 1'b0;
    end else begin
      compare_q       <= bist_active && bist_compare;
      compare_reduced <= compare_q;
    end
  end

  always_ff @(posedge clk) begin
    expect_q       <= bist_expect;
    expect_reduced <= expect_q;
  end

  for (genvar m = 0; m < MACROS_PER_BANK; m++) begin : g_compare
    always_ff @(posedge clk) begin
      all_ones[m] <= &read_word[m];
      any_one[m]  <= |read_word[m];
    end

    assign mismatch[m] = expect_reduced ? !all_ones[m] : any_one[m];
  end

  // Fail bits have no reset, so a reset after a run leaves the result.
  always_ff @(posedge clk) begin
    if (bist_clear_fail) begin
      fail <= '0;
    end else if (compare_reduced) begin
      fail <= fail | mismatch;
    end
  end

endmodule
