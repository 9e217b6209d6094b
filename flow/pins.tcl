# Pins by edge: ingress south, egress north, clock, reset and scan west

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die dx]) / $dbu}]

proc ports_matching {block pattern} {
  set names {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return $names
}

# Ingress and egress over the middle half of their long edges, where the combining network sits
set middle [format "%.3f-%.3f" [expr {0.25 * $width}] [expr {0.75 * $width}]]
set_io_pin_constraint -pin_names [ports_matching $block s_axis_*] -region bottom:$middle
set_io_pin_constraint -pin_names [ports_matching $block m_axis_*] -region top:$middle

# Clock, reset and scan on the west edge, below the bank row, whose M4 obstruction covers the edge at mid-height.
# They keep 2.16 um (eight rows) clear of the bank.
set bank_bottom [expr {double([$die yMax])}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set bank_bottom [expr {min($bank_bottom, [[$inst getBBox] yMin])}]
  }
}
set core [$block getCoreArea]
set west [format "%.3f-%.3f" [expr {double([$core yMin]) / $dbu}] \
  [expr {$bank_bottom / $dbu - 2.16}]]
set control [concat [ports_matching $block core_clk] [ports_matching $block core_rst_n] \
  [ports_matching $block scan_*]]
set_io_pin_constraint -pin_names $control -region left:$west
