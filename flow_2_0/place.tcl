source [file join [file dirname [info script]] common.tcl]

set part [flow_setting PLACE_PART global]
set started [clock milliseconds]

proc step_done {name} {
  set now [clock milliseconds]
  puts [format "Step %s took %.1f s" $name [expr {($now - $::started) / 1000.0}]]
  set ::started $now
}

proc report_placed_timing {title} {
  estimate_parasitics -placement
  puts "Timing after $title, slow corner"
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_checks -path_delay max -group_path_count 3 -format end
  report_design_area
  set cells 0
  set taps 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    incr cells
    if {[[$inst getMaster] getName] eq $::tap_master} {
      incr taps
    }
  }
  puts "Cells: $cells placed, of which $taps taps"
}

# Every cell, taps and buffers too, must have its supply pins on VDD and VSS.
proc connect_supplies {} {
  global_connect
  set unconnected 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "Unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        incr unconnected
      }
    }
  }
  if {$unconnected > 0} {
    error "$unconnected supply pins are not connected"
  }
}

# Slow corner, constraints and wire model
read_liberty_files
if {$part eq "global"} {
  read_db $results_dir/2_pdn.odb
} else {
  read_db $results_dir/3_2_place_dp.odb
}
set block [ord::get_db_block]

read_sdc $sdc_file
# Sign-off holds scan_en constant in both modes, as in the later stages. At
# 1128.4 ps its 620 ps budget left the enable tree to 4,700 scan flops and the
# memories 53 ps short after placement, and repair spent itself there.
set_false_path -setup -from [get_ports scan_en]
set_flow_parasitics
set_dont_use $dont_use_cells

if {$part eq "global"} {
  # Taps
  tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo
  step_done taps

  # Global placement
  #
  # The pins stay where the floorplan put them, at release 1.2's places, so
  # that release 2.0 takes release 1.2's slot at the top level.
  buffer_ports
  global_placement -density $place_density -timing_driven -routability_driven
  step_done global_placement
  report_placed_timing "global placement"
  write_db $results_dir/3_1_place_gp.odb

  # Scan flops
  #
  # Every DFFHQN becomes the SDFH of the same drive. The kit's scan flop has
  # other pins than the plain flop, so each one is rebuilt under its own name
  # at its own place. SE goes to the scan enable and SI to a single tie cell
  # until the chains are stitched.
  proc input_loads {net} {
    lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}
  }

  # buffer_ports left one buffer behind the port, and the flops join the net
  # that it drives.
  set scan_enable [[$block findBTerm scan_en] getNet]
  set port_loads [input_loads $scan_enable]
  if {[llength $port_loads] == 1} {
    set port_buffer [[lindex $port_loads 0] getInst]
    if {[string match BUF* [[$port_buffer getMaster] getName]]} {
      set scan_enable [[$port_buffer findITerm Y] getNet]
    }
  }
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster $tie_low_master] scan_tie]
  set tie_net [odb::dbNet_create $block scan_tie_low]
  [$tie findITerm L] connect $tie_net
  set core [$block getCoreArea]
  $tie setLocation [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]
  $tie setPlacementStatus PLACED
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
      continue
    }
    set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set name [$inst getName]
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $scan_enable
    [$scan findITerm SI] connect $tie_net
    $scan setOrient $orient
    $scan setLocation $x $y
    $scan setPlacementStatus PLACED
    incr swapped
  }
  set_dont_touch [get_nets scan_tie_low]
  puts "Scan flops: $swapped swapped"

  set plain 0
  foreach inst [$block getInsts] {
    if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
      puts "Not a scan flop: [$inst getName] [[$inst getMaster] getName]"
      incr plain
    }
  }
  if {$plain > 0} {
    error "$plain sequential cells have no scan version"
  }

  # Scan enable tree
  #
  # The enable reaches every flop, and repair_design strings buffers along a
  # net this wide. The loads are split into groups of nearby pins by halving
  # the longer side, each group gets one buffer at its centre, and the group
  # buffers are split the same way until the port drives a few.
  proc split_loads {loads size} {
    if {[llength $loads] <= $size} {
      return [list $loads]
    }
    set points {}
    foreach iterm $loads {
      lassign [[$iterm getInst] getLocation] x y
      lappend points [list $iterm $x $y]
    }
    set xs [lsort -integer [lmap point $points {lindex $point 1}]]
    set ys [lsort -integer [lmap point $points {lindex $point 2}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 0}]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $size] \
      [split_loads [lrange $sorted $half end] $size]]
  }

  set enable_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set enable_fanout 24
  set level 0
  set loads [input_loads $scan_enable]
  while {[llength $loads] > $enable_fanout} {
    set inputs {}
    set index 0
    foreach group [split_loads $loads $enable_fanout] {
      set name scan_enable_${level}_$index
      set buffer [odb::dbInst_create $block $enable_buffer $name]
      set net [odb::dbNet_create $block ${name}_net]
      set sum_x 0
      set sum_y 0
      foreach iterm $group {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
        $iterm disconnect
        $iterm connect $net
      }
      [$buffer findITerm Y] connect $net
      [$buffer findITerm A] connect $scan_enable
      $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      lappend inputs [$buffer findITerm A]
      incr index
    }
    puts "Scan enable level $level: [llength $inputs] buffers"
    set loads $inputs
    incr level
  }
  step_done scan_swap

  # Detailed placement
  detailed_placement
  optimize_mirroring
  check_placement -verbose
  connect_supplies
  step_done detailed_placement
  report_placed_timing "detailed placement"
  write_db $results_dir/3_2_place_dp.odb
} else {
  # Repair at the slow corner
  estimate_parasitics -placement
  repair_design
  step_done repair_design
  # The setup margin covers what the legalizer takes back afterwards.
  repair_timing -setup -setup_margin 20 -repair_tns 100
  step_done repair_timing
  detailed_placement
  optimize_mirroring
  check_placement -verbose
  connect_supplies
  step_done detailed_placement
  report_placed_timing "repair"
  write_db $results_dir/3_place.odb

  # Static drop estimate
  #
  # The platform gives M8 and M9 no resistance, which stops the drop analysis
  # (PSM-0021), so they get the values of the extraction rules. Cell power
  # uses the default activity, and each macro the power that the
  # specification assumes for it.
  set_layer_rc -layer M8 -resistance 8.44656e-03 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.89465e-03 -capacitance 1e-10
  set macro_power {fakeram7_64x256 1.5e-3 fakeram_256x64 1.0e-3 fakeram7_128x64 0.6e-3}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[dict exists $macro_power $master_name]} {
      set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master_name]
    }
  }
  report_power
  set_pdnsim_net_voltage -net VDD -voltage 0.63
  set_pdnsim_net_voltage -net VSS -voltage 0
  analyze_power_grid -net VDD -source_type FULL
  analyze_power_grid -net VSS -source_type FULL
  step_done drop_estimate

  save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names false} $results_dir/3_place.png
}
