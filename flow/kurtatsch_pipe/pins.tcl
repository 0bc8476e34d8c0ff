# ------------------------------------------------------------------------------
# pins.tcl  Partition pins by edge
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/common/pins.tcl

# ------------------------------------------------------------------------------
# North edge, from the spine
# ------------------------------------------------------------------------------

# The clock enters in the middle of the edge, between the halves of the
# descriptor bus, so that the tree is balanced east and west.
set descriptor [flow_port_bits desc_data]
set placed 0

incr placed [flow_pin_group top 0.03 0.20 {test_mode scan_en scan_in scan_out}]
incr placed [flow_pin_group top 0.21 0.25 {core_rst_n ring_rst_n ring_clk}]
incr placed [flow_pin_group top 0.26 0.48 [concat desc_valid [lrange $descriptor 0 31]]]
incr placed [flow_pin_group top 0.49 0.51 core_clk]
incr placed [flow_pin_group top 0.52 0.78 [concat [lrange $descriptor 32 63] desc_ready]]
incr placed [flow_pin_group top 0.80 0.97 {bist_run bist_done bist_fail}]

# ------------------------------------------------------------------------------
# South edge, to and from the packet buffer
# ------------------------------------------------------------------------------

incr placed [flow_pin_group bottom 0.12 0.55 {dec_valid dec_data}]
incr placed [flow_pin_group bottom 0.58 0.88 {occ_valid occ_data}]

# ------------------------------------------------------------------------------
# West and east edges, the ring
# ------------------------------------------------------------------------------

# The ring pins face each other across the channel between partitions. They
# share the band between the window and counter macros on each side.
set halo        $::env(MACRO_HALO)
set die_height  [flow_um [[[ord::get_db_block] getDieArea] dy]]
set counter     [flow_find_macro $::env(MACRO_COUNTER_WEST) fakeregfile_32x46]
set window      [flow_find_macro $::env(MACRO_WINDOW_WEST)  fakeregfile_128x64]
set band_bottom [expr {([flow_um [[$counter getBBox] yMax]] + 2 * $halo) / $die_height}]
set band_top    [expr {([flow_um [[$window getBBox] yMin]] - 2 * $halo) / $die_height}]

incr placed [flow_pin_group left  $band_bottom $band_top {ring_in_valid ring_in_data}]
incr placed [flow_pin_group right $band_bottom $band_top {ring_out_valid ring_out_data}]

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

set ports [llength [[ord::get_db_block] getBTerms]]
if {$placed != $ports} {
  error "pins: $placed of $ports ports have a place"
}

place_pins \
  -hor_layers       $::env(PIN_LAYER_SIDES) \
  -ver_layers       $::env(PIN_LAYER_ENDS) \
  -corner_avoidance $::env(PIN_CORNER_AVOIDANCE) \
  -min_distance     $::env(PIN_MIN_DISTANCE)
