source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clock.tcl]
source [file join [file dirname [info script]] clock_types.tcl]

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
read_db $results_dir/3_3_scan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
read_sdc $sdc_file
set_flow_parasitics
set_dont_use $dont_use_cells

set clock_ports {clk reg_clk}
# Clock cells
#
# The tree's buffers and gates are SLVT. At the slow corner an LVT stage
# costs about 40 ps, and the far banks lie five to seven stages from the
# port. The delay buffers that balance the tree stay LVT.
set clock_vt [flow_setting CTS_CLOCK_VT SL]
proc clock_cell {name} {
  return ${name}_ASAP7_75t_$::clock_vt
}
set root_buffer_master [clock_cell BUFx24]
set root_gate_master [clock_cell ICGx8DC]
set leaf_gate_master [clock_cell ICGx8DC]
set inner_gate_master [clock_cell ICGx4DC]
set leaf_gate_fanout 40
set leaf_direct 12
set leaf_span 24.0
set leaf_buffer_master [clock_cell BUFx8]
set trunk_repeater_master [clock_cell BUFx16f]
set trunk_segment [expr {double([flow_setting CTS_TRUNK_SEGMENT 130.0])}]
set trunk_fanout [flow_setting CTS_TRUNK_FANOUT 16]
set cluster_size [flow_setting CTS_CLUSTER_SIZE 10]
set group_driver_master [clock_cell BUFx12]
set macro_driver_master [clock_cell BUFx16f]
set delay_master BUFx2_ASAP7_75t_L
set delay_step 35.0
set sink_slew_cap 65.0
set clock_buffers [lmap size {BUFx4 BUFx8 BUFx12} {clock_cell $size}]

proc place_at {inst x y status} {
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus $status
}

# Clock roots
#
# Each clock enters at its port. The root gates are the clock gates on the
# port net, one for each unit, and everything else on that net is ungated.
set root_gates {}
set root_points [dict create]
foreach port $clock_ports {
  set bterm [$block findBTerm $port]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
  dict set root_points $port [list $x $y]
  foreach iterm [[$bterm getNet] getITerms] {
    if {[is_gate [$iterm getInst]]} {
      lappend root_gates [$iterm getInst]
    }
  }
}

# Root gates at the ports
#
# A root gate drives its unit's whole tree from the edge of the block, so it
# is upsized and kept where it is placed here.
set root_master [[ord::get_db] findMaster $root_gate_master]
foreach gate $root_gates {
  $gate swapMaster $root_master
  set port [[lindex [[[clock_pin $gate] getNet] getBTerms] 0] getName]
  place_at $gate {*}[dict get $root_points $port] PLACED
}
puts "Root gates: [llength $root_gates] at the clock ports"

proc new_driver {master name input} {
  set block [ord::get_db_block]
  set driver [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  [$driver findITerm A] connect $input
  [$driver findITerm Y] connect $net
  return $driver
}

proc centroid {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [pin_location $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
}

proc plain {name} {
  string map {\\ {} . _ \[ _ \] _} $name
}

# Register groups
#
# The ungated registers of a port, and the registers that share a root
# gate's net with finer gates, get a driver of their own. The port's group
# starts at the port, a gate's group in the middle of its registers. Every
# net below a port or a gate then drives either gates or registers, and each
# group can be delayed on its own.
set source_nets [lmap port $clock_ports {[$block findBTerm $port] getNet}]
foreach gate $root_gates {
  lappend source_nets [output_net $gate]
}
set group_drivers [dict create]
foreach net $source_nets {
  set registers {}
  set gates 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[is_register [$iterm getInst]]} {
      lappend registers $iterm
    } elseif {[is_gate [$iterm getInst]]} {
      incr gates
    }
  }
  set at_port [expr {[llength [$net getBTerms]] > 0}]
  if {[llength $registers] == 0 || (!$at_port && $gates == 0)} {
    continue
  }
  set driver [new_driver $group_driver_master [plain [$net getName]]_registers $net]
  foreach iterm $registers {
    $iterm disconnect
    $iterm connect [output_net $driver]
  }
  if {$at_port} {
    place_at $driver {*}[dict get $root_points [[lindex [$net getBTerms] 0] getName]] PLACED
  } else {
    place_at $driver {*}[centroid $registers] PLACED
  }
  dict set group_drivers $net $driver
  puts "Register group [$driver getName]: [llength $registers] registers"
}

# Macro clock drivers
#
# The tree builder would give the macros a tree of their own and clock them
# well ahead of the registers. Each macro clock pin gets a buffer of its own
# instead, which joins the tree of the macro's gate as one more sink. An
# ungated macro joins the tree of the port's ungated registers.
set macro_drivers {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [clock_pin $inst]
  set net [$pin getNet]
  if {[llength [$net getBTerms]] > 0} {
    if {![dict exists $group_drivers $net]} {
      error "[$inst getName] is ungated, but its port has no register group"
    }
    set net [output_net [dict get $group_drivers $net]]
  }
  $pin disconnect
  set driver [new_driver $macro_driver_master [plain [$inst getName]]_clock $net]
  $pin connect [output_net $driver]
  place_at $driver {*}[pin_location $pin] PLACED
  lappend macro_drivers $driver
  puts "Macro clock [plain [$inst getName]] on [plain [$net getName]]"
}

# Root buffers
#
# The outside driver of a clock port would see a dozen gates and a slow
# edge. A strong buffer at the port takes them over.
set root_buffers {}
foreach port $clock_ports {
  set net [[$block findBTerm $port] getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set buffer [new_driver $root_buffer_master ${port}_root $net]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect [output_net $buffer]
  }
  place_at $buffer {*}[dict get $root_points $port] PLACED
  lappend root_buffers $buffer
}

# Leaf gates
#
# A fine gate with up to 40 registers is upsized to the strongest gate and
# clocks them without the tree builder, which would add two buffer levels.
# A gate drives a small, tight group itself. A larger or wider group is
# split by location, and each part gets a buffer in its middle, so that no
# clock pin sees a long leaf wire or a slow edge at the typical corner.
proc split_leaf {sinks size span} {
  set points [lmap iterm $sinks {list $iterm {*}[pin_location $iterm]}]
  set xs [lsort -integer [lmap point $points {lindex $point 1}]]
  set ys [lsort -integer [lmap point $points {lindex $point 2}]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {[llength $sinks] <= $size && $width + $height <= $span} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 0}]
  set half [expr {[llength $sorted] / 2}]
  concat [split_leaf [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
    [split_leaf [lrange $sorted $half end] $size $span]
}

set leaf_master [[ord::get_db] findMaster $leaf_gate_master]
set leaf_gates {}
set leaf_buffers 0
foreach inst [$block getInsts] {
  if {![is_gate $inst] || [lsearch -exact $root_gates $inst] >= 0} {
    continue
  }
  set loads [lmap iterm [[output_net $inst] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set registers [lmap iterm $loads {expr {[is_register [$iterm getInst]] ? $iterm : [continue]}}]
  if {[llength $registers] != [llength $loads] || [llength $registers] > $leaf_gate_fanout} {
    $inst swapMaster [[ord::get_db] findMaster $inner_gate_master]
    continue
  }
  $inst swapMaster $leaf_master
  set parts [split_leaf $registers $leaf_direct [expr {$leaf_span * $dbu}]]
  if {[llength $parts] == 1} {
    place_at $inst {*}[centroid $registers] PLACED
  } else {
    set inputs {}
    set index 0
    foreach part $parts {
      set buffer [new_driver $leaf_buffer_master [plain [$inst getName]]_leaf_[incr index] [output_net $inst]]
      foreach iterm $part {
        $iterm disconnect
        $iterm connect [output_net $buffer]
      }
      place_at $buffer {*}[centroid $part] PLACED
      lappend inputs [$buffer findITerm A]
      incr leaf_buffers
    }
    place_at $inst {*}[centroid $inputs] PLACED
  }
  lappend leaf_gates $inst
}
puts "Leaf gates: [llength $leaf_gates], with $leaf_buffers leaf buffers"

detailed_placement
foreach inst [concat $root_gates $root_buffers] {
  $inst setPlacementStatus FIRM
}
foreach driver [dict values $group_drivers] {
  if {[lsearch -exact $root_buffers [[[[$driver findITerm A] getNet] getFirstOutput] getInst]] >= 0} {
    $driver setPlacementStatus FIRM
  }
}
set group_drivers [dict values $group_drivers]

# Trunks
#
# A root gate drives a tree whose middle may lie 250 um away. The tree
# builder would bridge that with a buffer at the gate and long wires, so the
# trunk is laid here with evenly spaced repeaters along an L-shaped path,
# first along the middle band and then toward the unit. The last repeater
# sits in the middle of the gate's finer gates. It drives a dozen gates
# itself, and more through a driver for each cluster of ten. Registers on a
# root gate get a tree built below it. The macro drivers get a last repeater
# of their own in their middle, and a register group taps the trunk where it
# passes nearest.
proc trunk_end {name input sinks} {
  set repeater [new_driver $::trunk_repeater_master $name $input]
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect [output_net $repeater]
  }
  place_at $repeater {*}[centroid $sinks] PLACED
  return [output_net $repeater]
}

# Sinks split in halves across the longer side until each part is small
proc split_sinks {sinks size} {
  if {[llength $sinks] <= $size} {
    return [list $sinks]
  }
  set points [lmap iterm $sinks {list $iterm {*}[pin_location $iterm]}]
  set xs [lsort -integer [lmap point $points {lindex $point 1}]]
  set ys [lsort -integer [lmap point $points {lindex $point 2}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 0}]
  set half [expr {[llength $sorted] / 2}]
  concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [split_sinks [lrange $sorted $half end] $size]
}

set trunk_sources {}
foreach gate $root_gates {
  set net [output_net $gate]
  set sinks {}
  set macros {}
  set groups {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal]} {
      continue
    } elseif {[lsearch -exact $group_drivers $inst] >= 0} {
      lappend groups $iterm
    } elseif {[lsearch -exact $macro_drivers $inst] >= 0} {
      lappend macros $iterm
    } else {
      lappend sinks $iterm
    }
  }
  if {[llength $sinks] == 0} {
    set sinks $groups
    set groups {}
  }
  set taps [list [list $net {*}[pin_location [$gate findITerm GCLK]]]]
  lassign [lindex $taps 0] driven start_x start_y
  lassign [centroid $sinks] end_x end_y
  set across [expr {abs($end_x - $start_x)}]
  set distance [expr {$across + abs($end_y - $start_y)}]
  set count [expr {int(ceil($distance / ($trunk_segment * $dbu)))}]
  set name [plain [$net getName]]_trunk
  for {set index 1} {$index < $count} {incr index} {
    set along [expr {double($distance) * $index / $count}]
    if {$along <= $across} {
      set x [expr {$start_x + ($end_x > $start_x ? $along : -$along)}]
      set y $start_y
    } else {
      set x $end_x
      set y [expr {$start_y + ($end_y > $start_y ? 1 : -1) * ($along - $across)}]
    }
    set repeater [new_driver $trunk_repeater_master ${name}_$index $driven]
    foreach iterm [concat $sinks $macros] {
      $iterm disconnect
      $iterm connect [output_net $repeater]
    }
    place_at $repeater $x $y PLACED
    set driven [output_net $repeater]
    lappend taps [list $driven $x $y]
  }
  if {$count > 0} {
    if {[llength $macros] > 0} {
      trunk_end ${name}_macros $driven $macros
    }
    set driven [trunk_end ${name}_$count $driven $sinks]
  }
  set sink_count [llength $sinks]
  set gate_sinks [lmap iterm $sinks {expr {[is_gate [$iterm getInst]] ? $iterm : [continue]}}]
  if {[llength $sinks] > $trunk_fanout && [llength $gate_sinks] == [llength $sinks]} {
    set cluster 0
    foreach part [split_sinks $sinks $cluster_size] {
      trunk_end ${name}_cluster_[incr cluster] $driven $part
    }
    set sinks {}
  }
  foreach iterm $groups {
    lassign [pin_location $iterm] x y
    set nearest [lindex [lsort -real -index 1 [lmap tap $taps \
      {list [lindex $tap 0] [expr {abs([lindex $tap 1] - $x) + abs([lindex $tap 2] - $y)}]}]] 0 0]
    $iterm disconnect
    $iterm connect $nearest
  }
  if {[llength $sinks] > $trunk_fanout} {
    dict set trunk_sources $gate $driven
  } else {
    dict set trunk_sources $gate NULL
  }
  puts [format "Trunk of %s: %.0f um, %d repeaters, %d sinks, %d macros" [plain [$gate getName]] \
    [expr {$distance / $dbu}] $count $sink_count [llength $macros]]
}
detailed_placement

# Clock tree
#
# The trees are built below the gates and register groups only, so that the
# ports drive their root gates directly. The wires are estimated on M5,
# where clocks are routed.
set tree_nets {}
foreach inst [$block getInsts] {
  if {([is_gate $inst] && [lsearch -exact $leaf_gates $inst] < 0) || [lsearch -exact $group_drivers $inst] >= 0} {
    set net [output_net $inst]
    if {[dict exists $trunk_sources $inst]} {
      set net [dict get $trunk_sources $inst]
    }
    if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
      lappend tree_nets [$net getName]
    }
  }
}
foreach buffer $root_buffers {
  foreach iterm [[output_net $buffer] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && ![is_gate $inst] && [lsearch -exact $group_drivers $inst] < 0} {
      error "[$inst getName] on [$buffer getName] is neither a root gate nor a register group"
    }
  }
}
clock_tree_synthesis -clk_nets [join $tree_nets] -buf_list $clock_buffers \
  -root_buf [clock_cell BUFx12] -sink_clustering_enable -sink_clustering_size 12 \
  -sink_clustering_max_diameter 30 -repair_clock_nets
set_dont_use $dont_use_cells
step_done clock_tree_synthesis

# Wide leaves of the built trees
#
# The tree builder clusters up to 20 registers under a leaf buffer, and in
# the pool they are spread so far that the arrivals under one buffer differ
# by 40 ps. Those leaves are split as the gates' leaves are, and the parts'
# buffers take the place of the leaf buffer, so that no level is added.
# The builder hangs a dummy load (clkload*) on some leaves to even out its
# own branches. Such a load is no sink: it is removed with the split leaf,
# since the balance below and at global route sets the arrivals again. In
# run 05 four pool leaves kept their dummy loads, were not split and gave
# 124 ps of clock-pin slew at the typical corner.
set split_leaves 0
set dummy_loads_removed 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set net [output_net $inst]
  if {$net eq "NULL"} {
    continue
  }
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set registers [lmap iterm $loads {expr {[is_register [$iterm getInst]] ? $iterm : [continue]}}]
  set dummies [lmap iterm $loads {expr {[string match clkload* [[$iterm getInst] getName]] ? [$iterm getInst] : [continue]}}]
  if {[llength $registers] == 0 || [llength $registers] + [llength $dummies] != [llength $loads]} {
    continue
  }
  set parts [split_leaf $registers $leaf_direct [expr {$leaf_span * $dbu}]]
  if {[llength $parts] == 1} {
    continue
  }
  foreach dummy $dummies {
    odb::dbInst_destroy $dummy
    incr dummy_loads_removed
  }
  set input [[$inst findITerm A] getNet]
  set index 0
  foreach part $parts {
    set buffer [new_driver $leaf_buffer_master [plain [$inst getName]]_leaf_[incr index] $input]
    foreach iterm $part {
      $iterm disconnect
      $iterm connect [output_net $buffer]
    }
    place_at $buffer {*}[centroid $part] PLACED
    incr leaf_buffers
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr split_leaves
}
puts "Tree leaves split: $split_leaves, $leaf_buffers leaf buffers in all, $dummy_loads_removed dummy loads removed"
detailed_placement

# Clock balance
#
# The trees of different gates are built apart and arrive at different
# times. Every gate and buffer is an insertion point, delayed until its
# latest sink meets the latest sink of the whole clock. The routing stage
# balances again on its own parasitics.
proc begin_clock_edit {} {
}
proc update_clock_parasitics {} {
  estimate_parasitics -placement
}
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $sdc_file
# Sign-off holds scan_en constant in both modes, so its paths to the scan
# and gate enables are never timed for setup there. The flow leaves the port
# free so that shift paths get hold repair, and drops only its setup paths.
set_false_path -setup -from [get_ports scan_en]
report_clock_spread "before balancing"
foreach port $clock_ports {
  report_latest_clock_path $port
}

foreach port $clock_ports {
  balance_clock $port $delay_master $delay_step 4 $sink_slew_cap
}
report_clock_spread "after balancing"
foreach port $clock_ports {
  report_latest_clock_path $port
}
step_done clock_balance

# Repair at both corners
set slew_margin 20
set setup_margin 30
set hold_margin 10
set port_hold_margin 40
set port_hold_cell HB1xp67_ASAP7_75t_L
#
# Setup first, then hold with a margin against the fast corner. Scan enable
# is free in this SDC, so the shift paths between neighbouring registers get
# hold repair too.
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
step_done repair_setup

# SRAM inputs need 50 ps of hold at every corner. The kit's delay cells are
# barred by the platform's list and are freed for hold repair only, where
# one of them replaces several buffers.
set delay_cells [get_lib_cells {*/HB*xp67_ASAP7_75t_L}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $hold_margin
set port_inputs [lmap port [all_inputs] \
  {expr {[get_full_name $port] in {clk reg_clk rst_n reg_rst_n scan_en} ? [continue] : $port}}]
pad_port_hold $port_inputs $port_hold_margin $port_hold_cell 4
set_dont_use $delay_cells
step_done repair_hold
detailed_placement
optimize_mirroring
check_placement -verbose
step_done detailed_placement

estimate_parasitics -placement
report_clock_spread "after repair"
puts "Timing after the clock tree"
foreach corner {slow fast} {
  puts [format "Corner %s: setup %.1f ps, hold %.1f ps" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
report_tns -digits 1
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_design_area

type_clock_nets
write_db $results_dir/4_cts.odb
