# Scan flop swap

source [file join [file dirname [info script]] setup.tcl]
open_stage pdn

set block [ord::get_db_block]
set db [ord::get_db]

# find scan enable
set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL"} {
  error "no scan_en port"
}
set scan_enable [$scan_enable_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_enable_port connect $scan_enable
}

# tie scan inputs low until the chains are stitched
set tie [odb::dbInst_create $block [$db findMaster $scan_tie_cell] scan_tie_low]
set tie_net [odb::dbNet_create $block scan_tie_low]
[$tie findITerm L] connect $tie_net

# swap every register for its scan flop
# The scan flops have more pins than the plain ones, so each register is made
# anew under its own name rather than given a new master.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![is_register $inst] || [is_scan_flop $inst]} {
    continue
  }
  set scan_master [$db findMaster [regsub $scan_flop_pattern $master $scan_flop_replacement]]
  if {![regexp $scan_flop_pattern $master] || $scan_master eq "NULL"} {
    error "register [$inst getName] is a $master, which has no scan flop"
  }
  set name [$inst getName]
  set connections {}
  foreach pin {D CLK QN} {
    lappend connections $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect $tie_net
  incr swapped
}
puts "swapped $swapped registers for scan flops"

global_connect
save_stage scan_swap
