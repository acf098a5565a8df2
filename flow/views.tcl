source [file join [file dirname [info script]] common.tcl]

set part [flow_setting VIEW_PART timing]
set corner [flow_setting VIEW_CORNER slow]
set mode [flow_setting VIEW_MODE func]
set views_dir [file normalize [flow_setting VIEWS_DIR $root/build/views]]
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
set mode_sdc [file join $root flow ${design}_$mode.sdc]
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

  write_timing_model -library_name ${design}_$corner -cell_name $design $views_dir/${design}_$corner.lib
} else {
  # Constraints of the mode, with the tree's reference pins resolved
  read_sdc $mode_sdc
  write_sdc -no_timestamp $views_dir/${design}_$mode.sdc

  # Abstract and netlist
  if {$mode eq "func"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
    set physical_only {}
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        if {[get_lib_cells -quiet */[$master getName]] eq ""} {
          lappend physical_only [$master getName]
        }
      }
    }
    write_verilog -remove_cells $physical_only $views_dir/$design.v
  }
}
