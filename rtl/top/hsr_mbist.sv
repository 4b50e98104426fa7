// ----------------------------------------------------------------------------
// hsr_mbist.sv  March C- sequencer and spine command stages
// ----------------------------------------------------------------------------
module hsr_mbist
  import hsr_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // TAP start level, tck domain
  input  logic              start_level,

  // Conditions for taking the macros
  input  logic              slots_settled,
  input  logic              broadcast_empty,
  input  logic              credits_full,
  input  logic              tiles_idle,
  input  logic              resolve_idle,

  output logic              busy,
  output logic              done,
  output logic              done_toggle,
  output logic              slot_reset,

  // Bank commands from the mid-spine stage
  output logic              bank_active,
  output logic              bank_read,
  output logic              bank_write,
  output logic [ADDR_W-1:0] bank_address,
  output logic              bank_data,
  output logic              bank_compare,
  output logic              bank_expect,
  output logic              bank_clear_fail,
  output logic              bank_clear_map
);

  typedef enum logic [1:0] {
    IDLE  = 2'd0,
    WAIT  = 2'd1,
    RUN   = 2'd2,
    FLUSH = 2'd3
  } bist_state_t;

  localparam int LAST_ELEMENT = 5;

  logic              level;
  logic              level_seen;
  logic              start;
  bist_state_t       state;
  logic [2:0]        element;
  logic [ADDR_W-1:0] address;
  logic [2:0]        wait_count;
  logic              quiet;
  logic              descending;
  logic              element_end;

  logic              next_active;
  logic              next_read;
  logic              next_write;
  logic              next_data;
  logic              next_expect;
  logic              next_clear_fail;
  logic              next_clear_map;

  logic              command_active;
  logic              command_read;
  logic              command_write;
  logic [ADDR_W-1:0] command_address;
  logic              command_data;
  logic              command_compare;
  logic              command_expect;
  logic              command_clear_fail;
  logic              command_clear_map;

  // ==========================================================================
  // Start
  // ==========================================================================
  // Both the synchroniser and the last seen level reset to 1, so a level
  // held at 1 through rst_n starts no run until it has been seen at 0.
  hsr_sync #(
    .RESET_VALUE (1'b1)
  ) u_start_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (start_level),
    .q     (level)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level_seen <= 1'b1;
    end else begin
      level_seen <= level;
    end
  end

  assign start = level && !level_seen && (state == IDLE);

  // ==========================================================================
  // Sequencer
  // ==========================================================================
  // The macros are taken once the link is held, every slot is settled and
  // the tiles and the resolve have been idle for four cycles.
  assign quiet       = slots_settled && broadcast_empty && credits_full && tiles_idle && resolve_idle;
  assign descending  = (element == 3'd3) || (element == 3'd4);
  assign element_end = descending ? (address == '0) : (address == '1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= IDLE;
      element     <= '0;
      address     <= '0;
      wait_count  <= '0;
      done        <= 1'b0;
      done_toggle <= 1'b0;
      slot_reset  <= 1'b0;
    end else begin
      slot_reset <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state      <= WAIT;
            done       <= 1'b0;
            wait_count <= '0;
          end
        end
        WAIT: begin
          if (!quiet) begin
            wait_count <= '0;
          end else if (wait_count == 3'd3) begin
            state   <= RUN;
            element <= '0;
            address <= '0;
          end else begin
            wait_count <= wait_count + 3'd1;
          end
        end
        RUN: begin
          if (!element_end) begin
            address <= descending ? address - 1'b1 : address + 1'b1;
          end else if (element == 3'(LAST_ELEMENT)) begin
            state      <= FLUSH;
            wait_count <= '0;
          end else begin
            element <= element + 3'd1;
            address <= (element == 3'd2 || element == 3'd3) ? '1 : '0;
          end
        end
        FLUSH: begin
          wait_count <= wait_count + 3'd1;
          if (wait_count == 3'd7) begin
            state       <= IDLE;
            done        <= 1'b1;
            done_toggle <= !done_toggle;
            slot_reset  <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign busy = (state != IDLE);

  // ==========================================================================
  // Element operations
  // ==========================================================================
  // Elements 1 to 4 read and write one address in the same cycle, and the
  // read returns the word before the write.
  assign next_active     = (state == RUN) || (state == FLUSH);
  assign next_read       = (state == RUN) && (element != 3'd0);
  assign next_write      = (state == RUN) && (element != 3'(LAST_ELEMENT));
  assign next_data       = (element == 3'd1) || (element == 3'd3);
  assign next_expect     = (element == 3'd2) || (element == 3'd4);
  assign next_clear_fail = start;
  assign next_clear_map  = (state == FLUSH) && (wait_count == 3'd0);

  // ==========================================================================
  // Spine stages
  // ==========================================================================
  // South command register, then the mid-spine register that drives the
  // banks of every row.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_active     <= 1'b0;
      command_read       <= 1'b0;
      command_write      <= 1'b0;
      command_compare    <= 1'b0;
      command_clear_fail <= 1'b0;
      command_clear_map  <= 1'b0;
      bank_active        <= 1'b0;
      bank_read          <= 1'b0;
      bank_write         <= 1'b0;
      bank_compare       <= 1'b0;
      bank_clear_fail    <= 1'b0;
      bank_clear_map     <= 1'b0;
    end else begin
      command_active     <= next_active;
      command_read       <= next_read;
      command_write      <= next_write;
      command_compare    <= next_read;
      command_clear_fail <= next_clear_fail;
      command_clear_map  <= next_clear_map;
      bank_active        <= command_active;
      bank_read          <= command_read;
      bank_write         <= command_write;
      bank_compare       <= command_compare;
      bank_clear_fail    <= command_clear_fail;
      bank_clear_map     <= command_clear_map;
    end
  end

  always_ff @(posedge clk) begin
    command_address <= address;
    command_data    <= next_data;
    command_expect  <= next_expect;
    bank_address    <= command_address;
    bank_data       <= command_data;
    bank_expect     <= command_expect;
  end

endmodule
