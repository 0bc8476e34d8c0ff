// -----------------------------------------------------------------------------
// kt_mbist.sv  March C- and byte-mask memory BIST controller
// -----------------------------------------------------------------------------

module kt_mbist (
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        start,
  input  logic        clear,
  output logic        busy,
  output logic        done,
  output logic [3:0]  fail,
  output logic        bist_en,

  output logic        m0_rd_en,
  output logic [6:0]  m0_rd_addr,
  output logic        m0_wr_en,
  output logic [6:0]  m0_wr_addr,
  output logic [63:0] m0_wr_data,
  output logic [63:0] m0_wr_mask,
  input  logic [63:0] m0_rd_data,

  output logic        m1_rd_en,
  output logic [6:0]  m1_rd_addr,
  output logic        m1_wr_en,
  output logic [6:0]  m1_wr_addr,
  output logic [63:0] m1_wr_data,
  output logic [63:0] m1_wr_mask,
  input  logic [63:0] m1_rd_data,

  output logic        m2_rd_en,
  output logic [4:0]  m2_rd_addr,
  output logic        m2_wr_en,
  output logic [4:0]  m2_wr_addr,
  output logic [45:0] m2_wr_data,
  output logic [45:0] m2_wr_mask,
  input  logic [45:0] m2_rd_data,

  output logic        m3_rd_en,
  output logic [4:0]  m3_rd_addr,
  output logic        m3_wr_en,
  output logic [4:0]  m3_wr_addr,
  output logic [45:0] m3_wr_data,
  output logic [45:0] m3_wr_mask,
  input  logic [45:0] m3_rd_data
);

  typedef enum logic [1:0] {
    ZEROS = 2'd0,
    ONES  = 2'd1,
    EVEN  = 2'd2,
    ODD   = 2'd3
  } pattern_t;

  typedef struct packed {
    logic     up;
    logic     read;
    pattern_t read_value;
    logic     write;
    pattern_t write_value;
    pattern_t write_mask;
    logic     window_only;
    logic     alternating;
  } element_t;

  localparam logic [4:0]  LAST_ELEMENT = 5'd16;
  localparam logic [6:0]  LAST_INDEX   = 7'd127;
  localparam logic [63:0] EVEN_BYTES   = 64'h00FF_00FF_00FF_00FF;
  localparam logic [63:0] ALTERNATING  = 64'h5555_5555_5555_5555;

  // Elements 0 to 5 are March C- on a solid background, 6 to 10 test the byte
  // masks of the window macros, and 11 to 16 repeat March C- on alternating
  // bits. The byte-mask elements start and end on an all-zero memory.
  function automatic element_t element_info(logic [4:0] element);
    element_t info;
    info             = '0;
    info.up          = 1'b1;
    info.write_mask  = ONES;
    info.alternating = (element >= 5'd11);
    info.window_only = (element >= 5'd6) && (element <= 5'd10);
    case (element)
      5'd0, 5'd11: begin
        info.write       = 1'b1;
        info.write_value = ZEROS;
      end
      5'd1, 5'd12: begin
        info.read        = 1'b1;
        info.read_value  = ZEROS;
        info.write       = 1'b1;
        info.write_value = ONES;
      end
      5'd2, 5'd13: begin
        info.read        = 1'b1;
        info.read_value  = ONES;
        info.write       = 1'b1;
        info.write_value = ZEROS;
      end
      5'd3, 5'd14: begin
        info.up          = 1'b0;
        info.read        = 1'b1;
        info.read_value  = ZEROS;
        info.write       = 1'b1;
        info.write_value = ONES;
      end
      5'd4, 5'd15: begin
        info.up          = 1'b0;
        info.read        = 1'b1;
        info.read_value  = ONES;
        info.write       = 1'b1;
        info.write_value = ZEROS;
      end
      5'd6: begin
        info.write       = 1'b1;
        info.write_value = ONES;
        info.write_mask  = EVEN;
      end
      5'd7: begin
        info.read        = 1'b1;
        info.read_value  = EVEN;
        info.write       = 1'b1;
        info.write_value = ONES;
        info.write_mask  = ODD;
      end
      5'd8: begin
        info.read        = 1'b1;
        info.read_value  = ONES;
        info.write       = 1'b1;
        info.write_value = ZEROS;
        info.write_mask  = EVEN;
      end
      5'd9: begin
        info.read        = 1'b1;
        info.read_value  = ODD;
        info.write       = 1'b1;
        info.write_value = ZEROS;
        info.write_mask  = ODD;
      end
      default: begin
        info.read        = 1'b1;
        info.read_value  = ZEROS;
      end
    endcase
    return info;
  endfunction

  function automatic logic [63:0] pattern(pattern_t value, logic alternating);
    logic [63:0] background;
    background = alternating ? ALTERNATING : '0;
    case (value)
      ZEROS:   return background;
      ONES:    return ~background;
      EVEN:    return EVEN_BYTES;
      default: return ~EVEN_BYTES;
    endcase
  endfunction

  logic        running;
  logic        flushing;
  logic [1:0]  flush_count;
  logic [4:0]  element;
  logic [6:0]  index;
  logic        write_phase;

  element_t    info;
  logic [6:0]  address;
  logic        do_read;
  logic        do_write;
  logic        counter_active;

  logic        window_rd_en;
  logic        window_wr_en;
  logic        counter_rd_en;
  logic        counter_wr_en;
  logic [6:0]  access_addr;
  logic [63:0] write_data;
  logic [63:0] write_mask;
  logic [63:0] expected;

  logic        check_window;
  logic        check_counter;
  logic [63:0] check_value;

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------

  assign info           = element_info(element);
  assign address        = info.up ? index : ~index;
  assign do_read        = running & ~flushing & info.read & ~write_phase;
  assign do_write       = running & ~flushing & info.write & (write_phase | ~info.read);
  assign counter_active = ~info.window_only & (address[6:5] == 2'b00);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      running     <= 1'b0;
      bist_en     <= 1'b0;
      flushing    <= 1'b0;
      flush_count <= '0;
      element     <= '0;
      index       <= '0;
      write_phase <= 1'b0;
      done        <= 1'b0;
    end else if (!running) begin
      if (start) begin
        running     <= 1'b1;
        bist_en     <= 1'b1;
        flushing    <= 1'b0;
        flush_count <= '0;
        element     <= '0;
        index       <= '0;
        write_phase <= 1'b0;
        done        <= 1'b0;
      end else if (clear) begin
        done        <= 1'b0;
      end
    end else if (flushing) begin
      flush_count <= flush_count + 2'd1;
      if (flush_count == 2'd2) begin
        running <= 1'b0;
        bist_en <= 1'b0;
        done    <= 1'b1;
      end
    end else if (do_read && info.write) begin
      write_phase <= 1'b1;
    end else begin
      write_phase <= 1'b0;
      index       <= index + 7'd1;
      if (index == LAST_INDEX) begin
        element  <= element + 5'd1;
        flushing <= (element == LAST_ELEMENT);
      end
    end
  end

  assign busy = running;

  // ---------------------------------------------------------------------------
  // Macro accesses
  // ---------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      window_rd_en  <= 1'b0;
      window_wr_en  <= 1'b0;
      counter_rd_en <= 1'b0;
      counter_wr_en <= 1'b0;
    end else begin
      window_rd_en  <= do_read;
      window_wr_en  <= do_write;
      counter_rd_en <= do_read & counter_active;
      counter_wr_en <= do_write & counter_active;
    end
  end

  always_ff @(posedge core_clk) begin
    access_addr <= address;
    write_data  <= pattern(info.write_value, info.alternating);
    write_mask  <= pattern(info.write_mask, 1'b0);
    expected    <= pattern(info.read_value, info.alternating);
  end

  assign m0_rd_en   = window_rd_en;
  assign m0_rd_addr = access_addr;
  assign m0_wr_en   = window_wr_en;
  assign m0_wr_addr = access_addr;
  assign m0_wr_data = write_data;
  assign m0_wr_mask = write_mask;

  assign m1_rd_en   = window_rd_en;
  assign m1_rd_addr = access_addr;
  assign m1_wr_en   = window_wr_en;
  assign m1_wr_addr = access_addr;
  assign m1_wr_data = write_data;
  assign m1_wr_mask = write_mask;

  assign m2_rd_en   = counter_rd_en;
  assign m2_rd_addr = access_addr[4:0];
  assign m2_wr_en   = counter_wr_en;
  assign m2_wr_addr = access_addr[4:0];
  assign m2_wr_data = write_data[45:0];
  assign m2_wr_mask = write_mask[45:0];

  assign m3_rd_en   = counter_rd_en;
  assign m3_rd_addr = access_addr[4:0];
  assign m3_wr_en   = counter_wr_en;
  assign m3_wr_addr = access_addr[4:0];
  assign m3_wr_data = write_data[45:0];
  assign m3_wr_mask = write_mask[45:0];

  // ---------------------------------------------------------------------------
  // Compare
  // ---------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      check_window  <= 1'b0;
      check_counter <= 1'b0;
    end else begin
      check_window  <= window_rd_en;
      check_counter <= counter_rd_en;
    end
  end

  always_ff @(posedge core_clk) begin
    check_value <= expected;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      fail <= '0;
    end else if ((start || clear) && !running) begin
      fail <= '0;
    end else begin
      fail[0] <= fail[0] | (check_window  & (m0_rd_data != check_value));
      fail[1] <= fail[1] | (check_window  & (m1_rd_data != check_value));
      fail[2] <= fail[2] | (check_counter & (m2_rd_data != check_value[45:0]));
      fail[3] <= fail[3] | (check_counter & (m3_rd_data != check_value[45:0]));
    end
  end

endmodule
