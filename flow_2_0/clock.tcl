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

# get_pins matches a pattern against every instance, so the exact lookup is
# used in the loops over the tree.
proc sta_pin {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    set pin [get_pins $name]
  }
  return $pin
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
# Every gate and buffer of the tree can be delayed on its own, down to the
# leaf drivers, so that a late branch inside a built subtree does not hold
# its early neighbours back. Delay buffers and hold padding are no points.
proc is_insertion_point {inst} {
  expr {[is_clock_cell $inst] && ![regexp {^(clock_delay|port_hold)} [$inst getName]]}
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

# Latest sink arrival below every tree cell of one clock, in one walk
proc latest_below {port} {
  set block [ord::get_db_block]
  set order {}
  set children [dict create]
  set own [dict create]
  set frontier [list [[$block findBTerm $port] getNet]]
  set drivers [list {}]
  while {[llength $frontier] > 0} {
    set next {}
    set next_drivers {}
    foreach net $frontier driver $drivers {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        if {[is_register $load] || [[$load getMaster] isBlock]} {
          set arrival [get_property [sta_pin $iterm] arrival_max_rise]
          if {![string is double -strict $arrival]} {
            error "no clock arrival at [$load getName]"
          }
          if {$driver ne {}} {
            dict set own $driver [expr {max([dict get $own $driver], $arrival)}]
          }
        } elseif {[is_clock_cell $load]} {
          lappend order $load
          dict set own $load -1e30
          dict lappend children $driver $load
          set output [output_net $load]
          if {$output ne "NULL"} {
            lappend next $output
            lappend next_drivers $load
          }
        }
      }
    }
    set frontier $next
    set drivers $next_drivers
  }
  set latest [dict create]
  foreach inst [lreverse $order] {
    set value [dict get $own $inst]
    if {[dict exists $children $inst]} {
      foreach child [dict get $children $inst] {
        set value [expr {max($value, [dict get $latest $child])}]
      }
    }
    dict set latest $inst $value
  }
  return $latest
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

# Delay buffer ahead of a clock input
#
# The buffer is made in the database. The resizer's insert_buffer would
# re-estimate the parasitics and rebuild the clock network after every
# buffer, which takes minutes for a thousand of them.
proc insert_clock_delay {input master_name} {
  set block [ord::get_db_block]
  set name clock_delay_[incr ::clock_delay_count]
  while {[$block findInst $name] ne "NULL"} {
    set name clock_delay_[incr ::clock_delay_count]
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  set source [$input getNet]
  $input disconnect
  $input connect $net
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  lassign [pin_location $input] x y
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}
set ::clock_delay_count 0

proc remove_clock_delay {buffer} {
  set source [[$buffer findITerm A] getNet]
  set net [[$buffer findITerm Y] getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm getInst] eq $buffer ? [continue] : $iterm}}]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $source
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
}

# Shortening the latest branches
#
# Delay buffers of an earlier balance, on placement estimates, can sit above
# the latest sinks once the wires are routed, and the balance would then
# delay every other branch to them. Each round removes the delay buffers
# above the sinks within a few picoseconds of the latest, until the latest
# sink has none above it; the balance that follows starts from that target.
proc trim_clock_delays {port margin rounds} {
  set removed 0
  for {set round 1} {$round <= $rounds} {incr round} {
    begin_clock_edit
    set below [latest_below $port]
    set latest [tcl::mathfunc::max {*}[dict values $below]]
    set late {}
    dict for {inst arrival} $below {
      if {[string match clock_delay* [$inst getName]] && $arrival >= $latest - $margin} {
        lappend late $inst
      }
    }
    puts [format "Clock %s trim round %d: latest %.1f ps, %d delay buffers above it" \
      $port $round $latest [llength $late]]
    if {[llength $late] == 0} {
      break
    }
    foreach inst $late {
      remove_clock_delay $inst
      incr removed
    }
    update_clock_parasitics
  }
  puts "Clock $port: $removed delay buffers removed above the latest sinks"
  return $removed
}

# Leaf drivers of a clock: tree cells whose loads are all sinks
proc leaf_drivers {port} {
  set leaves {}
  foreach point [insertion_points $port] {
    set inst [lindex $point 0]
    set net [output_net $inst]
    if {$net eq "NULL"} {
      continue
    }
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set others [lmap iterm $loads \
      {expr {[is_register [$iterm getInst]] || [[[$iterm getInst] getMaster] isBlock] ? [continue] : $iterm}}]
    if {[llength $loads] > 0 && [llength $others] == 0 && [leaf_family [[$inst getMaster] getName]] ne {}} {
      lappend leaves [list $inst [lmap iterm $loads {sta_pin $iterm}]]
    }
  }
  return $leaves
}

# Clock balance
#
# The leaf drivers start at full strength, which shortens the latest
# branches, and the latest sink of the clock sets the target. Each point is
# then delayed by whole buffers, working down from the port, until the
# latest sink below it meets the target. A pass counts buffers low, and the
# next one fills what is left once they are placed. Last, each leaf driver
# takes the weakest size that keeps its sinks within the target and the
# slew cap, which gives steps finer than a buffer.
proc balance_clock {port step_master step passes sink_slew_cap} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  begin_clock_edit
  set leaves [leaf_drivers $port]
  puts "Clock $port: [llength $leaves] leaf drivers"
  foreach leaf $leaves {
    set inst [lindex $leaf 0]
    $inst swapMaster [[ord::get_db] findMaster [lindex [leaf_family [[$inst getMaster] getName]] 0]]
  }
  detailed_placement
  update_clock_parasitics

  set points [insertion_points $port]
  set target [tcl::mathfunc::max {*}[dict values [latest_below $port]]]
  if {$target < 0} {
    error "no sink arrival found below $port"
  }
  puts [format "Clock %s: %d insertion points, %d leaf drivers at full strength, target %.1f ps" \
    $port [llength $points] [llength $leaves] $target]
  set total 0
  for {set pass 1} {$pass <= $passes} {incr pass} {
    # Counts come from one timing state, and the buffers go in after, since
    # each insertion would otherwise retime the clock below it.
    begin_clock_edit
    set below [latest_below $port]
    set added [dict create {} 0.0]
    set counts {}
    foreach point $points {
      lassign $point inst parent
      set above [dict get $added $parent]
      set gap [expr {$target - [dict get $below $inst] - $above}]
      if {[dict get $below $inst] < 0} {
        set gap 0
      }
      set count [expr {max(0, int(floor($gap / $step)))}]
      dict set added $inst [expr {$above + $count * $step}]
      if {$count > 0} {
        lappend counts $inst $count
      }
    }
    set inserted 0
    foreach {inst count} $counts {
      set input [expr {[is_gate $inst] ? [clock_pin $inst] : [$inst findITerm A]}]
      for {set index 0} {$index < $count} {incr index} {
        insert_clock_delay $input $step_master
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
  begin_clock_edit
  set resized 0
  foreach leaf $leaves {
    lassign $leaf inst sinks
    set family [lmap name [leaf_family [[$inst getMaster] getName]] {[ord::get_db] findMaster $name}]
    set best [lindex $family 0]
    foreach master $family {
      $inst swapMaster $master
      set slew 0.0
      foreach pin $sinks {
        set slew [expr {max($slew, [get_property $pin slew_max])}]
      }
      if {[latest $sinks] > $target || $slew > $sink_slew_cap} {
        break
      }
      set best $master
    }
    $inst swapMaster $best
    if {$best ne [lindex $family 0]} {
      incr resized
    }
  }
  detailed_placement
  update_clock_parasitics

  # Rerouted leaf nets move some arrivals by a few picoseconds, so leaves
  # that now pass the target step back toward full strength.
  begin_clock_edit
  set restored 0
  foreach leaf $leaves {
    lassign $leaf inst sinks
    if {[latest $sinks] <= $target} {
      continue
    }
    set family [lmap name [leaf_family [[$inst getMaster] getName]] {[ord::get_db] findMaster $name}]
    set position [lsearch -exact $family [$inst getMaster]]
    while {$position > 0 && [latest $sinks] > $target} {
      $inst swapMaster [lindex $family [incr position -1]]
    }
    incr restored
  }
  detailed_placement
  update_clock_parasitics
  puts "Clock $port: $restored leaf drivers stepped back toward full strength"
  puts [format "Clock %s: %d delay buffers toward %.1f ps, %d of %d leaf drivers sized down" \
    $port $total $target $resized [llength $leaves]]
  return $total
}

# Leaf driver sizes, strongest first, in the threshold flavour of the driver
proc leaf_family {name} {
  if {![regexp {^(\w+?)_(ASAP7_75t_\w+)$} $name -> cell suffix]} {
    return {}
  }
  foreach family {
    {ICGx8DC ICGx6p67DC ICGx5p33DC ICGx4DC ICGx3 ICGx2}
    {BUFx12 BUFx10 BUFx8 BUFx6f BUFx5 BUFx4f BUFx4 BUFx3 BUFx2}
  } {
    if {[lsearch -exact $family $cell] >= 0} {
      return [lmap cell $family {expr {"${cell}_$suffix"}}]
    }
  }
  return {}
}

# Port hold padding
#
# Port paths are held against the mean clock arrival, and extraction moves
# both that mean and the capturing register, so the flow keeps a larger hold
# margin on them than on paths inside the block. A delay cell goes in front
# of each endpoint whose hold slack from an input is under the margin. At
# 1128.4 ps the cells must not sit on the port's own net: three there put
# 69 ps on rec_ready's setup path to the record FIFO's 256 output registers,
# whose hold needed none of it.
#
# The cells are made in the database, as the clock delays are. The
# resizer's insert_buffer stops on a floating-point exception when it gives
# one load pin a cell with global-route parasitics, and estimating placement
# parasitics in their place left the global router unable to take the
# following incremental update.
proc insert_hold_cell {endpoint master_name} {
  set block [ord::get_db_block]
  set name port_hold_[incr ::port_hold_count]
  while {[$block findInst $name] ne "NULL"} {
    set name port_hold_[incr ::port_hold_count]
  }
  set iterm [sta::sta_to_db_pin $endpoint]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set net [odb::dbNet_create $block ${name}_net]
  set source [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  [$cell findITerm A] connect $source
  [$cell findITerm Y] connect $net
  lassign [pin_location $iterm] x y
  $cell setLocation [expr {int($x)}] [expr {int($y)}]
  $cell setPlacementStatus PLACED
  return $cell
}
set ::port_hold_count 0

# The padding is a margin on top of the general hold repair, so it goes
# only where setup can spare it: an endpoint with under 180 ps of setup
# slack gets no cell and keeps the general repair's hold margin. In run 18
# the tree stage put four cells on u_record_fifo.out_data[223] while it had
# 159 ps, and at global route its setup path from the publisher's anchor
# missed by 30 ps, while every other endpoint had 39 ps to spare. A floor of
# 60 ps, judged at global route only, left the tree stage's cells in place.
set ::port_hold_setup_floor 180.0

proc pad_port_hold {ports margin cell limit} {
  set padded 0
  set skipped 0
  foreach port $ports {
    for {set round 0} {$round < $limit} {incr round} {
      set endpoints {}
      foreach path [find_timing_paths -from $port -path_delay min -group_path_count 10000 \
          -endpoint_path_count 1 -slack_max $margin] {
        set slack [get_property $path slack]
        if {![string is double -strict $slack] || $slack >= $margin} {
          continue
        }
        lappend endpoints [get_property $path endpoint]
      }
      if {[llength $endpoints] == 0} {
        break
      }
      set padded_before $padded
      foreach endpoint $endpoints {
        set setup [get_property [lindex [find_timing_paths -to $endpoint -path_delay max] 0] slack]
        if {[string is double -strict $setup] && $setup < $::port_hold_setup_floor} {
          incr skipped
          continue
        }
        insert_hold_cell $endpoint $cell
        incr padded
      }
      if {$padded == $padded_before} {
        break
      }
    }
  }
  puts "Port hold padding: $padded delay cells below $margin ps, $skipped endpoints left under\
    $::port_hold_setup_floor ps of setup"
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
