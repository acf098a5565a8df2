# Worst setup paths at the slow corner, sorted into the pipeline's classes
#
#   PATHS_DB=3_place.odb [PATHS_SPEF=...] openroad -exit -no_init flow_2_0/path_classes.tcl
#
# Each endpoint's worst path is given one class, by the first rule that its
# startpoint and endpoint match: the scan enable, which sign-off holds
# constant in both modes and the flow times for setup only here; ports; macro reads (a memory's clock pin to a
# register); write-back into the bank rows (an endpoint in a bank slice);
# the modify stage and its forwarding loop; ranking and record formation in
# the publisher; the re-center sequencer; anything else by the endpoint's
# top-level instance. Without a SPEF the parasitics are estimated from
# placement, or from global routing where the database has it.

source [file join [file dirname [info script]] common.tcl]

set database [flow_setting PATHS_DB ""]
if {$database eq "" || ![file exists $database]} {
  error "PATHS_DB names no database: '$database'"
}
set path_count [flow_setting PATHS_COUNT 20000]
set detail_count [flow_setting PATHS_DETAIL 1]

read_liberty_files
read_db $database
if {[info exists ::env(PATHS_SPEF)] && $::env(PATHS_SPEF) ne ""} {
  set ::clock_tree_built 1
}
read_sdc $sdc_file
set_flow_parasitics
if {[info exists ::env(PATHS_SPEF)] && $::env(PATHS_SPEF) ne ""} {
  read_spef $::env(PATHS_SPEF)
  puts "Parasitics: $::env(PATHS_SPEF)"
} else {
  estimate_parasitics -placement
  puts "Parasitics: estimated from placement"
}

proc top_instance {name} {
  if {[regexp {^(bank\[\d+\])} $name -> bank]} {
    return $bank
  }
  if {[regexp {^([^./]+)[./]} $name -> top]} {
    return $top
  }
  return $name
}

proc path_class {start end start_is_port end_is_port start_is_macro} {
  if {$start eq "scan_en"} {
    return "scan_en, constant at sign-off"
  }
  if {$start_is_port || $end_is_port} {
    return "ports"
  }
  if {$start_is_macro} {
    return "macro read into registers"
  }
  if {[string match {bank\[*} $end]} {
    return "write-back into the bank rows"
  }
  if {[string match u_modify* $start] || [string match u_modify* $end]} {
    return "modify stage and forwarding"
  }
  if {[string match u_publisher* $start] || [string match u_publisher* $end]} {
    return "ranking and record formation"
  }
  if {[string match u_sequencer* $start] || [string match u_sequencer* $end]} {
    return "re-center sequencer"
  }
  return "other, ending in [top_instance $end]"
}

set paths [find_timing_paths -path_delay max -group_path_count $path_count -endpoint_path_count 1 \
  -sort_by_slack]
set classes [dict create]
set total 0
set failing 0
foreach path $paths {
  set slack [get_property $path slack]
  set start_pin [get_property $path startpoint]
  set end_pin [get_property $path endpoint]
  set start [get_full_name $start_pin]
  set end [get_full_name $end_pin]
  set start_is_port [expr {[get_ports -quiet $start] ne ""}]
  set end_is_port [expr {[get_ports -quiet $end] ne ""}]
  set start_is_macro 0
  if {!$start_is_port} {
    set inst [[ord::get_db_block] findInst [regsub {/[^/]+$} $start {}]]
    if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
      set start_is_macro 1
    }
  }
  set class [path_class $start $end $start_is_port $end_is_port $start_is_macro]
  incr total
  if {$slack < 0} {
    incr failing
  }
  if {![dict exists $classes $class]} {
    dict set classes $class [dict create worst $slack start $start end $end failing 0 tns 0.0 path $path]
  }
  if {$slack < 0} {
    dict with classes $class {
      incr failing
      set tns [expr {$tns + $slack}]
    }
  }
}
if {$total == 0} {
  error "no timing paths found"
}

set order [lsort -real -index 1 [lmap class [dict keys $classes] {
  list $class [dict get $classes $class worst]
}]]
puts "Path classes: $total endpoints, $failing with negative setup slack"
puts [format "%-40s %10s %9s %12s  %s" class "worst ps" failing "tns ps" "worst path"]
foreach item $order {
  set class [lindex $item 0]
  dict with classes $class {
    puts [format "%-40s %10.1f %9d %12.1f  %s -> %s" $class $worst $failing $tns $start $end]
  }
}
if {$detail_count > 0} {
  foreach item $order {
    set class [lindex $item 0]
    puts "\nWorst path of class: $class"
    report_checks -path_delay max -from [dict get $classes $class start] -to [dict get $classes $class end] \
      -fields {fanout cap slew} -digits 1
  }
}
