# Writes a DEF of a routed block's die, core rows, tracks, pins and macros,
# without its standard cells and wiring: the outline and pins that a drop-in
# replacement must keep. The macros stay because the sign-off's frozen check
# reads a start without cells as an error.
#
#   DIE_DB=final.odb DIE_DEF=out.def openroad -exit -no_init scripts/write_die_def.tcl
#
# Release 2.0's floorplan starts from release 1.2's die written this way
# (flow_2_0/release_1_2_die.def), and its sign-off compares ports, pins, pin
# order and outline with it.

foreach name {DIE_DB DIE_DEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
if {![file exists $::env(DIE_DB)]} {
  error "no database at $::env(DIE_DB)"
}
read_db $::env(DIE_DB)
set block [ord::get_db_block]

# Every standard cell goes, then every net that no port is on, then the wiring
# of the nets that stay; ports, their pin shapes, rows, tracks and macros remain.
set instances {}
set macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macros
    continue
  }
  lappend instances $inst
}
foreach inst $instances {
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
}
set kept 0
foreach net [$block getNets] {
  $net setDoNotTouch 0
  if {[llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    continue
  }
  incr kept
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}

set die [$block getDieArea]
puts [format "Die: %.3f x %.3f um, %d rows, %d ports on %d nets, %d macros, %d cells removed" \
  [expr {[$die dx] / 1000.0}] [expr {[$die dy] / 1000.0}] [llength [$block getRows]] \
  [llength [$block getBTerms]] $kept $macros [llength $instances]]
write_def $::env(DIE_DEF)
