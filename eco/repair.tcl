# Repair after the release 1.1 patch
#
# The first session extracts the patched layout and finds the repair:
# threshold swaps, which keep every cell and wire, and for a hold miss that
# swaps cannot mend, delay cells in front of the endpoint. The second
# session applies them to the routed database (extraction drops the
# router's patches, so the first session's database is never written) and
# routes any delay cell incrementally.

source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow clock.tcl]
source [file join [file dirname [info script]] .. flow eco_vt.tcl]
source [file join [file dirname [info script]] cones.tcl]

# Release 1.0's version reads is_clock on every point of a path, and
# OpenROAD crashes on that property of a port. A port has no cell to swap,
# so it is passed over first.
proc path_data_cells {path} {
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set db_pin [sta::sta_to_db_pin $pin]
    if {$db_pin eq "NULL" || $db_pin eq "" || [get_property $pin is_clock]} {
      continue
    }
    set inst [$db_pin getInst]
    if {$inst eq "NULL" || [lsearch -exact $cells $inst] >= 0} {
      continue
    }
    lappend cells $inst
  }
  return $cells
}
set reports_dir $results_dir/reports
file mkdir $reports_dir
set repair_list $results_dir/repair_list.txt
set part [flow_setting REPAIR_PART find]

set started [clock milliseconds]
proc step_done {name} {
  set now [clock milliseconds]
  puts [format "Step %s took %.1f s" $name [expr {($now - $::started) / 1000.0}]]
  set ::started $now
}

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
# As in release 1.0's ECO: sign-off holds scan_en constant in both modes.
set_false_path -setup -from [get_ports scan_en]
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer

# Delay cells
set delay_master HB1xp67_ASAP7_75t_L
# About the fast-corner delay of one HB1xp67 with a short wire, in ps.
set delay_step 12.0
# Hold target of the swaps at the fast corner, in ps, above sign-off's
# zero, and the slack below which a delay cell goes in.
set hold_target 3.0
set delay_below 1.0
# Setup target of the swaps at the slow corner, in ps: the worst setup slack
# of release 1.0 (12.8 ps, run 08), so that the patch gives back, where
# swaps can, the margin that its new loads take. In run 11 the two new gates
# on the buffered rec_ready net took release 1.0's rec_ready to
# u_record_fifo.out_data path from +13.2 to +7.8 ps.
set setup_target 13.0

proc report_repair_timing {title} {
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

if {$part eq "find"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file [platform_file rcx_patterns.rules]
  write_spef $results_dir/5_2_route.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $results_dir/5_2_route.spef
  }
  report_repair_timing "of the patched layout, extracted"
  report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout}
  step_done extraction

  set original [dict create]
  foreach inst [$block getInsts] {
    dict set original [$inst getName] [[$inst getMaster] getName]
  }
  vt_swap_paths max L SL $setup_target 3.0 10
  vt_swap_paths min SL L $hold_target 3.0 10
  vt_swap_slew 3.0
  report_repair_timing "after threshold swaps"
  step_done swaps

  set out [open $repair_list w]
  set swaps 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict get $original [$inst getName]] ne $master} {
      puts $out [list swap [$inst getName] $master]
      incr swaps
    }
  }
  # Hold misses left after the swaps get delay cells at the endpoint.
  set delays 0
  foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 200 \
      -endpoint_path_count 1 -slack_max $delay_below] {
    set slack [get_property $path slack]
    set pin [get_full_name [get_property $path endpoint]]
    set count [expr {int(ceil(($hold_target - $slack) / $delay_step))}]
    puts $out [list delay $pin $count]
    puts [format "Repair: %d delay cells before %s (hold %.1f ps)" $count $pin $slack]
    incr delays $count
  }
  close $out
  puts "Repair: $swaps threshold swaps and $delays delay cells to apply"
  exit
}

# Apply
set in [open $repair_list]
set lines [split [string trim [read $in]] \n]
close $in
set swaps 0
set delays {}
foreach line $lines {
  if {$line eq ""} {
    continue
  }
  switch [lindex $line 0] {
    swap {
      lassign $line kind name master_name
      set inst [$block findInst $name]
      set master [[ord::get_db] findMaster $master_name]
      if {$inst eq "NULL" || $master eq "NULL"} {
        error "swap $name to $master_name: no such cell or master"
      }
      if {[[$inst getMaster] getWidth] != [$master getWidth]} {
        error "swap $name to $master_name changes the outline"
      }
      $inst swapMaster $master
      incr swaps
    }
    delay {
      lappend delays [lrange $line 1 2]
    }
    default {
      error "unparsed line in $repair_list: $line"
    }
  }
}
puts "Repair: $swaps threshold swaps applied"

if {[llength $delays] > 0} {
  global_route -start_incremental
  set known [dict create]
  foreach inst [$block getInsts] {
    dict set known [$inst getName] 1
  }
  set touched {}
  set index 0
  foreach delay $delays {
    lassign $delay pin_name count
    for {set step 0} {$step < $count} {incr step} {
      set pin [get_pins $pin_name]
      set net [get_nets -of_objects $pin]
      lappend touched [get_full_name $net]
      insert_buffer -buffer_cell [lindex [get_lib_cells */$delay_master] 0] -net $net -load_pins $pin \
        -buffer_name eco_hold_$index -net_name eco_hold_net_$index
      incr index
    }
  }
  puts "Repair: $index delay cells inserted"
  foreach inst [$block getInsts] {
    if {[dict exists $known [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $known [$inst getName]]} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement -verbose
  set nets [dict create]
  foreach inst [$block getInsts] {
    if {[dict exists $known [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        dict set nets [[$iterm getNet] getName] [$iterm getNet]
      }
    }
  }
  foreach name $touched {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      dict set nets $name $net
    }
  }
  foreach net [dict values $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "Repair: [dict size $nets] nets rerouted"
  global_route -end_incremental -congestion_report_file $reports_dir/congestion_repair.rpt
  detailed_route -output_drc $reports_dir/repair_drc.rpt -verbose 1
  set violations 0
  set report [open $reports_dir/repair_drc.rpt]
  foreach line [split [read $report] \n] {
    if {[string match "*violation type*" $line]} {
      incr violations
    }
  }
  close $report
  puts "Repair routing violations: $violations"
  if {$violations > 0} {
    error "$violations routing violations after the repair"
  }
}
write_db $results_dir/5_3_eco.odb
