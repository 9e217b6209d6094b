# SLVT share of the standard cells in a database

set design $::env(VT_DESIGN)
set limit [expr {[info exists ::env(VT_LIMIT)] ? $::env(VT_LIMIT) : 32}]
if {![file exists $design]} {
  puts "Vt check: FAILED, cannot run: $design is missing"
  exit 1
}
if {[catch {read_db $design} message]} {
  puts "Vt check: FAILED, cannot run: $message"
  exit 1
}

# Count by flavour
# Fill, decap and tap cells carry a flavour but are not logic, and the banks have none.
set counts [dict create SL 0 L 0 R 0]
set unknown {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock] || $type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type]} {
    continue
  }
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
    dict incr counts $flavour
  } else {
    lappend unknown [$master getName]
  }
}
if {[llength $unknown] > 0} {
  puts "Vt check: FAILED, cannot run: [llength $unknown] cells of no known flavour, for example [lindex $unknown 0]"
  exit 1
}

set total [expr {[dict get $counts SL] + [dict get $counts L] + [dict get $counts R]}]
if {$total == 0} {
  puts "Vt check: FAILED, cannot run: no standard cells in $design"
  exit 1
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
set figures [format "SLVT %.2f%% of %d cells (%d SLVT, %d LVT, %d RVT) in %s, the limit is %s%%" $share $total \
  [dict get $counts SL] [dict get $counts L] [dict get $counts R] [file tail $design] $limit]
if {$share > $limit} {
  puts "Vt check: FAILED, $figures"
  exit 1
}
puts "Vt check: passed, $figures"
