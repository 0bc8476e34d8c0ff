# ------------------------------------------------------------------------------
# ring_register_on_core_clock.tcl  Partition with one ring register on core_clk
# ------------------------------------------------------------------------------

# Bad input for the view session's clocking check: the routed partition with
# the clock pin of the first register behind ring_in_valid moved onto the
# core_clk port's net. In the mission clocking that register is then clocked
# by core_clk, which the check must refuse.

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(ABSTRACT_MACRO_LEFS)] {
  read_lef $lef
}
foreach lib $::env(ABSTRACT_LIBS) {
  read_liberty $lib
}
read_db $::env(ABSTRACT_DB)

set block [ord::get_db_block]
set moved ""
foreach pin [get_fanout -from [get_ports ring_in_valid] -endpoints_only] {
  if {[get_property $pin is_port]} {
    continue
  }
  set cell [get_cells -of_objects $pin]
  set clock_pins [get_pins -quiet -of_objects $cell -filter "is_register_clock==1"]
  if {[llength $clock_pins] == 1} {
    set moved [get_full_name [lindex $clock_pins 0]]
    break
  }
}
if {$moved eq ""} {
  error "case: no register found behind ring_in_valid"
}

set inst  [$block findInst [get_full_name [get_cells -of_objects [get_pins $moved]]]]
set iterm [$inst findITerm [get_property [get_pins $moved] lib_pin_name]]
set net   [$block findNet core_clk]
if {$iterm eq "NULL" || $net eq "NULL"} {
  error "case: cannot find $moved or the core_clk net"
}
odb::dbITerm_disconnect $iterm
odb::dbITerm_connect $iterm $net
puts "case: $moved moved onto the core_clk net"
write_db $::env(ABSTRACT_CASE_DB)
