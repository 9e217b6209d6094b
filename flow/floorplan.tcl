# Slot banks in two groups of four at mid-height, flush with the west and east core edges

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]

# Banks
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend banks $inst
  }
}
set banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $banks]
if {[llength $banks] != 8} {
  utl::error FLW 1 "Expected 8 fakeram_256x64 banks, found [llength $banks]"
}
set master [[lindex $banks 0] getMaster]
set bank_width [$master getWidth]
set bank_height [$master getHeight]

# Pin channel and halo
# The pins of a bank are all on its left M4 edge, and MY puts them on the right. Facing pairs share a
# channel of at least 15 um, which holds their request and capture registers.
set channel [expr {round(15.0 * $dbu)}]
set halo [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]

# Row at mid-height
# The origin is on a multiple of 2.16 um from the die origin, where the row grid (0.27 um) meets the M4
# track grid (0.048 um), so every bank pin lies on a track.
set grid [expr {round(2.16 * $dbu)}]
set y [expr {round(([$core yMin] + [$core yMax] - $bank_height) / 2.0 / $grid) * $grid}]

proc snap_up {value origin step} {
  return [expr {$origin + int(ceil(double($value - $origin) / $step)) * $step}]
}

proc snap_down {value origin step} {
  return [expr {$origin + int(floor(double($value - $origin) / $step)) * $step}]
}

# West group, from the edge inwards: MY, channel, R0 and MY back to back, channel, R0
set origin [$core xMin]
set west {}
set x $origin
lappend west [list $x MY]
set x [snap_up [expr {$x + $bank_width + $channel}] $origin $site_width]
lappend west [list $x R0]
set x [expr {$x + $bank_width}]
lappend west [list $x MY]
set x [snap_up [expr {$x + $bank_width + $channel}] $origin $site_width]
lappend west [list $x R0]

# East group, from the edge inwards: R0, channel, MY and R0 back to back, channel, MY
set origin [$core xMax]
set east {}
set x [expr {$origin - $bank_width}]
lappend east [list $x R0]
set x [snap_down [expr {$x - $channel - $bank_width}] $origin $site_width]
lappend east [list $x MY]
set x [expr {$x - $bank_width}]
lappend east [list $x R0]
set x [snap_down [expr {$x - $channel - $bank_width}] $origin $site_width]
lappend east [list $x MY]

set places [concat $west [lreverse $east]]
foreach inst $banks place $places {
  lassign $place x orient
  place_macro -macro_name [$inst getName] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts [format "Bank %s at %.3f %.3f %s" [$inst getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $orient]
}

# Back-to-back pairs
# The seam between two abutted banks and the halo rows at its ends are closed to cells.
foreach group [list [lrange $places 1 2] [lrange [lreverse $east] 1 2]] {
  set seam [lindex $group 1 0]
  set region [list [expr {double($seam - $halo) / $dbu}] [expr {double($y - $halo) / $dbu}] \
    [expr {double($seam + $halo) / $dbu}] [expr {double($y + $bank_height + $halo) / $dbu}]]
  create_blockage -region $region
  puts "Seam blockage $region"
}
