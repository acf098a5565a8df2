source [file join [file dirname [info script]] common.tcl]

set part [flow_setting VIEW_PART timing]
set corner [flow_setting VIEW_CORNER slow]
set mode [flow_setting VIEW_MODE func]
set views_dir [file normalize [flow_setting VIEWS_DIR $root/build/r20/views]]
file mkdir $views_dir

# One corner a session
#
# With several corners loaded, a timing model takes the slow corner's
# clock-to-output into the fast view.
switch $corner {
  slow {set corner_files $liberty_files}
  fast {set corner_files [lmap file $liberty_files {string map {_SS_ _FF_} $file}]}
  default {error "unknown corner $corner"}
}
source [platform_file liberty_suppressions.tcl]
foreach file $corner_files {
  read_liberty $file
}
read_db $results_dir/final.odb
set mode_sdc [file join $root flow_2_0 ${design}_$mode.sdc]
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode

if {$part eq "timing"} {
  # Timing model constraints
  #
  # The model is timed from a copy of the mode's SDC without port drivers. A
  # timing model counts the clock port's driver into every arc, and the top
  # level would then see hold from this block about 25 ps better than it is.
  set channel [open $mode_sdc]
  set constraints [read $channel]
  close $channel
  set undriven [file join $views_dir ${design}_${mode}_$corner.undriven.sdc]
  set channel [open $undriven w]
  foreach line [split $constraints \n] {
    if {![regexp {^\s*set_driving_cell\s} $line]} {
      puts $channel $line
    }
  }
  close $channel
  read_sdc $undriven
  file delete $undriven
  set_clock_latency -source 0 [all_clocks]

  # Parasitics, read back after the constraints so that the port loads keep
  # them. The timer sees extracted parasitics only through the SPEF.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file [platform_file rcx_patterns.rules]
  write_spef $views_dir/${design}_$corner.spef
  read_spef $views_dir/${design}_$corner.spef

  set model $views_dir/${design}_$corner.lib
  write_timing_model -library_name ${design}_$corner -cell_name $design $model

  # Estimate mark
  #
  # The SRAMs have typical views only, which this corner's session uses for
  # their arcs and clock pin loads, so the model says that it is an estimate.
  set channel [open $model]
  set text [read $channel]
  close $channel
  set note "Estimate: the SRAM macros have typical views only, used at the $corner corner with a 10% derate."
  if {![regsub {\n(\s*)comment\s*:\s*"";} $text "\n\\1comment : \"$note\";" text]} {
    error "$model has no empty comment attribute to hold the estimate note"
  }

  # Supply pins
  #
  # write_timing_model gives VDD and VSS as plain input pins, which the top
  # level would have to drive. They become supply pins at the corner's voltage.
  if {![regexp {\n(\s*)nom_voltage\s*:\s*([0-9.]+);} $text -> indent voltage]} {
    error "$model gives no nominal voltage"
  }
  set text [regsub {\n\s*nom_voltage\s*:[^\n]*} $text \
    "&\n${indent}voltage_map (VDD, $voltage);\n${indent}voltage_map (VSS, 0);"]
  foreach {supply type} {VDD primary_power VSS primary_ground} {
    set pattern "\n(\\s*)pin\\(\"$supply\"\\) \\{\\s*direction : input;\\s*capacitance : 0\\.0+;\\s*\\}"
    if {![regsub $pattern $text "\n\\1pg_pin(\"$supply\") {\n\\1  voltage_name : $supply;\n\\1  pg_type : $type;\n\\1}" text]} {
      error "$model has no plain pin $supply to turn into a supply pin"
    }
  }

  set channel [open $model w]
  puts -nonewline $channel $text
  close $channel
} else {
  # Constraints of the mode, on the parasitics of the slow timing session so
  # that the clock arrivals below are those of the routed tree
  read_spef $views_dir/${design}_$corner.spef
  read_sdc $mode_sdc
  set raw_sdc [file join $views_dir ${design}_$mode.raw.sdc]
  write_sdc -no_timestamp $raw_sdc
  set channel [open $raw_sdc]
  set constraints [read $channel]
  close $channel
  file delete $raw_sdc

  # Port delays as plain values
  #
  # The mode's SDC measures each port delay from a register at the mean clock
  # arrival, a pin that the top level cannot see. The timer takes that pin's
  # late arrival for a -max delay and its early one for -min, so the same
  # arrival is added to an input delay and subtracted from an output delay.
  worst_slack -max
  proc reference_arrival {pin_name clock_name side} {
    set vertex [lindex [[get_pins $pin_name] vertices] 0]
    set found {}
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock] && $clock eq $clock_name} {
        lappend found [sta::time_sta_ui [$path arrival]]
      }
    }
    $paths finish
    if {![llength $found]} {
      error "no $side arrival of $clock_name at $pin_name"
    }
    return [tcl::mathfunc::$side {*}$found]
  }
  set arrivals {}
  set plain {}
  foreach line [split [string trimright $constraints \n] \n] {
    if {[string first -reference_pin $line] < 0} {
      lappend plain $line
      continue
    }
    set pattern {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) -add_delay -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$}
    if {![regexp $pattern $line -> direction delay clock side pin ports]} {
      error "port delay not understood: $line"
    }
    if {![dict exists $arrivals $clock $side $pin]} {
      dict set arrivals $clock $side $pin [reference_arrival $pin $clock $side]
    }
    set arrival [dict get $arrivals $clock $side $pin]
    if {$direction eq "output"} {
      set arrival [expr {-$arrival}]
    }
    lappend plain [format "set_%s_delay %.4f -clock \[get_clocks {%s}\] -%s -add_delay %s" \
      $direction [expr {$delay + $arrival}] $clock $side $ports]
  }

  set channel [open $views_dir/${design}_$mode.sdc w]
  puts $channel "# Asana-BOOK $mode mode for the top level (ps, fF)"
  puts $channel "# Written by flow_2_0/views.tcl from the routed block. Port delays include the clock arrival at the"
  puts $channel "# register nearest the mean arrival, at the $corner corner, late for -max and early for -min:"
  dict for {clock sides} $arrivals {
    dict for {side pins} $sides {
      dict for {pin arrival} $pins {
        puts $channel [format "#   %s %s %.1f ps (%s)" $clock $side $arrival $pin]
      }
    }
  }
  puts $channel [join $plain \n]
  close $channel

  # Abstract and netlists
  if {$mode eq "func"} {
    set lef $views_dir/$design.lef
    write_abstract_lef -bloat_occupied_layers $lef

    # Obstructions
    #
    # write_abstract_lef bounds each layer by its shapes, which stop short of
    # the die margin, and it covers the M9 supply pins too. Every routing layer
    # below the pins is obstructed over the whole outline instead, and M9
    # keeps only the pins, so that the top grid can land on them.
    set supply_pin_layer M9
    set obstructed {}
    foreach layer [[ord::get_db_tech] getLayers] {
      if {[$layer getName] eq $supply_pin_layer} {
        break
      }
      if {[$layer getType] eq "ROUTING"} {
        lappend obstructed [$layer getName]
      }
    }
    set channel [open $lef]
    set text [read $channel]
    close $channel
    if {![regexp {\n  SIZE (\S+) BY (\S+) ;} $text -> width height]} {
      error "$lef gives no size"
    }
    if {![regexp {\n  OBS\n(.*?)\n  END\n} $text -> written]} {
      error "$lef has no obstruction section"
    }
    set layers [regexp -all -inline {LAYER (\S+) ;\n((?:\s+RECT [^;]*;\n?)*)} $written]
    if {[llength $layers] != 3 * [regexp -all {LAYER} $written]} {
      error "obstruction section of $lef not understood"
    }
    set kept {}
    foreach {match name rectangles} $layers {
      if {$name ni $obstructed && $name ne $supply_pin_layer} {
        append kept "    LAYER $name ;\n[string trimright $rectangles \n]\n"
      }
    }
    set section ""
    foreach name $obstructed {
      append section "    LAYER $name ;\n     RECT  0 0 $width $height ;\n"
    }
    append section $kept
    set text [string map [list "\n  OBS\n$written\n  END\n" "\n  OBS\n[string trimright $section \n]\n  END\n"] $text]
    set channel [open $lef w]
    puts -nonewline $channel $text
    close $channel

    set physical_only {}
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        if {[get_lib_cells -quiet */[$master getName]] eq ""} {
          lappend physical_only [$master getName]
        }
      }
    }
    write_verilog -remove_cells $physical_only $views_dir/$design.v
    write_verilog -include_pwr_gnd -remove_cells $physical_only $views_dir/$design.pwr.v
  }
}
