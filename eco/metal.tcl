# Release 1.2 on the routed database of release 1.1, in metal alone
#
# The spare table names every pin that changes. Cells, fill and taps stay
# where release 1.1 put them. Only the nets whose pins change lose their
# wires, and the router draws them again around everything else.

source [file join [file dirname [info script]] .. flow common.tcl]
set reports_dir $results_dir/reports
file mkdir $reports_dir

set started [clock milliseconds]
proc step_done {name} {
  set now [clock milliseconds]
  puts [format "Step %s took %.1f s" $name [expr {($now - $::started) / 1000.0}]]
  set ::started $now
}

# Release 1.1
define_corners slow fast
source [platform_file liberty_suppressions.tcl]
foreach file $liberty_files {
  read_liberty -corner slow $file
  read_liberty -corner fast [string map {_SS_ _FF_} $file]
}
read_db $env(BASE_DB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $sdc_file
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer

set cells [dict create]
foreach inst [$block getInsts] {
  dict set cells [string map {\\ ""} [$inst getName]] $inst
}
set cell_count [llength [$block getInsts]]
step_done read

global_route -start_incremental

# Pins
set touched [dict create]
set moved {}
set used {}
proc move_pin {inst pin name} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  set old_name -
  if {$old ne "NULL"} {
    set old_name [$old getName]
    dict set ::touched $old_name 1
    $iterm disconnect
  }
  if {$name ne "-"} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $::block $name]
    }
    $iterm connect $net
    dict set ::touched $name 1
  }
  lappend ::moved [list [$inst getName] $pin $old_name $name]
}

proc table_cell {name} {
  if {![dict exists $::cells $name]} {
    error "no cell $name in release 1.1"
  }
  return [dict get $::cells $name]
}

set in [open $env(SPARE_TABLE)]
foreach line [split [read $in] \n] {
  if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
    continue
  }
  switch [lindex $line 0] {
    cell {
      lassign $line - function kind name group distance pins
      set inst [table_cell $name]
      $inst setDoNotTouch 0
      foreach {pin net} $pins {
        move_pin $inst $pin $net
      }
      $inst setDoNotTouch 1
      lappend used [list $function $kind $name $group $distance]
    }
    pin {
      lassign $line - name pin net
      set inst [table_cell $name]
      set held [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      move_pin $inst $pin $net
      $inst setDoNotTouch $held
    }
    chain {
    }
    default {
      error "unknown row in the spare table: $line"
    }
  }
}
close $in
puts "Metal: [llength $used] spare cells take the change, [llength $moved] pins moved"

# Every cell stays where it was
if {[llength [$block getInsts]] != $cell_count} {
  error "the cell count changed from $cell_count to [llength [$block getInsts]]"
}

# Nets that lost or gained a pin
set routed {}
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend routed $name
}
puts "Metal: [llength $routed] nets to route"
step_done edit

# Global route
global_route -end_incremental -congestion_report_file $reports_dir/congestion_metal.rpt
set_flow_parasitics
estimate_parasitics -global_routing
puts "Timing of the change at global route"
foreach corner {slow fast} {
  puts [format "Corner %s: setup %.1f ps, hold %.1f ps" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
foreach name {lost_mask_next lost_mask read_data_2_next eco_net_14 p5_lost_clock lost_mask_scan} {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    report_checks -through [sta::find_net $name] -path_delay max -format end
    report_checks -through [sta::find_net $name] -path_delay min -format end
  }
}
write_db $results_dir/5_2_metal_grt.odb
step_done global_route

# Detailed route
detailed_route -output_drc $reports_dir/metal_drc.rpt -drc_report_iter_step 1 -verbose 1
step_done detailed_route
set violations 0
set report [open $reports_dir/metal_drc.rpt]
foreach line [split [read $report] \n] {
  if {[string match "*violation type*" $line]} {
    incr violations
  }
}
close $report
puts "Routing violations after the change: $violations"

# Report
set out [open $results_dir/metal_report.txt w]
puts $out "# Release 1.2 on release 1.1, in metal alone: spare cells used, pins moved, nets routed"
puts $out "cells_added 0"
puts $out "cells_removed 0"
puts $out "spares_used [llength $used]"
puts $out "pins_moved [llength $moved]"
puts $out "nets_routed [llength $routed]"
foreach row $used {
  puts $out "spare [join $row { }]"
}
foreach row $moved {
  puts $out "pin [join $row { }]"
}
foreach name $routed {
  puts $out "routed $name"
}
close $out
if {$violations > 0} {
  write_db $results_dir/metal_violations.odb
  error "$violations routing violations after the change"
}
write_db $results_dir/5_3_eco.odb
