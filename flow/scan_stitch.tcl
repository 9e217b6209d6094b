# Eight scan chains through every scan flop, ordered by location. Run again once the clock tree is built.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set chains 8

# Scan flops by location, with the cell that drives each one's clock: a clock gate before the tree is
# built, a leaf buffer or a gate copy after
proc clock_driver_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  return ""
}

# Registers that the reset clears. Yosys names a flop with a synchronous clear after its cell type, so an
# active-high clear that overrides the enable shows in the name. The clear must come from the reset
# synchronizer, and the clock must not pass a gate, which may stay closed through the reset.
proc has_reset {inst} {
  if {![string match {*$_SDFF_PP[01]_} [$inst getName]] && ![string match {*$_SDFFE_PP[01]P_} [$inst getName]]} {
    return 0
  }
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  foreach cell [get_fanin -to [get_pins "[$inst getName]/D"] -startpoints_only -flat -only_cells] {
    if {[string match {reset_sync/stage3*} [get_full_name $cell]]} {
      return 1
    }
  }
  return 0
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
      [clock_driver_of $inst]]
  }
}
if {[llength $flops] < $chains} {
  utl::error FLW 10 "Scan stitch: [llength $flops] scan flops, fewer than $chains chains"
}

# Split a sorted list into a number of parts whose sizes differ by one at most
proc split_even {items parts} {
  set result {}
  set start 0
  for {set part 0} {$part < $parts} {incr part} {
    set end [expr {($part + 1) * [llength $items] / $parts}]
    lappend result [lrange $items $start [expr {$end - 1}]]
    set start $end
  }
  return $result
}

# Order
# Chain i takes the i-th of eight bands of equal flop count from the south. The flops on one clock net
# stay together, since a link between two clock branches needs hold buffers. The groups of the lower half
# of a band are taken eastward by their mean x, those of the upper half westward, so each chain starts and
# ends at the west edge, where scan_in and scan_out are.
# Each chain ends on a register with a reset, the one nearest its end, so that scan_out is known after reset.
# Flops clocked from the port, before the tree is built, are grouped in windows 20 um wide.
set window [expr {20 * $dbu}]
set bands [split_even [lsort -integer -index 2 $flops] $chains]
set order {}
foreach band $bands {
  set groups [dict create]
  foreach flop $band {
    set driver [lindex $flop 3]
    if {$driver eq ""} {
      set driver "window [expr {([lindex $flop 1] - [$core xMin]) / $window}]"
    }
    dict lappend groups $driver $flop
  }
  set middle [lindex [lsort -integer -index 2 $band] [expr {[llength $band] / 2}] 2]
  set outward {}
  set return {}
  dict for {driver members} $groups {
    set sum_x 0
    set sum_y 0
    foreach flop $members {
      incr sum_x [lindex $flop 1]
      incr sum_y [lindex $flop 2]
    }
    set count [llength $members]
    set entry [list [expr {$sum_x / $count}] $members]
    if {$sum_y / $count <= $middle} {
      lappend outward $entry
    } else {
      lappend return $entry
    }
  }
  set chain {}
  foreach entry [lsort -integer -increasing -index 0 $outward] {
    foreach flop [lsort -integer -increasing -index 1 [lindex $entry 1]] {
      lappend chain [lindex $flop 0]
    }
  }
  foreach entry [lsort -integer -decreasing -index 0 $return] {
    foreach flop [lsort -integer -decreasing -index 1 [lindex $entry 1]] {
      lappend chain [lindex $flop 0]
    }
  }
  set last -1
  for {set position [expr {[llength $chain] - 1}]} {$position >= 0} {incr position -1} {
    if {[has_reset [lindex $chain $position]]} {
      set last $position
      break
    }
  }
  if {$last < 0} {
    utl::error FLW 11 "Scan stitch: no register with a reset in chain [llength $order]"
  }
  set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]
  lappend order $chain
}

# Port buffers, of the cell that buffer_ports gives every other port
set buffer_master [$db findMaster $::env(SCAN_PORT_BUFFER)]

proc place_near_port {inst bterm core} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $inst setLocation [$core xMin] [expr {max([$core yMin], min([$box yMin], [$core yMax]))}]
  $inst setPlacementStatus PLACED
}

# Stitch
# SI of each flop takes the QN of the one before it, so every stage inverts. The swap left SI on the
# flop's own QN, and the last flop's QN reaches scan_out through an AND gate with scan_en and a buffer, in
# place of the RTL's tie cell. The gate holds scan_out low while scan_en is low: in the functional mode the
# port does not toggle with the last flop, and it is known from the first clock edge of a reset, before the
# reset has passed the synchronizer to the chain's last register.
set gate_master [$db findMaster $::env(SCAN_OUT_GATE)]
set scan_enable_net [[$block findBTerm scan_en] getNet]
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $chain_file "# generated by flow/scan_stitch.tcl: chain, then the scan flops in shift order from scan_in"
puts $chain_file "# SI of each flop takes the QN of the one before it, so the bit held in flop k of a chain is its"
puts $chain_file "# scan_in bit inverted k times, and scan_out carries the QN of the last flop."

for {set index 0} {$index < $chains} {incr index} {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]

  set input_buffer [$block findInst "scan_in_buffer_$index"]
  if {$input_buffer eq "NULL"} {
    set input_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$index"]
    [$input_buffer findITerm A] connect [$scan_in getNet]
    [$input_buffer findITerm Y] connect [odb::dbNet_create $block "scan_in_buffered_$index"]
    place_near_port $input_buffer $scan_in $core
  }
  set previous [[$input_buffer findITerm Y] getNet]

  foreach flop [lindex $order $index] {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$flop findITerm QN] getNet]
    puts $chain_file "$index [$flop getName]"
  }

  set output_gate [$block findInst "scan_out_gate_$index"]
  if {$output_gate eq "NULL"} {
    set out_net [$scan_out getNet]
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    set output_buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
    [$output_buffer findITerm Y] connect $out_net
    place_near_port $output_buffer $scan_out $core
    set output_gate [odb::dbInst_create $block $gate_master "scan_out_gate_$index"]
    [$output_gate findITerm Y] connect [odb::dbNet_create $block "scan_out_gated_$index"]
    [$output_buffer findITerm A] connect [[$output_gate findITerm Y] getNet]
    [$output_gate findITerm B] connect $scan_enable_net
    place_near_port $output_gate $scan_out $core
  }
  set output [$output_gate findITerm A]
  $output disconnect
  $output connect $previous

  puts "Scan stitch: chain $index holds [llength [lindex $order $index]] flops, the last [[lindex $order $index end] getName]"
}
close $chain_file

# Supplies of the new buffers and gates
global_connect
