// -----------------------------------------------------------------------------
// kt_reset_tree.sv  Reset synchronizers and balanced reset pipelines
// -----------------------------------------------------------------------------

module kt_reset_tree
  import kurtatsch_pkg::*;
#(
  parameter int EAST_TRUNK_PIPE  = 4,
  parameter int RING_RESET_DEPTH = 4
) (
  input  logic                 core_clk,
  input  logic                 ring_clk,
  input  logic                 tck,

  input  logic                 core_rst_n,
  input  logic                 ring_rst_n,
  input  logic                 tap_trst_n,

  output logic                 core_west_rst_n,
  output logic [NUM_PIPES-1:0] segment_rst_n,
  output logic [NUM_PIPES-1:0] pipe_core_rst_n,

  output logic                 ring_synced,
  output logic                 ring_master_rst_n,

  output logic                 tap_rst_n
);

  // Every core consumer sits two flops behind its synchronizer: a trunk flop
  // at the west end or above EAST_TRUNK_PIPE, then a leaf flop of its own next
  // to it. Every ring consumer sits RING_RESET_DEPTH flops behind its
  // synchronizer, and all but the ring master's are relays in the spine.

  // ---------------------------------------------------------------------------
  // Core reset
  // ---------------------------------------------------------------------------

  logic                     core_synced;
  logic [1:0]               core_trunk;
  logic [2*NUM_PIPES:0]     core_leaf_in;

  kt_sync u_core_sync (
    .clk (core_clk),
    .d   (core_rst_n),
    .q   (core_synced)
  );

  kt_repeater #(
    .WIDTH (2)
  ) u_core_trunk (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     ({2{core_synced}}),
    .q     (core_trunk)
  );

  always_comb begin
    core_leaf_in[0] = core_trunk[0];
    for (int p = 0; p < NUM_PIPES; p++) begin
      core_leaf_in[1+p]           = core_trunk[p >= EAST_TRUNK_PIPE];
      core_leaf_in[1+NUM_PIPES+p] = core_trunk[p >= EAST_TRUNK_PIPE];
    end
  end

  kt_repeater #(
    .WIDTH (2*NUM_PIPES+1)
  ) u_core_leaf (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (core_leaf_in),
    .q     ({pipe_core_rst_n, segment_rst_n, core_west_rst_n})
  );

  // ---------------------------------------------------------------------------
  // Ring reset
  // ---------------------------------------------------------------------------

  kt_sync u_ring_sync (
    .clk (ring_clk),
    .d   (ring_rst_n),
    .q   (ring_synced)
  );

  kt_repeater #(
    .WIDTH  (1),
    .STAGES (RING_RESET_DEPTH)
  ) u_ring_west (
    .clk   (ring_clk),
    .rst_n (1'b1),
    .d     (ring_synced),
    .q     (ring_master_rst_n)
  );

  // ---------------------------------------------------------------------------
  // TAP reset
  // ---------------------------------------------------------------------------

  kt_sync u_tap_sync (
    .clk (tck),
    .d   (tap_trst_n),
    .q   (tap_rst_n)
  );

endmodule
