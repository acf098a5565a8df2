# SLVT share of the standard cells

set database $::env(VT_DATABASE)
set limit [expr {double($::env(VT_LIMIT))}]

read_db $database
set block [ord::get_db_block]

# Cell count
# Fill, decap (CORE SPACER), taps and endcaps (CORE WELLTAP, ENDCAP) and the
# macros are left out. Every other instance counts, tie cells, clock gates,
# clock buffers and hold buffers included.
set counts [dict create L 0 SL 0 R 0 SRAM 0]
set skipped 0
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type in {BLOCK CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type] || [string match PAD* $type]} {
    incr skipped
    continue
  }
  if {![regexp {_ASAP7_75t_(L|SL|R|SRAM)$} [$master getName] -> flavour]} {
    lappend unknown [$master getName]
    continue
  }
  dict incr counts $flavour
}

set total [tcl::mathop::+ {*}[dict values $counts]]
puts "Database $database"
puts [format "%-8s %8s %7s" Flavour Cells Share]
dict for {flavour count} $counts {
  puts [format "%-8s %8d %6.1f%%" $flavour $count [expr {$total > 0 ? 100.0 * $count / $total : 0.0}]]
}
puts "Left out: $skipped fill, decap, tap, endcap and macro instances"

if {[llength $unknown] > 0} {
  puts "FAIL [llength $unknown] cells of no known flavour, first [lindex $unknown 0]"
  exit 1
}
if {$total == 0} {
  puts "FAIL no standard cells in $database"
  exit 1
}
set share [expr {double([dict get $counts SL]) / $total}]
puts [format "FIGURE slvt_share %.4f of %d cells" $share $total]
if {$share > $limit} {
  puts [format "FAIL SLVT share %.1f%% is over %.1f%%" [expr {100 * $share}] [expr {100 * $limit}]]
  exit 1
}
puts [format "PASS SLVT share %.1f%% within %.1f%%" [expr {100 * $share}] [expr {100 * $limit}]]
