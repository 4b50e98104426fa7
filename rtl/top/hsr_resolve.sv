// ----------------------------------------------------------------------------
// hsr_resolve.sv  Resolve walk, return path and tag link
// ----------------------------------------------------------------------------
module hsr_resolve
  import hsr_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             rst_sync_n,
  input  logic                             scan_mode,

  // Tracker
  input  logic                             request,
  input  logic [1:0]                       request_slot,
  output logic                             idle,
  output logic                             done,
  output logic [1:0]                       done_slot,
  output logic [SLOTS-1:0]                 held,

  // Bank read ports
  output logic [TILES-1:0]                 bank_read,
  output logic [ADDR_W-1:0]                bank_address,
  input  logic [TILES-1:0][TAG_WORD_W-1:0] bank_tags,
  input  logic [TILES-1:0]                 bank_valid,

  // Tag link
  output logic                             tag_valid,
  input  logic                             tag_ready,
  output logic [TAG_DATA_W-1:0]            tag_data
);

  localparam int FIFO_DEPTH = 7;
  localparam int BLOCKS     = TILES * ROWS;

  logic                  active;
  logic [1:0]            slot;
  logic [6:0]            issue_block;
  logic                  issue;
  logic                  issue_last;
  logic                  draining;
  logic [1:0]            drain_slot;
  logic [2:0]            issue_bank;
  logic [2:0]            in_flight;

  logic                  command_valid;
  logic [2:0]            command_bank;
  logic [ADDR_W-1:0]     command_address;
  logic                  spine_valid;
  logic [2:0]            spine_bank;
  logic [ADDR_W-1:0]     spine_address;
  logic                  macro_valid;
  logic [2:0]            macro_bank;
  logic [1:0]            macro_slot;
  logic                  bank_stage_valid;
  logic [2:0]            bank_stage_bank;
  logic [1:0]            bank_stage_slot;
  logic                  return_valid;
  logic [TAG_WORD_W-1:0] return_tags;
  logic [1:0]            return_slot;

  logic [TAG_WORD_W-1:0] entry [FIFO_DEPTH];
  logic [1:0]            entry_slot [FIFO_DEPTH];
  logic [2:0]            write_pointer;
  logic [2:0]            read_pointer;
  logic [2:0]            fifo_count;
  logic [TAG_WORD_W-1:0] head;
  logic [1:0]            head_slot;

  logic                  out_valid;
  logic [TAG_WORD_W-1:0] out_tags;
  logic [LANES-1:0]      out_mask;
  logic [1:0]            out_slot;
  logic [6:0]            out_block;
  logic                  out_last;
  logic [6:0]            next_block;
  logic                  accept;
  logic                  out_load;
  logic                  pop;
  logic                  return_clk;

  // ==========================================================================
  // Walk
  // ==========================================================================
  // A read is issued only when the FIFO has room for it and for every read
  // still in flight, counted from registers so that tag_ready stays off
  // this path.
  assign issue      = active && (32'(fifo_count) + 32'(in_flight) < FIFO_DEPTH);
  assign issue_last = issue && (32'(issue_block) == BLOCKS - 1);
  assign issue_bank = issue_block[2:0] + issue_block[5:3];

  // The next slot is taken at the edge that issues the last read of the
  // slot before, so its beats follow on the tag link without a gap. Every
  // beat carries its slot down the return path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active      <= 1'b0;
      issue_block <= '0;
    end else if (!active || issue_last) begin
      active      <= request;
      issue_block <= '0;
    end else if (issue) begin
      issue_block <= issue_block + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!active || issue_last) begin
      slot <= request_slot;
    end
  end

  // Slot with every read issued and its last beat not yet accepted. The
  // FIFO limits the next slot to seven reads until that beat leaves, so it
  // has cleared long before the next slot's last read.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      draining <= 1'b0;
    end else if (issue_last) begin
      draining <= 1'b1;
    end else if (done) begin
      draining <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_last) begin
      drain_slot <= slot;
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_held
    assign held[s] = (active && (slot == 2'(s))) || (draining && (drain_slot == 2'(s)));
  end

  assign idle      = !active && !draining;
  assign done_slot = drain_slot;

  // ==========================================================================
  // Command and return pipeline
  // ==========================================================================
  // South command register, mid-spine command register, macro read, the
  // bank's return register, then the mid-spine return register. Every row
  // sees the same stages, so beats come back in issue order.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid    <= 1'b0;
      spine_valid      <= 1'b0;
      macro_valid      <= 1'b0;
      bank_stage_valid <= 1'b0;
      return_valid     <= 1'b0;
    end else begin
      command_valid    <= issue;
      spine_valid      <= command_valid;
      macro_valid      <= spine_valid;
      bank_stage_valid <= macro_valid;
      return_valid     <= bank_stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    command_bank    <= issue_bank;
    command_address <= {slot, issue_block[6:3]};
    spine_bank      <= command_bank;
    spine_address   <= command_address;
    macro_bank      <= spine_bank;
    macro_slot      <= spine_address[ADDR_W-1 -: 2];
    bank_stage_bank <= macro_bank;
    bank_stage_slot <= macro_slot;
  end

  for (genvar t = 0; t < TILES; t++) begin : g_bank_read
    assign bank_read[t] = spine_valid && (spine_bank == 3'(t));
  end

  assign bank_address = spine_address;

  // Background for blocks that were never written
  hsr_clock_gate u_return_gate (
    .clk         (clk),
    .enable      (bank_stage_valid),
    .test_enable (scan_mode),
    .gated_clk   (return_clk)
  );

  always_ff @(posedge return_clk) begin
    if (bank_valid[bank_stage_bank]) begin
      return_tags <= bank_tags[bank_stage_bank];
    end else begin
      return_tags <= '0;
    end
    return_slot <= bank_stage_slot;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else begin
      in_flight <= in_flight + {2'd0, issue} - {2'd0, return_valid};
    end
  end

  // ==========================================================================
  // Output FIFO
  // ==========================================================================
  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_entry
    logic                  entry_clk;
    logic [TAG_WORD_W-1:0] tags;
    logic [1:0]            tags_slot;

    hsr_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (return_valid && (write_pointer == 3'(i))),
      .test_enable (scan_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      tags      <= return_tags;
      tags_slot <= return_slot;
    end

    assign entry[i]      = tags;
    assign entry_slot[i] = tags_slot;
  end

  // ==========================================================================
  // Output register
  // ==========================================================================
  // tag_ready enables the output register and the FIFO read in the same
  // cycle. A registered ready would lose or repeat a beat. tag_ready arrives
  // late, so every register that a pop moves selects between two values that
  // are formed from registers ahead of it.
  logic                  fifo_filled;
  logic                  pop_early;
  logic                  pop_on_ready;
  logic [2:0]            write_pointer_next;
  logic [2:0]            read_pointer_next;
  logic [2:0]            count_kept;
  logic [2:0]            count_popped;
  logic [6:0]            block_popped;
  logic                  last_popped;

  assign fifo_filled  = (fifo_count != 3'd0);
  assign pop_early    = fifo_filled && !out_valid;
  assign pop_on_ready = fifo_filled && out_valid && rst_sync_n;
  assign accept       = tag_valid && tag_ready;
  assign out_load     = !out_valid || accept;
  assign pop          = pop_early || (pop_on_ready && tag_ready);

  assign write_pointer_next = (32'(write_pointer) == FIFO_DEPTH - 1) ? 3'd0 : write_pointer + 3'd1;
  assign read_pointer_next  = (32'(read_pointer) == FIFO_DEPTH - 1) ? 3'd0 : read_pointer + 3'd1;
  assign count_kept         = fifo_count + {2'd0, return_valid};
  assign count_popped       = count_kept - 3'd1;
  assign block_popped       = next_block + 7'd1;
  assign last_popped        = (32'(next_block) == BLOCKS - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      fifo_count    <= '0;
    end else begin
      if (return_valid) begin
        write_pointer <= write_pointer_next;
      end
      read_pointer <= pop ? read_pointer_next : read_pointer;
      fifo_count   <= pop ? count_popped : count_kept;
    end
  end

  assign head      = entry[read_pointer];
  assign head_slot = entry_slot[read_pointer];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      next_block <= '0;
      out_last   <= 1'b0;
      done       <= 1'b0;
    end else begin
      if (out_load) begin
        out_valid <= fifo_filled;
      end
      next_block <= pop ? block_popped : next_block;
      out_last   <= pop ? last_popped : out_last;
      done       <= accept && out_last;
    end
  end

  // The output register loads through a plain enable, not a clock gate,
  // because pop follows tag_ready, which arrives 470 ps into the cycle.
  always_ff @(posedge clk) begin
    if (pop) begin
      out_tags  <= head;
      out_slot  <= head_slot;
      out_block <= next_block;
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_mask
    always_ff @(posedge clk) begin
      if (pop) begin
        out_mask[l] <= |head[l*TAG_W +: TAG_W];
      end
    end
  end

  // Tag link
  assign tag_valid = out_valid && rst_sync_n;

  always_comb begin
    tag_data                        = '0;
    tag_data[B_TAGS +: TAG_WORD_W]  = out_tags;
    tag_data[B_MASK +: LANES]       = out_mask;
    tag_data[B_SLOT +: 2]           = out_slot;
    tag_data[B_BLOCK +: 7]          = out_block;
    tag_data[B_LAST]                = out_last;
  end

endmodule
