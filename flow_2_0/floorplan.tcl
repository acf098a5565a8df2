source [file join [file dirname [info script]] common.tcl]

foreach file $lef_files {
  read_lef $file
}
read_liberty_files
read_verilog $netlist
link_design $design

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Outline of release 1.2's slot
#
# Release 2.0 drops into release 1.2's place on the chip, so die, core and
# pins are read from a DEF of release 1.2's die, rows and pins
# (flow_2_0/release_1_2_die.def, written by scripts/write_die_def.tcl). The
# core is the box of its rows.
set die_def [file normalize [flow_setting DIE_DEF [file join $root flow_2_0 release_1_2_die.def]]]
set channel [open $die_def]
set def_text [read $channel]
close $channel
if {![regexp {UNITS DISTANCE MICRONS (\d+) ;} $def_text -> def_units]} {
  error "$die_def gives no units"
}
if {![regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;} $def_text -> die_lx die_ly die_ux die_uy]} {
  error "$die_def gives no die area"
}
foreach library [[ord::get_db] getLibs] {
  set found [$library findSite $site]
  if {$found ne "NULL"} {
    set site_width [expr {double([$found getWidth]) / $dbu}]
    set row_height [expr {double([$found getHeight]) / $dbu}]
  }
}
set row_lx {}
set rows 0
foreach {-> row_x row_y count step} [regexp -all -inline \
    {ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;} $def_text] {
  set row_ux [expr {$row_x + $count * $step}]
  set row_uy [expr {$row_y + round($row_height * $def_units)}]
  if {$row_lx eq "" || $row_x < $row_lx} { set row_lx $row_x }
  if {![info exists row_ly] || $row_y < $row_ly} { set row_ly $row_y }
  if {![info exists core_ux_def] || $row_ux > $core_ux_def} { set core_ux_def $row_ux }
  if {![info exists core_uy_def] || $row_uy > $core_uy_def} { set core_uy_def $row_uy }
  incr rows
}
if {$rows == 0} {
  error "$die_def has no rows"
}
proc def_um {value} {
  return [expr {double($value) / $::def_units}]
}
set core_width [expr {[def_um $core_ux_def] - [def_um $row_lx]}]
set core_height [expr {[def_um $core_uy_def] - [def_um $row_ly]}]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "Outline: standard cells %.1f um2, macros %.1f um2" $cell_area $macro_area]
puts [format "Outline: core %.3f x %.3f um (1:%.3f), utilization %.2f%%, from %s" \
  $core_width $core_height [expr {$core_height / $core_width}] $utilization [file tail $die_def]]

initialize_floorplan -site $site \
  -die_area [list [def_um $die_lx] [def_um $die_ly] [def_um $die_ux] [def_um $die_uy]] \
  -core_area [list [def_um $row_lx] [def_um $row_ly] [def_um $core_ux_def] [def_um $core_uy_def]]
source [platform_file openRoad/make_tracks.tcl]
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer

set core [$block getCoreArea]
set core_lx [$core xMin]
set core_ly [$core yMin]
set core_ux [$core xMax]
set core_uy [$core yMax]
set site_dbu [expr {round($site_width * $dbu)}]

# Macro placement
#
# Every macro has its signal pins on the M4 track pitch along one vertical
# edge, so a macro is moved up or down by the residue of one pin against the
# M4 track grid. R0 and MX copies of one macro end up half a pitch apart.
set m4_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
set m4_origin [lindex [$m4_grid getGridPatternY 0] 0]
set m4_step [lindex [$m4_grid getGridPatternY 0] 2]

proc place_on_track {inst x y orient direction} {
  global m4_origin m4_step
  $inst setOrient $orient
  $inst setLocation $x $y
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set pin [$iterm getBBox]
      break
    }
  }
  set center [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set residue [expr {($center - $m4_origin) % $m4_step}]
  if {$residue != 0} {
    if {$direction eq "up"} {
      set y [expr {$y + $m4_step - $residue}]
    } else {
      set y [expr {$y - $residue}]
    }
    $inst setLocation $x $y
  }
  $inst setPlacementStatus FIRM
  return $y
}

proc snap_to_site {x origin direction} {
  global site_dbu
  set offset [expr {($x - $origin) % $site_dbu}]
  if {$offset == 0} {
    return $x
  }
  if {$direction eq "up"} {
    return [expr {$x + $site_dbu - $offset}]
  }
  return [expr {$x - $offset}]
}

# Window store banks
#
# Each bank is a 2x2 block around a vertical channel. The left column is
# mirrored so that both pin edges face the channel, and the lower pair is
# mirrored top to bottom so that the read pins of all four macros meet at the
# block's middle. The blocks sit flush with the core corners.
set bank_macros [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^bank\[(\d+)\]\.u_slice\.depth\[(\d+)\]\.u_sram\.u_macro$} $name -> bank depth]} {
    if {[[$inst getMaster] getName] ne "fakeram7_64x256"} {
      error "$name is a [[$inst getMaster] getName]"
    }
    dict set bank_macros $bank $depth $inst
  }
}
foreach bank {0 1 2 3} {
  foreach depth {0 1 2 3} {
    if {![dict exists $bank_macros $bank $depth]} {
      error "window store macro of bank $bank depth $depth not found"
    }
  }
}

set bank_master [[ord::get_db] findMaster fakeram7_64x256]
set bank_width [$bank_master getWidth]
set bank_height [$bank_master getHeight]
set channel [expr {round($bank_channel * $dbu)}]
set east_right [snap_to_site [expr {$core_ux - $bank_width}] $core_lx down]
set bank_columns [dict create \
  0 [list $core_lx [snap_to_site [expr {$core_lx + $bank_width + $channel}] $core_lx up]] \
  1 [list [snap_to_site [expr {$east_right - $channel - $bank_width}] $core_lx down] $east_right]]
dict set bank_columns 2 [dict get $bank_columns 0]
dict set bank_columns 3 [dict get $bank_columns 1]

proc place_pair {bank y direction left right} {
  global bank_macros bank_columns
  lassign [dict get $bank_columns $bank] left_x right_x
  set y [place_on_track [dict get $bank_macros $bank [lindex $left 0]] $left_x $y [lindex $left 1] $direction]
  place_on_track [dict get $bank_macros $bank [lindex $right 0]] $right_x $y [lindex $right 1] $direction
  return $y
}

foreach bank {0 1} {
  set upper_y [place_pair $bank [expr {$core_uy - $bank_height}] down {0 MY} {1 R0}]
  set north_bottom [place_pair $bank [expr {$upper_y - $bank_height}] down {2 R180} {3 MX}]
}
foreach bank {2 3} {
  set lower_y [place_pair $bank $core_ly up {2 R180} {3 MX}]
  set upper_y [place_pair $bank [expr {$lower_y + $bank_height}] up {0 MY} {1 R0}]
  set south_top [expr {$upper_y + $bank_height}]
}

# Soft blockages
#
# The gap between the north blocks and the corridor between the south blocks
# end at the core edge, and the corridor carries the register port and
# scan wires. The global placer keeps out of both, while repair buffers and
# the legalizer may still use them.
proc block_edge {bank side} {
  set edges {}
  foreach inst [dict values [dict get $::bank_macros $bank]] {
    lappend edges [[$inst getBBox] $side]
  }
  set edges [lsort -integer $edges]
  return [expr {$side eq "xMax" ? [lindex $edges end] : [lindex $edges 0]}]
}
foreach {west east bottom top} [list 0 1 $north_bottom $core_uy 2 3 $core_ly $south_top] {
  set blockage [odb::dbBlockage_create $block [block_edge $west xMax] $bottom [block_edge $east xMin] $top]
  $blockage setSoft
}

# Series state, pool and configuration
#
# Three columns in the west half of the middle band with their pins facing
# east, upper macro MY and lower macro R180 so that read pins meet mid-column.
proc find_macro {name master_name} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string map {\\ {}} [$inst getName]] eq $name} {
      if {[[$inst getMaster] getName] ne $master_name} {
        error "$name is a [[$inst getMaster] getName], not a $master_name"
      }
      return $inst
    }
  }
  error "macro $name not found"
}

set small_columns [list \
  [list [find_macro {u_pool.slot[0].u_sram.u_macro} fakeram_256x64] \
        [find_macro {u_pool.slot[1].u_sram.u_macro} fakeram_256x64]] \
  [list [find_macro {u_pool.slot[2].u_sram.u_macro} fakeram_256x64] \
        [find_macro {u_pool.slot[3].u_sram.u_macro} fakeram_256x64]] \
  [list [find_macro {u_series_state.u_sram.u_macro} fakeram_256x64] \
        [find_macro {u_reg_core.u_config.u_macro} fakeram7_128x64]]]

set band_middle [expr {($south_top + $north_bottom) / 2}]
set column_x [expr {$core_lx + round($west_strip * $dbu)}]
foreach column $small_columns {
  lassign $column upper lower
  set upper_height [[$upper getMaster] getHeight]
  set lower_height [[$lower getMaster] getHeight]
  set x [snap_to_site $column_x $core_lx up]
  set y [expr {$band_middle - ($upper_height + $lower_height) / 2}]
  set y [place_on_track $lower $x $y R180 up]
  place_on_track $upper $x [expr {$y + $lower_height}] MY up
  set column_x [expr {$x + [[$upper getMaster] getWidth] + round($small_macro_channel * $dbu)}]
}

# Keep-outs
#
# Rows are cut back from every macro, which keeps cells away from the pin
# edges. Instance halos are not used, because the global placer diverges
# (GPL-0305) on halos that reach past the core edge.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins
#
# Every signal pin takes the layer, shape and place that it has in release
# 1.2's DEF. The supply pins are the grid's, made by the power stage.
set placed_pins 0
set tech [ord::get_db_tech]
foreach {-> name layer x1 y1 x2 y2 status x y orient} [regexp -all -inline -- \
    {- (\S+) \+ NET \S+ \+ DIRECTION \S+ \+ USE SIGNAL\s+\+ PORT\s+\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;} $def_text] {
  if {$orient ne "N"} {
    error "pin $name of $die_def has orientation $orient"
  }
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "pin $name of $die_def is not a port of the netlist"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  set scale [expr {double($dbu) / $def_units}]
  odb::dbBox_create $bpin [$tech findLayer $layer] \
    [expr {round(($x + $x1) * $scale)}] [expr {round(($y + $y1) * $scale)}] \
    [expr {round(($x + $x2) * $scale)}] [expr {round(($y + $y2) * $scale)}]
  $bpin setPlacementStatus [expr {$status eq "FIXED" ? "FIRM" : "PLACED"}]
  incr placed_pins
}
set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signal_ports
    if {[llength [$bterm getBPins]] == 0} {
      error "port [$bterm getName] has no pin in $die_def"
    }
  }
}
if {$placed_pins != $signal_ports} {
  error "$die_def placed $placed_pins pins for $signal_ports signal ports"
}
puts "Pins: $placed_pins signal pins from [file tail $die_def]"

write_db $results_dir/2_floorplan.odb
