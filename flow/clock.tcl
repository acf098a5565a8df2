# Clock network helpers shared by the tree and routing stages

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

proc is_clock_cell {inst} {
  regexp {^(BUF|INV|ICG|HB)} [[$inst getMaster] getName]
}

# Insertion points
#
# Gates, register groups, macro drivers and leaf buffers can each be
# delayed on their own. They are found by their names, so that the routing
# stage finds the same points as the tree stage.
proc is_insertion_point {inst} {
  expr {[is_gate $inst] || [regexp {(_registers|_clock|_leaf_[0-9]+)$} [$inst getName]]}
}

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
      } elseif {[is_clock_cell $load]} {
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
  set block [ord::get_db_block]
  puts "Clock arrivals $title, slow corner"
  foreach port $::clock_ports {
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

# Insertion points of one clock, parents ahead of children
proc insertion_points {port} {
  set block [ord::get_db_block]
  set points {}
  set level [lmap iterm [[[$block findBTerm $port] getNet] getITerms] \
    {expr {[$iterm isInputSignal] ? [list [$iterm getInst] {}] : [continue]}}]
  while {[llength $level] > 0} {
    set next {}
    foreach entry $level {
      lassign $entry inst parent
      if {[is_insertion_point $inst]} {
        lappend points [list $inst $parent]
        set parent $inst
      }
      set net [output_net $inst]
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [is_clock_cell [$iterm getInst]]} {
          lappend next [list [$iterm getInst] $parent]
        }
      }
    }
    set level $next
  }
  return $points
}

# Clock balance
#
# Each point is delayed by whole buffers, working down from the port, until
# the latest sink below it meets the target. A pass counts buffers low, and
# the next one fills what is left once they are placed. Drivers that clock
# registers alone are then sized down where their sinks are still early,
# which gives steps finer than a buffer. The sink slew stays under the cap.
proc balance_clock {port target step_master step passes sink_slew_cap} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set points [insertion_points $port]
  set total 0
  foreach pass [lsort -integer [lrange {1 2 3 4 5 6} 0 [expr {$passes - 1}]]] {
    set added [dict create {} 0.0]
    set inserted 0
    foreach point $points {
      lassign $point inst parent
      set above [dict get $added $parent]
      set gap [expr {$target - [latest [sinks_below $inst]] - $above}]
      set count [expr {max(0, int(floor($gap / $step)))}]
      dict set added $inst [expr {$above + $count * $step}]
      set input [expr {[is_gate $inst] ? [clock_pin $inst] : [$inst findITerm A]}]
      lassign [pin_location $input] x y
      for {set index 0} {$index < $count} {incr index} {
        insert_buffer -buffer_cell $step_master -load_pins [sta_pin $input] \
          -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name clock_delay
      }
      incr inserted $count
    }
    detailed_placement
    update_clock_parasitics
    incr total $inserted
    puts [format "Clock %s pass %d: %d delay buffers toward %.1f ps" $port $pass $inserted $target]
    if {$inserted == 0} {
      break
    }
  }

  # Fine steps on the leaf drivers
  set resized 0
  foreach point $points {
    set inst [lindex $point 0]
    set net [output_net $inst]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] == 0 || [llength [lmap iterm $loads \
        {expr {[is_register [$iterm getInst]] ? [continue] : $iterm}}]] > 0} {
      continue
    }
    set sinks [lmap iterm $loads {sta_pin $iterm}]
    set family [leaf_family [[$inst getMaster] getName]]
    if {$family eq {}} {
      continue
    }
    set best [$inst getMaster]
    foreach name $family {
      set master [[ord::get_db] findMaster $name]
      if {$master eq "NULL"} {
        continue
      }
      $inst swapMaster $master
      set arrival [latest $sinks]
      set slew 0.0
      foreach pin $sinks {
        set slew [expr {max($slew, [get_property $pin slew_max])}]
      }
      if {$arrival <= $target && $slew <= $sink_slew_cap} {
        set best $master
      } else {
        break
      }
    }
    if {[$inst getMaster] ne $best} {
      $inst swapMaster $best
    }
    if {[$best getName] ne [lindex $family 0]} {
      incr resized
    }
  }
  detailed_placement
  update_clock_parasitics
  puts [format "Clock %s: %d delay buffers, %d leaf drivers sized down" $port $total $resized]
  return $total
}

# Leaf driver sizes, strongest first, in the threshold flavour of the driver
proc leaf_family {name} {
  if {![regexp {^(\w+?)_(ASAP7_75t_\w+)$} $name -> cell suffix]} {
    return {}
  }
  foreach family {
    {ICGx8DC ICGx6p67DC ICGx5p33DC ICGx4DC ICGx3 ICGx2}
    {BUFx12 BUFx10 BUFx8 BUFx6f BUFx5 BUFx4f BUFx3 BUFx2}
  } {
    set first [lsearch -exact $family $cell]
    if {$first >= 0} {
      return [lmap cell [lrange $family $first end] {expr {"${cell}_$suffix"}}]
    }
  }
  return {}
}

# Port hold padding
#
# Port paths are held against the mean clock arrival, and extraction moves
# both that mean and the capturing register, so the flow keeps a larger hold
# margin on them than on paths inside the block. Delay cells go in front of
# every load of an input whose hold slack is under the margin.
proc pad_port_hold {ports margin cell limit} {
  set block [ord::get_db_block]
  set padded 0
  foreach port $ports {
    set name [get_full_name $port]
    for {set round 0} {$round < $limit} {incr round} {
      set paths [find_timing_paths -from $port -path_delay min -group_path_count 1]
      if {[llength $paths] == 0} {
        break
      }
      set slack [get_property [lindex $paths 0] slack]
      if {![string is double -strict $slack] || $slack >= $margin} {
        break
      }
      set net [[$block findBTerm $name] getNet]
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [sta_pin $iterm] : [continue]}}]
      insert_buffer -buffer_cell $cell -load_pins $loads -buffer_name port_hold -net_name port_hold_net
      incr padded
    }
  }
  puts "Port hold padding: $padded delay cells below $margin ps"
  return $padded
}

# Clock path of the latest register, stage by stage
proc report_latest_clock_path {port} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set worst {}
  set worst_arrival -1e30
  foreach inst [$block getInsts] {
    if {![is_register $inst]} {
      continue
    }
    set pin [sta_pin [clock_pin $inst]]
    if {[get_property [lindex [get_property $pin clocks] 0] name] ne $port} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival > $worst_arrival} {
      set worst_arrival $arrival
      set worst [clock_pin $inst]
    }
  }
  puts [format "Latest %s register %s at %.1f ps" $port [[$worst getInst] getName] $worst_arrival]
  set iterm $worst
  while {1} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    lassign [pin_location $driver] x y
    puts [format "  %8.1f ps  slew %5.1f  %-24s %-40s (%.1f, %.1f) fanout %d" \
      [get_property [sta_pin $driver] arrival_max_rise] [get_property [sta_pin $driver] slew_max] \
      [[$inst getMaster] getName] [$inst getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
      [expr {[llength [[$driver getNet] getITerms]] - 1}]]
    set iterm [expr {[is_gate $inst] ? [clock_pin $inst] : [$inst findITerm A]}]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      break
    }
  }
}
