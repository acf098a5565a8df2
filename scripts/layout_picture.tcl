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
set row_height [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
set resolution [expr {0.99 * $row_height / [[ord::get_db_block] getDbUnitsPerMicron]}]
save_image -resolution $resolution \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  -display_option [list "Instances/Physical/Fill cell" false] \
  $picture
puts "Picture: $picture"
