# Supply pins of the spare gates
#
# global_connect passes over dont_touch cells, so the spare gates, which are
# dont_touch from placement on, reach the finishing stage with their VDD and
# VSS pins on no net. The rails under them are drawn by abutment, so only the
# connections in the database are missing. The stage connects them on the
# repaired database in place and restores dont_touch.

source [file join [file dirname [info script]] .. flow common.tcl]

read_db $results_dir/5_3_eco.odb
set block [ord::get_db_block]
set held {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend held $inst
  }
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open
    }
  }
}
puts "Supply: [llength $held] dont_touch cells connected, $open supply pins left open"
if {$open > 0} {
  error "$open supply pins are on no net"
}
write_db $results_dir/5_3_eco.odb
