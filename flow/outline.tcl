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

# Core at the starting utilization and an aspect of 4:1
# The height is a whole number of rows, and four times a row height is a whole number of sites.
set utilization 0.46
set core_area [expr {($cell_area + $macro_area) / $utilization}]
foreach lib [$db getLibs] {
  if {[$lib findSite $::env(PLACE_SITE)] ne "NULL"} {
    set site [$lib findSite $::env(PLACE_SITE)]
  }
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_height [expr {round(0.5 * sqrt($core_area) / $row_height) * $row_height}]
set core_width [expr {4 * $core_height}]

# Margins of four rows to the north and south and four times that to the west and east keep the die at 4:1
set margin_y [expr {4 * $row_height}]
set margin_x [expr {4 * $margin_y}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

puts [format "Outline: cells %.1f um2, banks %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]
