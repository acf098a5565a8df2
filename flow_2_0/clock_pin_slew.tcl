# Slew at the clock pins of registers and macros at TT, on the extracted final layout
#
# A report, not a check: it prints the worst clock pins and the pins named in
# REPORT_PINS, so that a run record can give the slew at one register. It
# reads the layout as the clock-tree check does (func SDC, extraction with the
# platform's rules). It stops with an error where a named pin is missing or
# has no slew.

source [file join [file dirname [info script]] common.tcl]

set database [flow_setting CHECK_DB $results_dir/final.odb]
set named [flow_setting REPORT_PINS {}]
set mode_sdc [file join $root flow_2_0 asana_book_func.sdc]
foreach file [list $database $mode_sdc] {
  if {![file readable $file]} {
    error "cannot read $file"
  }
}

source [platform_file liberty_suppressions.tcl]
foreach file [lmap file $liberty_files {string map {_SS_ _TT_} $file}] {
  read_liberty $file
}
read_db $database
set block [ord::get_db_block]
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $mode_sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [platform_file rcx_patterns.rules]
set spef [file join $results_dir clock_pin_slew.spef]
write_spef $spef
read_spef $spef
file delete $spef

proc pin_slew {pin} {
  set rise [get_property $pin slew_max_rise]
  set fall [get_property $pin slew_max_fall]
  if {![string is double -strict $rise] || ![string is double -strict $fall]} {
    error "no slew at [get_full_name $pin]"
  }
  return [expr {max($rise, $fall)}]
}

set rows {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set pin_name clk
  } elseif {[$master findMTerm SI] ne "NULL"} {
    set pin_name CLK
  } else {
    continue
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  set pin [get_pins "[$inst getName]/$pin_name"]
  lappend rows [list [pin_slew $pin] [get_full_name $pin]]
}
if {[llength $rows] == 0} {
  error "no clocked register or macro found"
}
set rows [lsort -real -decreasing -index 0 $rows]
puts [format "Clock-pin slew at TT: %d clock pins of registers and macros" [llength $rows]]
foreach row [lrange $rows 0 4] {
  puts [format "worst %6.1f ps %s" {*}$row]
}
foreach name $named {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    error "no pin $name"
  }
  puts [format "named %6.1f ps %s" [pin_slew $pin] $name]
}
