# Layout picture for the README: cells, macros and the clock tree

source [file join [file dirname [info script]] .. flow common.tcl]

set database [flow_setting PICTURE_DB $results_dir/final.odb]
set picture [file normalize [flow_setting PICTURE_FILE $root/build/pictures/${design}_layout.png]]

read_db $database
file mkdir [file dirname $picture]

# Clock nets alone
#
# Signal routing at this scale is a uniform smear, so only the clock nets are
# drawn, over the placed cells and the macros. Fill cells are left out, or
# they would cover the core in one tone.
set clock_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    incr clock_nets
  }
}
puts "Picture: $clock_nets clock nets"
if {!$clock_nets} {
  error "no clock net in $database"
}

# One pixel for each cell row, the coarsest scale at which the viewer still
# draws standard cells. For this block that is close to 800 pixels across.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set resolution [expr {0.99 * $row_height / $units}]
set die [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $units}}]

# Marked cells
#
# The cells of a metal-only change are one row high, so the picture marks
# each with a ring (scripts/mark_picture.py). The image covers exactly the
# die, which gives the pixel of each cell.
set marks [flow_setting PICTURE_MARKS ""]
if {$marks ne ""} {
  set in [open $marks]
  set out [open $picture.marks w]
  set count 0
  foreach name [split [read $in] \n] {
    set name [string trim $name]
    if {$name eq "" || [string index $name 0] eq "#"} {
      continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "no cell $name to mark"
    }
    set box [$inst getBBox]
    set x [expr {(([$box xMin] + [$box xMax]) / 2.0 / $units - [lindex $area 0]) / $resolution}]
    set y [expr {([lindex $area 3] - ([$box yMin] + [$box yMax]) / 2.0 / $units) / $resolution}]
    puts $out [format "%.0f %.0f %s" $x $y $name]
    incr count
  }
  close $in
  close $out
  puts "Picture: $count cells to mark"
}

save_image -resolution $resolution -area $area \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  -display_option [list "Instances/Physical/Fill cell" false] \
  $picture
puts "Picture: $picture"
