# Floorplan and scan targets of a placed Asana-BOOK database

source [file join [file dirname [info script]] .. flow common.tcl]

set placed_file [file normalize [flow_setting CHECK_DB $results_dir/3_place.odb]]
set failures 0

proc item {name passed detail} {
  global failures
  if {$passed} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

proc overlaps {box x1 y1 x2 y2} {
  return [expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}]
}

# Targets of the specification
set target_utilization 52.0
set target_aspect 1.5
set target_min_layer M2
set target_max_layer M7
set designed_orientation {
  {^bank\[[0-3]\]\.u_slice\.depth\[0\]\.u_sram\.u_macro$} MY
  {^bank\[[0-3]\]\.u_slice\.depth\[1\]\.u_sram\.u_macro$} R0
  {^bank\[[0-3]\]\.u_slice\.depth\[2\]\.u_sram\.u_macro$} R180
  {^bank\[[0-3]\]\.u_slice\.depth\[3\]\.u_sram\.u_macro$} MX
  {^u_pool\.slot\[[02]\]\.u_sram\.u_macro$} MY
  {^u_pool\.slot\[[13]\]\.u_sram\.u_macro$} R180
  {^u_series_state\.u_sram\.u_macro$} MY
  {^u_reg_core\.u_config\.u_macro$} R180
}
set macro_counts {fakeram7_64x256 16 fakeram_256x64 5 fakeram7_128x64 1}

proc run_checks {} {
  global lef_files netlist design placed_file dbu macro_halo
  global core_utilization core_aspect min_routing_layer max_routing_layer
  global target_utilization target_aspect target_min_layer target_max_layer
  global designed_orientation macro_counts

  # Flow settings
  item "setting utilization" [expr {abs($core_utilization * 100 - $target_utilization) < 1e-6}] \
    "core_utilization $core_utilization"
  item "setting aspect" [expr {abs($core_aspect - $target_aspect) < 1e-6}] "core_aspect $core_aspect"
  item "setting routing layers" \
    [expr {$min_routing_layer eq $target_min_layer && $max_routing_layer eq $target_max_layer}] \
    "$min_routing_layer to $max_routing_layer"

  # Synthesized area
  foreach file $lef_files {
    read_lef $file
  }
  read_verilog $netlist
  link_design $design
  set netlist_block [ord::get_db_block]
  set netlist_dbu [$netlist_block getDbUnitsPerMicron]
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$netlist_block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $netlist_dbu / $netlist_dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }

  # Placed database
  if {![file readable $placed_file]} {
    error "cannot read $placed_file"
  }
  set placed [odb::dbDatabase_create]
  odb::read_db $placed $placed_file
  set block [[$placed getChip] getBlock]
  set tech [$placed getTech]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set core_width [expr {double([$core dx]) / $dbu}]
  set core_height [expr {double([$core dy]) / $dbu}]
  puts "Checking $placed_file against $netlist"

  # Outline
  #
  # The core is rounded to whole sites and rows, which moves the figures by a
  # few hundredths at most.
  set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
  item "utilization" [expr {abs($utilization - $target_utilization) <= 0.1}] [format \
    "%.2f%% of a %.3f x %.3f um core (standard cells %.1f um2, macros %.1f um2 from the netlist)" \
    $utilization $core_width $core_height $cell_area $macro_area]
  set aspect [expr {$core_height / $core_width}]
  item "aspect" [expr {abs($aspect - $target_aspect) <= 0.005}] [format "1:%.4f" $aspect]

  # Routing layers
  set min_layer [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
  set max_layer [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
  item "routing layers" [expr {$min_layer eq $target_min_layer && $max_layer eq $target_max_layer}] \
    "$min_layer to $max_layer in the database"

  # Macros
  set macros {}
  set counts {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
      dict incr counts [[$inst getMaster] getName]
    }
  }
  item "macro count" [expr {[lsort -stride 2 $counts] eq [lsort -stride 2 $macro_counts]}] $counts

  foreach inst $macros {
    set box [$inst getBBox]
    set name [plain_name $inst]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && \
      [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
    item "macro inside core" [expr {$inside && $fixed}] \
      "$name at ([um [$box xMin]], [um [$box yMin]]) [$inst getPlacementStatus]"
    set touching {}
    foreach other $macros {
      if {$other ne $inst && [overlaps [$other getBBox] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        lappend touching [plain_name $other]
      }
    }
    item "macro overlap" [expr {[llength $touching] == 0}] "$name overlaps [llength $touching] [lrange $touching 0 1]"

    set expected ""
    foreach {pattern orient} $designed_orientation {
      if {[regexp $pattern $name]} {
        set expected $orient
      }
    }
    item "macro orientation" [expr {$expected ne "" && [$inst getOrient] eq $expected}] \
      "$name [$inst getOrient], designed [expr {$expected eq {} ? {none} : $expected}]"
  }

  # Bank blocks
  set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
  set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
  set m4 [$tech findLayer M4]
  set m4_grid [$block findTrackGrid $m4]
  lassign [$m4_grid getGridPatternY 0] m4_origin m4_count m4_step
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set band_bottom [$core yMin]
  set band_top [$core yMax]
  set corridor_left [$core xMin]
  set corridor_right [$core xMax]
  set gap_left [$core xMin]
  set gap_right [$core xMax]
  foreach bank {0 1 2 3} {
    set columns {}
    foreach depth {0 1 2 3} {
      foreach inst $macros {
        if {[plain_name $inst] eq "bank\[$bank\].u_slice.depth\[$depth\].u_sram.u_macro"} {
          dict set columns $depth [$inst getBBox]
        }
      }
    }
    if {[dict size $columns] != 4} {
      item "bank block" 0 "bank $bank has [dict size $columns] macros"
      continue
    }
    set west [dict get $columns 0]
    set east [dict get $columns 1]
    set lower [dict get $columns 2]
    set channel [expr {[$east xMin] - [$west xMax]}]
    item "bank channel" [expr {abs($channel - 24 * $dbu) <= $dbu}] "bank $bank [um $channel] um"
    set row_ok [expr {$bank < 2 ? [$lower yMin] > $middle_y : [$west yMax] < $middle_y}]
    if {$bank < 2} {
      set flush [expr {[$core yMax] - [$west yMax] < $m4_step}]
      set band_top [expr {min($band_top, [$lower yMin])}]
    } else {
      set flush [expr {[$lower yMin] - [$core yMin] < $m4_step}]
      set band_bottom [expr {max($band_bottom, [$west yMax])}]
    }
    if {$bank % 2 == 0} {
      set flush [expr {$flush && [$west xMin] - [$core xMin] < $site_width}]
      set edge [$east xMax]
      if {$bank == 0} { set gap_left $edge } else { set corridor_left $edge }
    } else {
      set flush [expr {$flush && [$core xMax] - [$east xMax] < $site_width}]
      set edge [$west xMin]
      if {$bank == 1} { set gap_right $edge } else { set corridor_right $edge }
    }
    item "bank block" [expr {$row_ok && $flush}] \
      "bank $bank in the [expr {$bank < 2 ? {north} : {south}}] row, flush with the core edges"
  }

  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
      continue
    }
    set box [$inst getBBox]
    set in_band [expr {[$box xMax] <= $middle_x && [$box yMin] >= $band_bottom && [$box yMax] <= $band_top}]
    item "small macro" $in_band "[plain_name $inst] in the west half of the middle band"
  }

  # Macro pins on the M4 tracks
  set first_track $m4_origin
  set last_track [expr {$m4_origin + ($m4_count - 1) * $m4_step}]
  foreach inst $macros {
    set pins 0
    set off_track {}
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ne "SIGNAL"} {
        continue
      }
      set shapes [concat {*}[lmap mpin [$mterm getMPins] {$mpin getGeometry}]]
      set layers [lsort -unique [lmap shape $shapes {[$shape getTechLayer] getName}]]
      set box [$iterm getBBox]
      set center [expr {([$box yMin] + [$box yMax]) / 2}]
      incr pins
      if {[llength $shapes] != 1 || $layers ne "M4" || ($center - $m4_origin) % $m4_step != 0 || \
          $center < $first_track || $center > $last_track} {
        lappend off_track "[$mterm getName]@[um $center]"
      }
    }
    item "macro pins on M4 tracks" [expr {$pins > 0 && [llength $off_track] == 0}] \
      "[plain_name $inst] $pins pins, [llength $off_track] off track [lrange $off_track 0 3]"
  }

  # Keep-outs
  set halo [expr {round($macro_halo * $dbu)}]
  set intruders 0
  foreach inst $macros {
    set box [$inst getBBox]
    set x1 [expr {[$box xMin] - $halo + 1}]
    set y1 [expr {[$box yMin] - $halo + 1}]
    set x2 [expr {[$box xMax] + $halo - 1}]
    set y2 [expr {[$box yMax] + $halo - 1}]
    foreach row [$block getRows] {
      if {[overlaps [$row getBBox] $x1 $y1 $x2 $y2]} {
        incr intruders
      }
    }
  }
  item "macro keep-outs" [expr {$halo > 0 && $intruders == 0}] \
    "$intruders rows within [um $halo] um of a macro"

  set soft_gaps 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft]} {
      continue
    }
    if {[$box xMin] <= $gap_left && [$box xMax] >= $gap_right && [$box yMin] <= $band_top && \
        [$box yMax] >= [$core yMax]} {
      incr soft_gaps
    }
    if {[$box xMin] <= $corridor_left && [$box xMax] >= $corridor_right && \
        [$box yMin] <= [$core yMin] && [$box yMax] >= $band_bottom} {
      incr soft_gaps
    }
  }
  item "soft blockages" [expr {$soft_gaps == 2}] \
    "$soft_gaps of the north gap and the south corridor covered"

  # Pins
  set die_middle [expr {([$die yMin] + [$die yMax]) / 2}]
  set pins_ok {}
  set groups {
    clk west
    {upd_*} west
    {rec_*} east
    {reg_* scan_* rst_n} south
  }
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      set boxes [concat {*}[lmap bpin [$bterm getBPins] {$bpin getBoxes}]]
      set layers [lsort -unique [lmap box $boxes {[$box getTechLayer] getName}]]
      item "supply pins" [expr {$layers eq "M9"}] "$name [llength $boxes] shapes on $layers"
      continue
    }
    set side ""
    foreach {patterns expected} $groups {
      foreach pattern $patterns {
        if {$side eq "" && [string match $pattern $name]} {
          set side $expected
        }
      }
    }
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1 || $side eq ""} {
      item "pin side" 0 "$name has [llength $bpins] pins and side '$side'"
      continue
    }
    set box [[lindex $bpins 0] getBBox]
    set layer [[lindex [[lindex $bpins 0] getBoxes] 0] getTechLayer]
    set level [$layer getRoutingLevel]
    set center_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set center_y [expr {([$box yMin] + [$box yMax]) / 2}]
    switch $side {
      west {
        set placed [expr {[$box xMin] == [$die xMin] && $center_y >= $band_bottom && $center_y <= $band_top}]
      }
      east {
        set placed [expr {[$box xMax] == [$die xMax] && $center_y >= $band_bottom && $center_y <= $band_top}]
      }
      south {
        set placed [expr {[$box yMin] == [$die yMin] && $center_x >= $corridor_left && $center_x <= $corridor_right}]
      }
    }
    if {$name eq "clk"} {
      set placed [expr {$placed && abs($center_y - $die_middle) <= $m4_step}]
    }
    set on_layers [expr {$level >= [[$tech findLayer $target_min_layer] getRoutingLevel] && \
      $level <= [[$tech findLayer $target_max_layer] getRoutingLevel]}]
    if {$name eq "clk" || !$placed || !$on_layers} {
      item "pin side" [expr {$placed && $on_layers}] \
        "$name $side at ([um $center_x], [um $center_y]) on [$layer getName]"
    } else {
      dict incr pins_ok $side
    }
  }
  dict for {side count} $pins_ok {
    item "pin side" 1 "$count pins on the $side edge"
  }

  # Scan flops
  set flops 0
  set plain {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFF|SDF|DHL|DLL)} $master]} {
      continue
    }
    incr flops
    set connected [expr {[regexp {^SDFH} $master] && \
      [[$inst findITerm SE] getNet] ne "NULL" && [[$inst findITerm SI] getNet] ne "NULL"}]
    if {!$connected} {
      lappend plain "[plain_name $inst] $master"
    }
  }
  item "scan flops" [expr {$flops > 0 && [llength $plain] == 0}] \
    "$flops flops, [llength $plain] without a connected scan version [lrange $plain 0 3]"
}

if {[catch {run_checks} message]} {
  puts "FAIL check: $message"
  incr failures
}
if {$failures > 0} {
  puts "Floorplan check: $failures items failed"
  exit 1
}
puts "Floorplan check: every item passed"
exit 0
