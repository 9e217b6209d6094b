# Clock gate branches balanced and banks tapped ahead of their registers, then timing repair at both corners

set block [ord::get_db_block]
set db [ord::get_db]
set tap_master [$db findMaster $::env(CLOCK_TAP_BUFFER)]
set feed_master [$db findMaster $::env(CLOCK_FEED_BUFFER)]
set ::delay_master [$db findMaster $::env(CLOCK_DELAY_BUFFER)]
set ::port_net [[$block findBTerm core_clk] getNet]

set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc arrival {inst pin} {
  return [get_property [get_pins "[$inst getName]/$pin"] arrival_max_rise]
}

proc mean {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [expr {$sum / max(1, [llength $values])}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    return [centre [$iterm getInst]]
  }
  return [list $x $y]
}

# A cell on the way to a pin, placed beside it unless a location is given
proc insert_ahead {iterm master name {location ""}} {
  set cell [odb::dbInst_create [ord::get_db_block] $master $name]
  if {$location eq ""} {
    set location [pin_location $iterm]
  }
  lassign $location x y
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  set net [$iterm getNet]
  set driven [odb::dbNet_create [ord::get_db_block] $name]
  $driven setSigType CLOCK
  [$cell findITerm A] connect $net
  [$cell findITerm Y] connect $driven
  $iterm disconnect
  $iterm connect $driven
  return $cell
}

# Clock nets from a sink up to the pin, each with the arrival at its driver's output
proc path_to_root {net} {
  set path {}
  while {$net ne $::port_net} {
    set driver [driver_of $net]
    lappend path [list $net [arrival $driver Y]]
    set net [[$driver findITerm A] getNet]
  }
  return $path
}

# Registers by the clock gate above them
proc gate_above {net} {
  while {$net ne $::port_net} {
    set driver [driver_of $net]
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set ::free_registers {}
set gated [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set gate [gate_above [[$inst findITerm CLK] getNet]]
  if {$gate eq ""} {
    lappend ::free_registers $inst
  } else {
    dict lappend gated $gate $inst
  }
}

# Delay buffers ahead of a pin, until the pins that it clocks arrive at their target
# Each entry holds the target and the pins whose mean arrival is measured. Each round adds one buffer for
# every CLOCK_DELAY_STEP of lead, rounded, so a few rounds bring every entry within half a step.
proc measure {pins} {
  set values {}
  foreach pin $pins {
    lappend values [arrival {*}$pin]
  }
  return [mean $values]
}

proc pad {entries prefix} {
  for {set round 0} {$round < 8} {incr round} {
    detailed_placement
    estimate_parasitics -placement
    set added 0
    dict for {iterm entry} $entries {
      lassign $entry target pins
      set count [expr {round(($target - [measure $pins]) / $::env(CLOCK_DELAY_STEP))}]
      for {set index 0} {$index < $count} {incr index} {
        insert_ahead $iterm $::delay_master "clock_delay_${prefix}_${round}_${index}_[[$iterm getInst] getId]"
        incr added
      }
    }
    if {$added == 0} {
      break
    }
    puts "Clock tree: round $round added $added delay buffers in the $prefix branches"
  }
}

proc clock_pins {registers} {
  set pins {}
  foreach inst $registers {
    lappend pins [list $inst CLK]
  }
  return $pins
}

# Banks
# Each bank's macro clock pin is reached BANK_CLOCK_LEAD ahead of the mean arrival at the registers that drive
# its inputs, which covers the macro's hold requirement without delay buffers on its inputs. The tap drives the
# bank's clock gate, which stands by the macro's clock pin, and is fed from the lowest net on the path to the
# nearest free register that leaves room for the feed, the tap and the gate. The levels of the tree are some
# 60 um apart here, so the feed buffer stands by the feeding net's driver, so that the register tree carries no
# long branch, and drives the wire to the bank, where the tap stands beside the gate. A tap that arrives late
# moves one net up that path, as long as that makes it earlier.
proc nearest_free_register {location} {
  lassign $location x y
  set best ""
  set best_distance inf
  foreach inst $::free_registers {
    lassign [centre $inst] rx ry
    set distance [expr {abs($rx - $x) + abs($ry - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

set bank_targets [dict create]
set bank_registers [dict create]
set bank_entries [dict create]
set taps [dict create]
foreach iterm $::bank_clock_pins {
  set macro_pin [dict get $::bank_macro_pins $iterm]
  set bank [$macro_pin getInst]
  set inputs {}
  foreach pin [$bank getITerms] {
    if {[$pin isInputSignal] && $pin ne $macro_pin && [$pin getNet] ne "NULL"} {
      lappend inputs [get_pins "[$bank getName]/[[$pin getMTerm] getName]"]
    }
  }
  set registers {}
  foreach start [get_fanin -to $inputs -startpoints_only -flat -only_cells] {
    set inst [sta::sta_to_db_inst $start]
    if {$inst ne "NULL" && [string match SDFH* [[$inst getMaster] getName]]} {
      lappend registers $inst
    }
  }
  dict set bank_registers $iterm $registers
  set target [expr {[measure [clock_pins $registers]] - $::env(BANK_CLOCK_LEAD)}]
  dict set bank_targets $iterm $target

  set path [path_to_root [[[nearest_free_register [pin_location $iterm]] findITerm CLK] getNet]]
  set path [lrange $path 0 [expr {[lsearch -exact -index 0 $path $::clock_trunk_end] - 1}]]
  set level 0
  while {$level < [llength $path] - 1 && [lindex $path $level 1] + $::env(CLOCK_TAP_DELAY) > $target} {
    incr level
  }
  set source [lindex $path $level 0]
  $iterm connect $source
  set name "clock_tap_[$bank getId]"
  set driver [insert_ahead $iterm $tap_master $name]
  set feed [insert_ahead [$driver findITerm A] $feed_master "${name}_feed" [centre [driver_of $source]]]
  dict set taps $iterm [list $feed $path $level inf 0]
  dict set bank_entries [$feed findITerm A] [list $target [list [list $bank [[$macro_pin getMTerm] getName]]]]
  puts [format "Clock tree: bank %s, %d interface registers, target %.1f ps" [$bank getName] [llength $registers] $target]
}

proc feed_from {feed path level} {
  set input [$feed findITerm A]
  $input disconnect
  $input connect [lindex $path $level 0]
  lassign [centre [driver_of [lindex $path $level 0]]] x y
  $feed setLocation $x $y
}

for {set round 0} {$round < 4} {incr round} {
  detailed_placement
  estimate_parasitics -placement
  set moved 0
  dict for {iterm tap} $taps {
    lassign $tap feed path level previous settled
    set macro_pin [dict get $::bank_macro_pins $iterm]
    set arrival [arrival [$macro_pin getInst] [[$macro_pin getMTerm] getName]]
    if {$settled} {
      continue
    }
    if {$arrival > $previous} {
      feed_from $feed $path [expr {$level - 1}]
      dict set taps $iterm [list $feed $path [expr {$level - 1}] $previous 1]
      incr moved
    } elseif {$arrival > [dict get $bank_targets $iterm] && $level < [llength $path] - 1} {
      feed_from $feed $path [expr {$level + 1}]
      dict set taps $iterm [list $feed $path [expr {$level + 1}] $arrival 0]
      incr moved
    }
  }
  if {$moved == 0} {
    break
  }
  puts "Clock tree: round $round moved $moved bank taps"
}
pad $bank_entries bank

# Clock gates
# The gates stand as sinks of the register tree and drive their registers directly, so their registers
# arrive within some 20 ps of the free ones. A gate whose registers lead the free registers' mean by more
# than half a delay step gets delay buffers ahead of it. Late gates are left alone: a buffer at the root of
# the register tree would delay every register.
estimate_parasitics -placement
set register_latency [measure [clock_pins $::free_registers]]
set latest $register_latency
dict for {gate registers} $gated {
  set latest [expr {max($latest, [measure [clock_pins $registers]])}]
}
puts [format "Clock tree: free registers at %.1f ps, the latest gated branch at %.1f ps" $register_latency $latest]

set entries [dict create]
dict for {gate registers} $gated {
  dict set entries [$gate findITerm CLK] [list $register_latency [clock_pins $registers]]
}
pad $entries branch
detailed_placement
estimate_parasitics -placement

# Figures of the tree
set latencies {}
foreach inst $::free_registers {
  lappend latencies [arrival $inst CLK]
}
set free_mean [mean $latencies]
set offsets {}
dict for {gate registers} $gated {
  set values {}
  foreach inst $registers {
    lappend values [arrival $inst CLK]
  }
  lappend offsets [expr {[mean $values] - $free_mean}]
  lappend latencies {*}$values
}
set offsets [lsort -real $offsets]
set worst_slew 0.0
foreach inst [concat $::free_registers {*}[dict values $gated]] {
  set worst_slew [expr {max($worst_slew, [get_property [get_pins "[$inst getName]/CLK"] slew_max])}]
}
puts [format "Clock tree: worst slew at a register's clock pin %.1f ps at the slow corner" $worst_slew]
set latencies [lsort -real $latencies]
puts [format "Clock tree: gated branches from %.1f to %.1f ps off the free registers' mean" \
  [lindex $offsets 0] [lindex $offsets end]]
puts [format "Clock tree: register latency at the slow corner, min %.1f mean %.1f max %.1f ps, spread %.1f ps" \
  [lindex $latencies 0] [mean $latencies] [lindex $latencies end] [expr {[lindex $latencies end] - [lindex $latencies 0]}]]
dict for {iterm registers} $bank_registers {
  set macro_pin [dict get $::bank_macro_pins $iterm]
  set bank [$macro_pin getInst]
  set clock [arrival $bank [[$macro_pin getMTerm] getName]]
  set feed [lindex [dict get $taps $iterm] 0]
  set tap [driver_of [$iterm getNet]]
  set macro_slew [get_property [get_pins "[$bank getName]/[[$macro_pin getMTerm] getName]"] slew_max]
  puts [format "Clock tree: bank %s clock at %.1f ps, %.1f ps ahead of its interface registers;\
    slew %.1f ps at the tap's input, %.1f ps at the macro pin, slow corner; fed from %s" \
    [$bank getName] $clock [expr {[measure [clock_pins $registers]] - $clock}] \
    [get_property [get_pins "[$tap getName]/A"] slew_max] $macro_slew [[[$feed findITerm A] getNet] getName]]
}

# Scan chains again, so that each link stays on one clock net where it can
source $::env(SNOWSTORM_SCAN_STITCH)

# Common path and clock cells
set common 0
set net $::port_net
while {1} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    break
  }
  incr common
  set net [[[lindex $loads 0] getInst] findITerm Y]
  if {$net eq "NULL" || [$net getNet] eq "NULL"} {
    break
  }
  set net [$net getNet]
}
set clock_cells 0
set clock_gates 0
foreach inst [$block getInsts] {
  set output [$inst findITerm Y]
  if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
    incr clock_cells
  }
  if {[string match ICG* [[$inst getMaster] getName]]} {
    incr clock_gates
  }
}
puts [format "Clock tree: common path of %d cells from the pin, %d clock buffers, %d clock gates" \
  $common $clock_cells $clock_gates]

# Timing repair at both corners, with the port budgets taken from the built tree
set ::clock_tree_built 1
read_sdc $::env(SNOWSTORM_SDC)
estimate_parasitics -placement
set before [llength [$block getInsts]]
repair_timing_helper
set hold_cells 0
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]] || [string match */hold* [$inst getName]]} {
    incr hold_cells
  }
}
puts "Clock tree: timing repair added [expr {[llength [$block getInsts]] - $before}] cells, $hold_cells of them hold buffers"
detailed_placement
check_placement -verbose
estimate_parasitics -placement
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts [format "Clock tree: %s corner, setup WNS %.2f ps TNS %.1f ps, hold WNS %.2f ps TNS %.1f ps" $corner \
    [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
    [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
    [expr {[sta::worst_slack_scene $scene min] * 1e12}] \
    [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
}
