# Logic cones of the new netlist, copied into the layout

proc plain_name {object} {
  string map {\\ {}} [$object getName]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc input_iterms {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return [lsort -command compare_pins $inputs]
}

proc compare_pins {a b} {
  string compare [[$a getMTerm] getName] [[$b getMTerm] getName]
}

# Cell kinds
#
# A cell's function is its master's name without drive and threshold, so
# that a resized or swapped cell keeps its signature.
proc cell_function {master_name} {
  regsub {_ASAP7_75t_[A-Z]+$} $master_name {} name
  regsub {x[0-9p]+f?$} $name {} name
  return $name
}

proc is_flop {inst} {
  expr {[lsearch -exact {DFFHQN SDFH} [cell_function [[$inst getMaster] getName]]] >= 0}
}

proc is_clock_gate {inst} {
  string match ICG* [[$inst getMaster] getName]
}

proc is_tie {inst} {
  string match TIE* [[$inst getMaster] getName]
}

# A register keeps its RTL name. Yosys appends the kind of flop it
# inferred, which a change of enable or reset can alter.
proc register_key {inst} {
  regsub {\$_[A-Za-z0-9_]+_$} [plain_name $inst] {} key
  return $key
}

# Sinks
#
# Every register input, clock gate, macro input and output port, keyed by
# name, with the net that feeds it.
proc block_sinks {block} {
  set sinks [dict create]
  foreach inst [$block getInsts] {
    if {[is_flop $inst]} {
      set key [register_key $inst]
      dict set sinks "D $key" [[$inst findITerm D] getNet]
      dict set sinks "CLK $key" [[$inst findITerm CLK] getNet]
    } elseif {[is_clock_gate $inst] || [[$inst getMaster] isBlock]} {
      foreach iterm [input_iterms $inst] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ne "SE"} {
          dict set sinks "PIN [plain_name $inst] [[$iterm getMTerm] getName]" [$iterm getNet]
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      dict set sinks "PORT [$bterm getName]" [$bterm getNet]
    }
  }
  return $sinks
}

# Copy into the layout
#
# A cone of the new netlist is rebuilt in the layout block from its output
# back to ports, registers, macros and constants, which are found in the
# layout by name. Its buffers come with it, so that a register or port
# that the cone reads gets one load for each buffer tree, as in synthesis.
# Named constants (the revision tie cells) keep their names. Other cells
# are named eco_cell_N on nets eco_net_N.
set ::copied [dict create]
set ::eco_count 0
set ::added_cells {}

proc layout_register {key} {
  if {![dict exists $::layout_registers $key]} {
    error "register $key is not in the layout"
  }
  dict get $::layout_registers $key
}

proc new_net {name} {
  odb::dbNet_create $::block $name
}

proc net_on {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [new_net $name]
    $iterm connect $net
  }
  return $net
}

# The logic behind an input port starts after its port buffer and the hold
# delay cells in front of it, which the chain of single loads leads to.
proc is_buffer {inst} {
  regexp {^(BUF|HB[0-9])} [[$inst getMaster] getName]
}

proc layout_input {port_name} {
  set net [[$::block findBTerm $port_name] getNet]
  set output ""
  while {1} {
    set loads [net_loads $net]
    if {[llength $loads] != 1 || ![is_buffer [[lindex $loads 0] getInst]]} {
      return $output
    }
    set output [[[lindex $loads 0] getInst] findITerm Y]
    set net [$output getNet]
  }
}

proc add_cell {master_name name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name in the layout's libraries"
  }
  set inst [odb::dbInst_create $::block $master $name]
  if {$inst eq "NULL"} {
    error "cannot create $name"
  }
  lappend ::added_cells $inst
  return $inst
}

proc copy_net {source_block net} {
  set id [$net getId]
  if {[dict exists $::copied $id]} {
    return [dict get $::copied $id]
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set buffered [layout_input [$bterm getName]]
      if {$buffered ne ""} {
        set result [net_on $buffered eco_net_[incr ::eco_count]]
      } else {
        set result [[$::block findBTerm [$bterm getName]] getNet]
      }
      dict set ::copied $id $result
      return $result
    }
  }
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    error "undriven net [plain_name $net] in the new netlist"
  }
  set inst [$driver getInst]
  set pin [[$driver getMTerm] getName]
  set master_name [[$inst getMaster] getName]
  set function [cell_function $master_name]
  if {[[$inst getMaster] isBlock]} {
    set macro [$::block findInst [$inst getName]]
    set result [net_on [$macro findITerm $pin] eco_net_[incr ::eco_count]]
  } elseif {[is_flop $inst]} {
    set register [layout_register [register_key $inst]]
    set result [net_on [$register findITerm QN] eco_net_[incr ::eco_count]]
  } elseif {[is_clock_gate $inst]} {
    error "a clock gate drives data in the new netlist: [plain_name $inst]"
  } else {
    if {$function in {TIEHI TIELO} && ![string match _* [plain_name $inst]]} {
      set name [$inst getName]
    } else {
      set name eco_cell_[incr ::eco_count]
    }
    set copy [add_cell $master_name $name]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set output [new_net eco_net_[incr ::eco_count]]
        [$copy findITerm [[$iterm getMTerm] getName]] connect $output
        dict set ::copied [[$iterm getNet] getId] $output
      }
    }
    foreach iterm [input_iterms $inst] {
      if {[$iterm getNet] ne "NULL"} {
        [$copy findITerm [[$iterm getMTerm] getName]] connect [copy_net $source_block [$iterm getNet]]
      }
    }
    return [dict get $::copied $id]
  }
  dict set ::copied $id $result
  return $result
}

# Taps on release 1.0's buffer trees
#
# An input that reads a register, macro or port of release 1.0 moves to the
# net of that signal's buffer tree whose driver is nearest, so a new load
# never hangs on the root of a wide tree. Only buffers are followed, so
# every net of the tree carries the same value. Delay cells are not
# followed, since they hold a path back for hold.
proc buffer_tree {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [net_loads [lindex $nets $index]] {
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]] && [dict exists $::base_cells [$inst getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && [lsearch -exact $nets $output] < 0} {
          lappend nets $output
        }
      }
    }
  }
  return $nets
}

proc driver_point {net} {
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    return ""
  }
  lassign [[$driver getInst] getLocation] x y
  list $x $y
}

proc retap {iterm} {
  set net [$iterm getNet]
  set driver [net_driver $net]
  if {$driver eq "NULL" || ![dict exists $::base_cells [[$driver getInst] getName]]} {
    return 0
  }
  set tree [buffer_tree $net]
  if {[llength $tree] < 2} {
    return 0
  }
  lassign [[$iterm getInst] getLocation] x y
  set best $net
  set best_distance inf
  foreach candidate $tree {
    set point [driver_point $candidate]
    if {$point eq ""} {
      continue
    }
    set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
    if {$distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  if {$best eq $net} {
    return 0
  }
  $iterm disconnect
  $iterm connect $best
  lappend ::moved_pins [$net getName]
  return 1
}

# Sweep
#
# A cell whose outputs feed nothing is removed, and its inputs are looked
# at in turn. Registers, clock gates, macros and physical cells stay.
set ::removed_cells {}
set ::swept_inputs {}

proc removable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_flop $inst] || [is_clock_gate $inst] || [$master getType] ne "CORE"} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
      if {$net ne "NULL" && ([llength [net_loads $net]] > 0 || [llength [$net getBTerms]] > 0)} {
        return 0
      }
    }
  }
  return 1
}

proc sweep {nets} {
  set queue {}
  foreach net $nets {
    lappend queue [$net getId] $net
  }
  set gone [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue id net]
    if {[dict exists $gone $id]} {
      continue
    }
    if {[llength [net_loads $net]] > 0 || [llength [$net getBTerms]] > 0} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      if {[llength [$net getITerms]] == 0} {
        dict set gone $id 1
        odb::dbNet_destroy $net
      }
      continue
    }
    set inst [$driver getInst]
    if {![removable $inst]} {
      continue
    }
    set outputs {}
    foreach iterm [$inst getITerms] {
      set pin_net [$iterm getNet]
      if {$pin_net eq "NULL" || [$pin_net isSpecial]} {
        continue
      }
      if {[$iterm isInputSignal]} {
        lappend queue [$pin_net getId] $pin_net
        lappend ::swept_inputs [$pin_net getName]
      } else {
        lappend outputs $pin_net
      }
    }
    lappend ::removed_cells [list [plain_name $inst] [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
    foreach output $outputs {
      if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
        dict set gone [$output getId] 1
        odb::dbNet_destroy $output
      }
    }
  }
}
