# ------------------------------------------------------------------------------
# pin_missing.tcl  Decision valid port without a pin
# ------------------------------------------------------------------------------

set expect pins-placed

foreach bpin [[$block findBTerm dec_valid] getBPins] {
  odb::dbBPin_destroy $bpin
}
