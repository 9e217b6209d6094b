# Clock trunk from the west edge to the middle of the core, ahead of the tree builder

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set port [$block findBTerm core_clk]
set clock_net [$port getNet]

# Clock gates split by location
# A gate with hundreds of registers behind it gets a deep tree of its own, which the tree builder can only
# balance by delay buffers on every other branch. Each gate is cloned until every copy clocks at most
# CLOCK_GATE_FANOUT registers within CLOCK_GATE_SPAN um of each other, and the copies then stand as sinks of
# the tree beside the leaf buffers.
proc sink_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [list $x $y]
}

proc split_sinks {sinks limit span} {
  set count [llength $sinks]
  set located {}
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [sink_location $iterm] x y
    lappend located [list $iterm $x $y]
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set groups [expr {int(ceil(double($count) / $limit))}]
  if {$groups <= 1 && $count > 1 && max([lindex $xs end] - [lindex $xs 0], [lindex $ys end] - [lindex $ys 0]) > $span} {
    set groups 2
  }
  if {$groups <= 1} {
    return [list $sinks]
  }
  set index [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set located [lsort -integer -index $index $located]
  set first [expr {round(double($count) * ($groups / 2) / $groups)}]
  set low {}
  set high {}
  foreach entry [lrange $located 0 [expr {$first - 1}]] {
    lappend low [lindex $entry 0]
  }
  foreach entry [lrange $located $first end] {
    lappend high [lindex $entry 0]
  }
  return [concat [split_sinks $low $limit $span] [split_sinks $high $limit $span]]
}

proc place_at_centre {inst sinks} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $sinks {
    lassign [sink_location $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  $inst setLocation [expr {int($sum_x / [llength $sinks])}] [expr {int($sum_y / [llength $sinks])}]
  $inst setPlacementStatus PLACED
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set gate_master [$db findMaster $::env(CLOCK_GATE_MASTER)]
set clones 0
foreach gate $gates {
  $gate swapMaster $gate_master
  set output [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $gate} {
      lappend sinks $iterm
    }
  }
  set groups [split_sinks $sinks $::env(CLOCK_GATE_FANOUT) [expr {$::env(CLOCK_GATE_SPAN) * $dbu}]]
  place_at_centre $gate [lindex $groups 0]
  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    set name "[$gate getName]_clone_$index"
    set clone [odb::dbInst_create $block [$gate getMaster] $name]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
    }
    place_at_centre $clone $group
    incr clones
  }
}
puts "Clock tree: [llength $gates] clock gates, $clones copies added for at most $::env(CLOCK_GATE_FANOUT) registers each"

# Banks off the tree
# The tree builder would give the banks a tree of their own, well ahead of their registers. Each bank's clock
# gate (or the macro's clock pin, where no gate drives it) is left open here and tapped from the register tree
# once it is built. ::bank_macro_pins gives the macro's clock pin behind each open pin, where the lead is
# measured.
set ::bank_clock_pins {}
set ::bank_macro_pins [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {$net eq $clock_net} {
      $iterm disconnect
      lappend ::bank_clock_pins $iterm
      dict set ::bank_macro_pins $iterm $iterm
      continue
    }
    foreach driver [$net getITerms] {
      set gate [$driver getInst]
      if {[$driver isOutputSignal] && [string match ICG* [[$gate getMaster] getName]] &&
          [[$gate findITerm CLK] getNet] eq $clock_net} {
        set open [$gate findITerm CLK]
        $open disconnect
        lappend ::bank_clock_pins $open
        dict set ::bank_macro_pins $open $iterm
      }
    }
  }
}
set gated_banks 0
dict for {open macro_pin} $::bank_macro_pins {
  if {$open ne $macro_pin} {
    incr gated_banks
  }
}
puts "Clock tree: [llength $::bank_clock_pins] bank clock pins taken off the tree, $gated_banks behind a bank clock gate"

# Trunk
# It starts at the pin, runs east in the band under the western banks and ends at the middle of the core,
# where the tree starts. Buffers stand every CLOCK_TRUNK_STEP um.
set trunk_master [$db findMaster $::env(CLOCK_TRUNK_BUFFER)]
set pin_box [[lindex [$port getBPins] 0] getBBox]
set trunk_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set step [expr {$::env(CLOCK_TRUNK_STEP) * $dbu}]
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
