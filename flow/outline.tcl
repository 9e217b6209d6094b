# Die and core outline from the synthesized area

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# The flow removes dead logic right after this step, so it is gone before the area is counted.
eliminate_dead_logic

# Cell and bank area
# Flops are counted at the area of their scan twin, since the swap after the floorplan is part of the
# netlist that the core must hold at the starting utilization.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match DFFHQN* $name]} {
    set master [$db findMaster [string map {DFFHQN SDFH} $name]]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Frozen outline
# The outline was sized at RTL freeze from that synthesis (cells 11,559.1 um2 with flops at their scan twin's
# area, banks 5,617.9 um2) for 46% at an aspect of 4:1, and it stays fixed from then on. The core height is a
# whole number of rows, and margins of four rows north and south and four times that west and east keep the die
# at 4:1.
set core_width 386.640
set core_height 96.660
set margin_x 4.320
set margin_y 1.080
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "Outline: cells %.1f um2, banks %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um, utilization %.2f%%" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height $utilization]
