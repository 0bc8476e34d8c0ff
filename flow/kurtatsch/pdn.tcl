# ------------------------------------------------------------------------------
# pdn.tcl  Top power grid from the rails to the M9 bump straps
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# Rails and M5 and M6 straps serve the top's own cells in the spine, the
# west end and the south strip. The partitions' obstructions cut them over
# each partition. The M6 offset puts one pair of straps into the south
# strip.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 \
  -width   $::env(PDN_M5_WIDTH) \
  -spacing $::env(PDN_M5_SPACING) \
  -pitch   $::env(PDN_M5_PITCH) \
  -offset  $::env(PDN_M5_OFFSET)
add_pdn_stripe -grid core -layer M6 \
  -width   $::env(PDN_M6_WIDTH) \
  -spacing $::env(PDN_M6_SPACING) \
  -pitch   $::env(PDN_M6_PITCH) \
  -offset  $::env(PDN_M6_OFFSET)

# M7 runs over the whole strip and lands on the partitions' M6 supply pins.
# M8 and M9 form the mesh under the bumps, with both nets under every pad.
add_pdn_stripe -grid core -layer M7 \
  -width   $::env(PDN_M7_WIDTH) \
  -spacing $::env(PDN_M7_SPACING) \
  -pitch   $::env(PDN_M7_PITCH) \
  -offset  $::env(PDN_M7_OFFSET)
add_pdn_stripe -grid core -layer M8 \
  -width   $::env(PDN_M8_WIDTH) \
  -spacing $::env(PDN_M8_SPACING) \
  -pitch   $::env(PDN_M8_PITCH) \
  -offset  $::env(PDN_M8_OFFSET)
add_pdn_stripe -grid core -layer M9 \
  -width   $::env(PDN_M9_WIDTH) \
  -spacing $::env(PDN_M9_SPACING) \
  -pitch   $::env(PDN_M9_PITCH) \
  -offset  $::env(PDN_M9_OFFSET)

# The generated via arrays break the cut spacing on V6 and V8, so their
# cut pitch is set by hand.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $::env(PDN_M6_M7_CUT_PITCH)
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $::env(PDN_M8_M9_CUT_PITCH)

# ------------------------------------------------------------------------------
# Partitions
# ------------------------------------------------------------------------------

# Each partition's supply pins are M6 straps across its width. The core
# grid's M7 straps cross them and take vias wherever they do.
define_pdn_grid -name pipes -macro -cells [list $::env(PIPE_MASTER)] \
  -voltage_domains CORE \
  -halo 0

add_pdn_connect -grid pipes -layers {M6 M7} -cut_pitch $::env(PDN_M6_M7_CUT_PITCH)

pdngen

# ------------------------------------------------------------------------------
# Extraction values
# ------------------------------------------------------------------------------

# The kit gives M8 and M9 no resistance, which stops the grid analysis
set_layer_rc -layer M8 -resistance $::env(PDN_M8_RESISTANCE)
set_layer_rc -layer M9 -resistance $::env(PDN_M9_RESISTANCE)
