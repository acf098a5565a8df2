# Threshold swaps on a routed layout
#
# The LVT and SLVT cells of the library have the same outline and the same
# pins, so a swap between them changes neither placement nor wires, and the
# extracted parasitics stay valid. The ECO therefore tries swaps first, and
# places and reroutes only what they cannot mend.
#
# A setup miss swaps the LVT cells of the failing paths to SLVT, and a hold
# miss swaps the SLVT cells of the failing paths, and the clock driver of
# their launching register, to LVT. A swap is kept only if the total
# negative slack of its check improves and the worst slack of the other
# check stays at or above zero (or where it already stood).

proc vt_twin {master_name from to} {
  if {![string match "*_ASAP7_75t_$from" $master_name]} {
    return ""
  }
  set twin [string range $master_name 0 end-[string length $from]]$to
  if {[[ord::get_db] findMaster $twin] eq "NULL"} {
    return ""
  }
  return $twin
}

# Cells on the data part of a path: no clock cell, each instance once.
proc path_data_cells {path} {
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_clock]} {
      continue
    }
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {$inst eq "NULL" || [lsearch -exact $cells $inst] >= 0} {
      continue
    }
    lappend cells $inst
  }
  return $cells
}

# The clock cells above a path's launching register, leaf first. A later
# launch mends a hold miss; it also delays the capture of the other
# registers below the cell, which the total slack check below weighs. A cell
# that the capture clock shares changes nothing and is refused.
proc clock_input {inst} {
  set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}}]
  foreach iterm $inputs {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return $iterm
    }
  }
  if {[llength $inputs] == 1} {
    return [lindex $inputs 0]
  }
  return ""
}

proc launch_clock_cells {path} {
  set start [sta::sta_to_db_pin [get_property $path startpoint]]
  if {$start eq "NULL"} {
    return {}
  }
  set cells {}
  set iterm [clock_input [$start getInst]]
  while {$iterm ne "" && [llength $cells] < 16} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    lappend cells $inst
    set iterm [clock_input $inst]
  }
  return $cells
}

proc worst_slacks {} {
  list [worst_slack -max -corner slow] [worst_slack -min -corner fast]
}

proc swap_master {inst master_name} {
  # One library cell of the slow corner names the master for every corner.
  set lib_cell [lindex [get_lib_cells */$master_name] 0]
  replace_cell [get_cells [$inst getName]] $lib_cell
}

# The shortfall of a check against a target: the sum of (slack - target)
# over the endpoints below the target, in ps (zero when all meet it).
proc shortfall {check corner target} {
  set sum 0.0
  foreach path [find_timing_paths -path_delay $check -corner $corner \
      -group_path_count 500 -endpoint_path_count 1 -slack_max $target] {
    set sum [expr {$sum + [get_property $path slack] - $target}]
  }
  return $sum
}

# Swaps the cells of the paths below the target slack of a check. A swap
# stays only if it shrinks the check's shortfall and the worst slack of the
# other check stays at or above the floor (or where it already stood).
proc vt_swap_paths {check from to target floor max_rounds} {
  set swapped 0
  set refused 0
  set other [expr {$check eq "max" ? "min" : "max"}]
  set corner [expr {$check eq "max" ? "slow" : "fast"}]
  set other_corner [expr {$check eq "max" ? "fast" : "slow"}]
  set floor [expr {min($floor, [worst_slack -$other -corner $other_corner])}]
  for {set round 0} {$round < $max_rounds} {incr round} {
    set paths [find_timing_paths -path_delay $check -corner $corner \
      -group_path_count 50 -endpoint_path_count 1 -slack_max $target]
    if {[llength $paths] == 0} {
      break
    }
    # The paths are read out before any swap, since a swap invalidates them.
    set candidates {}
    foreach path $paths {
      set cells [path_data_cells $path]
      if {$check eq "min"} {
        lappend cells {*}[launch_clock_cells $path]
      }
      foreach inst $cells {
        if {[lsearch -exact $candidates $inst] < 0} {
          lappend candidates $inst
        }
      }
    }
    set progress 0
    foreach inst $candidates {
      set master [[$inst getMaster] getName]
      set twin [vt_twin $master $from $to]
      if {$twin eq ""} {
        continue
      }
      set before [shortfall $check $corner $target]
      if {$before == 0.0} {
        break
      }
      swap_master $inst $twin
      if {[worst_slack -$other -corner $other_corner] < $floor
          || [shortfall $check $corner $target] <= $before + 0.01} {
        swap_master $inst $master
        incr refused
        continue
      }
      incr swapped
      incr progress
    }
    if {$progress == 0} {
      break
    }
  }
  puts [format "Threshold swaps for %s: %d cells %s to %s, %d tries refused; worst %.1f ps against a target of %.1f ps" \
    [expr {$check eq "max" ? "setup" : "hold"}] $swapped $from $to $refused \
    [worst_slack -$check -corner $corner] $target]
  return $swapped
}

# Drivers of nets over the slew limit: an SLVT driver gives a faster edge on
# the same wires. A swap stays only if the net's worst slew falls and setup
# and hold stay at or above the floor (or where they already stood).
proc net_worst_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set worst [expr {max($worst, [get_property [sta_pin $iterm] slew_max])}]
    }
  }
  return $worst
}

proc vt_swap_slew {floor} {
  set count [sta::max_slew_violation_count]
  if {$count == 0} {
    puts "Threshold swaps for slew: no pin over its limit"
    return 0
  }
  set limit [sta::max_slew_check_limit]
  set setup_floor [expr {min($floor, [worst_slack -max -corner slow])}]
  set hold_floor [expr {min($floor, [worst_slack -min -corner fast])}]
  set swapped 0
  set refused 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set before [net_worst_slew $net]
    if {$before <= $limit} {
      continue
    }
    set inst [[$net getFirstOutput] getInst]
    set master [[$inst getMaster] getName]
    set twin [vt_twin $master L SL]
    if {$twin eq ""} {
      incr refused
      continue
    }
    swap_master $inst $twin
    if {[net_worst_slew $net] >= $before || [worst_slack -max -corner slow] < $setup_floor
        || [worst_slack -min -corner fast] < $hold_floor} {
      swap_master $inst $master
      incr refused
      continue
    }
    incr swapped
  }
  puts [format "Threshold swaps for slew: %d drivers L to SL, %d refused; %d pins over the limit before, %d after" \
    $swapped $refused $count [sta::max_slew_violation_count]]
  return $swapped
}
