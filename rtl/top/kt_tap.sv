// -----------------------------------------------------------------------------
// kt_tap.sv  IEEE 1149.1 test access port with MBIST registers
// -----------------------------------------------------------------------------

module kt_tap
  import kurtatsch_pkg::*;
(
  input  logic                        tck,
  input  logic                        rst_n,
  input  logic                        tms,
  input  logic                        tdi,
  output logic                        tdo,

  input  logic [BIST_STATUS_BITS-1:0] bist_status,
  output logic                        bist_run,
  output logic                        reset_state
);

  // One-hot controller states
  localparam int TEST_LOGIC_RESET = 0;
  localparam int RUN_TEST_IDLE    = 1;
  localparam int SELECT_DR        = 2;
  localparam int CAPTURE_DR       = 3;
  localparam int SHIFT_DR         = 4;
  localparam int EXIT1_DR         = 5;
  localparam int PAUSE_DR         = 6;
  localparam int EXIT2_DR         = 7;
  localparam int UPDATE_DR        = 8;
  localparam int SELECT_IR        = 9;
  localparam int CAPTURE_IR       = 10;
  localparam int SHIFT_IR         = 11;
  localparam int EXIT1_IR         = 12;
  localparam int PAUSE_IR         = 13;
  localparam int EXIT2_IR         = 14;
  localparam int UPDATE_IR        = 15;
  localparam int STATES           = 16;

  localparam int DR_BITS = BIST_STATUS_BITS;

  // ---------------------------------------------------------------------------
  // Controller
  // ---------------------------------------------------------------------------

  // TMS and TDI enter the next-state and shift logic at its last gates. The
  // states are one-hot so that each next state is one small sum of products,
  // because the pins arrive late in the test modes.
  logic [STATES-1:0] state;
  logic [STATES-1:0] next_state;

  // Every code that is not one-hot, as at power-up, also reaches
  // Test-Logic-Reset after five TCK cycles with TMS high, because each of its
  // bits follows the TMS-high path of its own state. The empty code has a
  // term of its own.
  always_comb begin
    next_state                   = '0;
    next_state[TEST_LOGIC_RESET] = tms  && (state[TEST_LOGIC_RESET] || state[SELECT_IR] || state == '0);
    next_state[RUN_TEST_IDLE]    = !tms && (state[TEST_LOGIC_RESET] || state[RUN_TEST_IDLE]
                                            || state[UPDATE_DR] || state[UPDATE_IR]);
    next_state[SELECT_DR]        = tms  && (state[RUN_TEST_IDLE] || state[UPDATE_DR] || state[UPDATE_IR]);
    next_state[CAPTURE_DR]       = !tms && state[SELECT_DR];
    next_state[SHIFT_DR]         = !tms && (state[CAPTURE_DR] || state[SHIFT_DR] || state[EXIT2_DR]);
    next_state[EXIT1_DR]         = tms  && (state[CAPTURE_DR] || state[SHIFT_DR]);
    next_state[PAUSE_DR]         = !tms && (state[EXIT1_DR] || state[PAUSE_DR]);
    next_state[EXIT2_DR]         = tms  && state[PAUSE_DR];
    next_state[UPDATE_DR]        = tms  && (state[EXIT1_DR] || state[EXIT2_DR]);
    next_state[SELECT_IR]        = tms  && state[SELECT_DR];
    next_state[CAPTURE_IR]       = !tms && state[SELECT_IR];
    next_state[SHIFT_IR]         = !tms && (state[CAPTURE_IR] || state[SHIFT_IR] || state[EXIT2_IR]);
    next_state[EXIT1_IR]         = tms  && (state[CAPTURE_IR] || state[SHIFT_IR]);
    next_state[PAUSE_IR]         = !tms && (state[EXIT1_IR] || state[PAUSE_IR]);
    next_state[EXIT2_IR]         = tms  && state[PAUSE_IR];
    next_state[UPDATE_IR]        = tms  && (state[EXIT1_IR] || state[EXIT2_IR]);
    if (!rst_n) begin
      next_state = STATES'(1) << TEST_LOGIC_RESET;
    end
  end

  always_ff @(posedge tck) begin
    state <= next_state;
  end

  // ---------------------------------------------------------------------------
  // Instruction register
  // ---------------------------------------------------------------------------

  logic [IR_BITS-1:0] ir_shift;
  logic [IR_BITS-1:0] ir_next;
  logic [IR_BITS-1:0] instruction;

  always_comb begin
    ir_next = ir_shift;
    if (state[CAPTURE_IR]) begin
      ir_next = IR_CAPTURE;
    end else if (state[SHIFT_IR]) begin
      ir_next = {tdi, ir_shift[IR_BITS-1:1]};
    end
  end

  always_ff @(posedge tck) begin
    ir_shift <= ir_next;
  end

  // Update-IR is entered from an exit state, so the shift register is settled
  always_ff @(posedge tck) begin
    if (next_state[TEST_LOGIC_RESET]) begin
      instruction <= IR_IDCODE;
    end else if (next_state[UPDATE_IR]) begin
      instruction <= ir_shift;
    end
  end

  // ---------------------------------------------------------------------------
  // Data registers
  // ---------------------------------------------------------------------------

  // One shift register serves every data register, entered at its top bit
  logic [DR_BITS-1:0] dr;
  logic [DR_BITS-1:0] dr_next;
  logic [DR_BITS-1:0] capture;
  logic [DR_BITS-1:0] shifted;

  always_comb begin
    case (instruction)
      IR_IDCODE: begin
        capture = DR_BITS'(IDCODE_VALUE);
        shifted = {dr[DR_BITS-1:32], tdi, dr[31:1]};
      end
      IR_MBIST_CTRL: begin
        capture = DR_BITS'(bist_run);
        shifted = {dr[DR_BITS-1:1], tdi};
      end
      IR_MBIST_STATUS: begin
        capture = bist_status;
        shifted = {tdi, dr[DR_BITS-1:1]};
      end
      default: begin
        capture = '0;
        shifted = {dr[DR_BITS-1:1], tdi};
      end
    endcase
  end

  always_comb begin
    dr_next = dr;
    if (state[CAPTURE_DR]) begin
      dr_next = capture;
    end else if (state[SHIFT_DR]) begin
      dr_next = shifted;
    end
  end

  always_ff @(posedge tck) begin
    dr <= dr_next;
  end

  always_ff @(posedge tck) begin
    if (next_state[TEST_LOGIC_RESET]) begin
      bist_run <= 1'b0;
    end else if (next_state[UPDATE_DR] && instruction == IR_MBIST_CTRL) begin
      bist_run <= dr[0];
    end
  end

  always_ff @(posedge tck) begin
    reset_state <= next_state[TEST_LOGIC_RESET];
  end

  // ---------------------------------------------------------------------------
  // Test data out
  // ---------------------------------------------------------------------------

  // The rising edge picks the bit that TDO shows from the next falling edge,
  // so the falling-edge flop only retimes it. In the test modes that half
  // cycle is half a core_clk period.
  logic tdo_next;

  always_ff @(posedge tck) begin
    if (next_state[SHIFT_DR]) begin
      tdo_next <= dr_next[0];
    end else if (next_state[SHIFT_IR]) begin
      tdo_next <= ir_next[0];
    end else begin
      tdo_next <= 1'b0;
    end
  end

  always_ff @(negedge tck) begin
    tdo <= tdo_next;
  end

endmodule
