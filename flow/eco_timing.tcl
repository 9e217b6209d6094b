# Timing ECO on the routed database
#
# Reads the routed database after the names ECO, with parasitics extracted from its wiring and read at both
# corners, and repairs what sign-off finds there: slew on data nets, slew at registers' clock pins, setup at
# the slow corner and hold at the fast one. The constraints are the flow's view of the functional mode, in
# which scan_en is free, so that hold repair also covers the shift paths into the scan inputs.
#
# Only new and resized cells move: every other cell is locked around the detailed placement. The nets whose
# pins changed or moved get a new global route, and then every signal net is routed again in detail, along
# the global route, with the flow's router settings.
# Times are in ps.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
set ::clock_tree_built 1
read_sdc $::env(SNOWSTORM_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
# Clock wires as the clock tree scripts estimate them, for the nets that the repair touches
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
set_thread_count $::env(NUM_CORES)

set block [ord::get_db_block]
set db [ord::get_db]
set corners $::env(CORNERS)
set slow [lindex $corners 0]
set fast [lindex $corners end]

# Margins over sign-off's zero, for the difference between this extraction and sign-off's
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
set slew_margin $::env(ECO_SLEW_MARGIN)
# Slew limit at registers' clock pins, at the slow corner, where slews are larger than at sign-off's typical one
set clock_slew_limit $::env(ECO_CLOCK_SLEW)

define_process_corner -ext_model_index 0 X

proc extract {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(ECO_WORK)/$name.spef
  write_spef $spef
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
}

# Clock pins of registers, banks, gates and clock buffers. A bank tap's feed net reached 322 ps at SS in
# run signoff_3, over the Liberty limit, so the buffers inside the tree are held to the same limit.
proc clock_sinks {} {
  set sinks {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        lappend sinks [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $sinks
}

proc worst_clock_slew {sinks} {
  set worst 0.0
  set worst_pin ""
  foreach pin $sinks {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  return [list $worst $worst_pin]
}

proc picoseconds {seconds} {
  return [expr {1e12 * $seconds}]
}

proc status {title} {
  puts "ECO timing: $title"
  foreach corner $::corners {
    set scene [sta::find_scene $corner]
    puts [format "  %s: setup WNS %.2f ps, TNS %.1f ps; hold WNS %.2f ps, TNS %.1f ps" $corner \
      [picoseconds [sta::worst_slack_scene $scene max]] \
      [picoseconds [sta::total_negative_slack_scene_cmd $scene max]] \
      [picoseconds [sta::worst_slack_scene $scene min]] \
      [picoseconds [sta::total_negative_slack_scene_cmd $scene min]]]
  }
  puts [format "  slew violations %d, capacitance violations %d" [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count]]
  lassign [worst_clock_slew $::sinks] slew pin
  set over 0
  foreach sink $::sinks {
    if {[get_property $sink slew_max] > $::clock_slew_limit} {
      incr over
    }
  }
  puts [format "  worst clock slew at a clock pin %.1f ps at %s (slow corner); %d pins over %s ps" \
    $slew $pin $over $::clock_slew_limit]
}

# Fill cells out and the incremental global route started ahead of any timing, since the global router
# drops the parasitics that were read before it starts (EST-0104 in run eco_2)
remove_fillers
global_route -start_incremental

# Parasitics: extracted for every net as routed, and estimated from placement for each net that the repair
# touches. The port budgets are then read again, from the clock latency with the wiring loaded.
estimate_parasitics -placement
extract before
read_sdc $::env(SNOWSTORM_SDC)
set_propagated_clock [all_clocks]
set sinks [clock_sinks]
status "before, [llength $sinks] clock pins"
report_checks -path_delay max -scenes $slow -format end -group_path_count 10
report_checks -path_delay min -scenes $fast -format end -group_path_count 10

# Record of what each net connects and where each cell stands, to find the nets to route again
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc signal_net {net} {
  return [expr {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial]}]
}

set net_before [dict create]
foreach net [$block getNets] {
  if {[signal_net $net]} {
    dict set net_before [$net getName] [net_pins $net]
  }
}
set cell_before [dict create]
set locked {}
foreach inst [$block getInsts] {
  dict set cell_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# Slew at registers' clock pins: each driver of a clock net with a sink over the limit, a buffer or a clock
# gate, takes the next larger cell of its family. A driver that is already the largest gets a copy, fed from
# the same nets and placed at the centre of the farther half of its sinks, which it then drives. Up to five
# rounds.
proc larger {master} {
  set name [$master getName]
  if {[regexp {^(BUFx)(\d+)(f?)(_ASAP7_75t_[LRS]L?)$} $name -> stem drive f suffix]} {
    foreach next {2 3 4 5 6 10 12 16 24} {
      if {$next > $drive} {
        foreach candidate [list "${stem}${next}f${suffix}" "${stem}${next}${suffix}"] {
          set found [$::db findMaster $candidate]
          if {$found ne "NULL"} {
            return $found
          }
        }
      }
    }
  } elseif {[regexp {^ICG(x[0-9p]+(DC)?)(_ASAP7_75t_[LRS]L?)$} $name -> drive dc suffix]} {
    set sizes {x1 x2 x2p67DC x3 x4 x5 x6p67DC x8DC}
    foreach next [lrange $sizes [expr {[lsearch -exact $sizes $drive] + 1}] end] {
      set found [$::db findMaster "ICG${next}${suffix}"]
      if {$found ne "NULL"} {
        return $found
      }
    }
  }
  return ""
}

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [list $x $y]
}

proc destroy_wire {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

proc split_clock_net {driver} {
  set block [ord::get_db_block]
  set output ""
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  set net [$output getNet]
  lassign [pin_location $output] dx dy
  set sinks {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $output} {
      lassign [pin_location $iterm] x y
      lappend sinks [list [expr {abs($x - $dx) + abs($y - $dy)}] $iterm $x $y]
    }
  }
  set far [lrange [lsort -real -index 0 $sinks] [expr {[llength $sinks] / 2}] end]
  set sum_x 0
  set sum_y 0
  foreach entry $far {
    incr sum_x [lindex $entry 2]
    incr sum_y [lindex $entry 3]
  }
  set name "[$driver getName]_split"
  set copy [odb::dbInst_create $block [$driver getMaster] $name]
  $copy setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
  $copy setPlacementStatus PLACED
  set far_net [odb::dbNet_create $block "[$net getName]_split"]
  $far_net setSigType CLOCK
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
  }
  [$copy findITerm [[$output getMTerm] getName]] connect $far_net
  foreach entry $far {
    set iterm [lindex $entry 1]
    $iterm disconnect
    $iterm connect $far_net
  }
  destroy_wire $net
  puts "ECO timing: clock net [$net getName] split, [llength $far] of [llength $sinks] sinks to $name"
}

for {set round 0} {$round < 5} {incr round} {
  set drivers [dict create]
  foreach pin $sinks {
    if {[get_property $pin slew_max] <= $clock_slew_limit} {
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set drivers [[$iterm getInst] getName] [$iterm getInst]
      }
    }
  }
  if {[dict size $drivers] == 0} {
    break
  }
  dict for {name inst} $drivers {
    set master [larger [$inst getMaster]]
    set loads 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set loads [expr {[llength [[$iterm getNet] getITerms]] - 1}]
      }
    }
    if {$master eq "" && $loads < 2} {
      # A copy of a trunk buffer took its one load and left the buffer driving nothing (run signoff_4)
      puts "ECO timing: clock driver $name is the largest of its family and drives one pin, left as it is"
    } elseif {$master eq ""} {
      split_clock_net $inst
    } else {
      puts "ECO timing: clock driver $name from [[$inst getMaster] getName] to [$master getName]"
      $inst swapMaster $master
    }
  }
  # Nets without wires keep the placement estimate
  estimate_parasitics -placement
  extract clock_$round
  set sinks [clock_sinks]
  status "after round $round of the clock slew repair"
}

repair_design -slew_margin $slew_margin -cap_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin -skip_gate_cloning
# One small delay cell for a link that needs one: the repair took HB4xp67 (0.102 um2, about 30 ps at FF) for
# every padded scan link in release 1.0, where a link lacks at most a few ps. HB1xp67 is 0.058 um2 and about
# 10 ps at FF.
set_dont_use [get_lib_cells {*/HB2xp67_* */HB3xp67_* */HB4xp67_*}]
repair_timing -hold -hold_margin $hold_margin

# New and resized cells move, nothing else
foreach inst $locked {
  set before [dict get $cell_before [$inst getName]]
  if {[[$inst getMaster] getName] ne [lindex $before 0]} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
foreach inst $locked {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Nets to route again: new nets, nets whose pins changed, and every net of a new, resized or moved cell
set changed [dict create]
foreach net [$block getNets] {
  if {![signal_net $net]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $net_before $name] || [dict get $net_before $name] ne [net_pins $net]} {
    dict set changed $name $net
  }
}
set new_cells 0
set resized_cells 0
set moved_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $cell_before $name]} {
    incr new_cells
  } elseif {[dict get $cell_before $name] eq $now} {
    continue
  } elseif {[lindex [dict get $cell_before $name] 0] ne [lindex $now 0]} {
    incr resized_cells
  } else {
    incr moved_cells
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [signal_net $net]} {
      dict set changed [$net getName] $net
    }
  }
}
set removed_cells 0
dict for {name before} $cell_before {
  if {[$block findInst $name] eq "NULL" && [lsearch -glob $::env(FILL_CELLS) [lindex $before 0]] < 0} {
    incr removed_cells
  }
}
puts "ECO timing: $new_cells new cells, $resized_cells resized, $moved_cells moved, $removed_cells removed (fill cells aside);\
  [dict size $changed] nets to route again"

dict for {name net} $changed {
  destroy_wire $net
}

global_route -end_incremental -congestion_report_file $::env(ECO_WORK)/congestion.rpt

# The detailed router does not keep the untouched wires: routed around them, it left 2.2 million violations
# after its first iteration and then crashed (run eco_1). Every signal wire is therefore routed again along
# the global route, as in the flow's own routing stage.
set destroyed 0
foreach net [$block getNets] {
  if {[signal_net $net] && [$net getWire] ne "NULL"} {
    destroy_wire $net
    incr destroyed
  }
}
puts "ECO timing: wires of $destroyed signal nets removed for the detailed router"

# V1 keep-outs at the clock gates
# The technology LEF gives V1 cuts an 18 nm spacing, but the rules deck asks 23 nm corner to corner between V1
# cuts with M2 end-caps (V1.S.2). The router put an access via onto the M1 of an ICGx8DC clock pin 18.4 nm from
# the pin's own V1 in run signoff_5, and 20.6 nm in run signoff_3, the only DRC markers of either run. Every V1
# shape of a clock gate cell therefore gets a V1 obstruction 23 nm larger on each side while the router runs.
proc add_gate_via_keepouts {bloat_nm} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set v1 [$tech findLayer V1]
  set bloat [expr {round($bloat_nm * [$block getDbUnitsPerMicron] / 1000.0)}]
  set keepouts {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match ICG* [$master getName]]} {
      continue
    }
    set boxes {}
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] eq $v1} {
            lappend boxes $box
          }
        }
      }
    }
    foreach box [$master getObstructions] {
      if {[$box getTechLayer] eq $v1} {
        lappend boxes $box
      }
    }
    # The cell's shapes placed as the instance is: mirrored in y for MX, in x for MY, in both for R180
    set place [$inst getBBox]
    set orient [$inst getOrient]
    foreach box $boxes {
      if {$orient in {R0 MX}} {
        set x0 [expr {[$place xMin] + [$box xMin]}]
        set x1 [expr {[$place xMin] + [$box xMax]}]
      } elseif {$orient in {MY R180}} {
        set x0 [expr {[$place xMax] - [$box xMax]}]
        set x1 [expr {[$place xMax] - [$box xMin]}]
      } else {
        error "V1 keep-outs: [$inst getName] has orientation $orient"
      }
      if {$orient in {R0 MY}} {
        set y0 [expr {[$place yMin] + [$box yMin]}]
        set y1 [expr {[$place yMin] + [$box yMax]}]
      } else {
        set y0 [expr {[$place yMax] - [$box yMax]}]
        set y1 [expr {[$place yMax] - [$box yMin]}]
      }
      lappend keepouts [odb::dbObstruction_create $block $v1 [expr {$x0 - $bloat}] [expr {$y0 - $bloat}] \
        [expr {$x1 + $bloat}] [expr {$y1 + $bloat}]]
    }
  }
  return $keepouts
}

set keepouts [add_gate_via_keepouts 23]
puts "ECO timing: [llength $keepouts] V1 keep-outs at the clock gates"

set route_args [list -output_drc $::env(ECO_WORK)/route_drc.rpt -verbose 1]
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
detailed_route {*}$route_args
foreach keepout $keepouts {
  odb::dbObstruction_destroy $keepout
}
set report [open $::env(ECO_WORK)/route_drc.rpt]
set violations [regexp -all -line {^violation type} [read $report]]
close $report
if {$violations > 0} {
  error "ECO timing: the detailed router left $violations violations"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
if {![design_is_routed]} {
  error "ECO timing: nets are left unrouted"
}
write_db $::env(ECO_OUTPUT)

extract after
status "after"
report_checks -path_delay max -scenes $slow -format end -group_path_count 10
report_checks -path_delay min -scenes $fast -format end -group_path_count 10
