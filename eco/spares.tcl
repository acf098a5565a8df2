# Spare cells for metal-only changes
#
# Groups of spare gates sit among the logic of each region, so that a later
# change can be made in the metal layers alone. A group holds what a
# one-flop fix needs: the flop, an enable or select in front of it (AO22
# with an inverter, since the kit has no two-input mux), two or three
# gates of condition logic, an XOR for a compare or count, a buffer for
# distance, and both constants. Regions add the gates that their own logic
# uses most. Gate inputs are tied to the group's TIELO. Gates become
# dont_touch once placed (the detailed placer does not move a dont_touch
# cell), so no repair removes them; the flops stay free, because a
# dont_touch flop stops the clock tree builder. Each spare flop is clocked from its nearest
# register, which sits behind a clock gate; its scan input and enable are
# tied low too, and it stays outside the scan chains (eco/chains.tcl).

set spare_common {
  SDFHx1 1 INVx2 2 BUFx2 1 NAND2x1 2 NOR2x1 2 AOI21x1 1 OAI21x1 1
  AO22x1 1 XOR2x1 1 TIEHIx1 1
}

# Region, its registers, groups, and the gates it adds
set spare_regions {
  ingress {u_ingress.*} 2 {}
  modify {u_modify.*} 3 {XOR2x1 1 MAJx2 1}
  publisher {u_publisher.* u_record_fifo.*} 5 {AO22x1 1 AOI22x1 1}
  recenter_pool {u_sequencer.* u_pool.* u_series_state.*} 6 {NOR2x1 1 AOI22x1 1}
  bank0 {{bank\[0\].*}} 3 {AOI22x1 1 OAI22x1 1}
  bank1 {{bank\[1\].*}} 3 {AOI22x1 1 OAI22x1 1}
  bank2 {{bank\[2\].*}} 3 {AOI22x1 1 OAI22x1 1}
  bank3 {{bank\[3\].*}} 3 {AOI22x1 1 OAI22x1 1}
  register_port {u_reg_core.* u_reg_port.*} 2 {AO22x1 1}
}

proc region_registers {patterns} {
  set registers {}
  foreach key [dict keys $::layout_registers] {
    if {![dict exists $::base_cells [[dict get $::layout_registers $key] getName]]} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $key]} {
        lappend registers [dict get $::layout_registers $key]
        break
      }
    }
  }
  return $registers
}

# Group sites
#
# The region's registers are split into clusters by a few rounds of
# k-means, and each cluster's centre is a group site.
proc cluster_sites {registers count} {
  set points [lmap inst $registers {$inst getLocation}]
  set points [lsort -integer -index 1 [lsort -integer -index 0 $points]]
  set centres {}
  for {set index 0} {$index < $count} {incr index} {
    lappend centres [lindex $points [expr {($index * [llength $points] + [llength $points] / 2) / $count}]]
  }
  for {set round 0} {$round < 10} {incr round} {
    set sums [lrepeat $count {0 0 0}]
    foreach point $points {
      lassign $point x y
      set best 0
      set best_distance inf
      set index 0
      foreach centre $centres {
        lassign $centre cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      lassign [lindex $sums $best] sx sy n
      lset sums $best [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$n + 1}]]
    }
    set index 0
    foreach sum $sums {
      lassign $sum sx sy n
      if {$n > 0} {
        lset centres $index [list [expr {$sx / $n}] [expr {$sy / $n}]]
      }
      incr index
    }
  }
  return $centres
}

set spare_map [open $results_dir/spare_map.txt w]
puts $spare_map "# Spare cells of release 1.1: group, region, site (um), then kind and count"
set ::spare_flops {}
set ::spare_gates {}
set spare_cells 0
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach {region patterns groups extra} $spare_regions {
  set registers [region_registers $patterns]
  if {[llength $registers] < $groups} {
    error "region $region has [llength $registers] registers for $groups spare groups"
  }
  set mix [dict create]
  foreach {kind count} [concat $spare_common $extra] {
    dict incr mix $kind $count
  }
  set group 0
  foreach site [cluster_sites $registers $groups] {
    lassign $site x y
    set name spare_${region}_$group
    set tie [add_cell TIELOx1_ASAP7_75t_L ${name}_tie]
    set tie_net [new_net ${name}_tie_low]
    [$tie findITerm L] connect $tie_net
    set cells [list $tie]
    dict for {kind count} $mix {
      for {set index 0} {$index < $count} {incr index} {
        set inst [add_cell ${kind}_ASAP7_75t_L ${name}_[string tolower $kind]_$index]
        foreach iterm [$inst getITerms] {
          set pin [[$iterm getMTerm] getName]
          if {[$iterm isInputSignal] && $pin ni {CLK SE SI}} {
            $iterm connect $tie_net
          }
        }
        if {$kind eq "SDFHx1"} {
          lappend ::spare_flops [list $inst $region]
        }
        lappend cells $inst
      }
    }
    set position 0
    foreach inst $cells {
      $inst setLocation [expr {$x + ($position % 4) * $dbu}] [expr {$y + ($position / 4) * $row_height}]
      $inst setPlacementStatus PLACED
      if {![is_flop $inst]} {
        lappend ::spare_gates $inst
      }
      incr position
    }
    incr spare_cells [llength $cells]
    puts $spare_map "group $name $region [format {%.1f %.1f} [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] [concat TIELOx1 1 $mix]"
    incr group
  }
}

# Revision constants
#
# Each REVISION bit is driven by its own tie cell. A tie of the other value
# stands beside it, so that a metal-only change can flip the bit.
set revision_spares 0
foreach inst $::added_cells {
  if {![is_tie $inst] || [string match spare_* [plain_name $inst]] || [string match eco_cell_* [plain_name $inst]]} {
    continue
  }
  set other [expr {[string match TIEHI* [[$inst getMaster] getName]] ? "TIELOx1" : "TIEHIx1"}]
  set spare [add_cell ${other}_ASAP7_75t_L spare_revision_$revision_spares]
  set ::revision_pairs([plain_name $spare]) $inst
  lappend ::spare_gates $spare
  incr revision_spares
  incr spare_cells
  puts $spare_map "revision [plain_name $spare] $other beside [plain_name $inst]"
}
close $spare_map
puts "Spares: $spare_cells cells in [expr {[llength $::spare_flops]}] groups, $revision_spares beside the revision ties"
