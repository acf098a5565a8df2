# Pin tables of the integration notes, read from the placed database

source [file join [file dirname [info script]] .. flow common.tcl]

set placed_file [file normalize [flow_setting PIN_DB $results_dir/3_place.odb]]
set table_file [file normalize [flow_setting PIN_TABLE $root/build/integration/pin_table.rst]]

# Pins of one edge are cut into ranges wherever two neighbours are further
# apart than this, so that a bus split across the edge gets one row a range.
set range_gap 5.0

if {![file readable $placed_file]} {
  error "no placed database at $placed_file"
}
read_db $placed_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc um {value} {
  format %.3f [expr {double($value) / $::dbu}]
}

# Signal pins by edge
set edges {west east south north}
set signal_pins [dict create]
set supply_boxes [dict create]
foreach bterm [$block getBTerms] {
  set name [string map {\\ {}} [$bterm getName]]
  set boxes {}
  foreach pin [$bterm getBPins] {
    if {[$pin getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
      error "pin $name is not placed"
    }
    lappend boxes {*}[$pin getBoxes]
  }
  if {![llength $boxes]} {
    error "pin $name has no shape"
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    dict lappend supply_boxes $name {*}$boxes
    continue
  }
  if {[llength $boxes] != 1} {
    error "pin $name has [llength $boxes] shapes, expected one"
  }
  set box [lindex $boxes 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] == [$die xMin]} {
    set edge west
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
  } elseif {[$box yMax] == [$die yMax]} {
    set edge north
  } else {
    error "pin $name at ([um $x], [um $y]) is on no edge of the die"
  }
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit]} {
    set port $bus
  } else {
    set port $name
    set bit {}
  }
  if {$edge in {west east}} {
    set position $y
    set size "[um [$box getDY]] x [um [$box getDX]]"
  } else {
    set position $x
    set size "[um [$box getDX]] x [um [$box getDY]]"
  }
  set layer [[$box getTechLayer] getName]
  dict lappend signal_pins $edge [list $position $port $bit $size $layer]
}
if {![dict size $signal_pins]} {
  error "no signal pins in $placed_file"
}

# Bits as ranges, highest first
proc bit_ranges {bits} {
  set bits [lsort -integer -decreasing $bits]
  set ranges {}
  set high [lindex $bits 0]
  set low $high
  foreach bit [lrange $bits 1 end] {
    if {$bit == $low - 1} {
      set low $bit
      continue
    }
    lappend ranges [expr {$high == $low ? $high : "$high:$low"}]
    set high $bit
    set low $bit
  }
  lappend ranges [expr {$high == $low ? $high : "$high:$low"}]
  return [join $ranges ", "]
}

proc bit_order {members} {
  set bits [lmap member $members {lindex $member 2}]
  if {[llength $bits] < 2} {
    return {}
  }
  if {$bits eq [lsort -integer -increasing $bits]} {
    return ascending
  }
  if {$bits eq [lsort -integer -decreasing $bits]} {
    return descending
  }
  return mixed
}

proc pitch {positions} {
  if {[llength $positions] < 2} {
    return {}
  }
  set steps {}
  foreach previous [lrange $positions 0 end-1] next [lrange $positions 1 end] {
    lappend steps [expr {$next - $previous}]
  }
  set steps [lsort -integer -unique $steps]
  if {[llength $steps] == 1} {
    return [um [lindex $steps 0]]
  }
  return "[um [lindex $steps 0]] or more"
}

# Rows
#
# A row is one port, or the bits of one bus, within one range of an edge.
set rows {}
set gap [expr {round($range_gap * $dbu)}]
foreach edge $edges {
  if {![dict exists $signal_pins $edge]} {
    continue
  }
  set pins [lsort -integer -index 0 [dict get $signal_pins $edge]]
  set ranges {}
  set current {}
  set last {}
  foreach pin $pins {
    if {$last ne {} && [lindex $pin 0] - $last > $gap} {
      lappend ranges $current
      set current {}
    }
    lappend current $pin
    set last [lindex $pin 0]
  }
  lappend ranges $current

  foreach range $ranges {
    set groups [dict create]
    foreach pin $range {
      lassign $pin position port bit size layer
      dict lappend groups [list $layer $port $size] $pin
    }
    set range_rows {}
    dict for {key members} $groups {
      lassign $key layer port size
      set positions [lmap member $members {lindex $member 0}]
      set bits [lmap member $members {lindex $member 2}]
      set label "``$port``"
      if {[lindex $bits 0] ne {}} {
        append label " [bit_ranges $bits]"
      }
      lappend range_rows [list [lindex $positions 0] $edge $layer $size $label [llength $members] \
        [um [lindex $positions 0]] [um [lindex $positions end]] [pitch $positions] [bit_order $members]]
    }
    foreach row [lsort -integer -index 0 $range_rows] {
      lappend rows [lrange $row 1 end]
    }
  }
}

# Supply straps
set supply_rows {}
dict for {net boxes} $supply_boxes {
  set layers [lsort -unique [lmap box $boxes {[$box getTechLayer] getName}]]
  set widths [lsort -unique [lmap box $boxes {expr {min([$box getDX], [$box getDY])}}]]
  set vertical [expr {[[lindex $boxes 0] getDY] > [[lindex $boxes 0] getDX]}]
  if {[llength $layers] != 1 || [llength $widths] != 1} {
    error "$net pins are not straps of one layer and width: $layers, [lmap width $widths {um $width}]"
  }
  set centres {}
  set extents {}
  foreach box $boxes {
    if {$vertical} {
      lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend extents "[um [$box yMin]] to [um [$box yMax]]"
    } else {
      lappend centres [expr {([$box yMin] + [$box yMax]) / 2}]
      lappend extents "[um [$box xMin]] to [um [$box xMax]]"
    }
  }
  set centres [lsort -integer $centres]
  set extents [lsort -unique $extents]
  if {[llength $extents] != 1} {
    error "$net straps differ in length: $extents"
  }
  set axis [expr {$vertical ? "x" : "y"}]
  set span [expr {$vertical ? "y" : "x"}]
  lappend supply_rows [list "``$net``" $layers [llength $boxes] [um [lindex $widths 0]] \
    "$axis [um [lindex $centres 0]]" "$axis [um [lindex $centres end]]" [pitch $centres] \
    "$span [lindex $extents 0]"]
}
if {![llength $supply_rows]} {
  error "no supply pins in $placed_file"
}

# Tables
proc list_table {channel header rows} {
  puts $channel ".. list-table::"
  puts $channel "   :header-rows: 1"
  puts $channel ""
  foreach row [linsert $rows 0 $header] {
    set first 1
    foreach cell $row {
      puts $channel [string trimright [expr {$first ? "   * - $cell" : "     - $cell"}]]
      set first 0
    }
  }
  puts $channel ""
}

file mkdir [file dirname $table_file]
set channel [open $table_file w]
puts $channel ".. Written by scripts/pin_table.tcl from [file tail $placed_file], die [um [$die dx]] x [um [$die dy]] um."
puts $channel ""
list_table $channel {Edge Layer {Size (um)} Ports Pins {From (um)} {To (um)} {Pitch (um)} {Bit order}} $rows
list_table $channel {Net Layer Straps {Width (um)} {First centre (um)} {Last centre (um)} {Pitch (um)} {Extent (um)}} $supply_rows
close $channel

puts "Pin table: [llength $rows] signal rows, [llength $supply_rows] supply rows in $table_file"
