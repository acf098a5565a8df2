# Signal type of the clock network

# Every net from the clock ports through buffers, inverters and the clock
# inputs of clock gates to the registers' and macros' clock pins is set to
# USE CLOCK, and no other net keeps that type. The tree code here makes its
# trunk, leaf and macro clock nets with dbNet_create, which gives USE SIGNAL,
# and only a later global route would retype them.
proc type_clock_nets {} {
  set block [ord::get_db_block]
  set network [dict create]
  set pending {}
  foreach port {clk reg_clk} {
    lappend pending [[$block findBTerm $port] getNet]
  }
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
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      set next NULL
      if {[string match ICG* $master] && $pin eq "CLK"} {
        set next [[$inst findITerm GCLK] getNet]
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        set next [[$inst findITerm Y] getNet]
      }
      if {$next ne "NULL"} {
        lappend pending $next
      }
    }
  }
  set retyped 0
  dict for {name net} $network {
    if {[$net getSigType] ne "CLOCK"} {
      $net setSigType CLOCK
      incr retyped
    }
  }
  set cleared 0
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && ![dict exists $network [$net getName]]} {
      $net setSigType SIGNAL
      incr cleared
    }
  }
  puts "Clock nets: [dict size $network] on the clock network, $retyped set to USE CLOCK,\
    $cleared off it set to USE SIGNAL"
}
