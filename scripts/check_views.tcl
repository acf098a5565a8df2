# Hand-off view check: files, abstract, constraints and timing models

source [file join [file dirname [info script]] .. flow common.tcl]

set views_dir [file normalize [flow_setting CHECK_VIEWS $root/build/views]]
set supply_layer M9
set obstructed_layers {M1 M2 M3 M4 M5 M6 M7 M8}
set modes {func 0 shift 1}
set corners {slow fast}

# Pin sides and layers
set sides {
  west {M4 {clk upd_*}}
  east {M4 {rec_*}}
  south {M5 {reg_* rst_n scan_*}}
}

set failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc read_text {path} {
  set channel [open $path rb]
  set text [read $channel]
  close $channel
  return $text
}

# Files
set names [list $design.gds $design.lef $design.v $design.pwr.v]
foreach {mode value} $modes {
  lappend names ${design}_$mode.sdc
}
foreach corner $corners {
  lappend names ${design}_$corner.lib ${design}_$corner.spef
}
set present {}
foreach name $names {
  set path [file join $views_dir $name]
  if {![file isfile $path]} {
    fail "$name: missing from $views_dir"
  } elseif {[file size $path] == 0} {
    fail "$name: empty"
  } else {
    lappend present $name
  }
}
puts "Views: [llength $present] of [llength $names] files in $views_dir"

# Netlist ports, one entry per bit
#
# The declarations follow the module header, so the reading stops at the
# first line after them.
proc netlist_ports {path} {
  set channel [open $path]
  set ports [dict create]
  set inside 0
  while {[gets $channel line] >= 0} {
    if {!$inside} {
      set inside [regexp "^module $::design \\(" $line]
      continue
    }
    if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+)\s*;$} $line -> direction msb lsb name]} {
      if {$msb eq ""} {
        dict set ports $name $direction
        continue
      }
      for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
        dict set ports "$name\[$bit\]" $direction
      }
    } elseif {[dict size $ports] && ![regexp {^\s*$} $line]} {
      break
    }
  }
  close $channel
  if {!$inside} {
    error "no module $::design"
  }
  if {![dict size $ports]} {
    error "no port declarations"
  }
  return $ports
}

set ports {}
if {"$design.v" in $present} {
  if {[catch {netlist_ports [file join $views_dir $design.v]} ports]} {
    fail "$design.v: $ports"
    set ports {}
  } else {
    puts "Netlist: [dict size $ports] port bits"
  }
}
if {"$design.pwr.v" in $present && [dict size $ports]} {
  if {[catch {netlist_ports [file join $views_dir $design.pwr.v]} supplied]} {
    fail "$design.pwr.v: $supplied"
  } else {
    foreach supply {VDD VSS} {
      if {![dict exists $supplied $supply] || [dict get $supplied $supply] ne "inout"} {
        fail "$design.pwr.v: no inout port $supply"
      }
    }
    if {[dict remove $supplied VDD VSS] ne $ports} {
      fail "$design.pwr.v: its signal ports differ from those of $design.v"
    }
  }
}

# Abstract
#
# The macro is read line by line into its size, its pins (direction, use and
# shapes) and its obstructions. A line that is not understood fails the check.
proc read_abstract {path} {
  set channel [open $path]
  set lines [split [read $channel] \n]
  close $channel
  set section ""
  set width ""
  set pins [dict create]
  set obstructions {}
  set found 0
  foreach line $lines {
    set line [string trim $line]
    if {$section eq ""} {
      if {$line eq "MACRO $::design"} {
        set section macro
        set found 1
      }
      continue
    }
    if {$section eq "macro"} {
      if {[regexp {^SIZE (\S+) BY (\S+) ;$} $line -> width height]} {
        continue
      }
      if {[regexp {^PIN (\S+)$} $line -> pin]} {
        set section pin
        set direction ""
        set use ""
        set shapes {}
        set layer ""
      } elseif {$line eq "OBS"} {
        set section obs
        set layer ""
      } elseif {$line eq "END $::design"} {
        set section done
        break
      } elseif {$line ne "" && ![regexp {^(FOREIGN|CLASS|ORIGIN|SYMMETRY|SITE)\M} $line]} {
        error "line not understood in the macro: $line"
      }
      continue
    }
    if {[regexp {^LAYER (\S+) ;$} $line -> layer]} {
      continue
    }
    if {[regexp {^RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;$} $line -> x0 y0 x1 y1]} {
      if {$layer eq ""} {
        error "RECT before any LAYER: $line"
      }
      if {$section eq "pin"} {
        lappend shapes [list $layer $x0 $y0 $x1 $y1]
      } else {
        lappend obstructions [list $layer $x0 $y0 $x1 $y1]
      }
      continue
    }
    if {$section eq "pin"} {
      if {[regexp {^DIRECTION (\S+) ;$} $line -> direction] || [regexp {^USE (\S+) ;$} $line -> use]} {
        continue
      }
      if {$line eq "END $pin"} {
        dict set pins $pin [list $direction $use $shapes]
        set section macro
      } elseif {$line ne "" && ![regexp {^(PORT|END|SHAPE|ANTENNA\S*)\M} $line]} {
        error "line not understood in pin $pin: $line"
      }
      continue
    }
    if {$line eq "END"} {
      set section macro
    } elseif {$line ne ""} {
      error "line not understood in the obstructions: $line"
    }
  }
  if {!$found} {
    error "no MACRO $::design"
  }
  if {$section ne "done"} {
    error "MACRO $::design does not end"
  }
  if {$width eq ""} {
    error "no SIZE"
  }
  return [list $width $height $pins $obstructions]
}

proc near {a b} {
  expr {abs($a - $b) < 0.0005}
}

if {"$design.lef" in $present} {
  if {[catch {read_abstract [file join $views_dir $design.lef]} abstract]} {
    fail "$design.lef: $abstract"
  } else {
    lassign $abstract width height pins obstructions
    puts "Abstract: $width x $height um, [dict size $pins] pins"

    # Signal pins against the netlist, each on its edge and layer
    set misplaced 0
    dict for {name entry} $pins {
      lassign $entry direction use shapes
      if {$use in {POWER GROUND}} {
        continue
      }
      if {[dict size $ports] && ![dict exists $ports $name]} {
        fail "$design.lef: pin $name is no port of the netlist"
        continue
      }
      if {[dict exists $ports $name] && [string tolower $direction] ne [dict get $ports $name]} {
        fail "$design.lef: pin $name is $direction, the netlist says [dict get $ports $name]"
      }
      set side ""
      dict for {candidate rule} $sides {
        foreach pattern [lindex $rule 1] {
          if {[string match $pattern $name]} {
            set side $candidate
            set layer [lindex $rule 0]
          }
        }
      }
      if {$side eq ""} {
        fail "$design.lef: pin $name belongs to no side"
        continue
      }
      if {![llength $shapes]} {
        fail "$design.lef: pin $name has no shape"
        continue
      }
      foreach shape $shapes {
        lassign $shape shape_layer x0 y0 x1 y1
        switch $side {
          west {set on_edge [near $x0 0]}
          east {set on_edge [near $x1 $width]}
          south {set on_edge [near $y0 0]}
        }
        if {$shape_layer ne $layer || !$on_edge} {
          if {[incr misplaced] <= 10} {
            fail "$design.lef: pin $name has a shape on $shape_layer at ($x0 $y0 $x1 $y1), not on the $side edge on $layer"
          }
        }
      }
    }
    if {$misplaced > 10} {
      fail "$design.lef: [expr {$misplaced - 10}] more pin shapes off their edge or layer"
    }
    dict for {name direction} $ports {
      if {![dict exists $pins $name]} {
        fail "$design.lef: no pin for port $name"
      }
    }

    # Supply pins
    foreach {supply use} {VDD POWER VSS GROUND} {
      if {![dict exists $pins $supply]} {
        fail "$design.lef: no pin $supply"
        continue
      }
      lassign [dict get $pins $supply] direction found shapes
      if {$found ne $use} {
        fail "$design.lef: pin $supply has USE $found, not $use"
      }
      set layers [lsort -unique [lmap shape $shapes {lindex $shape 0}]]
      if {$layers ne $supply_layer} {
        fail "$design.lef: pin $supply has shapes on {$layers}, not on $supply_layer alone"
      }
    }

    # Obstructions over the whole outline
    foreach layer $obstructed_layers {
      set covered 0
      foreach shape $obstructions {
        lassign $shape shape_layer x0 y0 x1 y1
        if {$shape_layer eq $layer && [near $x0 0] && [near $y0 0] && [near $x1 $width] && [near $y1 $height]} {
          set covered 1
        }
      }
      if {!$covered} {
        fail "$design.lef: no OBS on $layer over the outline"
      }
    }
  }
}

# Constraints
foreach {mode scan_enable} $modes {
  set name ${design}_$mode.sdc
  if {$name ni $present} {
    continue
  }
  set text [read_text [file join $views_dir $name]]
  set commands [regsub -all -line {^\s*#.*$} $text {}]
  if {[regexp -line {(?:^|[;\[])\s*source\M.*$} $commands line]} {
    fail "$name: sources another file: [string trim $line]"
  }
  foreach {match path} [regexp -all -inline {(?:^|[\s\{\["'])((?:/|~|\.\./)[^\s\}\]"']*)} $text] {
    fail "$name: names a path outside the repository: $path"
  }
  foreach word {-reference_pin at_mean_arrival mean_clock_arrival} {
    if {[string first $word $commands] >= 0} {
      fail "$name: port delays are not plain values ($word)"
    }
  }
  set cases [regexp -all -inline -line {^set_case_analysis (\S+) \[get_ports \{?scan_en\}?\]$} $commands]
  if {[llength $cases] != 2 || [lindex $cases 1] ne $scan_enable} {
    fail "$name: scan_en is not held at $scan_enable alone ([join [lmap {line value} $cases {set value}] ,])"
  }
}

# Read-back in OpenROAD
#
# The abstract is read as a master, every SDC is read onto the hand-off
# netlist, and every model is read and compared with the netlist's ports.
foreach lef $lef_files {
  read_lef $lef
}
read_liberty_files
if {"$design.lef" in $present} {
  if {[catch {read_lef [file join $views_dir $design.lef]} message]} {
    fail "$design.lef: does not read: $message"
  } else {
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL"} {
      fail "$design.lef: no master $design after reading"
    } else {
      puts "Abstract read: [llength [$master getMTerms]] terminals"
    }
  }
}
if {"$design.v" in $present && [dict size $ports]} {
  if {[catch {
    read_verilog [file join $views_dir $design.v]
    link_design $design
  } message]} {
    fail "$design.v: does not link: $message"
  } else {
    foreach {mode scan_enable} $modes {
      set name ${design}_$mode.sdc
      if {$name ni $present} {
        continue
      }
      if {[catch {read_sdc [file join $views_dir $name]} message]} {
        fail "$name: does not read onto the netlist: $message"
      } else {
        puts "Constraints $mode: read onto the netlist, [llength [all_clocks]] clocks"
      }
    }
  }
}
foreach corner $corners {
  set name ${design}_$corner.lib
  if {$name ni $present} {
    continue
  }
  set text [read_text [file join $views_dir $name]]
  if {![regexp {\n\s*comment\s*:\s*"Estimate\M} $text]} {
    fail "$name: not marked as an estimate"
  }
  foreach {supply type} {VDD primary_power VSS primary_ground} {
    set pattern [format {\n\s*pg_pin\("%s"\) \{[^\}]*pg_type : %s;} $supply $type]
    if {![regexp $pattern $text]} {
      fail "$name: no $type pin $supply"
    }
  }
  if {[catch {read_liberty [file join $views_dir $name]} message]} {
    fail "$name: does not read: $message"
    continue
  }
  set cell [get_lib_cells -quiet ${design}_$corner/$design]
  if {$cell eq ""} {
    fail "$name: no cell $design in library ${design}_$corner"
    continue
  }
  set model_ports [dict create]
  foreach pin [get_lib_pins ${design}_$corner/$design/*] {
    if {![$pin is_bus] && ![$pin is_pwr_gnd]} {
      dict set model_ports [get_name $pin] [get_property $pin direction]
    }
  }
  puts "Model $corner: [dict size $model_ports] port bits"
  if {![dict size $ports]} {
    continue
  }
  set missing {}
  dict for {port direction} $ports {
    if {![dict exists $model_ports $port]} {
      lappend missing $port
    } elseif {[dict get $model_ports $port] ne $direction} {
      fail "$name: port $port is [dict get $model_ports $port], the netlist says $direction"
    }
  }
  if {[llength $missing]} {
    fail "$name: lacks [llength $missing] ports of the netlist ([lrange $missing 0 4])"
  }
  dict for {port direction} $model_ports {
    if {![dict exists $ports $port]} {
      fail "$name: port $port is not in the netlist"
    }
  }
}

# Parasitics and layout headers
foreach corner $corners {
  set name ${design}_$corner.spef
  if {$name in $present} {
    set channel [open [file join $views_dir $name]]
    set head [read $channel 4096]
    close $channel
    if {![regexp {^\*SPEF } $head] || ![regexp "\n\\*DESIGN \"$design\"" $head]} {
      fail "$name: no SPEF header for $design"
    }
  }
}
if {"$design.gds" in $present} {
  set channel [open [file join $views_dir $design.gds] rb]
  binary scan [read $channel 4] H8 record
  close $channel
  if {$record ne "00060002"} {
    fail "$design.gds: no GDSII header record"
  }
}

if {$failures} {
  puts "View check: $failures failures"
  exit 1
}
puts "View check: pass"
