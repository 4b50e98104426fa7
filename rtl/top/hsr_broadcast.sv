// ----------------------------------------------------------------------------
// hsr_broadcast.sv  Spine broadcast stage, one copy per row pair
// ----------------------------------------------------------------------------
module hsr_broadcast
  import hsr_pkg::*;
#(
  parameter int GROUPS = 2
)
(
  input  logic                              clk,
  input  logic                              rst_n,

  input  logic                              launch_valid,
  input  logic [BC_DATA_W-1:0]              launch_data,

  output logic [GROUPS-1:0]                 bc_valid,
  output logic [GROUPS-1:0][BC_DATA_W-1:0]  bc_data,
  output logic [GROUPS-1:0]                 bc_clear,
  output logic [GROUPS-1:0][1:0]            bc_clear_slot,
  output logic                              empty
);

  // ==========================================================================
  // Spine stage
  // ==========================================================================
  // Each copy sits between the two tile rows that it feeds, so that no wire
  // from the stage runs further than one row. All copies take the launch at
  // the same edge, and each tile still takes a packet two edges after its
  // launch. The copies are equal, so keep stops synthesis from merging them.
  // The data registers load every cycle without a clock gate, because a gate
  // at the far copy would leave its enable too little of the cycle over the
  // spine, and the launch register holds its word between launches.
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic                 valid_q;
    logic [BC_DATA_W-1:0] data_q;

    (* keep *) always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= launch_valid;
      end
    end

    (* keep *) always_ff @(posedge clk) begin
      data_q <= launch_data;
    end

    assign bc_valid[group] = valid_q;
    assign bc_data[group]  = data_q;

    // Cleared BEGIN for the block maps
    assign bc_clear[group]      = valid_q && (data_q[F_TYPE +: 2] == TYPE_BEGIN) && !data_q[F_INHERIT];
    assign bc_clear_slot[group] = data_q[F_SLOT +: 2];
  end

  assign empty = !launch_valid && !(|bc_valid);

endmodule
