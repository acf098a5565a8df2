source [file join [file dirname [info script]] common.tcl]

set reports_dir $results_dir/reports
file mkdir $reports_dir

# Slow and fast corners
define_corners slow fast
source [platform_file liberty_suppressions.tcl]
foreach file $liberty_files {
  read_liberty -corner slow $file
  read_liberty -corner fast [string map {_SS_ _FF_} $file]
}
read_db $results_dir/5_3_eco.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $sdc_file

# Antennas
#
# The kit's technology LEF states no antenna rules, so the check has nothing
# to find today. It stays in the flow so that a rule in the kit is enforced.
set antenna_nets [check_antennas -report_file $reports_dir/antenna.log]
if {$antenna_nets > 0} {
  error "$antenna_nets nets break the antenna rules"
}

# Fill
#
# Only plain fillers go in after routing. Decap cells carry metal that can
# break spacing to the routed wires.
set fillers {}
foreach flavour $flavours {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
check_placement -verbose
global_connect

# Database, DEF and netlist
#
# They are written before extraction, which drops the router's patches.
write_db $results_dir/final.odb
write_def $results_dir/final.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[get_lib_cells -quiet */[$master getName]] eq ""} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $results_dir/final.v

# Cell count and threshold mix
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[lsearch -exact $physical_only $name] >= 0 || [[$inst getMaster] isBlock]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
}
puts [format "Cells: %d standard cells, %d SLVT (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]
report_design_area

# Timing on extracted parasitics
#
# The SPEF is read once for each corner, since a single read leaves the
# fast corner a few picoseconds off.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [platform_file rcx_patterns.rules]
write_spef $results_dir/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $results_dir/final.spef
}
puts "Timing of the final layout, extracted"
foreach corner {slow fast} {
  puts [format "Corner %s: setup %.1f ps, hold %.1f ps" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
