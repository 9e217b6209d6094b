# Holds a placed design and the flow's settings to the floorplan and scan targets

set design $::env(CHECK_DESIGN)
if {[file extension $design] eq ".def"} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_def $design
} else {
  read_db $design
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc microns {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

# Utilization at the floorplan
# Placement adds buffers, so the starting figure is read from the floorplan database when it is given.
# Taps count as used area, fill does not.
set measured $block
if {[info exists ::env(CHECK_FLOORPLAN)]} {
  set floorplan_db [odb::dbDatabase_create]
  odb::read_db $floorplan_db $::env(CHECK_FLOORPLAN)
  set measured [[$floorplan_db getChip] getBlock]
}
set used 0.0
foreach inst [$measured getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE_SPACER CORE_ANTENNACELL}} {
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
}
set measured_core [$measured getCoreArea]
set utilization [expr {100.0 * $used / (double([$measured_core dx]) * [$measured_core dy])}]
puts [format "utilization %.2f%%" $utilization]
if {abs($utilization - 46.0) > 1.0} {
  fail [format "utilization %.2f%%, the starting target is 46%% within 1 point" $utilization]
}

# Aspect
set core_aspect [expr {double([$core dx]) / [$core dy]}]
set die_aspect [expr {double([$die dx]) / [$die dy]}]
puts [format "core %s x %s um, aspect %.3f; die %s x %s um, aspect %.3f" \
  [microns [$core dx]] [microns [$core dy]] $core_aspect [microns [$die dx]] [microns [$die dy]] $die_aspect]
foreach {name aspect} [list core $core_aspect die $die_aspect] {
  if {abs($aspect - 4.0) > 0.02} {
    fail [format "%s aspect %.3f, the target is 4:1" $name $aspect]
  }
}

# Banks
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend banks $inst
  }
}
if {[llength $banks] != 8} {
  fail "banks: [llength $banks] fakeram_256x64, the floorplan holds 8"
}
set banks [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $banks]
set core_middle_y [expr {([$core yMin] + [$core yMax]) / 2.0}]
set core_middle_x [expr {([$core xMin] + [$core xMax]) / 2.0}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach inst $banks {
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R0 MY}} {
    fail "banks: [$inst getName] is [$inst getOrient], only R0 and MY keep the pins on a vertical M4 edge"
  }
  if {abs(([$box yMin] + [$box yMax]) / 2.0 - $core_middle_y) > 4 * $row_height} {
    fail "banks: [$inst getName] is not at mid-height"
  }
}
set west [lrange $banks 0 3]
set east [lrange $banks 4 7]
foreach inst $west {
  if {[[$inst getBBox] xMax] > $core_middle_x} {
    fail "banks: [$inst getName] is one of the four western banks but lies east of the middle"
  }
}
foreach inst $east {
  if {[[$inst getBBox] xMin] < $core_middle_x} {
    fail "banks: [$inst getName] is one of the four eastern banks but lies west of the middle"
  }
}
if {[llength $banks] == 8} {
  if {[[[lindex $west 0] getBBox] xMin] != [$core xMin]} {
    fail "banks: [[lindex $west 0] getName] is not flush with the west core edge"
  }
  if {[[[lindex $east end] getBBox] xMax] != [$core xMax]} {
    fail "banks: [[lindex $east end] getName] is not flush with the east core edge"
  }
}

# Pin channels and back-to-back pairs
# Neighbours within a group either face each other across a channel (MY then R0) or stand back to back
# (R0 then MY), abutted and covered by a placement blockage.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set channel [expr {round(15.0 * $dbu)}]
foreach group [list $west $east] {
  foreach left [lrange $group 0 end-1] right [lrange $group 1 end] {
    set gap [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]
    set pair "[$left getName] and [$right getName]"
    if {[$left getOrient] eq "MY" && [$right getOrient] eq "R0"} {
      if {$gap < $channel} {
        fail "keep-outs: the pin channel between $pair is [microns $gap] um, at least 15 um is needed"
      }
    } elseif {[$left getOrient] eq "R0" && [$right getOrient] eq "MY"} {
      if {$gap < 0 || $gap >= $site_width} {
        fail "keep-outs: $pair stand back to back [microns $gap] um apart, not abutted"
      }
      set seam [[$right getBBox] xMin]
      set covered 0
      foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        if {[$area xMin] <= $seam - $gap && [$area xMax] >= $seam && [$area yMin] <= [[$left getBBox] yMin]
            && [$area yMax] >= [[$left getBBox] yMax]} {
          set covered 1
        }
      }
      if {!$covered} {
        fail "keep-outs: no placement blockage covers the seam between $pair"
      }
    } else {
      fail "keep-outs: $pair neither face each other across a channel nor stand back to back"
    }
  }
}

# Pins by edge
# Ingress and egress take the middle half of their long edge.
set quarter [expr {[$die dx] / 4.0}]
set placed_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    fail "pins: $name is not placed"
    continue
  }
  incr placed_pins
  set box [[lindex $pins 0] getBBox]
  if {[$box yMin] == [$die yMin]} {
    set edge south
  } elseif {[$box yMax] == [$die yMax]} {
    set edge north
  } elseif {[$box xMin] == [$die xMin]} {
    set edge west
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
  } else {
    set edge inside
  }
  switch -glob -- $name {
    s_axis_* { set wanted south }
    m_axis_* { set wanted north }
    default { set wanted west }
  }
  if {$edge ne $wanted} {
    fail "pins: $name is on the $edge edge, it belongs on the $wanted edge"
  } elseif {$wanted in {south north} && (([$box xMin] + [$box xMax]) / 2.0 < [$die xMin] + $quarter
      || ([$box xMin] + [$box xMax]) / 2.0 > [$die xMax] - $quarter)} {
    fail "pins: $name is outside the middle half of the $edge edge"
  }
}
puts "pins: $placed_pins placed"

# Routing layers
# Signals stay on M1 to M7 and only the supplies use M8 and M9.
set tech [[ord::get_db] getTech]
set top_signal [[$tech findLayer M7] getRoutingLevel]
if {$::env(MAX_ROUTING_LAYER) ne "M7"} {
  fail "routing layers: MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), signals stop at M7"
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$bterm getSigType] ni {POWER GROUND} && [[$box getTechLayer] getRoutingLevel] > $top_signal} {
        fail "routing layers: pin [$bterm getName] is on [[$box getTechLayer] getName]"
      }
    }
  }
}
proc wire_above {wire level} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set found ""
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set layer [$decoder getLayer]
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      set layer [[$decoder getTechVia] getTopLayer]
    } elseif {$opcode == $odb::dbWireDecoder_VIA} {
      set layer [[$decoder getVia] getTopLayer]
    } else {
      continue
    }
    if {[$layer getRoutingLevel] > $level} {
      set found [$layer getName]
      break
    }
  }
  return $found
}

set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    incr routed
    set layer [wire_above [$net getWire] $top_signal]
    if {$layer ne ""} {
      fail "routing layers: net [$net getName] is routed on $layer"
    }
  }
  if {[llength [$net getSWires]] > 0} {
    fail "routing layers: signal net [$net getName] has special wiring"
  }
}
puts "routing layers: $routed signal nets routed"

# Scan
# Every register is an SDFH whose SE comes from scan_en through buffers, or an even number of inverters.
# Chains are traced once scan_out is driven by a register, through an AND gate with scan_en.
proc chain_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc port_behind {net} {
  set inversions 0
  while {[set driver [chain_driver $net]] ne "NULL"} {
    set master [[$driver getMaster] getName]
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return ""
    }
    if {[string match INV* $master]} {
      incr inversions
    }
    set net [[$driver findITerm A] getNet]
  }
  set ports [$net getBTerms]
  if {[llength $ports] == 0 || $inversions % 2} {
    return ""
  }
  return [[lindex $ports 0] getName]
}

set scan_flops {}
set enables {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    lappend scan_flops $inst
    set enable [[$inst findITerm SE] getNet]
    if {$enable eq "NULL"} {
      fail "scan: [$inst getName] has SE unconnected"
    } else {
      dict lappend enables $enable [$inst getName]
    }
    if {[[$inst findITerm SI] getNet] eq "NULL"} {
      fail "scan: [$inst getName] has SI unconnected"
    }
  } elseif {[regexp {^(DFF|SDFL|ASYNC_DFF|DHL|DLL)} $master]} {
    fail "scan: [$inst getName] is a $master, not a rising-edge scan flop"
  }
}
if {[$block findBTerm scan_en] eq "NULL"} {
  fail "scan: the design has no scan_en port"
}
dict for {net names} $enables {
  if {[port_behind $net] ne "scan_en"} {
    fail "scan: SE of [llength $names] flops ([lindex $names 0] and others) does not come from scan_en"
  }
}
puts "scan: [llength $scan_flops] scan flops"

set stitched 0
set chained 0
for {set chain 0} {$chain < 8} {incr chain} {
  set out [$block findBTerm "scan_out\[$chain\]"]
  if {$out eq "NULL" || [$out getNet] eq "NULL"} {
    fail "scan: scan_out\[$chain\] is missing"
    continue
  }
  set net [$out getNet]
  while {[set driver [chain_driver $net]] ne "NULL" && [regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
    set net [[$driver findITerm A] getNet]
  }
  if {$driver eq "NULL" || [string match TIE* [[$driver getMaster] getName]]} {
    continue
  }
  incr stitched

  # scan_out passes an AND gate with scan_en, so that it is held low while scan_en is low
  set chain_net $net
  set enable_net [expr {[string match AND2* [[$driver getMaster] getName]] ? [[$driver findITerm B] getNet] : "NULL"}]
  if {$enable_net ne "NULL" && [port_behind $enable_net] eq "scan_en"} {
    set chain_net [[$driver findITerm A] getNet]
    while {[set driver [chain_driver $chain_net]] ne "NULL" && [regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      set chain_net [[$driver findITerm A] getNet]
    }
  } else {
    fail "scan: scan_out\[$chain\] does not pass an AND gate with scan_en"
  }

  # Each chain ends on a register that the reset clears, on a clock that no gate stops, so that scan_out is
  # known after reset. Such registers keep Yosys's cell type ($_SDFF_PP0_ and the like) in their names.
  if {$driver ne "NULL" && [string match SDFH* [[$driver getMaster] getName]]} {
    set name [$driver getName]
    if {![string match {*$_SDFF_PP[01]_} $name] && ![string match {*$_SDFFE_PP[01]P_} $name]} {
      fail "scan: chain $chain ends on $name, a register without reset"
    } else {
      set clock_driver [chain_driver [[$driver findITerm CLK] getNet]]
      if {$clock_driver ne "NULL" && [string match ICG* [[$clock_driver getMaster] getName]]} {
        fail "scan: chain $chain ends on $name, behind a clock gate"
      }
    }
  }

  # Walk back from scan_out through the gate, buffers and inverters to scan_in
  set length 0
  set net $chain_net
  while {1} {
    set driver [chain_driver $net]
    if {$driver eq "NULL"} {
      set source [lindex [$net getBTerms] 0]
      if {$source eq "" || [$source getName] ne "scan_in\[$chain\]"} {
        fail "scan: chain $chain does not start at scan_in\[$chain\]"
      }
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match SDFH* $master]} {
      incr length
      set net [[$driver findITerm SI] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      fail "scan: chain $chain passes through [$driver getName] ($master)"
      break
    }
    if {$net eq "NULL" || $length > [llength $scan_flops]} {
      fail "scan: chain $chain is broken after $length flops"
      break
    }
  }
  incr chained $length
}
if {$stitched == 0} {
  puts "scan: chains are not stitched at this stage, so they were not traced"
} elseif {$stitched < 8 || $chained != [llength $scan_flops]} {
  fail "scan: $stitched chains hold $chained of [llength $scan_flops] scan flops"
}

if {$failures > 0} {
  puts "Floorplan check: $failures failures in [file tail $design]"
  exit 1
}
puts "Floorplan check: passed for [file tail $design]"
