// -----------------------------------------------------------------------------
// kurtatsch_pkg.sv  Sizes, formats and register map
// -----------------------------------------------------------------------------

package kurtatsch_pkg;

  // Sizes
  localparam int HIST_BINS        = 64;
  localparam int BANK_BINS        = 8;
  localparam int HIST_BANKS       = HIST_BINS / BANK_BINS;
  localparam int BIN_BITS         = $clog2(HIST_BINS);
  localparam int WINDOW           = 1024;
  localparam int COUNT_BITS       = 11;
  localparam int NUM_QUEUES       = 8;
  localparam int PORTS_PER_PIPE   = 2;
  localparam int NUM_PIPES        = 8;
  localparam int NUM_LANES        = 8;
  localparam int PIPE_SCAN_CHAINS = 12;
  localparam int SCAN_CHAINS      = 96;

  // Widths
  localparam int DESC_BITS      = 64;
  localparam int DEC_BITS       = 49;
  localparam int OCC_BITS       = 32;
  localparam int RANK_BITS      = 16;
  localparam int LENGTH_BITS    = 14;
  localparam int HANDLE_BITS    = 30;
  localparam int BYTES_BITS     = 28;
  localparam int SHIFT_BITS     = 4;
  localparam int CAP_SUM_BITS   = 31;
  localparam int COUNTER_BITS   = 46;
  localparam int RING_BITS      = 32;

  // Cycle timing seen at the partition's pins
  localparam int DEC_LATENCY    = 7;
  localparam int CHARGE_LAG     = 4;
  localparam int RELEASE_LEAD   = 2;
  localparam int CLEAR_CYCLES   = 32;

  // Descriptor fields
  localparam int DESC_PIPE_LSB   = 61;
  localparam int DESC_PORT_BIT   = 60;
  localparam int DESC_RANK_LSB   = 44;
  localparam int DESC_LENGTH_LSB = 30;
  localparam int DESC_HANDLE_LSB = 0;

  // Decision fields
  localparam int DEC_DROP_BIT    = 48;
  localparam int DEC_QUEUE_LSB   = 45;
  localparam int DEC_PORT_BIT    = 44;
  localparam int DEC_LENGTH_LSB  = 30;
  localparam int DEC_HANDLE_LSB  = 0;

  // Occupancy update fields
  localparam int OCC_PORT_BIT    = 31;
  localparam int OCC_QUEUE_LSB   = 28;
  localparam int OCC_BYTES_LSB   = 0;

  // Ring header
  localparam logic [7:0] BLOCK_ID      = 8'h4B;
  localparam int RING_ID_LSB           = 24;
  localparam int RING_RESPONSE_BIT     = 23;
  localparam int RING_WRITE_BIT        = 22;
  localparam int RING_TARGET_LSB       = 12;
  localparam int RING_ADDR_BITS        = 16;
  localparam int PIPE_ADDR_BITS        = 12;

  // Top registers
  localparam logic [15:0] REG_BLOCK_INFO  = 16'h0000;
  localparam logic [15:0] REG_RING_STATUS = 16'h0001;
  localparam logic [15:0] REG_SCRATCH     = 16'h0002;
  localparam logic [7:0]  BLOCK_VERSION   = 8'd1;

  // Pipe registers
  localparam logic [11:0] REG_PIPE_INFO   = 12'h000;
  localparam logic [11:0] REG_STATUS      = 12'h001;
  localparam logic [11:0] REG_RANK_MAP    = 12'h010;
  localparam logic [11:0] REG_CAPACITY    = 12'h020;
  localparam logic [11:0] REG_OCCUPANCY   = 12'h040;
  localparam logic [11:0] REG_COUNTER     = 12'h100;
  localparam logic [3:0]  RESET_SHIFT     = 4'(16 - BIN_BITS);

  // TAP
  localparam int          IR_BITS          = 4;
  localparam logic [3:0]  IR_CAPTURE       = 4'b0101;
  localparam logic [3:0]  IR_IDCODE        = 4'b0001;
  localparam logic [3:0]  IR_MBIST_CTRL    = 4'b1000;
  localparam logic [3:0]  IR_MBIST_STATUS  = 4'b1001;
  localparam logic [3:0]  IR_BYPASS        = 4'b1111;
  localparam logic [31:0] IDCODE_VALUE     = 32'h14B5_4001;
  localparam int          BIST_STATUS_BITS = 40;
  localparam int          BIST_ARM_CYCLES  = 4;

endpackage
