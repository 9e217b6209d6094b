# Global-route overflow, and track use of each layer over the combining network

set design $::env(CHECK_DESIGN)
read_db $design

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set limit [expr {[info exists ::env(CONGESTION_LIMIT)] ? $::env(CONGESTION_LIMIT) : 85.0}]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc microns {value} {
  global dbu
  return [format %.1f [expr {double($value) / $dbu}]]
}

# Combining network
# It fills the core between the western and the eastern bank groups, from the east edge of the
# easternmost western bank to the west edge of the westernmost eastern bank.
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set west_edge [$core xMin]
set east_edge [$core xMax]
set banks 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr banks
  set box [$inst getBBox]
  if {[$box xMax] <= $middle} {
    set west_edge [expr {max($west_edge, [$box xMax])}]
  } elseif {[$box xMin] >= $middle} {
    set east_edge [expr {min($east_edge, [$box xMin])}]
  } else {
    fail "bank [$inst getName] straddles the middle of the core"
  }
}
if {$banks == 0} {
  fail "no banks, so the combining network cannot be found"
}
puts "combining network: x [microns $west_edge] to [microns $east_edge] um, y [microns [$core yMin]] to [microns [$core yMax]] um"

# Global route
# The router keeps a route guide for every net, one box for each gcell that the net crosses on a layer, and
# the capacity and use of every gcell in its grid.
set grid [$block getGCellGrid]
set guided 0
foreach net [$block getNets] {
  if {[llength [$net getGuides]] > 0} {
    incr guided
  }
}
if {$grid eq "NULL" || $guided == 0} {
  fail "[file tail $design] holds no global route"
  puts "Congestion check: failed for [file tail $design]"
  exit 1
}

# Overflow
set overflow 0
set columns [llength [$grid getGridX]]
set rows [llength [$grid getGridY]]
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set excess [expr {[$grid getUsage $layer $column $row] - [$grid getCapacity $layer $column $row]}]
      if {$excess > 0} {
        set overflow [expr {$overflow + $excess}]
      }
    }
  }
}
puts "overflow: $overflow"
if {$overflow > 0} {
  fail "global-route overflow $overflow"
}

# Track use over the combining network
# A net's guides hold one box for each gcell that it takes on a layer. Two boxes of a net that are
# neighbours along the layer's direction mean one track across the gcell boundary between them, which is
# how the router itself counts use. The share is the number of such crossings within the region over the
# number of the layer's tracks across the same boundaries, all of them, before the router's own reserve.
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set pitch_x [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
set pitch_y [expr {[lindex $grid_y 1] - [lindex $grid_y 0]}]
set origin_x [lindex $grid_x 0]
set origin_y [lindex $grid_y 0]
set region_columns [list [expr {int(ceil(double($west_edge - $origin_x) / $pitch_x))}] \
  [expr {int(floor(double($east_edge - $origin_x) / $pitch_x))}]]
set region_rows [list [expr {int(ceil(double([$core yMin] - $origin_y) / $pitch_y))}] \
  [expr {int(floor(double([$core yMax] - $origin_y) / $pitch_y))}]]

# A boundary counts when both gcells beside it lie inside the region
proc inside_region {column row} {
  global region_columns region_rows
  return [expr {$column >= [lindex $region_columns 0] && $column < [lindex $region_columns 1]
    && $row >= [lindex $region_rows 0] && $row < [lindex $region_rows 1]}]
}

set crossings [dict create]
foreach net [$block getNets] {
  set taken [dict create]
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set layer [[$guide getLayer] getName]
    for {set x [$box xMin]} {$x < [$box xMax]} {incr x $pitch_x} {
      for {set y [$box yMin]} {$y < [$box yMax]} {incr y $pitch_y} {
        dict set taken "$layer [expr {($x - $origin_x) / $pitch_x}] [expr {($y - $origin_y) / $pitch_y}]" 1
      }
    }
  }
  foreach key [dict keys $taken] {
    lassign $key layer column row
    if {[[$tech findLayer $layer] getDirection] eq "HORIZONTAL"} {
      set next "$layer [expr {$column + 1}] $row"
      set counted [inside_region [expr {$column + 1}] $row]
    } else {
      set next "$layer $column [expr {$row + 1}]"
      set counted [inside_region $column [expr {$row + 1}]]
    }
    if {$counted && [inside_region $column $row] && [dict exists $taken $next]} {
      dict incr crossings $layer
    }
  }
}

proc tracks_within {positions low high} {
  set count 0
  foreach position $positions {
    if {$position >= $low && $position < $high} {
      incr count
    }
  }
  return $count
}

# Signal layers of the flow
set lowest [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set highest [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set layers 0
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < $lowest || [$layer getRoutingLevel] > $highest} {
    continue
  }
  set tracks [$block findTrackGrid $layer]
  if {$tracks eq "NULL"} {
    continue
  }
  lassign $region_columns first_column last_column
  lassign $region_rows first_row last_row
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set boundaries [expr {$last_column - $first_column - 1}]
    set capacity [expr {$boundaries * [tracks_within [$tracks getGridY] \
      [expr {$origin_y + $first_row * $pitch_y}] [expr {$origin_y + $last_row * $pitch_y}]]}]
  } else {
    set boundaries [expr {$last_row - $first_row - 1}]
    set capacity [expr {$boundaries * [tracks_within [$tracks getGridX] \
      [expr {$origin_x + $first_column * $pitch_x}] [expr {$origin_x + $last_column * $pitch_x}]]}]
  }
  if {$capacity == 0} {
    continue
  }
  incr layers
  set used [expr {[dict exists $crossings [$layer getName]] ? [dict get $crossings [$layer getName]] : 0}]
  set share [expr {100.0 * $used / $capacity}]
  puts [format "%s: %.1f%% of the tracks over the combining network in use (%d of %d)" [$layer getName] $share \
    $used $capacity]
  if {$share > $limit} {
    fail [format "%s: %.1f%% of the tracks over the combining network in use, above %.1f%%" \
      [$layer getName] $share $limit]
  }
}
if {$layers == 0} {
  fail "no routing layer has tracks over the combining network"
}

if {$failures > 0} {
  puts "Congestion check: $failures failures in [file tail $design]"
  exit 1
}
puts "Congestion check: passed for [file tail $design]"
