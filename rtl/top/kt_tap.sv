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

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'hF,
    RUN_TEST_IDLE    = 4'hC,
    SELECT_DR        = 4'h7,
    CAPTURE_DR       = 4'h6,
    SHIFT_DR         = 4'h2,
    EXIT1_DR         = 4'h1,
    PAUSE_DR         = 4'h3,
    EXIT2_DR         = 4'h0,
    UPDATE_DR        = 4'h5,
    SELECT_IR        = 4'h4,
    CAPTURE_IR       = 4'hE,
    SHIFT_IR         = 4'hA,
    EXIT1_IR         = 4'h9,
    PAUSE_IR         = 4'hB,
    EXIT2_IR         = 4'h8,
    UPDATE_IR        = 4'hD
  } tap_state_t;

  localparam int DR_BITS = BIST_STATUS_BITS;

  // ---------------------------------------------------------------------------
  // Controller
  // ---------------------------------------------------------------------------

  tap_state_t state;
  tap_state_t next_state;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = tms ? SELECT_DR        : RUN_TEST_IDLE;
      SELECT_DR:        next_state = tms ? SELECT_IR        : CAPTURE_DR;
      CAPTURE_DR:       next_state = tms ? EXIT1_DR         : SHIFT_DR;
      SHIFT_DR:         next_state = tms ? EXIT1_DR         : SHIFT_DR;
      EXIT1_DR:         next_state = tms ? UPDATE_DR        : PAUSE_DR;
      PAUSE_DR:         next_state = tms ? EXIT2_DR         : PAUSE_DR;
      EXIT2_DR:         next_state = tms ? UPDATE_DR        : SHIFT_DR;
      UPDATE_DR:        next_state = tms ? SELECT_DR        : RUN_TEST_IDLE;
      SELECT_IR:        next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = tms ? EXIT1_IR         : SHIFT_IR;
      SHIFT_IR:         next_state = tms ? EXIT1_IR         : SHIFT_IR;
      EXIT1_IR:         next_state = tms ? UPDATE_IR        : PAUSE_IR;
      PAUSE_IR:         next_state = tms ? EXIT2_IR         : PAUSE_IR;
      EXIT2_IR:         next_state = tms ? UPDATE_IR        : SHIFT_IR;
      UPDATE_IR:        next_state = tms ? SELECT_DR        : RUN_TEST_IDLE;
      default:          next_state = TEST_LOGIC_RESET;
    endcase
    if (!rst_n) begin
      next_state = TEST_LOGIC_RESET;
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
    if (state == CAPTURE_IR) begin
      ir_next = IR_CAPTURE;
    end else if (state == SHIFT_IR) begin
      ir_next = {tdi, ir_shift[IR_BITS-1:1]};
    end
  end

  always_ff @(posedge tck) begin
    ir_shift <= ir_next;
  end

  // Update-IR is entered from an exit state, so the shift register is settled
  always_ff @(posedge tck) begin
    if (next_state == TEST_LOGIC_RESET) begin
      instruction <= IR_IDCODE;
    end else if (next_state == UPDATE_IR) begin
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
    if (state == CAPTURE_DR) begin
      dr_next = capture;
    end else if (state == SHIFT_DR) begin
      dr_next = shifted;
    end
  end

  always_ff @(posedge tck) begin
    dr <= dr_next;
  end

  always_ff @(posedge tck) begin
    if (next_state == TEST_LOGIC_RESET) begin
      bist_run <= 1'b0;
    end else if (next_state == UPDATE_DR && instruction == IR_MBIST_CTRL) begin
      bist_run <= dr[0];
    end
  end

  always_ff @(posedge tck) begin
    reset_state <= next_state == TEST_LOGIC_RESET;
  end

  // ---------------------------------------------------------------------------
  // Test data out
  // ---------------------------------------------------------------------------

  // The rising edge picks the bit that TDO shows from the next falling edge,
  // so the falling-edge flop only retimes it. In the test modes that half
  // cycle is half a core_clk period.
  logic tdo_next;

  always_ff @(posedge tck) begin
    if (next_state == SHIFT_DR) begin
      tdo_next <= dr_next[0];
    end else if (next_state == SHIFT_IR) begin
      tdo_next <= ir_next[0];
    end else begin
      tdo_next <= 1'b0;
    end
  end

  always_ff @(negedge tck) begin
    tdo <= tdo_next;
  end

endmodule
