source [file join [file dirname [info script]] common.tcl]

read_liberty_files
read_db $results_dir/3_place.odb
set block [ord::get_db_block]
set_flow_parasitics
set_dont_use $dont_use_cells

set domain_chains {clk {0 1 2 3 4 5 6 7} reg_clk {8}}
set port_buffer_master BUFx2_ASAP7_75t_L

proc plain_name {object} {
  string map {\\ {}} [$object getName]
}

proc is_register {inst} {
  set master [$inst getMaster]
  expr {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"}
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Clock domain of a register
#
# The clock pin is traced back through clock gates and buffers to its port.
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set gate [$driver getInst]
    set input [$gate findITerm CLK]
    if {$input eq "NULL"} {
      set input [$gate findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  error "no clock port found for [plain_name $inst]"
}

# Registers by domain
set domains [dict create]
foreach inst [$block getInsts] {
  if {[is_register $inst]} {
    dict lappend domains [clock_port $inst] $inst
  }
}
dict for {port registers} $domains {
  if {![dict exists $domain_chains $port]} {
    error "[llength $registers] registers on $port, which has no scan chain"
  }
  puts "Scan domain $port: [llength $registers] registers"
}

# Synchronizer first stages
#
# A first stage is kept directly ahead of its second stage in the chain, so
# that it never drives a scan output and feeds no other register.
proc next_register {inst} {
  set found {}
  set frontier [list [[$inst findITerm QN] getNet]]
  for {set depth 0} {$depth < 4 && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        if {[is_register $load]} {
          if {[[$iterm getMTerm] getName] eq "D"} {
            lappend found $load
          }
        } elseif {![[$load getMaster] isBlock]} {
          foreach output [$load getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set frontier $next
  }
  set found [lsort -unique $found]
  if {[llength $found] != 1} {
    error "[plain_name $inst] reaches [llength $found] registers, expected its second stage"
  }
  return [lindex $found 0]
}

set second_stage [dict create]
foreach inst [$block getInsts] {
  if {[is_register $inst] && [string match *sync_first* [plain_name $inst]]} {
    dict set second_stage $inst [next_register $inst]
    puts "Synchronizer [plain_name $inst] ahead of [plain_name [dict get $second_stage $inst]]"
  }
}
if {[dict size $second_stage] == 0} {
  error "no synchronizer first stage found"
}

# Chain order by location
#
# The registers of a domain are cut into twice as many columns as it has
# chains, with equal counts. A chain runs up one column and down the next, so
# it starts and ends at the south edge, where the scan ports are. Within a
# column the registers of one clock gate stay together, in the order of the
# gates' middles, so that few neighbours in a chain sit on different branches
# of the clock tree and need hold buffers between them.
proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc clock_driver {inst} {
  set net [[$inst findITerm CLK] getNet]
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    return [[lindex [$net getBTerms] 0] getName]
  }
  return [[$driver getInst] getName]
}

proc order_by_location {registers chains} {
  set points [lmap inst $registers {list $inst {*}[center $inst] [clock_driver $inst]}]
  set points [lsort -integer -index 1 $points]
  set columns [expr {2 * $chains}]
  set total [llength $points]
  set order {}
  for {set column 0} {$column < $columns} {incr column} {
    set first [expr {$column * $total / $columns}]
    set last [expr {($column + 1) * $total / $columns - 1}]
    set direction [expr {$column % 2 ? "-decreasing" : "-increasing"}]
    set members [dict create]
    foreach point [lrange $points $first $last] {
      dict lappend members [lindex $point 3] $point
    }
    set groups {}
    dict for {driver group} $members {
      set middle [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 2}]] / [llength $group]}]
      lappend groups [list $middle $group]
    }
    foreach group [lsort -real $direction -index 0 $groups] {
      foreach point [lsort -integer $direction -index 2 [lindex $group 1]] {
        lappend order [lindex $point 0]
      }
    }
  }
  return $order
}

proc keep_pairs {order} {
  global second_stage
  set first_stages [lmap inst $order {expr {[dict exists $second_stage $inst] ? $inst : [continue]}}]
  foreach first $first_stages {
    set order [lsearch -all -inline -not -exact $order $first]
    set index [lsearch -exact $order [dict get $second_stage $first]]
    set order [linsert $order $index $first]
  }
  return $order
}

# Cut points
#
# Each chain takes its share of what is left. A chain that would end on a
# first stage gives it to the next chain, which then starts on the pair.
proc cut_chains {order count} {
  global second_stage
  set chains {}
  set start 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set left [expr {[llength $order] - $start}]
    set length [expr {($left + $count - $chain - 1) / ($count - $chain)}]
    set end [expr {$start + $length - 1}]
    if {$chain < $count - 1 && [dict exists $second_stage [lindex $order $end]]} {
      incr end -1
    }
    lappend chains [lrange $order $start $end]
    set start [expr {$end + 1}]
  }
  return $chains
}

set chains [dict create]
dict for {port indices} $domain_chains {
  set order [keep_pairs [order_by_location [dict get $domains $port] [llength $indices]]]
  foreach index $indices registers [cut_chains $order [llength $indices]] {
    dict set chains $index [list $port $registers]
  }
}

# Stitching
#
# SI moves from the placement tie to the previous register's QN. The scan
# input gets a port buffer, and the scan output buffer, which the constant
# from the RTL drives until now, takes the last QN.
proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

set buffer_master [[ord::get_db] findMaster $port_buffer_master]
set tie_net [$block findNet scan_tie_low]
if {$tie_net ne "NULL"} {
  $tie_net setDoNotTouch 0
}
dict for {index chain} $chains {
  lassign $chain port registers
  set input_port [$block findBTerm "scan_in\[$index\]"]
  set output_port [$block findBTerm "scan_out\[$index\]"]
  if {[[$input_port getNet] getITerms] ne ""} {
    error "scan_in\[$index\] is already connected"
  }

  set buffer [odb::dbInst_create $block $buffer_master scan_in_${index}_buffer]
  [$buffer findITerm A] connect [$input_port getNet]
  set previous [odb::dbNet_create $block scan_in_${index}_buffered]
  [$buffer findITerm Y] connect $previous
  set pin [lindex [$input_port getBPins] 0]
  $buffer setLocation [[$pin getBBox] xMin] [[$block getCoreArea] yMin]
  $buffer setPlacementStatus PLACED

  foreach inst $registers {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [net_of [$inst findITerm QN] scan_chain_${index}_[$inst getId]]
  }

  set output_buffer [[net_driver [$output_port getNet]] getInst]
  set output_input [$output_buffer findITerm A]
  $output_input disconnect
  $output_input connect $previous
}

# Placement tie
if {$tie_net ne "NULL"} {
  foreach iterm [$tie_net getITerms] {
    if {[$iterm isInputSignal]} {
      error "[plain_name [$iterm getInst]] still takes the placement tie"
    }
  }
  foreach iterm [$tie_net getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  odb::dbNet_destroy $tie_net
}

# Chain trace
#
# Each chain is walked back from its scan output along the SI pins, which
# must meet its registers in reverse order and end at its scan input.
dict for {index chain} $chains {
  lassign $chain port registers
  set net [[[net_driver [[$block findBTerm "scan_out\[$index\]"] getNet]] getInst] findITerm A]
  set net [$net getNet]
  foreach inst [lreverse $registers] {
    set driver [net_driver $net]
    if {$driver eq "NULL" || [$driver getInst] ne $inst} {
      error "chain $index does not pass through [plain_name $inst]"
    }
    set net [[$inst findITerm SI] getNet]
  }
  set buffer [[net_driver $net] getInst]
  if {[lsearch -exact [[[$buffer findITerm A] getNet] getBTerms] [$block findBTerm "scan_in\[$index\]"]] < 0} {
    error "chain $index does not start at scan_in\[$index\]"
  }
}

# Chain report
set lengths [dict create]
dict for {index chain} $chains {
  lassign $chain port registers
  dict lappend lengths $port [llength $registers]
  puts "Scan chain $index on $port: [llength $registers] registers"
}
dict for {port counts} $lengths {
  set counts [lsort -integer $counts]
  if {[lindex $counts end] - [lindex $counts 0] > 2} {
    error "chains on $port are not balanced: $counts"
  }
}

set chain_file [open $results_dir/scan_chains.txt w]
puts $chain_file "# Scan chains in shift order, from scan_in to scan_out."
puts $chain_file "# Every register is an SDFH whose QN feeds the next SI, so the data inverts at each register."
puts $chain_file "# chain INDEX CLOCK INPUT OUTPUT LENGTH, then one register a line: INDEX POSITION INSTANCE"
dict for {index chain} $chains {
  lassign $chain port registers
  puts $chain_file "chain $index $port scan_in\[$index\] scan_out\[$index\] [llength $registers]"
  set position 0
  foreach inst $registers {
    puts $chain_file "$index $position [plain_name $inst]"
    incr position
  }
}
close $chain_file

# Legalize and repair
global_connect
detailed_placement
check_placement -verbose
read_sdc $sdc_file
set_false_path -setup -from [get_ports scan_en]
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

puts "Timing after scan stitching, slow corner"
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area

write_db $results_dir/3_3_scan.odb
write_verilog $results_dir/3_3_scan.v
