# Hand-off views as the SoC reads them, at one corner

set corner $::env(VIEW_CHECK_CORNER)
set work $::env(VIEW_CHECK_WORK)
set failures 0

proc fail {message} {
  global failures corner
  puts "FAIL $corner: $message"
  incr failures
}

# Kit views, then the block's
read_lef $::env(VIEW_CHECK_TECH_LEF)
foreach lef $::env(VIEW_CHECK_CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(VIEW_CHECK_LEF)
foreach liberty $::env(VIEW_CHECK_CELL_LIBERTY) {
  read_liberty $liberty
}
read_liberty $::env(VIEW_CHECK_LIBERTY)

set db [ord::get_db]
set tech [$db getTech]
set dbu [$tech getDbUnitsPerMicron]
set master [$db findMaster snowstorm_che]
if {$master eq "NULL"} {
  error "the LEF $::env(VIEW_CHECK_LEF) has no macro snowstorm_che"
}

proc microns {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

# Size
lassign $::env(VIEW_CHECK_DIE) die_width die_height
set width [$master getWidth]
set height [$master getHeight]
puts "LEF size [microns $width] x [microns $height] um"
if {$width != round($die_width * $dbu) || $height != round($die_height * $dbu)} {
  fail "the LEF's size is [microns $width] x [microns $height] um, the die is $die_width x $die_height um"
}
if {[$master getType] ne "BLOCK"} {
  fail "the LEF's class is [$master getType], not BLOCK"
}

# Signal pins by edge and layer
# Pins on the long edges use the vertical pin layer, those on the west edge the horizontal one.
lassign $::env(VIEW_CHECK_PIN_LAYERS) horizontal_layer vertical_layer
set edge_rules [list \
  s_axis_* south $vertical_layer \
  m_axis_* north $vertical_layer \
  core_clk west $horizontal_layer \
  core_rst_n west $horizontal_layer \
  scan_* west $horizontal_layer]

proc edge_of {box width height} {
  set edges {}
  if {[$box yMin] == 0} { lappend edges south }
  if {[$box yMax] == $height} { lappend edges north }
  if {[$box xMin] == 0} { lappend edges west }
  if {[$box xMax] == $width} { lappend edges east }
  if {[llength $edges] == 0} {
    return inside
  }
  return [join $edges " and "]
}

set lef_pins [dict create]
set lef_supplies [dict create]
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set boxes {}
  foreach mpin [$mterm getMPins] {
    lappend boxes {*}[$mpin getGeometry]
  }
  if {[llength $boxes] == 0} {
    fail "pin $name has no shape"
    continue
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    dict set lef_supplies $name [list [$mterm getSigType] $boxes]
    continue
  }
  dict set lef_pins $name [string tolower [$mterm getIoType]]
  set rule ""
  foreach {pattern edge layer} $edge_rules {
    if {[string match $pattern $name]} {
      set rule [list $edge $layer]
      break
    }
  }
  if {$rule eq ""} {
    fail "pin $name is none of the block's ports"
    continue
  }
  lassign $rule edge layer
  foreach box $boxes {
    set found [edge_of $box $width $height]
    set found_layer [[$box getTechLayer] getName]
    if {$found ne $edge} {
      fail "pin $name is on the $found edge, it belongs on the $edge edge"
    }
    if {$found_layer ne $layer} {
      fail "pin $name is on $found_layer, it belongs on $layer"
    }
  }
}
puts "LEF signal pins [dict size $lef_pins]"

# Supply pins and feed points
set supply_layer $::env(VIEW_CHECK_SUPPLY_LAYER)
foreach {name type} {VDD POWER VSS GROUND} {
  if {![dict exists $lef_supplies $name] || [lindex [dict get $lef_supplies $name] 0] ne $type} {
    fail "the LEF has no $type pin $name"
    continue
  }
  set boxes [lindex [dict get $lef_supplies $name] 1]
  foreach box $boxes {
    if {[[$box getTechLayer] getName] ne $supply_layer} {
      fail "supply pin $name has a shape on [[$box getTechLayer] getName], the block's supply pins are on $supply_layer"
    }
  }
  set points [dict get $::env(VIEW_CHECK_SOURCES) $name]
  set landed 0
  foreach point $points {
    lassign $point layer x y
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    set on_pin 0
    foreach box $boxes {
      if {[[$box getTechLayer] getName] eq $layer && [$box xMin] <= $x && $x <= [$box xMax]
          && [$box yMin] <= $y && $y <= [$box yMax]} {
        set on_pin 1
      }
    }
    if {$on_pin} {
      incr landed
    } else {
      fail "the $name feed point at ([microns $x], [microns $y]) on $layer lies on no $name pin"
    }
  }
  puts "$name: [llength $boxes] shapes on $supply_layer, $landed of [llength $points] feed points on them"
}

# Obstructions
# Every routing layer up to the supply layer is obstructed over the whole die, M8 and M9 too, since the
# block's own grid occupies them.
set die_box [list 0 0 $width $height]
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > [[$tech findLayer $supply_layer] getRoutingLevel]} {
    continue
  }
  set covered 0
  foreach obstruction [$master getObstructions] {
    if {[$obstruction getTechLayer] eq $layer && [$obstruction xMin] <= 0 && [$obstruction yMin] <= 0
        && [$obstruction xMax] >= $width && [$obstruction yMax] >= $height} {
      set covered 1
    }
  }
  if {!$covered} {
    fail "no obstruction on [$layer getName] covers the die"
  }
}

# Liberty pins against the LEF
set cells [get_lib_cells -quiet */snowstorm_che]
if {[llength $cells] != 1} {
  error "[llength $cells] Liberty cells named snowstorm_che"
}
set cell [lindex $cells 0]
puts "Liberty library [get_name [$cell liberty_library]]"
set liberty_pins [dict create]
set liberty_supplies {}
set ports [$cell liberty_port_iterator]
while {[$ports has_next]} {
  set port [$ports next]
  if {[$port is_pwr_gnd]} {
    lappend liberty_supplies [$port name]
  } elseif {[$port is_bus]} {
    set members [$port member_iterator]
    while {[$members has_next]} {
      set member [$members next]
      dict set liberty_pins [$member name] [get_property $member direction]
    }
    $members finish
  } else {
    dict set liberty_pins [$port name] [get_property $port direction]
  }
}
$ports finish
foreach name [lsort [dict keys $lef_pins]] {
  if {![dict exists $liberty_pins $name]} {
    fail "LEF pin $name is not in the Liberty"
  } elseif {[dict get $liberty_pins $name] ne [dict get $lef_pins $name]} {
    fail "pin $name is [dict get $lef_pins $name] in the LEF and [dict get $liberty_pins $name] in the Liberty"
  }
}
foreach name [lsort [dict keys $liberty_pins]] {
  if {![dict exists $lef_pins $name]} {
    fail "Liberty pin $name is not a LEF signal pin"
  }
}
if {[lsort $liberty_supplies] ne [lsort [dict keys $lef_supplies]]} {
  fail "supply pins are [lsort [dict keys $lef_supplies]] in the LEF and [lsort $liberty_supplies] in the Liberty"
}
puts "Liberty signal pins [dict size $liberty_pins], supply pins [lsort $liberty_supplies]"
set footprint [expr {double($width) * $height / $dbu / $dbu}]
set area [get_property $cell area]
if {abs($area - $footprint) > 0.01 * $footprint} {
  fail [format "the Liberty area is %.1f um2, the LEF footprint %.1f um2" $area $footprint]
}

if {$failures} {
  error "$failures faults in the views, timing not checked"
}

# Stand-in SoC level
# One instance with every pin on a port of the same name, so that each port path is one view arc.
set buses [dict create]
set directions [dict create]
foreach name [lsort [dict keys $lef_pins]] {
  if {[regexp {^(.+)\[([0-9]+)\]$} $name -> bus index]} {
    dict lappend buses $bus $index
  } else {
    set bus $name
    dict set buses $bus {}
  }
  dict set directions $bus [dict get $lef_pins $name]
}
set verilog [open $work/view_check_top.v w]
puts $verilog "module view_check_top ("
puts $verilog "  [join [dict keys $buses] ",\n  "]\n);"
set connections {}
dict for {bus indices} $buses {
  set direction [dict get $directions $bus]
  set range ""
  if {[llength $indices]} {
    set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
  }
  puts $verilog "  $direction $range$bus;"
  lappend connections ".$bus\($bus\)"
}
puts $verilog "  snowstorm_che block ([join $connections {, }]);"
puts $verilog "endmodule"
close $verilog
read_verilog $work/view_check_top.v
link_design view_check_top

# Port budgets from the mean clock arrival at the registers
# The SoC's clock reaches the block's pin at time zero and the block's registers at the mean arrival, so
# inputs may arrive that much later and outputs are captured that much later.
set mean_arrival $::env(VIEW_CHECK_MEAN_ARRIVAL)
if {![string is double -strict $mean_arrival]} {
  error "the Liberty gives no mean clock arrival at the registers, port budgets not checked"
}
lassign $::env(VIEW_CHECK_UNCERTAINTY) hold_uncertainty setup_uncertainty
create_clock -name core_clk -period $::env(VIEW_CHECK_PERIOD) [get_ports core_clk]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks core_clk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks core_clk]
# The model's arcs include the block's clock tree. OpenSTA takes the model's clock tree path out of them for
# an ideal clock, so the clock is propagated, as at the SoC once its own tree is built.
set_propagated_clock [get_clocks core_clk]
set driver $::env(VIEW_CHECK_DRIVER)
foreach pin [get_lib_pins */$driver/*] {
  if {[get_property $pin direction] eq "output"} {
    set driver_pin [get_name $pin]
  }
}
set_driving_cell -lib_cell $driver -pin $driver_pin [all_inputs -no_clocks]
set_load $::env(VIEW_CHECK_LOAD) [all_outputs]

# The first entry that gives a port's input or output budget binds it
proc budget {name key} {
  foreach entry $::env(VIEW_CHECK_BUDGETS) {
    lassign $entry pattern input_min input_max output_min output_max
    if {[string match $pattern $name]} {
      if {$key eq "input" && $input_max ne "-"} {
        return [list $input_min $input_max]
      }
      if {$key eq "output" && $output_max ne "-"} {
        return [list $output_min $output_max]
      }
    }
  }
  error "no $key budget for $name"
}

# scan_en is held low in the functional views, which give it no arc, and scan_out, which a gate holds low
# with it, has none either. Both are timed at the shift rate in the shift mode's constraints.
set untimed {scan_en scan_out*}
proc is_untimed {name} {
  foreach pattern $::untimed {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
set checked {}
foreach port [get_ports *] {
  set name [get_name $port]
  set direction [get_property $port direction]
  if {$name eq "core_clk" || [is_untimed $name]} {
    continue
  }
  lassign [budget $name $direction] minimum maximum
  if {$direction eq "input"} {
    set_input_delay -clock core_clk -max [expr {$maximum + $mean_arrival}] $port
    set_input_delay -clock core_clk -min [expr {$minimum + $mean_arrival}] $port
  } else {
    set_output_delay -clock core_clk -max [expr {$maximum - $mean_arrival}] $port
    set_output_delay -clock core_clk -min [expr {$minimum - $mean_arrival}] $port
  }
  lappend checked [list $name $direction $maximum]
}

proc worst_path {name direction side} {
  set side_option [expr {$side eq "setup" ? "max" : "min"}]
  if {$direction eq "input"} {
    set ends [find_timing_paths -from [get_ports $name] -path_delay $side_option]
  } else {
    set ends [find_timing_paths -to [get_ports $name] -path_delay $side_option]
  }
  return [lindex $ends 0]
}

set summary [open $::env(VIEW_CHECK_SUMMARY) w]
set groups [dict create]
foreach item $checked {
  lassign $item name direction maximum
  set group "${direction}s at $maximum ps"
  foreach side {setup hold} {
    set end [worst_path $name $direction $side]
    if {$end eq ""} {
      fail "$name has no $side arc in the view"
      continue
    }
    set slack [get_property $end slack]
    if {![dict exists $groups $group $side] || $slack < [lindex [dict get $groups $group $side] 0]} {
      dict set groups $group $side [list $slack $name]
    }
    if {$slack < 0} {
      fail [format "%s misses its %s budget by %.1f ps" $name $side [expr {-$slack}]]
    }
    if {$direction eq "output" && $side eq "setup"} {
      set arrival [get_property [lindex [get_property $end points] end] arrival]
      puts $summary [format "output %s %.2f" $name $arrival]
    }
  }
}
puts "Port budgets at $corner from a mean clock arrival of $mean_arrival ps, worst slack per group:"
dict for {group sides} $groups {
  foreach side {setup hold} {
    if {[dict exists $sides $side]} {
      lassign [dict get $sides $side] slack name
      puts [format "  %-22s %-5s %8.1f ps  %s" $group $side $slack $name]
    }
  }
}

if {$failures} {
  close $summary
  error "$failures faults in the views"
}
puts $summary done
close $summary
