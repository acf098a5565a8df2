source [file join [file dirname [info script]] common.tcl]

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
set root_buffer_master BUFx24_ASAP7_75t_L
set root_gate_master ICGx8DC_ASAP7_75t_L
set leaf_gate_master ICGx8DC_ASAP7_75t_L
set leaf_gate_fanout 40
set trunk_repeater_master BUFx16f_ASAP7_75t_L
set trunk_segment 130.0
set trunk_fanout 16
set cluster_size 10
set group_driver_master BUFx12_ASAP7_75t_L
set macro_driver_master BUFx16f_ASAP7_75t_L
set delay_master BUFx2_ASAP7_75t_L
set delay_step 35.0
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

proc is_gate {inst} {
  string match ICG* [[$inst getMaster] getName]
}

proc is_register {inst} {
  expr {[[$inst getMaster] findMTerm SI] ne "NULL"}
}

proc clock_pin {inst} {
  if {[[$inst getMaster] isBlock]} {
    return [$inst findITerm clk]
  }
  return [$inst findITerm CLK]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc sta_pin {iterm} {
  get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list $x $y
}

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
# A fine gate with up to 40 registers drives them itself. It is upsized to
# the strongest gate and placed among its registers, which saves the two
# buffer levels that the tree builder would add. Larger groups keep a tree,
# or their clock edge grows too slow at the typical corner.
set leaf_master [[ord::get_db] findMaster $leaf_gate_master]
set leaf_gates {}
foreach inst [$block getInsts] {
  if {![is_gate $inst] || [lsearch -exact $root_gates $inst] >= 0} {
    continue
  }
  set loads [lmap iterm [[output_net $inst] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set registers [lmap iterm $loads {expr {[is_register [$iterm getInst]] ? $iterm : [continue]}}]
  if {[llength $registers] == [llength $loads] && [llength $registers] <= $leaf_gate_fanout} {
    $inst swapMaster $leaf_master
    place_at $inst {*}[centroid $registers] PLACED
    lappend leaf_gates $inst
  }
}
puts "Leaf gates: [llength $leaf_gates] drive their registers directly"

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
# ports drive their root gates directly. Flops and clock buffers are LVT, and
# the wires are estimated on M5, where clocks are routed.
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
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
clock_tree_synthesis -clk_nets [join $tree_nets] -buf_list $clock_buffers \
  -root_buf BUFx12_ASAP7_75t_L -sink_clustering_enable -repair_clock_nets
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $dont_use_cells
step_done clock_tree_synthesis
detailed_placement

# Clock balance
#
# The trees of different gates are built apart and arrive at different
# times. Every gate, register group and macro driver is an insertion point.
# Working down from the ports, each point is delayed by buffers until the
# latest sink below it meets the latest sink of the whole clock.
proc sinks_below {inst} {
  set sinks {}
  set insts [list $inst]
  for {set index 0} {$index < [llength $insts]} {incr index} {
    set net [output_net [lindex $insts $index]]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[is_register $load] || [[$load getMaster] isBlock]} {
        lappend sinks [sta_pin $iterm]
      } elseif {[regexp {^(BUF|INV|ICG)} [[$load getMaster] getName]]} {
        lappend insts $load
      }
    }
  }
  return $sinks
}

proc latest {pins} {
  set worst -1e30
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      error "no clock arrival at [get_full_name $pin]"
    }
    set worst [expr {max($worst, $arrival)}]
  }
  return $worst
}

proc report_clock_spread {title} {
  global block clock_ports
  puts "Clock arrivals $title, slow corner"
  foreach port $clock_ports {
    set registers {}
    set macros {}
    foreach inst [$block getInsts] {
      if {[is_register $inst] || [[$inst getMaster] isBlock]} {
        set pin [sta_pin [clock_pin $inst]]
        if {[get_property [lindex [get_property $pin clocks] 0] name] ne $port} {
          continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {[is_register $inst]} {
          lappend registers $arrival
        } else {
          lappend macros $arrival
        }
      }
    }
    set registers [lsort -real $registers]
    set macros [lsort -real $macros]
    puts [format "  %-8s registers %4d from %6.1f to %6.1f ps (skew %5.1f), macros %2d from %s to %s ps" \
      $port [llength $registers] [lindex $registers 0] [lindex $registers end] \
      [expr {[lindex $registers end] - [lindex $registers 0]}] [llength $macros] \
      [expr {[llength $macros] ? [format %.1f [lindex $macros 0]] : "-"}] \
      [expr {[llength $macros] ? [format %.1f [lindex $macros end]] : "-"}]]
  }
}

estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $sdc_file
# Sign-off holds scan_en constant in both modes, so its paths to the scan
# and gate enables are never timed for setup there. The flow leaves the port
# free so that shift paths get hold repair, and drops only its setup paths.
set_false_path -setup -from [get_ports scan_en]
report_clock_spread "before balancing"

# Insertion points of one clock, parents ahead of children
proc insertion_points {port} {
  global block group_drivers macro_drivers
  set points {}
  set level [lmap iterm [[[$block findBTerm $port] getNet] getITerms] \
    {expr {[$iterm isInputSignal] ? [list [$iterm getInst] {}] : [continue]}}]
  while {[llength $level] > 0} {
    set next {}
    foreach entry $level {
      lassign $entry inst parent
      if {[is_gate $inst] || [lsearch -exact $group_drivers $inst] >= 0 || \
          [lsearch -exact $macro_drivers $inst] >= 0} {
        lappend points [list $inst $parent]
        set parent $inst
      }
      set net [output_net $inst]
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV|ICG)} [[[$iterm getInst] getMaster] getName]]} {
          lappend next [list [$iterm getInst] $parent]
        }
      }
    }
    set level $next
  }
  return $points
}

# A pass delays each point by whole buffers without passing the target, on
# the arrivals of the last estimate. Buffers are counted low, and the next
# pass fills what is left once they are placed.
set delay_count 0
foreach port $clock_ports {
  set points [insertion_points $port]
  set target 0
  foreach point $points {
    set target [expr {max($target, [latest [sinks_below [lindex $point 0]]])}]
  }
  foreach pass {1 2 3 4} {
    set added [dict create {} 0.0]
    set inserted 0
    foreach point $points {
      lassign $point inst parent
      set above [dict get $added $parent]
      set gap [expr {$target - [latest [sinks_below $inst]] - $above}]
      set count [expr {max(0, int(floor($gap / $delay_step)))}]
      dict set added $inst [expr {$above + $count * $delay_step}]
      set input [expr {[is_gate $inst] ? [clock_pin $inst] : [$inst findITerm A]}]
      lassign [pin_location $input] x y
      for {set index 0} {$index < $count} {incr index} {
        insert_buffer -buffer_cell $delay_master -load_pins [sta_pin $input] \
          -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name clock_delay
      }
      incr inserted $count
    }
    detailed_placement
    estimate_parasitics -placement
    incr delay_count $inserted
    puts [format "Clock %s pass %d: %d delay buffers toward %.1f ps" $port $pass $inserted $target]
    if {$inserted == 0} {
      break
    }
  }
}
puts "Clock delay buffers: $delay_count"
report_clock_spread "after balancing"
step_done clock_balance

# Repair at both corners
#
# Setup first, then hold with a margin against the fast corner. Scan enable
# is free in this SDC, so the shift paths between neighbouring registers get
# hold repair too.
repair_design
repair_timing -setup -repair_tns 100
step_done repair_setup

# SRAM inputs need 50 ps of hold at every corner. The kit's delay cells are
# barred by the platform's list and are freed for hold repair only, where
# one of them replaces several buffers.
set delay_cells [get_lib_cells {*/HB*xp67_ASAP7_75t_L}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 10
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

write_db $results_dir/4_cts.odb
