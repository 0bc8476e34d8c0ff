# ------------------------------------------------------------------------------
# pdn.tcl  Partition power grid with supply pins on M6
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# Rails on M1 and M2 along the rows, M5 straps north to south and M6 straps
# east to west. The M6 straps are the partition's supply pins, which the
# top reaches from M7.
define_pdn_grid -name core -voltage_domains CORE -pins M6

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
  -offset  $::env(PDN_M6_OFFSET) \
  -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ------------------------------------------------------------------------------
# Macro grid
# ------------------------------------------------------------------------------

# The macros' supply pins are M4 bars across their width. Closer M5 straps
# cross them over each macro and reach the core's M6 straps.
define_pdn_grid -name macros -macro -cells {fakeregfile_.*} \
  -voltage_domains CORE \
  -halo 0

add_pdn_stripe -grid macros -layer M5 \
  -width   $::env(PDN_M5_WIDTH) \
  -spacing $::env(PDN_M5_SPACING) \
  -pitch   $::env(PDN_MACRO_M5_PITCH) \
  -offset  $::env(PDN_MACRO_M5_OFFSET)

add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
