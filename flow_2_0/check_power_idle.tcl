# Idle against full-load standard-cell power from the workload run

set database $::env(POWER_DATABASE)
set platform_dir $::env(PLATFORM_DIR)
read_db $database

# Names shared by a net and an instance
# Verilog gives both one name space, so such a net is renamed in the copy
# that is written, and the count is reported.
proc rename_shared_nets {block} {
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
      $net rename "${name}_net"
      incr renamed
    }
  }
  if {$renamed > 0} {
    puts "Warning: $renamed nets share their name with an instance and were renamed for the netlist"
  }
}

# Netlist for the gate-level workload run
if {[info exists ::env(POWER_NETLIST)]} {
  rename_shared_nets [ord::get_db_block]
  write_verilog $::env(POWER_NETLIST)
  exit
}

set limit [expr {double($::env(POWER_LIMIT))}]
set scope $::env(POWER_SCOPE)
set windows [list load $::env(POWER_LOAD_VCD) idle $::env(POWER_IDLE_VCD)]
foreach {name file} $windows {
  if {![file readable $file]} {
    puts "FAIL no activity file for the $name window: $file"
    exit 1
  }
}

# Typical corner, LVT and SLVT cells and the memories
set liberty_files [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_*_LVT_TT_nldm_*.lib* \
  $platform_dir/lib/NLDM/asap7sc7p5t_*_SLVT_TT_nldm_*.lib*]
set liberty_files [lsearch -all -inline -not $liberty_files *DFFHQN*V*FAKE*]
foreach macro {fakeram7_64x256 fakeram_256x64 fakeram7_128x64} {
  lappend liberty_files $platform_dir/lib/NLDM/$macro.lib
}
foreach file $liberty_files {
  read_liberty $file
}

# Clocks
create_clock -name clk -period 1128.4 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set block [ord::get_db_block]
set placed 0
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    set placed 1
    break
  }
}
if {$placed} {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  set_propagated_clock [all_clocks]
  puts "Parasitics: estimated from placement"
} else {
  puts "Parasitics: none, the database is not placed"
}

# Power of each window
# design_power gives internal, switching, leakage and total for the groups
# total, sequential, combinational, clock, macro and pad, in that order.
set groups {total sequential combinational clock macro pad}
set power [dict create]
foreach {name file} $windows {
  utl::teeStringBegin
  read_vcd -scope $scope $file
  set vcd_log [utl::teeStringEnd]
  if {![regexp {Annotated ([0-9]+) pin activities} $vcd_log -> annotated] || $annotated == 0} {
    puts "FAIL no pin of the netlist took activity from $file"
    exit 1
  }
  set values [sta::design_power [sta::cmd_scene]]
  if {[llength $values] != 24} {
    puts "FAIL power report not understood: $values"
    exit 1
  }
  foreach group $groups position {3 7 11 15 19 23} {
    dict set power $name $group [lindex $values $position]
  }
  dict set power $name cells [expr {[dict get $power $name total] - [dict get $power $name macro]}]
  puts "Window $name: $annotated pins annotated from $file"
}

puts "Database $database, typical corner"
puts [format "%-15s %12s %12s" Group "Load (mW)" "Idle (mW)"]
foreach group {sequential combinational clock pad cells macro} {
  puts [format "%-15s %12.4f %12.4f" $group [expr {1e3 * [dict get $power load $group]}] \
    [expr {1e3 * [dict get $power idle $group]}]]
}

set load [dict get $power load cells]
set idle [dict get $power idle cells]
if {$load <= 0.0} {
  puts "FAIL no standard-cell power under load"
  exit 1
}
set ratio [expr {$idle / $load}]
puts [format "FIGURE power_load_mw %.4f" [expr {1e3 * $load}]]
puts [format "FIGURE power_idle_mw %.4f" [expr {1e3 * $idle}]]
puts [format "FIGURE power_idle_ratio %.4f" $ratio]
if {$ratio > $limit} {
  puts [format "FAIL idle standard-cell power is %.1f%% of full load, over %.1f%%" \
    [expr {100 * $ratio}] [expr {100 * $limit}]]
  exit 1
}
puts [format "PASS idle standard-cell power is %.1f%% of full load" [expr {100 * $ratio}]]
