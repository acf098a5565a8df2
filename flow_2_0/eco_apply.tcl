# Applies the ECO's threshold swaps to the routed database
#
# The ECO session has extracted its database, and a database written after
# extraction loses the router's patches, so the swaps that it found are
# applied here to the routed database as it was read. An LVT and an SLVT
# cell have the same outline and pins: no placement or wire changes.

source [file join [file dirname [info script]] common.tcl]

read_db $results_dir/5_2_route.odb
set block [ord::get_db_block]
set swap_list $results_dir/5_3_eco_swaps.txt
set in [open $swap_list]
set lines [split [string trim [read $in]] \n]
close $in
set applied 0
foreach line $lines {
  if {$line eq ""} {
    continue
  }
  if {[llength $line] != 2} {
    error "unparsed line in $swap_list: $line"
  }
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "swap $name to $master_name: no such cell or master"
  }
  set old [$inst getMaster]
  if {[$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]} {
    error "swap $name to $master_name changes the outline"
  }
  if {![$inst swapMaster $master]} {
    error "swap $name to $master_name failed"
  }
  incr applied
}
puts "ECO: $applied threshold swaps applied to the routed database"
write_db $results_dir/5_3_eco.odb
