source [file join [file dirname [info script]] common.tcl]

read_liberty_files
read_db $results_dir/4_cts.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $sdc_file
set_false_path -setup -from [get_ports scan_en]
set_flow_parasitics

proc plain_name {object} {
  string map {\\ {}} [$object getName]
}

proc is_register {inst} {
  set master [$inst getMaster]
  expr {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"}
}

proc report_spare_timing {title} {
  estimate_parasitics -placement
  puts "Timing $title, slow corner"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
}

report_spare_timing "before the spare cells"

# Cells and registers of the scanned block
set existing_cells [$block getInsts]
set placed_cells 0
set registers {}
foreach inst $existing_cells {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr placed_cells
  if {[is_register $inst]} {
    lappend registers [list [plain_name $inst] $inst]
  }
}

set added_cells {}
proc add_cell {master_name name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name in the libraries"
  }
  set inst [odb::dbInst_create $::block $master $name]
  if {$inst eq "NULL"} {
    error "cannot create $name"
  }
  lappend ::added_cells $inst
  return $inst
}

# Spare groups
#
# The kinds and the mix are release 1.1's. A group holds what a one-flop
# fix needs, and each region adds the gates that its own logic uses most.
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

# A pattern that matches no register means that a unit was renamed or lost
# in synthesis, and its groups would go to the wrong place.
proc region_registers {region patterns} {
  set found {}
  foreach pattern $patterns {
    set count 0
    foreach entry $::registers {
      lassign $entry name inst
      if {[string match $pattern $name]} {
        lappend found $inst
        incr count
      }
    }
    if {$count == 0} {
      error "no register of region $region matches $pattern"
    }
  }
  return $found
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

# Group cells
#
# Every input but the clock is tied to the group's TIELO. Each cell starts
# at the site, four to a row, and the detailed placer legalizes it below.
set map_lines {}
set spare_flops {}
set spare_gates {}
set targets [dict create]
set group_count 0
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach {region patterns groups extra} $spare_regions {
  set members [region_registers $region $patterns]
  if {[llength $members] < $groups} {
    error "region $region has [llength $members] registers for $groups spare groups"
  }
  set mix [dict create]
  foreach {kind count} [concat $spare_common $extra] {
    dict incr mix $kind $count
  }
  set group 0
  foreach site [cluster_sites $members $groups] {
    lassign $site x y
    set name spare_${region}_$group
    set tie [add_cell TIELOx1_ASAP7_75t_L ${name}_tie]
    set tie_net [odb::dbNet_create $block ${name}_tie_low]
    [$tie findITerm L] connect $tie_net
    set cells [list $tie]
    dict for {kind count} $mix {
      for {set index 0} {$index < $count} {incr index} {
        set inst [add_cell ${kind}_ASAP7_75t_L ${name}_[string tolower $kind]_$index]
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
            $iterm connect $tie_net
          }
        }
        if {[is_register $inst]} {
          lappend spare_flops [list $inst $members]
        }
        lappend cells $inst
      }
    }
    set position 0
    foreach inst $cells {
      set target [list [expr {$x + ($position % 4) * $dbu}] [expr {$y + ($position / 4) * $row_height}]]
      $inst setLocation {*}$target
      $inst setPlacementStatus PLACED
      dict set targets $inst $target
      if {![is_register $inst]} {
        lappend spare_gates $inst
      }
      incr position
    }
    lappend map_lines "group $name $region [format {%.1f %.1f} [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] [concat TIELOx1 1 $mix]"
    incr group
    incr group_count
  }
}

# Revision constants
#
# Synthesis keeps one tie cell for each REVISION bit of the register core.
# A tie of the other value stands beside each, so that a metal-only change
# can flip the bit.
set revision_bits 8
set revision_ties {}
foreach inst $existing_cells {
  if {[string match TIE* [[$inst getMaster] getName]] && [string match {u_reg_core.*.u_tie.*} [plain_name $inst]]} {
    lappend revision_ties [list [plain_name $inst] $inst]
  }
}
if {[llength $revision_ties] != $revision_bits} {
  error "found [llength $revision_ties] revision tie cells, expected $revision_bits"
}
set revision_spares 0
foreach entry [lsort -dictionary -index 0 $revision_ties] {
  set inst [lindex $entry 1]
  set other [expr {[string match TIEHI* [[$inst getMaster] getName]] ? "TIELOx1" : "TIEHIx1"}]
  set spare [add_cell ${other}_ASAP7_75t_L spare_revision_$revision_spares]
  $spare setLocation {*}[$inst getLocation]
  $spare setPlacementStatus PLACED
  dict set targets $spare [$inst getLocation]
  lappend spare_gates $spare
  lappend map_lines "revision [plain_name $spare] $other beside [plain_name $inst]"
  incr revision_spares
}

# Spare flop clocks
#
# A spare flop takes the clock net of the nearest register of its region,
# here still the ideal or gated net, so the tree builder treats it as one
# more sink of that branch. Its scan input and enable are tied low with its
# data input, and its output stays open.
proc nearest {inst candidates} {
  lassign [$inst getLocation] x y
  set best ""
  set best_distance inf
  foreach candidate $candidates {
    lassign [$candidate getLocation] cx cy
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  return $best
}

foreach entry $spare_flops {
  lassign $entry flop members
  set neighbour [nearest $flop $members]
  set clock_net [[$neighbour findITerm CLK] getNet]
  if {$clock_net eq "NULL"} {
    error "[plain_name $neighbour] has no clock net for [plain_name $flop]"
  }
  [$flop findITerm CLK] connect $clock_net
  foreach pin {D SI SE} {
    if {[[$flop findITerm $pin] getNet] eq "NULL"} {
      error "[plain_name $flop] pin $pin is not tied"
    }
  }
  puts "Spare flop [plain_name $flop]: clock [plain_name $clock_net] of [plain_name $neighbour]"
}

# Legalization
#
# Every cell of the scanned block is locked, so only the spare cells move.
# A site of padding on each side leaves the router room to reach their
# pins. Gates become dont_touch only afterwards, since the detailed placer
# does not move a dont_touch cell. The flops stay free, because a
# dont_touch flop stops the clock tree builder.
set locked_cells {}
foreach inst $existing_cells {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked_cells $inst
  }
}
set_placement_padding -instances [lmap inst $added_cells {sta::find_instance [$inst getName]}] -left 1 -right 1
detailed_placement
foreach inst $locked_cells {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set largest_move 0
set core [$block getCoreArea]
foreach inst $added_cells {
  if {[$inst getPlacementStatus] ne "PLACED"} {
    error "[plain_name $inst] is not placed"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "[plain_name $inst] lies outside the core"
  }
  lassign [$inst getLocation] x y
  lassign [dict get $targets $inst] target_x target_y
  set largest_move [expr {max($largest_move, abs($x - $target_x) + abs($y - $target_y))}]
}
puts [format "Spare placement: largest move %.1f um from the group site" [expr {double($largest_move) / $dbu}]]

# Supplies
#
# global_connect passes over dont_touch cells, so the spare gates are
# connected before they become dont_touch.
global_connect
foreach inst $added_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "[plain_name $inst] pin [[$iterm getMTerm] getName] has no supply"
    }
  }
}
foreach inst $spare_gates {
  $inst setDoNotTouch 1
}

set spare_map [open $results_dir/spare_map.txt w]
puts $spare_map "# Spare cells of release 2.0: group, region, site (um), then kind and count"
puts $spare_map [join $map_lines \n]
close $spare_map

# Chain description
#
# The spare flops stand outside the chains. Spare lines of an earlier run
# are dropped, so a rerun on the same description lists each flop once.
set spare_note "# spare INSTANCE: a spare flop outside the chains, its output open"
set chain_path $results_dir/scan_chains.txt
set in [open $chain_path]
set lines {}
foreach line [split [string trimright [read $in] \n] \n] {
  if {![string match "spare *" $line] && $line ne $spare_note} {
    lappend lines $line
  }
}
close $in
if {[lsearch -glob $lines "chain *"] < 0} {
  error "$chain_path lists no chain"
}
set out [open $chain_path w]
puts $out [join $lines \n]
puts $out $spare_note
foreach entry $spare_flops {
  puts $out "spare [plain_name [lindex $entry 0]]"
}
close $out

set spare_cells [llength $added_cells]
puts [format "Spares: %d cells in %d groups and %d beside the revision ties, %.2f%% of %d placed cells" \
  $spare_cells $group_count $revision_spares [expr {100.0 * $spare_cells / $placed_cells}] $placed_cells]

report_spare_timing "after the spare cells"
report_design_area

write_db $results_dir/4_1_spares.odb
