source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clock.tcl]

set part [flow_setting ROUTE_PART global]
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
switch $part {
  balance {read_db $results_dir/4_1_spares.odb}
  global {read_db $results_dir/5_0_balance.odb}
  default {read_db $results_dir/5_1_grt.odb}
}
set ::clock_tree_built 1
read_sdc $sdc_file
# Sign-off holds scan_en constant in both modes, so its paths to the scan
# and gate enables are never timed for setup there. The flow leaves the port
# free so that shift paths get hold repair, and drops only its setup paths.
set_false_path -setup -from [get_ports scan_en]
set_flow_parasitics
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer

proc report_routed_timing {title} {
  puts "Timing after $title"
  foreach corner {slow fast} {
    puts [format "Corner %s: setup %.1f ps, hold %.1f ps" $corner \
      [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
  report_tns -digits 1
  report_checks -path_delay max -group_path_count 5 -format end
  report_checks -path_delay min -group_path_count 5 -format end
  report_checks -path_delay max -fields {slew cap fanout} -digits 1
  report_design_area
}

# Global route
if {$part ne "detail"} {
  set routing_adjustment 0.25
  set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
  pin_access
  global_route -congestion_report_file $reports_dir/congestion_$part.rpt -verbose
  step_done global_route
  estimate_parasitics -global_routing
}

set clock_ports {clk reg_clk}
if {$part eq "balance"} {
  # Clock balance on global-route parasitics
  #
  # It runs in a session of its own. After its incremental routing, the
  # resizer in the same session stops on an inconsistent parasitics state
  # (EST-0104), so repair starts from a fresh global route.
  #
  # The tree stage balanced on placement estimates, which the routed clock
  # nets miss by about 20 ps either way. The early branches are delayed
  # again here, on the wires that detailed routing will follow.
  proc begin_clock_edit {} {
    global_route -start_incremental
  }
  proc update_clock_parasitics {} {
    global_route -end_incremental
    estimate_parasitics -global_routing
  }
  report_clock_spread "at global route"
  foreach port $clock_ports {
    trim_clock_delays $port 3.0 20
  }
  report_clock_spread "after removing delay buffers above the latest sinks"
  foreach port $clock_ports {
    balance_clock $port BUFx2_ASAP7_75t_L 35.0 3 65.0
  }
  report_clock_spread "after balancing at global route"
  step_done clock_balance
  write_db $results_dir/5_0_balance.odb
} elseif {$part eq "global"} {
  report_clock_spread "at global route after balancing"
  report_routed_timing "global route"

  # Repair on global route parasitics
  #
  # Extraction reads setup about 25 ps worse and slew higher than these
  # estimates, so the repair keeps margins of that size. In run 05 the gap
  # was 31 ps of setup and 7 ps of hold, so both margins are a little wider
  # than that now.
  #
  # High-fanout select nets get a buffer tree with strong drivers. In run 05
  # a BUFx10 drove 101 bank-read select pins over 7 x 24 um; its routed net
  # had 9.4 kohm of segments on the lower layers and extraction read 364 ps
  # of slew at SS where global-route parasitics had read it within the 25%
  # margin. A fanout limit of 64 (run 07) made repair split such nets under
  # BUFx2 drivers of 64 loads each, and extraction then read up to 420 ps.
  # So the limit is 32 loads, and every buffer that drives more than 16
  # loads is at least a BUFx6f. Both are flow settings only: the hand-off
  # constraints have no fanout limit.
  set slew_margin 25
  set setup_margin 40
  set hold_margin 15
  set_max_fanout 32 [current_design]
  repair_design -slew_margin $slew_margin -cap_margin $slew_margin
  set upsized 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    set driver [[$net getFirstOutput] getInst]
    if {$loads > 16 && [regexp {^BUFx(2|3|4|4f|5)_ASAP7_75t_(S?L)$} [[$driver getMaster] getName] -> drive flavour]} {
      $driver swapMaster [[ord::get_db] findMaster BUFx6f_ASAP7_75t_$flavour]
      incr upsized
    }
  }
  puts "High-fanout drivers upsized to BUFx6f: $upsized"
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports_dir/congestion_repair_design.rpt
  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
  set delay_cells [get_lib_cells {*/HB*xp67_ASAP7_75t_L}]
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $hold_margin
  set port_inputs [lmap port [all_inputs] \
    {expr {[get_full_name $port] in {clk reg_clk rst_n reg_rst_n scan_en} ? [continue] : $port}}]
  # The padding cells are made in the database, so the router must be in its
  # incremental mode already to learn of their nets.
  global_route -start_incremental
  pad_port_hold $port_inputs 40.0 HB1xp67_ASAP7_75t_L 4
  set_dont_use $delay_cells
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports_dir/congestion_repair_timing.rpt
  step_done repair
  check_placement -verbose
  estimate_parasitics -global_routing
  report_routed_timing "repair at global route"

  write_guides $results_dir/route.guide
  write_db $results_dir/5_1_grt.odb

  # Pictures
  set supplies_hidden [list -display_option [list Nets/Power false] -display_option [list Nets/Ground false]]
  save_image -resolution 0.25 {*}$supplies_hidden $results_dir/5_1_grt.png
  save_image -resolution 0.25 {*}$supplies_hidden \
    -display_option [list "Heat Maps/Routing Congestion" true] $results_dir/5_1_grt_congestion.png
} else {
  # Entry check
  #
  # Detailed routing takes most of the run, so it starts only from timing
  # within reach of closure. Overflow already stops the global route.
  estimate_parasitics -global_routing
  set setup_slack [worst_slack -max]
  set hold_slack [worst_slack -min]
  puts [format "Entry: setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]
  set setup_floor -25.0
  set hold_floor -5.0
  if {$setup_slack < $setup_floor || $hold_slack < $hold_floor} {
    error "timing at global route is too far from closure to route"
  }

  # Detailed route
  detailed_route -output_drc $reports_dir/5_2_route_drc.rpt -drc_report_iter_step 5 -verbose 1
  step_done detailed_route

  set violations 0
  set report [open $reports_dir/5_2_route_drc.rpt]
  foreach line [split [read $report] \n] {
    if {[string match "*violation type*" $line]} {
      incr violations
    }
  }
  close $report
  puts "Routing violations: $violations"
  if {$violations > 0} {
    write_db $results_dir/5_2_route_violations.odb
    error "$violations routing violations remain"
  }
  write_db $results_dir/5_2_route.odb
}
