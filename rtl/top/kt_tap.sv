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

  // TMS and TDI load plain flops at the rising edge. The registered state and
  // shift registers therefore lag one TCK cycle, and the values of the current
  // cycle are formed from them below, so the pins behave as the standard says.
  logic       tms_sample;
  logic       tdi_sample;
  logic       reset_sample;
  tap_state_t last_state;
  tap_state_t state;

  always_ff @(posedge tck) begin
    tms_sample <= tms;
    tdi_sample <= tdi;
  end

  always_ff @(posedge tck) begin
    reset_sample <= !rst_n;
    if (!rst_n) begin
      last_state <= TEST_LOGIC_RESET;
    end else begin
      last_state <= state;
    end
  end

  always_comb begin
    unique case (last_state)
      TEST_LOGIC_RESET: state = tms_sample ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state = tms_sample ? SELECT_DR        : RUN_TEST_IDLE;
      SELECT_DR:        state = tms_sample ? SELECT_IR        : CAPTURE_DR;
      CAPTURE_DR:       state = tms_sample ? EXIT1_DR         : SHIFT_DR;
      SHIFT_DR:         state = tms_sample ? EXIT1_DR         : SHIFT_DR;
      EXIT1_DR:         state = tms_sample ? UPDATE_DR        : PAUSE_DR;
      PAUSE_DR:         state = tms_sample ? EXIT2_DR         : PAUSE_DR;
      EXIT2_DR:         state = tms_sample ? UPDATE_DR        : SHIFT_DR;
      UPDATE_DR:        state = tms_sample ? SELECT_DR        : RUN_TEST_IDLE;
      SELECT_IR:        state = tms_sample ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state = tms_sample ? EXIT1_IR         : SHIFT_IR;
      SHIFT_IR:         state = tms_sample ? EXIT1_IR         : SHIFT_IR;
      EXIT1_IR:         state = tms_sample ? UPDATE_IR        : PAUSE_IR;
      PAUSE_IR:         state = tms_sample ? EXIT2_IR         : PAUSE_IR;
      EXIT2_IR:         state = tms_sample ? UPDATE_IR        : SHIFT_IR;
      UPDATE_IR:        state = tms_sample ? SELECT_DR        : RUN_TEST_IDLE;
      default:          state = TEST_LOGIC_RESET;
    endcase
    if (reset_sample) begin
      state = TEST_LOGIC_RESET;
    end
  end

  // ---------------------------------------------------------------------------
  // Instruction register
  // ---------------------------------------------------------------------------

  logic [IR_BITS-1:0] ir_shift_last;
  logic [IR_BITS-1:0] ir_shift;
  logic [IR_BITS-1:0] instruction;

  always_comb begin
    ir_shift = ir_shift_last;
    if (last_state == CAPTURE_IR) begin
      ir_shift = IR_CAPTURE;
    end else if (last_state == SHIFT_IR) begin
      ir_shift = {tdi_sample, ir_shift_last[IR_BITS-1:1]};
    end
  end

  always_ff @(posedge tck) begin
    ir_shift_last <= ir_shift;
  end

  always_ff @(posedge tck) begin
    if (!rst_n || state == TEST_LOGIC_RESET) begin
      instruction <= IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
    end
  end

  // ---------------------------------------------------------------------------
  // Data registers
  // ---------------------------------------------------------------------------

  // One shift register serves every data register, entered at its top bit
  logic [DR_BITS-1:0] dr_last;
  logic [DR_BITS-1:0] dr;
  logic [DR_BITS-1:0] capture;
  logic [DR_BITS-1:0] shifted;

  always_comb begin
    case (instruction)
      IR_IDCODE: begin
        capture = DR_BITS'(IDCODE_VALUE);
        shifted = {dr_last[DR_BITS-1:32], tdi_sample, dr_last[31:1]};
      end
      IR_MBIST_CTRL: begin
        capture = DR_BITS'(bist_run);
        shifted = {dr_last[DR_BITS-1:1], tdi_sample};
      end
      IR_MBIST_STATUS: begin
        capture = bist_status;
        shifted = {tdi_sample, dr_last[DR_BITS-1:1]};
      end
      default: begin
        capture = '0;
        shifted = {dr_last[DR_BITS-1:1], tdi_sample};
      end
    endcase
  end

  always_comb begin
    dr = dr_last;
    if (last_state == CAPTURE_DR) begin
      dr = capture;
    end else if (last_state == SHIFT_DR) begin
      dr = shifted;
    end
  end

  always_ff @(posedge tck) begin
    dr_last <= dr;
  end

  always_ff @(posedge tck) begin
    if (!rst_n || state == TEST_LOGIC_RESET) begin
      bist_run <= 1'b0;
    end else if (state == UPDATE_DR && instruction == IR_MBIST_CTRL) begin
      bist_run <= dr[0];
    end
  end

  always_ff @(posedge tck) begin
    if (!rst_n) begin
      reset_state <= 1'b1;
    end else begin
      reset_state <= state == TEST_LOGIC_RESET;
    end
  end

  // ---------------------------------------------------------------------------
  // Test data out
  // ---------------------------------------------------------------------------

  always_ff @(negedge tck) begin
    if (state == SHIFT_DR) begin
      tdo <= dr[0];
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
