# Clocks and scan chains of the added registers

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

proc nearest {inst candidates} {
  set best ""
  set best_distance inf
  foreach candidate $candidates {
    set d [distance $inst $candidate]
    if {$d < $best_distance} {
      set best $candidate
      set best_distance $d
    }
  }
  return $best
}

# Clock and scan enable
#
# A patch register takes the clock net of the nearest release 1.0 register
# that shares its clock gate in the new netlist, so it joins that gate's
# branch of the tree, and takes that register's scan enable. A spare flop
# takes the clock of the nearest register of its region; its scan input and
# enable are tied low with its data input, and it joins no chain (below).
#
# A flop farther than clock_reach from the driver of that leaf net gets a
# leaf buffer of its own: a copy of the leaf driver, fed from the driver's
# input and placed beside it, so that the leaf net gains no long branch and
# the flop's clock arrives at the level of its neighbours'. In run 10 the
# lost bit's last stage hung 65 um from its leaf driver, and the leaf's
# slew rose to 81 ps at the typical corner.
set clock_reach 15.0
set clock_buffer_master BUFx2_ASAP7_75t_SL
set ::clock_buffers {}
proc borrow_clock {inst neighbour} {
  set leaf [[$neighbour findITerm CLK] getNet]
  set driver [[net_driver $leaf] getInst]
  lassign [$inst getLocation] x1 y1
  lassign [$driver getLocation] x2 y2
  set reach [expr {(abs($x1 - $x2) + abs($y1 - $y2)) / double([$::block getDbUnitsPerMicron])}]
  if {$reach <= $::clock_reach} {
    [$inst findITerm CLK] connect $leaf
    lappend ::moved_pins [$leaf getName]
    return
  }
  # A leaf driven by a buffer gets a copy of that buffer; one driven by a
  # clock gate gets a buffer on the leaf net, beside the gate.
  set input [$driver findITerm A]
  if {$input ne "NULL" && [string match BUF* [[$driver getMaster] getName]]} {
    set feed [$input getNet]
    set master [[$driver getMaster] getName]
  } else {
    set feed $leaf
    set master $::clock_buffer_master
  }
  set cell [add_cell $master eco_clock_leaf_[incr ::eco_count]]
  [$cell findITerm A] connect $feed
  set output [new_net eco_clock_net_[incr ::eco_count]]
  [$cell findITerm Y] connect $output
  [$inst findITerm CLK] connect $output
  $cell setLocation $x2 $y2
  $cell setPlacementStatus PLACED
  lappend ::moved_pins [$feed getName]
  lappend ::clock_buffers $cell
  puts [format "Clock of %s: leaf buffer %s %s beside %s, %.1f um away" [plain_name $inst] \
    [$cell getName] $master [plain_name $driver] $reach]
}

foreach entry $new_registers {
  lassign $entry register source
  set neighbours {}
  foreach iterm [[[$source findITerm CLK] getNet] getITerms] {
    set other [$iterm getInst]
    if {[is_flop $other] && [dict exists $::layout_registers [register_key $other]]} {
      set layout_other [dict get $::layout_registers [register_key $other]]
      if {[dict exists $base_cells [$layout_other getName]]} {
        lappend neighbours $layout_other
      }
    }
  }
  if {[llength $neighbours] == 0} {
    error "no release 1.0 register shares the clock of [plain_name $register]"
  }
  set neighbour [nearest $register $neighbours]
  borrow_clock $register $neighbour
  set enable [[$neighbour findITerm SE] getNet]
  [$register findITerm SE] connect $enable
  lappend ::moved_pins [$enable getName]
  puts "Clock of [plain_name $register] from [plain_name $neighbour]"
}

# Spare flops
#
# A spare flop's data, scan input and scan enable are tied to its group's
# TIELO, and its output is left open, so it stands outside the scan chains
# and holds 0. On a chain, with its output driving the next scan input, the
# equivalence check of run 10 left 20 of the 30 spare flops' next states
# undecided; outside them it decides all. A change that takes a spare flop
# into use links it into the nearest chain in metal, as this patch does for
# its own registers.
foreach entry $::spare_flops {
  lassign $entry flop region
  borrow_clock $flop [nearest $flop [region_registers [dict get $spare_regions $region]]]
  set tie [[$flop findITerm D] getNet]
  foreach pin {SI SE} {
    [$flop findITerm $pin] connect $tie
  }
}

# Clock domain of a register, traced back to its port
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 24} {incr depth} {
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

# Chains of release 1.0
#
# Each chain is walked back from its scan output through SI pins. Hold
# buffers on the way are passed through.
proc trace_chain {index} {
  set block [ord::get_db_block]
  set output_buffer [[net_driver [[$block findBTerm "scan_out\[$index\]"] getNet]] getInst]
  set net [[$output_buffer findITerm A] getNet]
  set registers {}
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_in\[$index\]"} {
        return $registers
      }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      error "chain $index is open at [plain_name $net]"
    }
    set inst [$driver getInst]
    if {[is_flop $inst]} {
      set registers [linsert $registers 0 $inst]
      set net [[$inst findITerm SI] getNet]
    } elseif {[[$inst getMaster] getName] ne "" && [llength [input_iterms $inst]] == 1} {
      set net [[lindex [input_iterms $inst] 0] getNet]
    } else {
      error "chain $index passes through [plain_name $inst]"
    }
  }
}

set chain_indices {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> index]} {
    lappend chain_indices $index
  }
}
set chain_indices [lsort -integer $chain_indices]
set chains [dict create]
foreach index $chain_indices {
  set registers [trace_chain $index]
  dict set chains $index [list [clock_port [lindex $registers 0]] $registers]
}

# A new link of a chain goes through a delay cell. Release 1.0's chains
# needed hold delay on many links, and a link's clock skew is not known
# before extraction.
set scan_delay_master HB1xp67_ASAP7_75t_L
# The cell stands beside the net's driver, so the net that it taps gains no
# wire, and the cell drives the way to the new input. A link longer than
# scan_buffer_reach gets a buffer instead, since the delay cell's weak output
# would break the slew limit there, and the wire itself holds the path back.
set scan_buffer_master BUFx2_ASAP7_75t_L
set scan_buffer_reach 20.0
proc scan_delay {net input} {
  set driver [net_driver $net]
  lassign [[$driver getInst] getLocation] x1 y1
  lassign [[$input getInst] getLocation] x2 y2
  set reach [expr {(abs($x1 - $x2) + abs($y1 - $y2)) / double([$::block getDbUnitsPerMicron])}]
  set master [expr {$reach > $::scan_buffer_reach ? $::scan_buffer_master : $::scan_delay_master}]
  set cell [add_cell $master eco_scan_delay_[incr ::eco_count]]
  [$cell findITerm A] connect $net
  set output [new_net eco_net_[incr ::eco_count]]
  [$cell findITerm Y] connect $output
  $input connect $output
  $cell setLocation {*}[[$driver getInst] getLocation]
  $cell setPlacementStatus PLACED
}

# Insertion
#
# A register joins a chain of its clock that is at most chain_slack
# registers longer than the shortest, between the two neighbours that it
# lengthens least. Each chain covers one part of the die, so a tighter
# balance would send some registers across it. The next register's SI
# moves to the new QN.
set chain_slack 3
proc insert_register {inst} {
  set port [clock_port $inst]
  set length inf
  dict for {index chain} $::chains {
    lassign $chain chain_port registers
    if {$chain_port eq $port} {
      set length [expr {min($length, [llength $registers])}]
    }
  }
  set shortest {}
  dict for {index chain} $::chains {
    lassign $chain chain_port registers
    if {$chain_port eq $port && [llength $registers] <= $length + $::chain_slack} {
      lappend shortest $index
    }
  }
  if {[llength $shortest] == 0} {
    error "no chain on $port for [plain_name $inst]"
  }
  set best_index ""
  set best_cost inf
  foreach index $shortest {
    set registers [lindex [dict get $::chains $index] 1]
    for {set position 0} {$position < [llength $registers] - 1} {incr position} {
      set this [lindex $registers $position]
      set next [lindex $registers [expr {$position + 1}]]
      set cost [expr {[distance $this $inst] + [distance $inst $next] - [distance $this $next]}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best_index $index
        set best_position $position
      }
    }
  }
  lassign [dict get $::chains $best_index] port registers
  set after [lindex $registers $best_position]
  set target [[lindex $registers [expr {$best_position + 1}]] findITerm SI]
  set net [$target getNet]
  $target disconnect
  scan_delay $net [$inst findITerm SI]
  scan_delay [net_on [$inst findITerm QN] eco_net_[incr ::eco_count]] $target
  lappend ::moved_pins [$net getName]
  dict set ::chains $best_index [list $port [linsert $registers [expr {$best_position + 1}] $inst]]
  puts [format "Scan: %s joins chain %d after %s, %.1f um more wire" [plain_name $inst] $best_index [plain_name $after] [expr {$best_cost / 1000.0}]]
}

foreach entry $new_registers {
  insert_register [lindex $entry 0]
}

# Check and chain file
set lengths [dict create]
foreach index $chain_indices {
  lassign [dict get $chains $index] port registers
  if {[trace_chain $index] ne $registers} {
    error "chain $index does not trace as stitched"
  }
  dict lappend lengths $port [llength $registers]
  puts "Scan chain $index on $port: [llength $registers] registers"
}
dict for {port counts} $lengths {
  set counts [lsort -integer $counts]
  if {[lindex $counts end] - [lindex $counts 0] > $chain_slack + 1} {
    error "chains on $port are not balanced: $counts"
  }
}
set chain_file [open $results_dir/scan_chains.txt w]
puts $chain_file "# Scan chains in shift order, from scan_in to scan_out."
puts $chain_file "# Every register is an SDFH whose QN feeds the next SI, so the data inverts at each register."
puts $chain_file "# chain INDEX CLOCK INPUT OUTPUT LENGTH, then one register a line: INDEX POSITION INSTANCE"
puts $chain_file "# spare INSTANCE: a spare flop outside the chains, its output open"
foreach index $chain_indices {
  lassign [dict get $chains $index] port registers
  puts $chain_file "chain $index $port scan_in\[$index\] scan_out\[$index\] [llength $registers]"
  set position 0
  foreach inst $registers {
    puts $chain_file "$index $position [plain_name $inst]"
    incr position
  }
}
foreach entry $::spare_flops {
  puts $chain_file "spare [plain_name [lindex $entry 0]]"
}
close $chain_file
