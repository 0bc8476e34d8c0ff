// -----------------------------------------------------------------------------
// fakeregfile_128x64.sv  Model of the 128x64 register file macro
// -----------------------------------------------------------------------------

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  localparam int WORDS = 128;
  localparam int BITS  = 64;

  logic [BITS-1:0] memory [WORDS];
  realtime         read_time;
  realtime         write_time;
  logic [6:0]      read_addr;
  logic [6:0]      write_addr;

  // Read fault planted by the testbench
  string                instance_name;
  int unsigned          fault_version;
  bit                   faulty;
  kt_fault_pkg::fault_t fault;

  // Random start contents
  initial begin
    for (int word = 0; word < WORDS; word++) begin
      memory[word] = BITS'({$urandom, $urandom});
    end
    rdata_out  = BITS'({$urandom, $urandom});
    read_time  = -1.0;
    write_time = -2.0;
    read_addr  = '0;
    write_addr = '0;

    instance_name = $sformatf("%m");
    fault_version = 0;
    faulty        = 1'b0;
  end

  // The fault list is searched again only when the testbench changes it
  function automatic logic [BITS-1:0] read_word(logic [6:0] address);
    logic [BITS-1:0] data;
    data = memory[address];
    if (fault_version != kt_fault_pkg::version) begin
      fault_version = kt_fault_pkg::version;
      faulty        = kt_fault_pkg::find(instance_name, fault);
    end
    if (faulty && int'(address) == fault.word)
      data[fault.bit_index] = fault.level;
    return data;
  endfunction

  // Read port
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= read_word(raddr_in);
      read_time <= $realtime;
      read_addr <= raddr_in;
    end
  end

  // Write port
  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      write_time       <= $realtime;
      write_addr       <= waddr_in;
    end
  end

  // Same-edge collision
  // Checked from 100 ns on, because before the power-on reset has acted the
  // enables come from a random start state.
  always @(read_time or write_time) begin
    if (read_time == write_time && read_addr == write_addr && read_time >= 100ns) begin
      $error("%m: word %0d read and written at one edge", read_addr);
    end
  end

endmodule
