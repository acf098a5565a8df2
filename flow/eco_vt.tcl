# Threshold swaps on a routed layout
#
# The LVT and SLVT cells of the library have the same outline and the same
# pins, so a swap between them changes neither placement nor wires, and the
# extracted parasitics stay valid. The ECO therefore tries swaps first, and
# places and reroutes only what they cannot mend.
#
# A setup miss swaps the LVT cells of the failing paths to SLVT, one path at
# a time, and keeps a swap only where no hold slack falls below zero. A hold
# miss swaps SLVT cells of the failing paths back to LVT where the setup
# slack through the cell allows it.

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

proc worst_slacks {} {
  list [worst_slack -max -corner slow] [worst_slack -min -corner fast]
}

proc swap_master {inst master_name} {
  # One library cell of the slow corner names the master for every corner.
  set lib_cell [lindex [get_lib_cells */$master_name] 0]
  replace_cell [get_cells [$inst getName]] $lib_cell
}

# Swaps the cells of the failing paths and keeps a swap only when the
# worst slack of the other check stays at or above its floor.
proc vt_swap_paths {check from to floor max_rounds} {
  set swapped 0
  set rejected [dict create]
  set other [expr {$check eq "max" ? "min" : "max"}]
  set corner [expr {$check eq "max" ? "slow" : "fast"}]
  set other_corner [expr {$check eq "max" ? "fast" : "slow"}]
  # A swap may not take the other check below the floor, nor below where it
  # already stands.
  set floor [expr {min($floor, [worst_slack -$other -corner $other_corner])}]
  for {set round 0} {$round < $max_rounds} {incr round} {
    set paths [find_timing_paths -path_delay $check -corner $corner \
      -group_path_count 50 -endpoint_path_count 1 -slack_max 0.0]
    if {[llength $paths] == 0} {
      break
    }
    # The paths are read out before any swap, since a swap invalidates them.
    set candidates {}
    foreach path $paths {
      foreach inst [path_data_cells $path] {
        if {[lsearch -exact $candidates $inst] < 0} {
          lappend candidates $inst
        }
      }
    }
    set progress 0
    foreach inst $candidates {
      set master [[$inst getMaster] getName]
      set twin [vt_twin $master $from $to]
      if {$twin eq "" || [dict exists $rejected [$inst getName]]} {
        continue
      }
      swap_master $inst $twin
      if {[worst_slack -$other -corner $other_corner] < $floor} {
        swap_master $inst $master
        dict set rejected [$inst getName] 1
        continue
      }
      incr swapped
      incr progress
    }
    if {$progress == 0} {
      break
    }
  }
  puts [format "Threshold swaps for %s: %d cells %s to %s, %d refused" \
    [expr {$check eq "max" ? "setup" : "hold"}] $swapped $from $to [dict size $rejected]]
  return $swapped
}
