# Share of flops behind a clock gate

set database $::env(GATING_DATABASE)
set limit [expr {double($::env(GATING_LIMIT))}]

read_db $database
set block [ord::get_db_block]

proc tied_high {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIEHI* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Clock source of a flop
# The clock pin is followed back through buffers, inverters and clock gates
# to an input port. The result is the port and whether a gate was passed, or
# the cell where the trace stopped.
proc clock_source {iterm} {
  set gated 0
  for {set depth 0} {$depth < 100} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return [list untraced "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] unconnected"]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $gated]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return [list untraced "net [$net getName] has no driver"]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      # A gate whose enable is tied high gates nothing
      set enable [[$inst findITerm ENA] getNet]
      if {$enable ne "NULL" && ![tied_high $enable]} {
        set gated 1
      }
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUFx|CKBUF|HB[0-9]|INVx|CKINVDC)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return [list untraced "[$inst getName] ($master) drives a clock"]
    }
  }
  return [list untraced "no port within 100 cells"]
}

# Flops
# Latches are counted with the flops. Macro clock pins are not flops and are
# left out.
set rows [dict create]
set untraced {}
set total 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK" || ![$master isSequential] || [string match ICG* [$master getName]]} {
    continue
  }
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL"} {
    lappend untraced "[$inst getName] has no CLK pin"
    continue
  }
  lassign [clock_source $clock] port gated
  if {$port eq "untraced"} {
    lappend untraced "[$inst getName]: $gated"
    continue
  }
  dict incr rows "$port $gated"
  incr total
}

puts "Database $database"
puts [format "%-10s %8s %8s" Clock Gated Ungated]
set gated_total 0
foreach port [lsort -unique [lmap key [dict keys $rows] {lindex $key 0}]] {
  set gated_count [expr {[dict exists $rows "$port 1"] ? [dict get $rows "$port 1"] : 0}]
  set free_count [expr {[dict exists $rows "$port 0"] ? [dict get $rows "$port 0"] : 0}]
  puts [format "%-10s %8d %8d" $port $gated_count $free_count]
  incr gated_total $gated_count
}

set failed 0
if {[llength $untraced] > 0} {
  puts "FAIL [llength $untraced] flops with a clock that does not trace to a port"
  foreach line [lrange $untraced 0 9] {
    puts "  $line"
  }
  set failed 1
}
if {$total == 0} {
  puts "FAIL no flops in $database"
  exit 1
}
set share [expr {double($gated_total) / $total}]
puts [format "FIGURE gated_flop_share %.4f of %d flops" $share $total]
if {$share < $limit} {
  puts [format "FAIL %.1f%% of flops behind a clock gate, under %.1f%%" [expr {100 * $share}] [expr {100 * $limit}]]
  set failed 1
} else {
  puts [format "PASS %.1f%% of flops behind a clock gate" [expr {100 * $share}]]
}
exit $failed
