# Release 1.1 patch on the routed database of release 1.0

source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] cones.tcl]
set eco_dir [file dirname [info script]]
set reports_dir $results_dir/reports
file mkdir $reports_dir

set started [clock milliseconds]
proc step_done {name} {
  set now [clock milliseconds]
  puts [format "Step %s took %.1f s" $name [expr {($now - $::started) / 1000.0}]]
  set ::started $now
}

# Release 1.0 and both netlists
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
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer

proc read_netlist_db {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}
set new_netlist [read_netlist_db $env(NEW_SYNTH_DB)]

# Room for new cells
#
# Fill goes back in the finishing stage. The incremental global route
# records every net whose pins change from here on.
remove_fillers
global_route -start_incremental
step_done incremental_start

set base_cells [dict create]
foreach inst [$block getInsts] {
  dict set base_cells [$inst getName] [list [plain_name $inst] [$inst getLocation] [[$inst getMaster] getName]]
}
set base_cell_count [dict size $base_cells]
step_done read

# Changed cones
#
# The list comes from the comparison of both releases' RTL in generic gates
# (eco/changed_sinks.py), since the flow's synthesis maps the whole design
# anew and no two of its netlists share gates.
set changed {}
set in [open $env(CHANGED_SINKS)]
foreach line [split [read $in] \n] {
  if {$line ne "" && ![string match #* $line]} {
    lappend changed $line
  }
}
close $in
puts "Patch: [llength $changed] sinks of the new netlist differ from release 1.0"
foreach key $changed {
  puts "Patch sink: $key"
}
step_done compare


# Registers of the layout by name
set ::layout_registers [dict create]
foreach inst [$block getInsts] {
  if {[is_flop $inst]} {
    dict set ::layout_registers [register_key $inst] $inst
  }
}

# New registers
#
# Each becomes the scan flop of its drive, as in placement. Clock, scan
# enable and chain come after placement.
set new_registers {}
set added_registers [dict create]
foreach inst [$new_netlist getInsts] {
  if {![is_flop $inst] || [dict exists $::layout_registers [register_key $inst]]} {
    continue
  }
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavour]} {
    error "unexpected register master [[$inst getMaster] getName]"
  }
  set register [add_cell SDFHx${drive}_ASAP7_75t_$flavour [$inst getName]]
  dict set ::layout_registers [register_key $inst] $register
  lappend new_registers [list $register $inst]
  dict set added_registers [register_key $inst] $register
  puts "Patch register added: [plain_name $register]"
}

# Cones
#
# Each changed sink gets the cone of the new netlist. The net that fed it
# before is swept once every sink is moved.
set new_sinks [block_sinks $new_netlist]
set old_nets {}
set lost_pins {}
foreach key $changed {
  set source [dict get $new_sinks $key]
  lassign $key kind name pin
  if {$kind eq "CLK"} {
    if {![dict exists $added_registers $name]} {
      error "the clock of register $name changed; the patch does not rebuild clock gating"
    }
    continue
  }
  switch $kind {
    D {
      set target [[layout_register $name] findITerm D]
    }
    PIN {
      set target [[$block findInst $name] findITerm $pin]
    }
    PORT {
      # An output keeps its port buffer, and the cone drives the buffer.
      set net [[$block findBTerm $name] getNet]
      set target [[[net_driver $net] getInst] findITerm A]
    }
  }
  set copy [copy_net $new_netlist $source]
  set old [$target getNet]
  if {$old eq $copy} {
    continue
  }
  if {$old ne "NULL"} {
    $target disconnect
    lappend old_nets $old
    lappend lost_pins [$old getName]
  }
  $target connect $copy
}
set patch_cells [llength $::added_cells]
sweep $old_nets
puts "Patch: [llength $new_registers] registers and [expr {$patch_cells - [llength $new_registers]}] gates added, [llength $::removed_cells] cells removed"
foreach removed $::removed_cells {
  puts "Patch cell removed: [join $removed { }]"
}
step_done cones

# Spare cells
source [file join $eco_dir spares.tcl]
step_done spares

# Placement of the new cells
#
# Each new cell starts at the mean of the pins that it connects to, then
# the detailed placer legalizes the new cells with every release 1.0 cell
# locked.
proc pin_point {iterm} {
  set inst [$iterm getInst]
  if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
    return ""
  }
  lassign [$inst getLocation] x y
  set master [$inst getMaster]
  list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]
}

set patch_only [lrange $::added_cells 0 [expr {$patch_cells - 1}]]
for {set pass 0} {$pass < 6} {incr pass} {
  foreach inst $patch_only {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      set count 0
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst || $count >= 12} {
          continue
        }
        set point [pin_point $other]
        if {$point ne ""} {
          lappend xs [lindex $point 0]
          lappend ys [lindex $point 1]
          incr count
        }
      }
    }
    if {[llength $xs] == 0} {
      continue
    }
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}
foreach name [array names ::revision_pairs] {
  set spare [$block findInst $name]
  $spare setLocation {*}[$::revision_pairs($name) getLocation]
  $spare setPlacementStatus PLACED
}
foreach inst $::added_cells {
  if {[$inst getPlacementStatus] ne "PLACED"} {
    error "no place found for [plain_name $inst]"
  }
}

proc lock_base_cells {status} {
  foreach inst [$::block getInsts] {
    if {[dict exists $::base_cells [$inst getName]] && [$inst getPlacementStatus] in {PLACED LOCKED}} {
      $inst setPlacementStatus $status
    }
  }
}
# New cells keep a site free on each side, which leaves the router room to
# reach their pins between release 1.0's cells.
set_placement_padding -instances [lmap inst $::added_cells {sta::find_instance [$inst getName]}] -left 1 -right 1
lock_base_cells LOCKED
detailed_placement
lock_base_cells PLACED
check_placement -verbose
foreach inst $::spare_gates {
  $inst setDoNotTouch 1
}

# Taps
set ::moved_pins {}
set retapped 0
foreach inst [lrange $::added_cells 0 [expr {$patch_cells - 1}]] {
  foreach iterm [input_iterms $inst] {
    if {[$iterm getNet] ne "NULL"} {
      incr retapped [retap $iterm]
    }
  }
}
puts "Patch: $retapped inputs moved to a nearer net of their buffer tree"
write_db $results_dir/5_2_patch_placed.odb
step_done placement

# Clocks, scan enables and chains of the new registers
source [file join $eco_dir chains.tcl]
set_placement_padding -instances [lmap inst $::added_cells {sta::find_instance [$inst getName]}] -left 1 -right 1
lock_base_cells LOCKED
detailed_placement
lock_base_cells PLACED
check_placement -verbose
step_done chains

# Nets to reroute
#
# A net loses its wires when it gained or lost a pin: every net on a cell
# that is not in the given set, and the nets named in the lists.
set rerouted [dict create]
proc reroute_nets {known names} {
  set nets [dict create]
  foreach inst [$::block getInsts] {
    if {[dict exists $known [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach name $names {
    set net [$::block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets $name $net
    }
  }
  foreach net [dict values $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set ::rerouted [$net getName] 1
  }
  return [dict size $nets]
}

proc report_patch_timing {title} {
  puts "Timing $title"
  foreach corner {slow fast} {
    puts [format "Corner %s: setup %.1f ps, hold %.1f ps" $corner \
      [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
  report_tns -digits 1
  report_checks -path_delay max -group_path_count 5 -format end
  report_checks -path_delay min -group_path_count 5 -format end
}

proc cell_ids {} {
  set ids [dict create]
  foreach inst [$::block getInsts] {
    dict set ids [$inst getName] 1
  }
  return $ids
}

# Global route of the patch
set count [reroute_nets $base_cells [concat $lost_pins $::swept_inputs $::moved_pins]]
puts "Patch: $count nets to route"
global_route -end_incremental -congestion_report_file $reports_dir/congestion_patch.rpt
set_flow_parasitics
estimate_parasitics -global_routing
report_patch_timing "of the patch at global route"
step_done global_route

# The new paths are judged and repaired on extracted parasitics in the
# next stage, since release 1.0's wires read several picoseconds off at
# global route.

# Detailed route
detailed_route -output_drc $reports_dir/patch_drc.rpt -drc_report_iter_step 1 -verbose 1
step_done detailed_route
set violations 0
set report [open $reports_dir/patch_drc.rpt]
foreach line [split [read $report] \n] {
  if {[string match "*violation type*" $line]} {
    incr violations
  }
}
close $report
puts "Patch routing violations: $violations"

# Report
set added_names [dict create]
set added_count 0
foreach inst [$block getInsts] {
  if {![dict exists $base_cells [$inst getName]]} {
    dict set added_names [plain_name $inst] [[$inst getMaster] getName]
    incr added_count
  }
}
set removed_count [expr {$base_cell_count - ([llength [$block getInsts]] - $added_count)}]
set out [open $results_dir/patch_report.txt w]
puts $out "# Release 1.1 patch on release 1.0: cells added and removed, nets rerouted"
puts $out "sinks_changed [llength $changed]"
puts $out "cells_added $added_count"
puts $out "cells_removed $removed_count"
puts $out "nets_rerouted [dict size $rerouted]"
foreach key $changed {
  puts $out "sink $key"
}
foreach name [lsort [dict keys $added_names]] {
  puts $out "added $name [dict get $added_names $name]"
}
foreach removed $::removed_cells {
  puts $out "removed [join $removed { }]"
}
foreach name [lsort [dict keys $rerouted]] {
  puts $out "rerouted $name"
}
close $out
puts "Patch: $added_count cells added, $removed_count removed, [dict size $rerouted] nets rerouted"
if {$violations > 0} {
  write_db $results_dir/patch_violations.odb
  error "$violations routing violations after the patch"
}
write_db $results_dir/5_2_route.odb
