# Netlist for the scan shift simulation, with test chains where the database has none

set database $::env(SCAN_DATABASE)
set netlist $::env(SCAN_NETLIST)
set clk_chains 8

read_db $database
set block [ord::get_db_block]
set db [ord::get_db]

# Whether a scan input port reaches a scan flop, through buffers
proc reaches_scan_flop {name} {
  set nets [list [[[ord::get_db_block] findBTerm $name] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        return 1
      }
      if {$pin eq "A" && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return 0
}

# Root port of a clock pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|HB|CKINV|INV)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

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

set stitched 0
for {set index 0} {$index < 9} {incr index} {
  if {[reaches_scan_flop "scan_in\[$index\]"]} {
    incr stitched
  }
}
if {$stitched == 9} {
  puts "Chains: stitched in the database"
  rename_shared_nets $block
  write_verilog $netlist
  exit
}
if {$stitched > 0} {
  error "only $stitched of 9 scan inputs are connected in $database"
}

# Test chains
#
# The database has no chains yet, so plain flops become scan flops here and
# each domain is cut into chains in name order. The result only stands in for
# the flow's chains until those exist.
puts "Chains: none in the database, test chains stitched here"
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$inst findITerm $pin] connect $net
      }
    }
    [$inst findITerm SE] connect $scan_enable
  }
}

set domains {clk {} reg_clk {}}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {![dict exists $domains $root]} {
    error "clock of [$inst getName] does not trace to clk or reg_clk"
  }
  dict lappend domains $root $inst
}

set chains {}
set flops [dict get $domains clk]
set size [expr {([llength $flops] + $clk_chains - 1) / $clk_chains}]
for {set index 0} {$index < $clk_chains} {incr index} {
  lappend chains [lrange $flops [expr {$index * $size}] [expr {($index + 1) * $size - 1}]]
}
lappend chains [dict get $domains reg_clk]

set index 0
foreach chain $chains {
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_$index"]
    [$block findBTerm "scan_in\[$index\]"] connect $previous
  }
  foreach inst $chain {
    set si [$inst findITerm SI]
    set tie [$si getNet]
    if {$tie ne "NULL" && [$tie isDoNotTouch]} {
      $tie setDoNotTouch 0
    }
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_link_[$inst getId]"]
      [$inst findITerm QN] connect $previous
    }
  }

  # The output port keeps its buffer, whose input moves to the last flop
  set port [$block findBTerm "scan_out\[$index\]"]
  set port_net [$port getNet]
  set driver ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
    set input [$driver findITerm A]
    $input disconnect
    $input connect $previous
  } elseif {$driver eq ""} {
    $port disconnect
    $port connect $previous
  } else {
    error "scan_out\[$index\] is driven by [[$driver getMaster] getName]"
  }
  puts "Test chain $index: [llength $chain] flops"
  incr index
}

rename_shared_nets $block
write_verilog $netlist
