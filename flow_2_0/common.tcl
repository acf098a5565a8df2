# Set-up common to the layout stages

set design asana_book
set root [file normalize [file join [file dirname [info script]] ..]]

proc flow_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set platform_dir [file normalize [flow_setting PLATFORM_DIR $root/build/platform/asap7]]
set netlist [file normalize [flow_setting SYNTH_NETLIST $root/build/r20/synth/asana_book.v]]
set sdc_file [file normalize [flow_setting FLOW_SDC $root/flow_2_0/asana_book_func.sdc]]
set results_dir [file normalize [flow_setting RESULTS_DIR $root/build/r20/layout]]
file mkdir $results_dir
set_thread_count [flow_setting NUM_CORES 4]

# Floorplan
set core_utilization 0.52
set core_aspect 1.5
set die_margin 2.7
set bank_channel 24.0
set macro_halo 2.0
# The small macro columns repeat every 27 um, five pitches of the M5 straps,
# and start where no strap ends on the edge of a macro's supply stripes.
set west_strip 11.88
set small_macro_channel 10.28

# Routing
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Placement
set place_density 0.60
set tap_distance 25

# Libraries
set site asap7sc7p5t
set flavours {L SL}
set macro_masters {fakeram7_64x256 fakeram_256x64 fakeram7_128x64}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFASRHQN* DFFL*}
set tap_master TAPCELL_ASAP7_75t_L
set tie_low_master TIELOx1_ASAP7_75t_L

proc platform_file {pattern} {
  set files [glob -nocomplain [file join $::platform_dir $pattern]]
  if {[llength $files] != 1} {
    error "expected one platform file for $pattern, found [llength $files]"
  }
  return [lindex $files 0]
}

set lef_files [list [platform_file lef/asap7_tech_1x_201209.lef]]
foreach flavour $flavours {
  lappend lef_files [platform_file lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef]
}
foreach master $macro_masters {
  lappend lef_files [platform_file lef/$master.lef]
}

# Slow corner only, SS at 0.63 V and 100 C
set liberty_files {}
foreach flavour $flavours {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend liberty_files [platform_file lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_SS_nldm_*.lib*]
  }
  lappend liberty_files [platform_file lib/NLDM/asap7sc7p5t_SEQ_${flavour}VT_SS_nldm_220123.lib]
}
foreach master $macro_masters {
  lappend liberty_files [platform_file lib/NLDM/$master.lib]
}

proc read_liberty_files {} {
  source [platform_file liberty_suppressions.tcl]
  foreach file $::liberty_files {
    read_liberty $file
  }
}

# Pin placement
#
# Updates and the core clock enter on the west edge and records leave on the
# east edge, both within the middle band. The register port, scan and the
# resets use the south corridor between the two lower bank blocks. The band
# and the corridor are found from the placed window store macros.
proc place_io {} {
  global pin_layer_horizontal pin_layer_vertical macro_halo
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
  set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]

  set band_bottom [$core yMin]
  set band_top [$core yMax]
  set corridor_left [$core xMin]
  set corridor_right [$core xMax]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_64x256"} {
      continue
    }
    set box [$inst getBBox]
    if {[$box yMax] < $middle_y} {
      set band_bottom [expr {max($band_bottom, [$box yMax])}]
      if {[$box xMax] < $middle_x} {
        set corridor_left [expr {max($corridor_left, [$box xMax])}]
      } else {
        set corridor_right [expr {min($corridor_right, [$box xMin])}]
      }
    } else {
      set band_top [expr {min($band_top, [$box yMin])}]
    }
  }
  set band [format "%.3f-%.3f" [expr {double($band_bottom) / $dbu + $macro_halo}] \
    [expr {double($band_top) / $dbu - $macro_halo}]]
  set corridor [format "%.3f-%.3f" [expr {double($corridor_left) / $dbu + $macro_halo}] \
    [expr {double($corridor_right) / $dbu - $macro_halo}]]
  puts "Pins: middle band $band um, south corridor $corridor um"

  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $pin_layer_horizontal]]
  lassign [$grid getGridPatternY 0] origin count step
  set clock_y [expr {[$die yMin] + ([$die yMax] - [$die yMin]) / 2}]
  set clock_y [expr {$clock_y - ($clock_y - $origin) % $step}]
  place_pin -pin_name clk -layer $pin_layer_horizontal \
    -location [list [expr {double([$die xMin]) / $dbu}] [expr {double($clock_y) / $dbu}]] \
    -pin_size {0.240 0.024} -force_to_die_boundary

  set_io_pin_constraint -region left:$band -pin_names [get_ports {upd_*}]
  set_io_pin_constraint -region right:$band -pin_names [get_ports {rec_*}]
  set_io_pin_constraint -region bottom:$corridor \
    -pin_names [get_ports {reg_* scan_* rst_n}]
  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
    -min_distance 2 -min_distance_in_tracks
}

# Wire parasitics
proc set_flow_parasitics {} {
  source [platform_file setRC.tcl]
  # Clock nets are routed on M5 and above, and the platform's
  # blended 51 ohm/um would overstate the tree's delay.
  set_wire_rc -clock -layer M5
}
