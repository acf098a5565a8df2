source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clock.tcl]
source [file join [file dirname [info script]] clock_types.tcl]
source [file join [file dirname [info script]] eco_vt.tcl]

set reports_dir $results_dir/reports
file mkdir $reports_dir
set_thread_count 8

set started [clock milliseconds]
proc step_done {name} {
  set now [clock milliseconds]
  puts [format "Step %s took %.1f s" $name [expr {($now - $::started) / 1000.0}]]
  set ::started $now
}

# Slow and fast corners
define_corners slow fast
source [platform_file liberty_suppressions.tcl]
foreach file $liberty_files {
  read_liberty -corner slow $file
  read_liberty -corner fast [string map {_SS_ _FF_} $file]
}
read_db $results_dir/5_2_route.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $sdc_file
# Sign-off holds scan_en constant in both modes, so its paths to the scan
# and gate enables are never timed for setup there. The flow leaves the port
# free so that shift paths get hold repair, and drops only its setup paths.
set_false_path -setup -from [get_ports scan_en]
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25

# Extracted parasitics, read once for each corner
define_process_corner -ext_model_index 0 X
proc extract_and_read {name} {
  extract_parasitics -ext_model_file [platform_file rcx_patterns.rules]
  set spef $::results_dir/$name.spef
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc report_eco_timing {title} {
  puts "Timing $title"
  foreach corner {slow fast} {
    puts [format "Corner %s: setup %.1f ps, hold %.1f ps" $corner \
      [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -violators
  report_checks -path_delay max -group_path_count 5 -format end
  report_checks -path_delay min -group_path_count 5 -format end
}

# The stage ends either in 5_3_eco.odb (after a reroute) or in a list of
# threshold swaps that eco_apply.tcl applies to the routed database.
set swap_list $results_dir/5_3_eco_swaps.txt
file delete -force $swap_list $results_dir/5_3_eco.odb

extract_and_read 5_3_eco_before
report_eco_timing "of the routed layout, extracted"
step_done extraction

# Threshold swaps
set original_masters [dict create]
foreach inst [$block getInsts] {
  dict set original_masters [$inst getName] [[$inst getMaster] getName]
}
vt_swap_paths max L SL 3.0 3.0 10
vt_swap_paths min SL L 3.0 3.0 10
vt_swap_slew 3.0
report_eco_timing "after threshold swaps"
step_done threshold_swaps

# Placement snapshot
#
# A cell's state is its master, its location and the net on each pin.
proc cell_state {inst} {
  set nets [lmap iterm [$inst getITerms] {expr {[$iterm getNet] eq "NULL" ? 0 : [[$iterm getNet] getId]}}]
  list [[$inst getMaster] getName] {*}[$inst getLocation] $nets
}

proc placement_snapshot {} {
  set snapshot [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set snapshot [$inst getId] [cell_state $inst]
  }
  return $snapshot
}
set before [placement_snapshot]

# Repair on extracted parasitics
#
# These are the last few misses of a layout closed at global route. The
# repair has no margin: these parasitics read within a few picoseconds of
# sign-off's (run 05: setup +4.6 ps and hold +3.1 ps in both), and the
# reroute below moves timing by more than any margin would buy (run 06:
# 21 ps of setup, 10 ps of hold).
#
# The repair runs only when the extracted layout misses a limit. The
# resizer does not use the extracted parasitics that the timer reads: it
# reports EST-0027 and falls back to wire-load models. In run 08 it so
# buffered a net that the extracted layout had within its slew limit, and
# the two buffers set off a full reroute.
set misses [dict create \
  setup [expr {[worst_slack -max] < 0.0}] \
  hold [expr {[worst_slack -min] < 0.0}] \
  slew [sta::max_slew_violation_count] \
  capacitance [sta::max_capacitance_violation_count]]
puts "ECO misses on extracted parasitics: $misses"
if {[dict get $misses slew] > 0 || [dict get $misses capacitance] > 0} {
  set_flow_parasitics
  repair_design -slew_margin 0 -cap_margin 0
}
if {[dict get $misses setup]} {
  set_flow_parasitics
  repair_timing -setup -setup_margin 0 -repair_tns 100
}
if {[dict get $misses hold]} {
  set_flow_parasitics
  set delay_cells [get_lib_cells {*/HB*xp67_ASAP7_75t_L}]
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin 0
  set port_inputs [lmap port [all_inputs] \
    {expr {[get_full_name $port] in {clk reg_clk rst_n reg_rst_n scan_en} ? [continue] : $port}}]
  pad_port_hold $port_inputs 0.0 HB1xp67_ASAP7_75t_L 3
  set_dont_use $delay_cells
}
step_done repair

# Legalize the new and resized cells only
set changed {}
foreach inst [$block getInsts] {
  set id [$inst getId]
  if {![dict exists $before $id] || [lrange [dict get $before $id] 0 2] ne [lrange [cell_state $inst] 0 2]} {
    lappend changed $inst
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets to reroute
#
# Rerouting only the touched nets in this session made the detailed router
# report 1.6 million markers on its first pass (twice, on two layouts),
# because a global route in a new session does not match the wires already
# laid. So every signal net loses its wires, and the repaired placement is
# routed again from a global route of its own, as in the routing stages.
set touched [dict create]
foreach inst [$block getInsts] {
  set id [$inst getId]
  if {[dict exists $before $id] && [dict get $before $id] eq [cell_state $inst]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getId] $net
    }
  }
}
puts [format "ECO: %d cells changed or added, %d nets touched" [llength $changed] [dict size $touched]]
if {[dict size $touched] > 0} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  pin_access
  global_route -congestion_report_file $reports_dir/congestion_eco.rpt
}
step_done global_route

# Detailed route
if {[dict size $touched] > 0} {
  detailed_route -output_drc $reports_dir/5_3_eco_drc.rpt -verbose 1
  step_done detailed_route
  set violations 0
  set report [open $reports_dir/5_3_eco_drc.rpt]
  foreach line [split [read $report] \n] {
    if {[string match "*violation type*" $line]} {
      incr violations
    }
  }
  close $report
  puts "ECO routing violations: $violations"
  if {$violations > 0} {
    write_db $results_dir/5_3_eco_violations.odb
    error "$violations routing violations remain after the ECO"
  }
}

# The database is written before extraction, which drops the router's
# patches (minimum area and spacing fixes). Without a placement change, the
# swaps are applied to the routed database in a session of its own
# (eco_apply.tcl), since this session has already extracted it.
if {[dict size $touched] == 0} {
  set swaps {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict get $original_masters $name] ne $master} {
      lappend swaps [list $name $master]
    }
  }
  set out [open $swap_list w]
  foreach swap $swaps {
    puts $out $swap
  }
  close $out
  puts "ECO: no placement or wire change; [llength $swaps] threshold swaps for the routed database"
} else {
  type_clock_nets
  write_db $results_dir/5_3_eco.odb
  extract_and_read 5_3_eco_after
  report_eco_timing "after the ECO, extracted"
}
