# Signal type of the clock nets in a database

if {![info exists ::env(CHECK_DB)] || ![file readable $::env(CHECK_DB)]} {
  error "cannot read the database in CHECK_DB"
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# Clock network
#
# The trace starts at the clock ports and passes through buffers, inverters
# and the clock inputs of the clock gates. It stops at register and macro
# clock pins, and at any other load, which it lists.
set network [dict create]
set pending {}
foreach port {clk reg_clk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "no net on the clock port $port"
  }
  lappend pending [$bterm getNet]
}

set registers 0
set macros 0
set gates 0
set buffers 0
set other_loads {}
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $network [$net getName]]} {
    continue
  }
  dict set network [$net getName] $net
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    set next NULL
    if {[$master isBlock] && $pin eq "clk"} {
      incr macros
    } elseif {[string match ICG* [$master getName]] && $pin eq "CLK"} {
      incr gates
      set next [[$inst findITerm GCLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} [$master getName]]} {
      incr buffers
      set next [[$inst findITerm Y] getNet]
    } elseif {[$master findMTerm SI] ne "NULL" && $pin eq "CLK"} {
      incr registers
    } else {
      lappend other_loads "[$inst getName]/$pin"
    }
    if {$next ne "NULL"} {
      lappend pending $next
    }
  }
}

# Types
set untyped {}
foreach name [lsort [dict keys $network]] {
  set type [[dict get $network $name] getSigType]
  puts "clock net $name $type"
  if {$type ne "CLOCK"} {
    lappend untyped $name
  }
}
set stray {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && ![dict exists $network [$net getName]]} {
    lappend stray [$net getName]
  }
}
foreach name $untyped {
  puts "FAIL $name is on the clock network but USE [[$block findNet $name] getSigType]"
}
foreach name [lsort $stray] {
  puts "FAIL $name is USE CLOCK but off the clock network"
}
foreach load $other_loads {
  puts "Note: the clock network also drives $load"
}

puts "Clock nets: [dict size $network] on the network from clk and reg_clk\
  ($registers register and $macros macro clock pins, $gates clock gates, $buffers buffers and inverters),\
  [llength $untyped] of them not USE CLOCK, [llength $stray] USE CLOCK nets off the network"
if {[llength $untyped] + [llength $stray] > 0} {
  error "[llength $untyped] clock nets are not USE CLOCK and [llength $stray] USE CLOCK nets are off the clock network"
}
