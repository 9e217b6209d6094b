# Gate after global placement, for the mode whose SDC is CHECK_SDC

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$::env(RESULTS_DIR)/3_3_place_gp.odb"}]

set block [ord::get_db_block]
set failures 0

proc inside {inner outer} {
  return [expr {[$inner xMin] >= [$outer xMin] && [$inner xMax] <= [$outer xMax]
    && [$inner yMin] >= [$outer yMin] && [$inner yMax] <= [$outer yMax]}]
}

proc overlapping {a b} {
  return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

# Constraints as sign-off reads them, so every line of the mode is exercised
# A warning while reading (a name that matches nothing) counts as a failure, like an error.
unset -nocomplain ::env(SNOWSTORM_SCAN_EN_FREE)
utl::teeStringBegin
set read_failed [catch {read_sdc $::env(CHECK_SDC)} read_error]
set messages [utl::teeStringEnd]
if {$read_failed} {
  fail "constraints: $::env(CHECK_SDC) does not read: $read_error"
}
foreach line [split $messages "\n"] {
  if {[regexp {\[(WARNING|ERROR) STA-} $line]} {
    fail "constraints: $line"
  }
}

# Endpoints, clocks and port delays
# In the shift mode two kinds of endpoint go unchecked here, and are counted apart. A scan flop whose SE
# is held at 1 loads SI, so nothing at its D pin matters in that mode. And OpenSTA passes no clock edge
# through an ICG whose test enable is held at 1, so the registers behind the clock gates have no clock
# here, and neither have the chain links and scan outputs that take their data from them, while sign-off
# times them.
proc held_value {inst pin} {
  return [sta::pin_sim_logic_value [sta::find_pin "[$inst getName]/$pin"]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc behind_held_gate {inst} {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    return 0
  }
  set driver [driver_of [$clock getNet]]
  while {$driver ne "NULL" && [regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
    set driver [driver_of [[$driver findITerm A] getNet]]
  }
  return [expr {$driver ne "NULL" && [string match ICG* [[$driver getMaster] getName]]
    && [held_value $driver SE] eq "1"}]
}

proc chain_source {net} {
  set driver [driver_of $net]
  while {$driver ne "NULL" && [regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
    set driver [driver_of [[$driver findITerm A] getNet]]
  }
  return $driver
}

proc idle_endpoint {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  if {$port ne "NULL"} {
    set source [chain_source [$port getNet]]
    if {$source ne "NULL" && [string match SDFH* [[$source getMaster] getName]] && [behind_held_gate $source]} {
      return gated
    }
    return ""
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    return ""
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} {
    return ""
  }
  set inst [$iterm getInst]
  set terminal [[$iterm getMTerm] getName]
  if {[string match SDFH* [[$inst getMaster] getName]] && $terminal eq "D" && [held_value $inst SE] eq "1"} {
    return deselected
  }
  if {[behind_held_gate $inst]} {
    return gated
  }
  if {[string match SDFH* [[$inst getMaster] getName]] && $terminal eq "SI"} {
    set source [chain_source [$iterm getNet]]
    if {$source ne "NULL" && [string match SDFH* [[$source getMaster] getName]] && [behind_held_gate $source]} {
      return gated
    }
  }
  return ""
}

foreach problem [sta::check_timing_cmd 1 1 1 1 1 1 1] {
  set objects {}
  set idle [dict create deselected 0 gated 0]
  foreach name [lrange $problem 1 end] {
    set kind [idle_endpoint $name]
    if {$kind eq ""} {
      lappend objects $name
    } else {
      dict incr idle $kind
    }
  }
  if {[dict get $idle deselected] > 0} {
    puts "note: [dict get $idle deselected] D pins of scan flops with SE held at 1 have no check"
  }
  if {[dict get $idle gated] > 0} {
    puts "note: [dict get $idle gated] endpoints are on, or take their data from, registers behind clock gates whose test enable is held at 1"
  }
  if {[llength $objects] > 0} {
    fail "timing setup: [lindex $problem 0] [lrange $objects 0 9][expr {[llength $objects] > 10 ? " ..." : ""}]"
  }
}

# Banks
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "bank $name: placement status [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    fail "bank $name: orientation [$inst getOrient], allowed R0 and MY"
  }
  if {![inside $box $core]} {
    fail "bank $name: outside the core"
  }
  foreach other $macros {
    if {$other ne $inst && [overlapping $box [$other getBBox]]} {
      fail "bank $name: overlaps [$other getName]"
    }
  }
  foreach row [$block getRows] {
    if {[overlapping $box [$row getBBox]]} {
      fail "bank $name: row [$row getName] runs under it"
      break
    }
  }
}

# Supplies
# Cells added by placement get their supplies from the stored global connection rules.
global_connect
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
      if {$unconnected <= 10} {
        fail "supply: [$inst getName]/[[$iterm getMTerm] getName] connects to no net"
      }
    }
  }
}
if {$unconnected > 10} {
  fail "supply: [expr {$unconnected - 10}] more supply pins connect to no net"
}
foreach net {VDD VSS} {
  if {[$block findNet $net] eq "NULL"} {
    fail "supply: no net $net"
    continue
  }
  if {[catch {check_power_grid -net $net -floorplanning} result] || !$result} {
    fail "supply: the $net grid is not connected"
  }
}

# Every bank reaches both supplies through vias on its M4 pins
foreach inst $macros {
  set box [$inst getBBox]
  foreach net {VDD VSS} {
    set vias 0
    foreach swire [[$block findNet $net] getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia]} {
          continue
        }
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getBlockVia]}]
        if {[[$via getBottomLayer] getName] eq "M4" && [inside $shape $box]} {
          incr vias
        }
      }
    }
    if {$vias == 0} {
      fail "supply: bank [$inst getName] has no via onto its $net pins"
    }
  }
}

if {$failures > 0} {
  puts "Placement gate: $failures failures in the [file rootname [file tail $::env(CHECK_SDC)]] mode"
  exit 1
}
puts "Placement gate: passed in the [file rootname [file tail $::env(CHECK_SDC)]] mode"
