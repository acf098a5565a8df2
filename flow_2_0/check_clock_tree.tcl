# Clock insertion delay, register skew and clock-path slew of a built tree, one corner and mode a session

source [file join [file dirname [info script]] common.tcl]

set database [flow_setting CHECK_DB $results_dir/final.odb]
set corner [flow_setting CHECK_CORNER slow]
set mode [flow_setting CHECK_MODE func]
set skew_limit [flow_setting SKEW_LIMIT 80]
set insertion_limit [flow_setting INSERTION_LIMIT 350]
set clocks {clk reg_clk}

set failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

# Inputs
set mode_sdc [file join $root flow_2_0 asana_book_$mode.sdc]
foreach file [list $database $mode_sdc] {
  if {![file readable $file]} {
    error "cannot read $file"
  }
}
switch $corner {
  slow {set corner_files $liberty_files}
  typ {set corner_files [lmap file $liberty_files {string map {_SS_ _TT_} $file}]}
  fast {set corner_files [lmap file $liberty_files {string map {_SS_ _FF_} $file}]}
  default {error "unknown corner $corner"}
}

source [platform_file liberty_suppressions.tcl]
foreach file $corner_files {
  read_liberty $file
}
read_db $database
set block [ord::get_db_block]

# Constraints, then parasitics
#
# The SDC is read first, since its port loads would otherwise leave the
# SPEF's nets timed wrongly. A routed database is extracted with the
# platform's rules and read back as SPEF, which is what the timer uses. A
# placed one is estimated with the flow's wire model.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_sdc $mode_sdc

set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file [platform_file rcx_patterns.rules]
  set spef [file join $results_dir check_clock_tree_${corner}_$mode.spef]
  write_spef $spef
  read_spef $spef
  file delete $spef
  set parasitics extracted
} else {
  set_flow_parasitics
  estimate_parasitics -placement
  set parasitics estimated
}

# Every driver inside the block must carry parasitics. Ports may go
# without, and so may the tree builder's dummy loads, whose outputs are
# left open.
utl::teeStringBegin
report_parasitic_annotation -report_unannotated
set annotation [utl::teeStringEnd]
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
  fail "the parasitic annotation report could not be read"
}
set unannotated 0
foreach line [split $annotation \n] {
  if {[regexp {^\s+(\S+/\S+)$} $line -> name]} {
    set net [[sta::sta_to_db_pin [get_pins $name]] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr unannotated
    }
  }
}
if {$unannotated > 0} {
  fail "$unannotated drivers inside the block have no parasitics"
}

# OpenSTA passes no rising edge through a clock gate whose test enable is
# held at 1, so the gated registers would have no clock at all in shift
# mode. The tree is timed with scan_en free instead. An open gate has the
# same clock arc whatever its enables hold.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}
report_worst_slack -max -digits 1

# Clock sinks
#
# Registers are the scan flops, macros are measured at their clock pins.
proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value]} {
    return {}
  }
  return $value
}

set sinks [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind macro
    set pin_name clk
  } elseif {[$master findMTerm SI] ne "NULL"} {
    set kind register
    set pin_name CLK
  } else {
    continue
  }
  set pin [get_pins "[$inst getName]/$pin_name"]
  set pin_clocks [lmap clock [get_property $pin clocks] {get_property $clock name}]
  if {[llength $pin_clocks] != 1} {
    fail "[get_full_name $pin] is clocked by [llength $pin_clocks] clocks"
    continue
  }
  set value [arrival $pin]
  if {$value eq {}} {
    fail "no clock arrival at [get_full_name $pin]"
    continue
  }
  dict lappend sinks [lindex $pin_clocks 0] [list $kind [get_full_name $pin] $value]
}

# Insertion and skew
puts [format "Clock tree, %s corner, %s mode, %s parasitics of %s" $corner $mode $parasitics [file tail $database]]
puts [format "%-8s %-5s %-4s %10s %10s %10s %8s %8s  %s" \
  clock corner mode registers macros "first ps" "insertion" "skew" result]
foreach clock $clocks {
  if {![dict exists $sinks $clock]} {
    fail "no sinks found on $clock"
    continue
  }
  set source [arrival [sta::find_pin $clock]]
  if {$source eq {}} {
    fail "no arrival at the $clock port"
    continue
  }
  set registers [lsort -real -index 2 [lmap sink [dict get $sinks $clock] \
    {expr {[lindex $sink 0] eq "register" ? $sink : [continue]}}]]
  set all [lsort -real -index 2 [dict get $sinks $clock]]
  set macros [expr {[llength $all] - [llength $registers]}]
  set earliest [expr {[lindex $registers 0 2] - $source}]
  set insertion [expr {[lindex $all end 2] - $source}]
  set skew [expr {[lindex $registers end 2] - [lindex $registers 0 2]}]
  set result pass
  if {$insertion > $insertion_limit} {
    set result fail
    fail [format "%s insertion %.1f ps over %s ps at %s" $clock $insertion $insertion_limit [lindex $all end 1]]
  }
  if {$skew > $skew_limit} {
    set result fail
    fail [format "%s register skew %.1f ps over %s ps, %s to %s" $clock $skew $skew_limit \
      [lindex $registers 0 1] [lindex $registers end 1]]
  }
  puts [format "%-8s %-5s %-4s %10d %10d %10.1f %8.1f %8.1f  %s" \
    $clock $corner $mode [llength $registers] $macros $earliest $insertion $skew $result]
  foreach sink [concat [lrange $all 0 2] [lrange $all end-2 end]] {
    lassign $sink kind name value
    puts [format "  %-8s %8.1f ps  %s" $kind [expr {$value - $source}] $name]
  }
}

# Clock-path slew
#
# Every pin of the clock network is read, from the ports through buffers
# and gates to the clock pins. A limit that the SDC sets with
# set_max_transition -clock_path is enforced.
set slew_limit {}
set sdc_text [read [set channel [open $mode_sdc]]]
close $channel
foreach line [split $sdc_text \n] {
  if {[regexp {^\s*set_max_transition\s+([0-9.]+)\s.*-clock_path} $line -> value]} {
    set slew_limit $value
  }
}
set slew_limit [flow_setting CLOCK_SLEW_LIMIT $slew_limit]

set network_pins {}
set frontier [lmap clock $clocks {[$block findBTerm $clock] getNet}]
set seen [dict create]
while {[llength $frontier] > 0} {
  set next {}
  foreach net $frontier {
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      lappend network_pins $iterm
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|ICG)} $master_name]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend network_pins $output
            lappend next [$output getNet]
          }
        }
      }
    }
  }
  set frontier $next
}

set worst_slew 0
set worst_pin {}
set over 0
foreach iterm [lsort -unique $network_pins] {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    fail "no slew at [get_full_name $pin]"
    continue
  }
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
  if {$slew_limit ne {} && $slew > $slew_limit} {
    incr over
  }
}
puts [format "Clock-path slew: %d pins, worst %.1f ps at %s" \
  [llength [lsort -unique $network_pins]] $worst_slew $worst_pin]
if {$slew_limit eq {}} {
  puts "Clock-path slew: the SDC sets no limit"
} elseif {$over > 0} {
  fail [format "%d clock-tree pins over the clock-path slew limit of %s ps" $over $slew_limit]
}

if {$failures > 0} {
  puts "Clock tree check: $failures failures"
  exit 1
}
puts "Clock tree check: pass"
