# Each instance of the final database by kind, unit and clock level, for the power tables
#
# Writes CLASSIFY_OUTPUT, a tab-separated file with a header: instance, master, kind, unit, level, gated, gate.
#   kind   bank, clock_gate, clock_buffer, register, hold_cell, repair_buffer, other_logic, physical (tap,
#          fill and decap cells)
#   unit   the first level of the instance's hierarchical name, or "top"
#   level  for a clock buffer or gate, the number of clock cells between the clock pin and its output; else -
#   gated  for a register or bank, 1 if a clock gate lies on its clock path, else 0; else -
#   gate   for a register or bank behind a clock gate, the nearest gate's instance name; else -

read_db $::env(CLASSIFY_DATABASE)
set block [ord::get_db_block]
set port_net [[$block findBTerm core_clk] getNet]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Clock cells from a clock net up to the pin, and whether a gate is among them
array set above {}
proc climb {net} {
  global port_net above
  if {$net eq "NULL" || $net eq $port_net} {
    return {0 0 -}
  }
  set key [$net getId]
  if {[info exists above($key)]} {
    return $above($key)
  }
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    set above($key) {0 0 -}
    return {0 0 -}
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  set input [expr {[string match ICG* $master] ? [$inst findITerm CLK] : [$inst findITerm A]}]
  if {$input eq "NULL"} {
    set above($key) {0 0 -}
    return {0 0 -}
  }
  lassign [climb [$input getNet]] level gated gate
  if {[string match ICG* $master]} {
    set gate [$inst getName]
  }
  set result [list [expr {$level + 1}] [expr {$gated || [string match ICG* $master]}] $gate]
  set above($key) $result
  return $result
}

set output [open $::env(CLASSIFY_OUTPUT) w]
puts $output "instance\tmaster\tkind\tunit\tlevel\tgated\tgate"
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  set master_name [$master getName]
  set unit [expr {[string first / $name] > 0 ? [lindex [split $name /] 0] : "top"}]
  set level -
  set gated -
  set gate -
  set clock_in NULL
  if {[$master isBlock]} {
    set kind bank
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] eq "clk"} {
        set clock_in $iterm
      }
    }
  } elseif {[string match ENDCAP* [$master getType]] ||
            [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} ||
            [regexp {^(TAPCELL|FILL|DECAP)} $master_name]} {
    set kind physical
  } elseif {[string match ICG* $master_name]} {
    set kind clock_gate
    set level [lindex [climb [[$inst findITerm GCLK] getNet]] 0]
  } elseif {[regexp {^(SDF|DFF|ASYNC_DFF)} $master_name]} {
    set kind register
    set clock_in [$inst findITerm CLK]
  } else {
    set out [$inst findITerm Y]
    if {$out ne "NULL" && [$out getNet] ne "NULL" && [[$out getNet] getSigType] eq "CLOCK"} {
      set kind clock_buffer
      set level [lindex [climb [$out getNet]] 0]
    } elseif {[string match HB* $master_name] || [regexp {(^|/)hold[0-9]+$} $name]} {
      set kind hold_cell
    } elseif {[regexp {^(BUF|INV)} $master_name]} {
      set kind repair_buffer
    } else {
      set kind other_logic
    }
  }
  if {$clock_in ne "NULL" && [$clock_in getNet] ne "NULL"} {
    lassign [climb [$clock_in getNet]] - gated gate
  }
  puts $output "$name\t$master_name\t$kind\t$unit\t$level\t$gated\t$gate"
}
close $output
puts "Classified [llength [$block getInsts]] instances into $::env(CLASSIFY_OUTPUT)"
