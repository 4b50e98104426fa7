// ----------------------------------------------------------------------------
// hsr_tracker.sv  Slot states, drain collection and error flags
// ----------------------------------------------------------------------------
module hsr_tracker
  import hsr_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // Decoder events
  input  logic                  open_event,
  input  logic                  close_event,
  input  logic [1:0]            event_slot,
  input  logic                  drop_type,
  input  logic                  drop_prim,
  input  logic                  drop_end,
  input  logic                  drop_begin_open,
  input  logic                  drop_inherit_idle,

  // Tile events
  input  logic [TILES-1:0]      ev_drained,
  input  logic [TILES-1:0][1:0] ev_slot,
  input  logic [TILES-1:0]      ev_busy,

  // Resolve
  input  logic                  resolve_done,
  input  logic [1:0]            resolve_done_slot,
  input  logic [SLOTS-1:0]      resolve_held,
  output logic                  resolve_request,
  output logic [1:0]            resolve_slot,

  // Memory BIST
  input  logic                  bist_slot_reset,
  output logic                  slots_settled,
  output logic                  tiles_idle,

  // Slot states
  output logic [SLOTS-1:0]      slot_idle,
  output logic [SLOTS-1:0]      slot_open,
  output logic [SLOTS-1:0]      slot_pending,
  output logic [4:0]            error_flags
);

  typedef enum logic [2:0] {
    IDLE      = 3'd0,
    OPEN      = 3'd1,
    CLOSING   = 3'd2,
    RESOLVING = 3'd3,
    RESOLVED  = 3'd4
  } slot_state_t;

  slot_state_t            state [SLOTS];
  logic [TILES-1:0]       drained_q;
  logic [TILES-1:0][1:0]  drained_slot_q;
  logic [TILES-1:0]       busy_q;
  logic [TILES-1:0]       collected [SLOTS];
  logic [SLOTS-1:0]       all_drained;
  logic [SLOTS-1:0]       slot_resolving;
  logic [SLOTS-1:0]       slot_waiting;

  // ==========================================================================
  // Tile event registers
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drained_q <= '0;
      busy_q    <= '1;
    end else begin
      drained_q <= ev_drained;
      busy_q    <= ev_busy;
    end
  end

  always_ff @(posedge clk) begin
    drained_slot_q <= ev_slot;
  end

  assign tiles_idle = !(|busy_q);

  // ==========================================================================
  // Slot state machines
  // ==========================================================================
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic [TILES-1:0] arriving;

    for (genvar t = 0; t < TILES; t++) begin : g_tile
      assign arriving[t] = drained_q[t] && (drained_slot_q[t] == 2'(s));
    end

    assign all_drained[s] = &collected[s];

    // Drain collection
    always_ff @(posedge clk) begin
      if (!rst_n || bist_slot_reset) begin
        collected[s] <= '0;
      end else if (state[s] == CLOSING && all_drained[s]) begin
        collected[s] <= '0;
      end else begin
        collected[s] <= collected[s] | arriving;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n || bist_slot_reset) begin
        state[s] <= IDLE;
      end else begin
        case (state[s])
          IDLE, RESOLVED: begin
            if (open_event && event_slot == 2'(s)) begin
              state[s] <= OPEN;
            end
          end
          OPEN: begin
            if (close_event && event_slot == 2'(s)) begin
              state[s] <= CLOSING;
            end
          end
          CLOSING: begin
            if (all_drained[s]) begin
              state[s] <= RESOLVING;
            end
          end
          RESOLVING: begin
            if (resolve_done && resolve_done_slot == 2'(s)) begin
              state[s] <= RESOLVED;
            end
          end
          default: begin
            state[s] <= IDLE;
          end
        endcase
      end
    end

    assign slot_idle[s]      = (state[s] == IDLE);
    assign slot_open[s]      = (state[s] == OPEN);
    assign slot_pending[s]   = (state[s] == CLOSING) || (state[s] == RESOLVING);
    assign slot_resolving[s] = (state[s] == RESOLVING);
  end

  assign slots_settled = !(|slot_pending);

  // ==========================================================================
  // Resolve request
  // ==========================================================================
  // The lowest RESOLVING slot that the resolve does not hold goes first. A
  // slot stays RESOLVING until its last beat is accepted, while the resolve
  // already reads the next one.
  assign slot_waiting    = slot_resolving & ~resolve_held;
  assign resolve_request = |slot_waiting;

  always_comb begin
    resolve_slot = 2'd0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (slot_waiting[s]) begin
        resolve_slot = 2'(s);
      end
    end
  end

  // ==========================================================================
  // Sticky error flags
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_flags <= '0;
    end else begin
      error_flags <= error_flags | {drop_inherit_idle, drop_begin_open, drop_end, drop_prim, drop_type};
    end
  end

endmodule
