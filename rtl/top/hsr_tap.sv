// ----------------------------------------------------------------------------
// hsr_tap.sv  Test access port with BIST and error status
// ----------------------------------------------------------------------------
module hsr_tap
  import hsr_pkg::*;
(
  input  logic              tck,
  input  logic              rst_n,
  input  logic              tms,
  input  logic              tdi,
  output logic              tdo,

  // BIST control and status, gclk domain
  output logic              start_level,
  input  logic              bist_done,
  input  logic              bist_done_toggle,
  input  logic [MACROS-1:0] bist_fail,
  input  logic [4:0]        error_flags
);

  // ==========================================================================
  // Instructions and registers
  // ==========================================================================
  localparam logic [3:0]  IR_IDCODE       = 4'b0001;
  localparam logic [3:0]  IR_BIST_CTRL    = 4'b1000;
  localparam logic [3:0]  IR_BIST_STATUS  = 4'b1001;
  localparam logic [3:0]  IR_ERROR_STATUS = 4'b1010;
  localparam logic [31:0] IDCODE          = 32'h0485_3001;
  localparam int          DR_W            = MACROS + 1;

  // State encoding
  localparam logic [3:0] TEST_LOGIC_RESET = 4'h0;
  localparam logic [3:0] RUN_TEST_IDLE    = 4'h1;
  localparam logic [3:0] SELECT_DR_SCAN   = 4'h2;
  localparam logic [3:0] CAPTURE_DR       = 4'h3;
  localparam logic [3:0] SHIFT_DR         = 4'h4;
  localparam logic [3:0] EXIT1_DR         = 4'h5;
  localparam logic [3:0] PAUSE_DR         = 4'h6;
  localparam logic [3:0] EXIT2_DR         = 4'h7;
  localparam logic [3:0] UPDATE_DR        = 4'h8;
  localparam logic [3:0] SELECT_IR_SCAN   = 4'h9;
  localparam logic [3:0] CAPTURE_IR       = 4'hA;
  localparam logic [3:0] SHIFT_IR         = 4'hB;
  localparam logic [3:0] EXIT1_IR         = 4'hC;
  localparam logic [3:0] PAUSE_IR         = 4'hD;
  localparam logic [3:0] EXIT2_IR         = 4'hE;
  localparam logic [3:0] UPDATE_IR        = 4'hF;

  logic [3:0]        state;
  logic [3:0]        state_next;
  logic [3:0]        instruction;
  logic [3:0]        ir_shift;
  logic [DR_W-1:0]   dr_shift;
  logic [DR_W-1:0]   dr_capture;
  logic [5:0]        dr_length;

  logic              done_sync;
  logic              done_seen;
  logic              toggle_sync;
  logic              toggle_seen;
  logic              run_ended;
  logic              level_rises;
  logic              done_copy;
  logic [MACROS-1:0] fail_copy;
  logic [4:0]        error_sync;

  // ==========================================================================
  // State machine
  // ==========================================================================
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = tms ? SELECT_IR_SCAN   : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR         : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR         : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR        : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR         : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR        : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR         : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR         : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR        : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR         : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR        : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // ==========================================================================
  // Instruction register
  // ==========================================================================
  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      ir_shift <= IR_IDCODE;
    end else if (state == CAPTURE_IR) begin
      ir_shift <= 4'b0001;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  // Update-IR and Update-DR latch on the falling tck edge (IEEE 1149.1)
  always_ff @(negedge tck or negedge rst_n) begin
    if (!rst_n) begin
      instruction <= IR_IDCODE;
      start_level <= 1'b0;
    end else begin
      case (state)
        TEST_LOGIC_RESET: instruction <= IR_IDCODE;
        UPDATE_IR:        instruction <= ir_shift;
        UPDATE_DR: begin
          if (instruction == IR_BIST_CTRL) begin
            start_level <= dr_shift[0];
          end
        end
        default:          ;
      endcase
    end
  end

  // ==========================================================================
  // Data registers
  // ==========================================================================
  always_comb begin
    dr_capture = '0;
    dr_length  = 6'd1;
    case (instruction)
      IR_IDCODE: begin
        dr_capture[31:0] = IDCODE;
        dr_length        = 6'd32;
      end
      IR_BIST_CTRL: begin
        dr_capture[0] = start_level;
        dr_length     = 6'd1;
      end
      IR_BIST_STATUS: begin
        dr_capture = {fail_copy, done_copy};
        dr_length  = 6'(DR_W);
      end
      IR_ERROR_STATUS: begin
        dr_capture[4:0] = error_sync;
        dr_length       = 6'd5;
      end
      default: begin
        dr_capture = '0;
        dr_length  = 6'd1;
      end
    endcase
  end

  // The register shifts towards bit 0 and tdi enters at the top bit of the
  // selected register's length.
  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      dr_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      dr_shift <= dr_capture;
    end else if (state == SHIFT_DR) begin
      for (int i = 0; i < DR_W; i++) begin
        if (6'(i) == dr_length - 6'd1) begin
          dr_shift[i] <= tdi;
        end else if (i < DR_W - 1) begin
          dr_shift[i] <= dr_shift[i+1];
        end
      end
    end
  end

  // ==========================================================================
  // BIST control and status
  // ==========================================================================
  hsr_sync u_done_sync (
    .clk   (tck),
    .rst_n (1'b1),
    .d     (bist_done),
    .q     (done_sync)
  );

  hsr_sync u_toggle_sync (
    .clk   (tck),
    .rst_n (1'b1),
    .d     (bist_done_toggle),
    .q     (toggle_sync)
  );

  // With tck stopped through a whole run, done stays high as seen from tck
  // and only the toggle, which flips when done is set, shows the run's end.
  // The fail map is held by the gclk side while done is 1, so it is copied
  // without a synchroniser.
  assign run_ended = done_sync && (!done_seen || (toggle_sync != toggle_seen));

  // Only the write that can start a run clears the copy. It is made at the
  // edge entering Update-DR, half a period before the level changes.
  assign level_rises = (state_next == UPDATE_DR) && (instruction == IR_BIST_CTRL) && dr_shift[0] && !start_level;

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      done_seen   <= 1'b0;
      toggle_seen <= 1'b0;
      done_copy   <= 1'b0;
      fail_copy   <= '0;
    end else begin
      done_seen   <= done_sync;
      toggle_seen <= toggle_sync;
      if (run_ended) begin
        done_copy <= 1'b1;
        fail_copy <= bist_fail;
      end
      if (level_rises) begin
        done_copy <= 1'b0;
      end
    end
  end

  // Error flags
  for (genvar e = 0; e < 5; e++) begin : g_error_sync
    hsr_sync u_sync (
      .clk   (tck),
      .rst_n (1'b1),
      .d     (error_flags[e]),
      .q     (error_sync[e])
    );
  end

  // ==========================================================================
  // Test data out
  // ==========================================================================
  always_ff @(negedge tck or negedge rst_n) begin
    if (!rst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= dr_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
