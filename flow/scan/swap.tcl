# ------------------------------------------------------------------------------
# swap.tcl  Replace plain flops by their scan twins
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]

# Scan enable net, made if synthesis left the port unread
set enable_port [$block findBTerm $::env(SCAN_ENABLE)]
if {$enable_port eq "NULL"} {
  error "swap: no port $::env(SCAN_ENABLE)"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $::env(SCAN_ENABLE)]
  $enable_port connect $enable_net
}

# ------------------------------------------------------------------------------
# Twin masters
# ------------------------------------------------------------------------------

# Each plain flop has a scan twin of the same drive and threshold. Both hold
# the inverse of D on QN, so the function is unchanged.
set twins [dict create]
foreach pair $::env(SCAN_FLOP_MAP) {
  lassign [split $pair =] plain scan
  foreach lib [$db getLibs] {
    foreach cell [$lib getMasters] {
      set name [$cell getName]
      if {[regexp "^${plain}(_.*)\$" $name -> suffix]} {
        set twin [$db findMaster $scan$suffix]
        if {$twin eq "NULL"} {
          error "swap: $name has no twin $scan$suffix"
        }
        dict set twins $name $twin
      }
    }
  }
}

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------

# A new instance keeps the register's name and its D, CLK and QN nets. SI is
# left open until the chains are stitched after placement.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $twins $master_name]} {
    continue
  }
  set name [$inst getName]
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block [dict get $twins $master_name] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $enable_net
  incr swapped
}

# New instances need their supply pins joined again
global_connect

set plain_left 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    incr plain_left
  }
}
puts "swap: $swapped flops replaced by scan flops, $plain_left plain flops left"
if {$plain_left > 0} {
  error "swap: $plain_left flops have no scan twin"
}
