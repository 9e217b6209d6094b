# Clock trunk from the west edge to the middle of the core, ahead of the tree builder

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set port [$block findBTerm core_clk]
set clock_net [$port getNet]

# Banks off the tree
# The tree builder would give the banks a tree of their own, well ahead of their registers. Their clock
# pins are left open here and tapped from the register tree once it is built.
set ::bank_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq $clock_net} {
      $iterm disconnect
      lappend ::bank_clock_pins $iterm
    }
  }
}
puts "Clock tree: [llength $::bank_clock_pins] bank clock pins taken off the tree"

# Trunk
# It starts at the pin, runs east in the band under the western banks and ends at the middle of the core,
# where the tree starts. Buffers stand every 50 um.
set trunk_master [$db findMaster $::env(CLOCK_TRUNK_BUFFER)]
set pin_box [[lindex [$port getBPins] 0] getBBox]
set trunk_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set step [expr {50 * $dbu}]
set stops [expr {int(ceil(double($middle_x - [$core xMin]) / $step)) + 1}]

set sinks [$clock_net getITerms]
set driven $clock_net
for {set stop 1} {$stop <= $stops} {incr stop} {
  set buffer [odb::dbInst_create $block $trunk_master "clock_trunk_$stop"]
  if {$stop < $stops} {
    $buffer setLocation [expr {[$core xMin] + ($stop - 1) * $step}] $trunk_y
  } else {
    $buffer setLocation $middle_x $middle_y
  }
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $driven
  set driven [odb::dbNet_create $block "clock_trunk_$stop"]
  $driven setSigType CLOCK
  [$buffer findITerm Y] connect $driven
}
foreach iterm $sinks {
  $iterm disconnect
  $iterm connect $driven
}
set ::clock_trunk_end $driven
puts "Clock tree: trunk of $stops [$trunk_master getName] to [expr {double($middle_x) / $dbu}] [expr {double($middle_y) / $dbu}]"
global_connect

# Clock wires are estimated on M5, where the tree is routed, rather than at the platform's average.
set_wire_rc -clock -layer M5
