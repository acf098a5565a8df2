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

# Wire parasitics
proc set_flow_parasitics {} {
  source [platform_file setRC.tcl]
  # Clock nets are routed on M5 and above, and the platform's
  # blended 51 ohm/um would overstate the tree's delay.
  set_wire_rc -clock -layer M5
}
