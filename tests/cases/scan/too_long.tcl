# ------------------------------------------------------------------------------
# too_long.tcl  Partition chains 0 to 2 joined into one
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
foreach {first second} {1 2 0 1} {
  set out_port [$block findBTerm "scan_out\[$first\]"]
  set end_net  [$out_port getNet]
  set in_net   [[$block findBTerm "scan_in\[$second\]"] getNet]
  $out_port disconnect
  foreach iterm [$in_net getITerms] {
    $iterm disconnect
    $iterm connect $end_net
  }
}
